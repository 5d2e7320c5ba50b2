// =============================================================================
// context_ctrl.sv : terminal context SRAMs, arbiter and reset sweep
// =============================================================================

module context_ctrl #(
  parameter int N_TAPS = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic         ready,

  input  logic         start_read_req,
  input  logic [8:0]   start_read_terminal,
  output logic         snap_valid,
  output logic [3:0]   snap_modcod,
  output logic         snap_answer,

  input  logic         final_read_req,
  input  logic [8:0]   final_terminal,
  output logic         final_valid,
  output logic [79:0]  final_data,

  input  logic         writeback_req,
  input  logic [8:0]   writeback_terminal,
  input  logic [79:0]  writeback_data,
  output logic         writeback_done,

  input  logic         tap_read_req,
  input  logic [8:0]   tap_terminal,
  output logic         tap_valid,
  output logic [167:0] tap_data,

  input  logic         host_commit_req,
  input  logic         host_read_req,
  input  logic [8:0]   host_terminal,
  input  logic [175:0] host_data,
  output logic         host_done,
  output logic [255:0] host_read_data,

  output logic         busy
);

  localparam int HOST_BITS = axm_pkg::CTX_HOST_BITS;
  localparam int CENTRE    = (N_TAPS - 1) / 2;

  // Swept word: identity taps, every other field zero
  localparam logic [255:0] DEFAULT_WORD = 256'(1024) << (24 * CENTRE);

  // Access kinds, highest priority first
  typedef enum int {
    SWEEP,
    WRITEBACK,
    FINAL,
    START,
    TAP,
    COMMIT,
    HOST_READ,
    KINDS
  } kind_t;

  // Start read, held here because its request is a pulse
  logic         start_pending_q;
  logic [8:0]   start_terminal_q;

  // Sweep
  logic [8:0]   sweep_address_q;
  logic         ready_q;

  // Arbiter
  logic [KINDS-1:0] request;
  logic [KINDS-1:0] grant;
  logic [KINDS-1:0] access_q;
  logic [KINDS-1:0] data_q;
  logic [KINDS-1:0] answer_q;
  logic [KINDS-1:0] in_flight;

  // SRAM inputs
  logic [3:0]   ctx_enable;
  logic [3:0]   ctx_enable_q;
  logic         ctx_write_q;
  logic         ctx_read_q;
  logic [8:0]   ctx_address;
  logic [8:0]   ctx_address_q;
  logic [255:0] ctx_write_data_q;
  logic         host_mask_q;
  logic         datapath_mask_q;

  // SRAM outputs
  logic [255:0] ctx_read_data;
  logic [255:0] ctx_capture_q;

  // ---------------------------------------------------------------------------
  // Start read and sweep
  // ---------------------------------------------------------------------------

  // A new start read means the burst of the older one was aborted or dropped,
  // so it replaces the waiting one and cancels one in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
    end else if (start_read_req) begin
      start_pending_q <= 1'b1;
    end else if (grant[START]) begin
      start_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read_req) begin
      start_terminal_q <= start_read_terminal;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address_q <= '0;
      ready_q         <= 1'b0;
    end else if (!ready_q) begin
      sweep_address_q <= sweep_address_q + 9'd1;
      if (sweep_address_q == 9'd511) begin
        ready_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  // A level request is masked from its grant until its answer has gone out.
  assign in_flight = access_q | data_q | answer_q;

  always_comb begin
    request            = '0;
    request[SWEEP]     = !ready_q;
    request[WRITEBACK] = writeback_req && !in_flight[WRITEBACK];
    request[FINAL]     = final_read_req && !in_flight[FINAL];
    request[START]     = start_pending_q;
    request[TAP]       = tap_read_req && !in_flight[TAP];
    request[COMMIT]    = host_commit_req && !in_flight[COMMIT] && !in_flight[HOST_READ];
    request[HOST_READ] = host_read_req && !in_flight[COMMIT] && !in_flight[HOST_READ];
  end

  always_comb begin
    grant = '0;
    for (int kind = 0; kind < KINDS; kind++) begin
      if (request[kind] && (grant == '0)) begin
        grant[kind] = 1'b1;
      end
    end
  end

  always_comb begin
    ctx_address = host_terminal;
    if (grant[SWEEP]) begin
      ctx_address = sweep_address_q;
    end else if (grant[WRITEBACK]) begin
      ctx_address = writeback_terminal;
    end else if (grant[FINAL]) begin
      ctx_address = final_terminal;
    end else if (grant[START]) begin
      ctx_address = start_terminal_q;
    end else if (grant[TAP]) begin
      ctx_address = tap_terminal;
    end
  end

  // SRAMs touched: CTX0 and CTX1 hold host bits only, CTX2 both, CTX3 datapath
  assign ctx_enable[0] = grant[SWEEP] || grant[TAP] || grant[COMMIT] || grant[HOST_READ];
  assign ctx_enable[1] = grant[SWEEP] || grant[TAP] || grant[COMMIT] || grant[HOST_READ];
  assign ctx_enable[2] = grant != '0;
  assign ctx_enable[3] = grant[SWEEP] || grant[WRITEBACK] || grant[FINAL] || grant[HOST_READ];

  // ---------------------------------------------------------------------------
  // SRAM inputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_enable_q <= '0;
      ctx_write_q  <= 1'b0;
      ctx_read_q   <= 1'b0;
    end else begin
      ctx_enable_q <= ctx_enable;
      ctx_write_q  <= grant[SWEEP] || grant[WRITEBACK] || grant[COMMIT];
      ctx_read_q   <= grant[FINAL] || grant[START] || grant[TAP] || grant[HOST_READ];
    end
  end

  always_ff @(posedge clk) begin
    ctx_address_q   <= ctx_address;
    host_mask_q     <= grant[SWEEP] || grant[COMMIT];
    datapath_mask_q <= grant[SWEEP] || grant[WRITEBACK];
    if (!ready_q) begin
      ctx_write_data_q <= DEFAULT_WORD;
    end else begin
      ctx_write_data_q <= {writeback_data, host_data};
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  sram_sp_512x64 u_ctx0 (
    .clk        (clk),
    .enable     (ctx_enable_q[0]),
    .write      (ctx_write_q),
    .read       (ctx_read_q),
    .address    (ctx_address_q),
    .write_data (ctx_write_data_q[63:0]),
    .bit_mask   ({64{host_mask_q}}),
    .read_data  (ctx_read_data[63:0])
  );

  sram_sp_512x64 u_ctx1 (
    .clk        (clk),
    .enable     (ctx_enable_q[1]),
    .write      (ctx_write_q),
    .read       (ctx_read_q),
    .address    (ctx_address_q),
    .write_data (ctx_write_data_q[127:64]),
    .bit_mask   ({64{host_mask_q}}),
    .read_data  (ctx_read_data[127:64])
  );

  // CTX2 is shared: its bit mask keeps each side to its own fields.
  sram_sp_512x64 u_ctx2 (
    .clk        (clk),
    .enable     (ctx_enable_q[2]),
    .write      (ctx_write_q),
    .read       (ctx_read_q),
    .address    (ctx_address_q),
    .write_data (ctx_write_data_q[191:128]),
    .bit_mask   ({{(192 - HOST_BITS){datapath_mask_q}}, {(HOST_BITS - 128){host_mask_q}}}),
    .read_data  (ctx_read_data[191:128])
  );

  sram_sp_512x64 u_ctx3 (
    .clk        (clk),
    .enable     (ctx_enable_q[3]),
    .write      (ctx_write_q),
    .read       (ctx_read_q),
    .address    (ctx_address_q),
    .write_data (ctx_write_data_q[255:192]),
    .bit_mask   ({64{datapath_mask_q}}),
    .read_data  (ctx_read_data[255:192])
  );

  // ---------------------------------------------------------------------------
  // Answers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= '0;
      data_q   <= '0;
      answer_q <= '0;
    end else begin
      access_q        <= grant;
      data_q          <= access_q;
      answer_q        <= data_q;
      access_q[START] <= grant[START] && !start_read_req;
      data_q[START]   <= access_q[START] && !start_read_req;
      answer_q[START] <= data_q[START] && !start_read_req;
    end
  end

  always_ff @(posedge clk) begin
    ctx_capture_q <= ctx_read_data;
  end

  assign ready          = ready_q;
  assign snap_valid     = answer_q[START] && !start_read_req;
  assign snap_modcod    = ctx_capture_q[axm_pkg::CTX_MODCOD_LSB +: 4];
  assign snap_answer    = ctx_capture_q[axm_pkg::CTX_ANSWER];
  assign final_valid    = answer_q[FINAL];
  assign final_data     = ctx_capture_q[255:HOST_BITS];
  assign writeback_done = answer_q[WRITEBACK];
  assign tap_valid      = answer_q[TAP];
  assign tap_data       = ctx_capture_q[167:0];
  assign host_done      = answer_q[COMMIT] || answer_q[HOST_READ];
  assign host_read_data = ctx_capture_q;

  assign busy = !ready_q
             || start_pending_q
             || writeback_req
             || final_read_req
             || tap_read_req
             || host_commit_req
             || host_read_req
             || (in_flight != '0);

endmodule
