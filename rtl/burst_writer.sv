// =============================================================================
// burst_writer.sv : channelizer port, burst framing and ring allocation
// =============================================================================

module burst_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ch_valid,
  input  logic [23:0] ch_data,
  input  logic        ch_sob,
  input  logic        ch_eob,
  input  logic [8:0]  ch_terminal,
  input  logic [2:0]  ch_carrier,

  input  logic        ctx_ready,
  input  logic [11:0] release_ptr,
  input  logic        set_available,

  output logic        wr_en,
  output logic [10:0] wr_addr,
  output logic [23:0] wr_data,
  output logic [11:0] commit_ptr,

  output logic        sym_valid,
  output logic [23:0] sym_data,
  output logic [9:0]  sym_index,
  output logic        sym_first,
  output logic        sym_last,

  output logic        burst_start,
  output logic [8:0]  burst_terminal,
  output logic [2:0]  burst_carrier,
  output logic [10:0] burst_base,
  output logic        burst_cancel,

  output logic        start_read_req,
  output logic [8:0]  start_read_terminal,

  output logic        inc_bursts_in,
  output logic        inc_drop_no_space,
  output logic        inc_drop_short,
  output logic        inc_abort_restart,
  output logic        inc_abort_long,
  output logic        inc_outside,

  output logic        burst_open
);

  localparam logic [11:0] BURST_ROOM = 12'd2048 - 12'(axm_pkg::MAX_LENGTH);
  localparam logic [10:0] LONG_COUNT = 11'(axm_pkg::MAX_LENGTH);
  localparam logic [10:0] LAST_SHORT = 11'(axm_pkg::MIN_LENGTH - 2);

  // Port registers
  logic        port_valid;
  logic [23:0] port_data;
  logic        port_sob;
  logic        port_eob;
  logic [8:0]  port_terminal;
  logic [2:0]  port_carrier;

  // Framing state
  logic        open_q;
  logic        dropping_q;
  logic [10:0] count_q;
  logic [11:0] write_ptr_q;
  logic [11:0] commit_q;

  // Next state
  logic        open_d;
  logic        dropping_d;
  logic [10:0] count_d;
  logic [11:0] write_ptr_d;
  logic [11:0] commit_d;

  // Decisions on the registered symbol
  logic        symbol;
  logic        room;
  logic        accept;
  logic        restart;
  logic        long_abort;
  logic        in_burst;
  logic        short_end;
  logic        good_end;
  logic        store;
  logic [11:0] store_ptr;

  // Output registers
  logic        store_q;
  logic [10:0] store_addr_q;
  logic [23:0] store_data_q;
  logic [9:0]  index_q;
  logic        first_q;
  logic        last_q;
  logic        cancel_q;
  logic [8:0]  terminal_q;
  logic [2:0]  carrier_q;
  logic        inc_in_q;
  logic        inc_no_space_q;
  logic        inc_short_q;
  logic        inc_restart_q;
  logic        inc_long_q;
  logic        inc_outside_q;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ch_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data     <= ch_data;
    port_sob      <= ch_sob;
    port_eob      <= ch_eob;
    port_terminal <= ch_terminal;
    port_carrier  <= ch_carrier;
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  // The open burst always starts at commit_q, so the room check does not
  // depend on whether a restart frees the open burst's entries.
  assign symbol  = port_valid && ctx_ready;
  assign room    = (commit_q - release_ptr) <= BURST_ROOM;
  assign accept  = symbol && port_sob && room && set_available;
  assign restart = symbol && port_sob && open_q;

  assign long_abort = symbol && !port_sob && open_q && (count_q == LONG_COUNT);
  assign in_burst   = symbol && !port_sob && open_q && (count_q != LONG_COUNT);
  assign short_end  = in_burst && port_eob && (count_q <= LAST_SHORT);
  assign good_end   = in_burst && port_eob && (count_q > LAST_SHORT);

  // A start flag with an end flag is a one-symbol burst: accepted, then
  // dropped short at once, so it is never stored.
  assign store     = (accept && !port_eob) || (in_burst && !short_end);
  assign store_ptr = port_sob ? commit_q : write_ptr_q;

  always_comb begin
    open_d      = open_q;
    dropping_d  = dropping_q;
    count_d     = count_q;
    write_ptr_d = write_ptr_q;
    commit_d    = commit_q;

    if (symbol && port_sob) begin
      open_d     = accept && !port_eob;
      dropping_d = !accept && !port_eob;
      count_d    = 11'd1;
    end else if (symbol && dropping_q && port_eob) begin
      dropping_d = 1'b0;
    end else if (long_abort || short_end || good_end) begin
      open_d = 1'b0;
    end else if (in_burst) begin
      count_d = count_q + 11'd1;
    end

    // A cancelled burst leaves commit_q alone, so the next start rewinds the
    // write pointer to the cancelled burst's base.
    if (store) begin
      write_ptr_d = store_ptr + 12'd1;
    end

    if (good_end) begin
      commit_d = write_ptr_q + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      dropping_q  <= 1'b0;
      count_q     <= '0;
      write_ptr_q <= '0;
      commit_q    <= '0;
    end else begin
      open_q      <= open_d;
      dropping_q  <= dropping_d;
      count_q     <= count_d;
      write_ptr_q <= write_ptr_d;
      commit_q    <= commit_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_q        <= 1'b0;
      first_q        <= 1'b0;
      last_q         <= 1'b0;
      cancel_q       <= 1'b0;
      inc_in_q       <= 1'b0;
      inc_no_space_q <= 1'b0;
      inc_short_q    <= 1'b0;
      inc_restart_q  <= 1'b0;
      inc_long_q     <= 1'b0;
      inc_outside_q  <= 1'b0;
    end else begin
      store_q        <= store;
      first_q        <= accept && !port_eob;
      last_q         <= good_end;
      cancel_q       <= restart || long_abort || short_end;
      inc_in_q       <= accept;
      inc_no_space_q <= symbol && port_sob && !accept;
      inc_short_q    <= (accept && port_eob) || short_end;
      inc_restart_q  <= restart;
      inc_long_q     <= long_abort;
      inc_outside_q  <= symbol && !port_sob && !open_q && !dropping_q;
    end
  end

  always_ff @(posedge clk) begin
    store_addr_q <= store_ptr[10:0];
    store_data_q <= port_data;
    index_q      <= port_sob ? 10'd0 : count_q[9:0];
    terminal_q   <= port_terminal;
    carrier_q    <= port_carrier;
  end

  // Buffer side
  assign wr_en      = store_q;
  assign wr_addr    = store_addr_q;
  assign wr_data    = store_data_q;
  assign commit_ptr = commit_q;

  // Estimator side
  assign sym_valid      = store_q;
  assign sym_data       = store_data_q;
  assign sym_index      = index_q;
  assign sym_first      = first_q;
  assign sym_last       = last_q;
  assign burst_start    = first_q;
  assign burst_terminal = terminal_q;
  assign burst_carrier  = carrier_q;
  assign burst_base     = store_addr_q;
  assign burst_cancel   = cancel_q;

  // Context side
  assign start_read_req      = first_q;
  assign start_read_terminal = terminal_q;

  // Counters and status
  assign inc_bursts_in     = inc_in_q;
  assign inc_drop_no_space = inc_no_space_q;
  assign inc_drop_short    = inc_short_q;
  assign inc_abort_restart = inc_restart_q;
  assign inc_abort_long    = inc_long_q;
  assign inc_outside       = inc_outside_q;
  assign burst_open        = open_q;

endmodule
