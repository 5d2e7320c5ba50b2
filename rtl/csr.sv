// =============================================================================
// csr.sv : core registers, counters, status and context window
// =============================================================================

module csr #(
  parameter int N_TAPS = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               core_req,
  input  logic               core_we,
  input  logic [11:0]        core_addr,
  input  logic [31:0]        core_wdata,
  output logic               core_ack,
  output logic [31:0]        core_rdata,
  input  logic               port_core_running,
  input  logic               port_in_reset,
  output logic               irq_core,
  input  logic               inc_bursts_in,
  input  logic               inc_bursts_out,
  input  logic               inc_drop_no_space,
  input  logic               inc_drop_short,
  input  logic               inc_abort_restart,
  input  logic               inc_abort_long,
  input  logic               inc_outside,
  input  logic               inc_req_refused,
  input  logic               inc_bursts_flushed,
  input  logic               ctx_ready,
  input  logic               burst_open,
  input  logic               buffer_empty,
  input  logic               estimator_busy,
  input  logic               back_end_busy,
  input  logic               fifo_empty,
  input  logic               context_busy,
  input  logic               rate_busy,
  input  logic               fin_valid,
  input  logic [8:0]         fin_terminal,
  input  logic [2:0]         fin_carrier,
  input  logic [3:0]         fin_modcod,
  input  logic [15:0]        fin_snr_da,
  input  logic [15:0]        fin_snr_bl,
  input  logic [19:0]        fin_f20,
  input  logic [12:0]        fin_rho0,
  input  logic [12:0]        fin_rho1,
  input  logic [12:0]        fin_rho2,
  input  logic [10:0]        fin_length,
  output logic signed [15:0] thr [16],
  output logic [15:0]        hyst,
  output logic [3:0]         alpha,
  output logic               req_pop,
  input  logic [19:0]        req_head,
  input  logic [15:0]        req_head_snr,
  input  logic [4:0]         req_count,
  output logic [4:0]         kp,
  output logic [4:0]         ki,
  output logic               host_commit_req,
  output logic               host_read_req,
  output logic [8:0]         host_terminal,
  output logic [175:0]       host_data,
  input  logic               host_done,
  input  logic [255:0]       host_read_data
);

  import axm_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CONFIG       = 12'h002;
  localparam logic [11:0] ADDR_STATUS       = 12'h003;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h005;
  localparam logic [11:0] ADDR_TRACK_GAIN   = 12'h006;
  localparam logic [11:0] ADDR_SNR_FILTER   = 12'h007;
  localparam logic [11:0] ADDR_COUNTER      = 12'h008;
  localparam logic [11:0] ADDR_THR          = 12'h020;
  localparam logic [11:0] ADDR_REQ_POP      = 12'h030;
  localparam logic [11:0] ADDR_REQ_SNR      = 12'h031;
  localparam logic [11:0] ADDR_CTX_TERMINAL = 12'h040;
  localparam logic [11:0] ADDR_CTX_COMMAND  = 12'h041;
  localparam logic [11:0] ADDR_CTX_STAGE    = 12'h048;
  localparam logic [11:0] ADDR_LAST_BURST   = 12'h050;
  localparam logic [11:0] ADDR_LAST_SNR     = 12'h051;
  localparam logic [11:0] ADDR_LAST_FREQ    = 12'h052;
  localparam logic [11:0] ADDR_LAST_RADII   = 12'h053;
  localparam logic [11:0] ADDR_LAST_RADIUS2 = 12'h054;

  localparam int COUNTERS = 9;

  typedef enum logic [2:0] {
    ST_WAIT_LOW  = 3'd0,
    ST_IDLE      = 3'd1,
    ST_EXECUTE   = 3'd2,
    ST_CONTEXT   = 3'd3,
    ST_ACK       = 3'd4,
    ST_WAIT_PORT = 3'd5,
    ST_RELEASE   = 3'd6,
    ST_DROP      = 3'd7
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        port_running_sync;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        window_access;
  logic        context_command;
  logic        perform;
  logic        write;
  logic        read;

  logic [COUNTERS-1:0] increment;
  logic [COUNTERS-1:0] clear;
  logic [COUNTERS-1:0] counter_clk;
  logic [31:0]         counter [COUNTERS];
  logic [15:0]         threshold_clk;
  logic                resetting;
  logic [1:0]          irq_enable;
  logic                drop;
  logic                drop_event;
  logic [15:0]         req_snr;
  logic [8:0]          ctx_terminal;
  logic [31:0]         stage [8];
  logic [7:0]          stage_clk;
  logic                stage_capture;
  logic                capture;
  logic                req_nonempty;
  logic                back_end_idle;
  logic [31:0]         status;
  logic [31:0]         read_data;

  logic [8:0]          last_terminal;
  logic [2:0]          last_carrier;
  logic [3:0]          last_modcod;
  logic [10:0]         last_length;
  logic [15:0]         last_snr_da;
  logic [15:0]         last_snr_bl;
  logic [19:0]         last_f20;
  logic [12:0]         last_rho0;
  logic [12:0]         last_rho1;
  logic [12:0]         last_rho2;
  logic                last_clk;

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------

  // Reset value 1, so that a request still high from before a core reset is
  // never taken as new.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_req),
    .q     (request_sync)
  );

  // The register port's view of the core reset, back in this clock. Reset
  // value 1, so that only the port's own view can show the reset.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_port_view_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_core_running),
    .q     (port_running_sync)
  );

  assign window_access   = (access_addr == ADDR_CTX_TERMINAL) || (access_addr == ADDR_CTX_COMMAND)
                           || (access_addr[11:3] == ADDR_CTX_STAGE[11:3]);
  assign context_command = access_we && (access_addr == ADDR_CTX_COMMAND) && (access_wdata[1:0] != 2'b00);
  assign perform         = (state == ST_EXECUTE) && !port_in_reset && (ctx_ready || !window_access)
                           && !context_command;
  assign write           = perform && access_we;
  assign read            = perform && !access_we;

  // Address and data are held while the request is high, so they are
  // registered once the synchronized request is seen.
  //
  // A register port reset cuts the access in hand. The acknowledge then rises,
  // or stays high, until the reset has ended and the access has been dropped,
  // because the port raises no request after its reset until it has seen the
  // acknowledge low. The acknowledge rises within four cycles of the reset,
  // and the port samples it two reg_clk cycles or more after the reset
  // begins, so this holds while core_clk runs at least twice as fast as
  // reg_clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= ST_WAIT_PORT;
      access_we       <= 1'b0;
      access_addr     <= '0;
      access_wdata    <= '0;
      core_ack        <= 1'b0;
      core_rdata      <= '0;
      host_commit_req <= 1'b0;
      host_read_req   <= 1'b0;
      capture         <= 1'b0;
    end else begin
      case (state)
        // No request is served after a core reset until the register port
        // has seen the reset begin and end. The port withdraws a request
        // that it raised before it saw the reset and issues it again, so a
        // request served earlier would be performed twice.
        ST_WAIT_PORT: begin
          if (!port_running_sync) begin
            state <= ST_WAIT_LOW;
          end
        end
        ST_WAIT_LOW: begin
          if (port_running_sync && !request_sync) begin
            state <= ST_IDLE;
          end
        end
        ST_IDLE: begin
          if (request_sync) begin
            access_we    <= core_we;
            access_addr  <= core_addr;
            access_wdata <= core_wdata;
            state        <= ST_EXECUTE;
          end
        end
        ST_EXECUTE: begin
          if (port_in_reset) begin
            core_ack <= 1'b1;
            state    <= ST_DROP;
          end else if (perform) begin
            core_ack   <= 1'b1;
            core_rdata <= read ? read_data : 32'd0;
            state      <= ST_ACK;
          end else if (ctx_ready) begin
            host_commit_req <= access_wdata[0];
            host_read_req   <= !access_wdata[0];
            capture         <= !access_wdata[0];
            state           <= ST_CONTEXT;
          end
        end
        // The context memory may already have granted the access, so a port
        // reset lets it complete. The acknowledge rises at once and marks the
        // access as cut.
        ST_CONTEXT: begin
          if (host_done) begin
            host_commit_req <= 1'b0;
            host_read_req   <= 1'b0;
            capture         <= 1'b0;
            core_ack        <= 1'b1;
            core_rdata      <= '0;
            if (core_ack || port_in_reset) begin
              state <= ST_DROP;
            end else begin
              state <= ST_ACK;
            end
          end else if (port_in_reset) begin
            core_ack <= 1'b1;
          end
        end
        ST_ACK: begin
          if (!request_sync) begin
            state <= ST_RELEASE;
          end
        end
        // The port reset reaches this clock through two flops, as the
        // request does, and may show one cycle after the request has fallen.
        // A request that falls is therefore taken as completed only one
        // cycle later, and only then is a read queue entry removed.
        ST_RELEASE: begin
          if (port_in_reset) begin
            state <= ST_DROP;
          end else begin
            core_ack <= 1'b0;
            state    <= ST_IDLE;
          end
        end
        default: begin
          if (!port_in_reset) begin
            core_ack <= 1'b0;
            state    <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  assign increment = {inc_bursts_flushed, inc_req_refused, inc_outside, inc_abort_long,
                      inc_abort_restart, inc_drop_short, inc_drop_no_space, inc_bursts_out,
                      inc_bursts_in};

  // The gates also open during reset, because a reset that is low from time
  // zero has no edge for a simulator to see.
  assign resetting = !rst_n;

  // One clock gate per counter, open on an increment or a clear
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] count_q;

    assign clear[i] = write && (access_addr == ADDR_COUNTER + 12'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear[i] || increment[i] || resetting),
      .test_enable (test_enable),
      .gated_clk   (counter_clk[i])
    );

    always_ff @(posedge counter_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (clear[i]) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counter[i] = count_q;
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  assign drop_event = inc_drop_no_space || inc_drop_short || inc_abort_restart || inc_abort_long
                      || inc_bursts_flushed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      drop       <= 1'b0;
      kp         <= DEFAULT_KP;
      ki         <= DEFAULT_KI;
      alpha      <= DEFAULT_ALPHA;
      hyst       <= DEFAULT_HYST;
      ctx_terminal <= '0;
    end else begin
      if (write) begin
        case (access_addr)
          ADDR_IRQ_ENABLE: begin
            irq_enable <= access_wdata[1:0];
          end
          ADDR_TRACK_GAIN: begin
            kp <= access_wdata[4:0];
            ki <= access_wdata[12:8];
          end
          ADDR_SNR_FILTER: begin
            alpha <= access_wdata[3:0];
            hyst  <= access_wdata[31:16];
          end
          ADDR_CTX_TERMINAL: begin
            ctx_terminal <= access_wdata[8:0];
          end
          default: begin
          end
        endcase
      end

      // Set wins over the W1C clear
      if (drop_event) begin
        drop <= 1'b1;
      end else if (write && (access_addr == ADDR_IRQ_STATUS) && access_wdata[1]) begin
        drop <= 1'b0;
      end
    end
  end

  // One clock gate per threshold
  for (genvar m = 0; m < 16; m++) begin : g_threshold
    logic signed [15:0] threshold_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && (access_addr == ADDR_THR + 12'(m))) || resetting),
      .test_enable (test_enable),
      .gated_clk   (threshold_clk[m])
    );

    always_ff @(posedge threshold_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        threshold_q <= 16'(-32 + 24 * m);
      end else begin
        threshold_q <= access_wdata[15:0];
      end
    end

    assign thr[m] = threshold_q;
  end

  assign req_nonempty = (req_count != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= (irq_enable[0] && req_nonempty) || (irq_enable[1] && drop);
    end
  end

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------

  // An entry leaves the queue only once the host has taken it
  assign req_pop = (state == ST_RELEASE) && !port_in_reset && !access_we && (access_addr == ADDR_REQ_POP)
                   && core_rdata[31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_snr <= '0;
    end else if (req_pop) begin
      req_snr <= req_head_snr;
    end
  end

  // ---------------------------------------------------------------------------
  // Context window
  // ---------------------------------------------------------------------------

  assign host_terminal = ctx_terminal;

  always_comb begin
    for (int w = 0; w < 5; w++) begin
      host_data[32*w +: 32] = stage[w];
    end
    host_data[175:160] = stage[5][15:0];
  end

  assign stage_capture = capture && host_done;

  // One clock gate per staging word; a capture loads all eight
  for (genvar w = 0; w < 8; w++) begin : g_stage
    logic [31:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_capture || (write && (access_addr == ADDR_CTX_STAGE + 12'(w))) || resetting),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[w])
    );

    always_ff @(posedge stage_clk[w] or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else if (stage_capture) begin
        word_q <= host_read_data[32*w +: 32];
      end else begin
        word_q <= access_wdata;
      end
    end

    assign stage[w] = word_q;
  end

  // ---------------------------------------------------------------------------
  // Last burst
  // ---------------------------------------------------------------------------

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (fin_valid || resetting),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_terminal <= '0;
      last_carrier  <= '0;
      last_modcod   <= '0;
      last_length   <= '0;
      last_snr_da   <= '0;
      last_snr_bl   <= '0;
      last_f20      <= '0;
      last_rho0     <= '0;
      last_rho1     <= '0;
      last_rho2     <= '0;
    end else begin
      last_terminal <= fin_terminal;
      last_carrier  <= fin_carrier;
      last_modcod   <= fin_modcod;
      last_length   <= fin_length;
      last_snr_da   <= fin_snr_da;
      last_snr_bl   <= fin_snr_bl;
      last_f20      <= fin_f20;
      last_rho0     <= fin_rho0;
      last_rho1     <= fin_rho1;
      last_rho2     <= fin_rho2;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  assign back_end_idle = !burst_open && buffer_empty && !estimator_busy && !back_end_busy
                         && fifo_empty && !context_busy && !rate_busy;

  assign status = {13'd0, fifo_empty, back_end_busy, burst_open, 7'd0, req_count,
                   (req_count == 5'd16), req_nonempty, ctx_ready, back_end_idle};

  always_comb begin
    read_data = 32'd0;
    case (access_addr)
      ADDR_CONFIG:       read_data = {16'd0, 8'(PARAM_SETS), 4'd0, 4'(N_TAPS)};
      ADDR_STATUS:       read_data = status;
      ADDR_IRQ_ENABLE:   read_data = {30'd0, irq_enable};
      ADDR_IRQ_STATUS:   read_data = {30'd0, drop, req_nonempty};
      ADDR_TRACK_GAIN:   read_data = {19'd0, ki, 3'd0, kp};
      ADDR_SNR_FILTER:   read_data = {hyst, 12'd0, alpha};
      ADDR_REQ_POP:      read_data = req_nonempty ? {1'b1, 11'd0, req_head} : 32'd0;
      ADDR_REQ_SNR:      read_data = {16'd0, req_snr};
      ADDR_CTX_TERMINAL: read_data = {23'd0, ctx_terminal};
      ADDR_LAST_BURST:   read_data = {5'd0, last_length, last_modcod, last_carrier, last_terminal};
      ADDR_LAST_SNR:     read_data = {last_snr_bl, last_snr_da};
      ADDR_LAST_FREQ:    read_data = {{12{last_f20[19]}}, last_f20};
      ADDR_LAST_RADII:   read_data = {3'd0, last_rho1, 3'd0, last_rho0};
      ADDR_LAST_RADIUS2: read_data = {19'd0, last_rho2};
      default: begin
        if ((access_addr >= ADDR_COUNTER) && (access_addr < ADDR_COUNTER + 12'(COUNTERS))) begin
          read_data = counter[4'(access_addr - ADDR_COUNTER)];
        end else if (access_addr[11:4] == ADDR_THR[11:4]) begin
          read_data = {16'd0, thr[access_addr[3:0]]};
        end else if (access_addr[11:3] == ADDR_CTX_STAGE[11:3]) begin
          read_data = stage[access_addr[2:0]];
        end
      end
    endcase
  end

endmodule
