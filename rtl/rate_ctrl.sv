// =============================================================================
// rate_ctrl.sv : SNR filter, MODCOD targets and request queue
// =============================================================================

module rate_ctrl (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               fin_valid,
  input  logic [8:0]         fin_terminal,
  input  logic [2:0]         fin_carrier,
  input  logic [3:0]         fin_modcod,
  input  logic               fin_answer,
  input  logic signed [15:0] fin_snr_da,
  input  logic signed [19:0] fin_f20,
  input  logic [12:0]        fin_rho0,

  output logic               final_read_req,
  output logic [8:0]         final_terminal,
  input  logic               final_valid,
  input  logic [79:0]        final_data,

  output logic               writeback_req,
  output logic [8:0]         writeback_terminal,
  output logic [79:0]        writeback_data,
  input  logic               writeback_done,

  input  logic signed [15:0] thr [16],
  input  logic [15:0]        hyst,
  input  logic [3:0]         alpha,

  input  logic               req_pop,
  output logic [19:0]        req_head,
  output logic [15:0]        req_head_snr,
  output logic [4:0]         req_count,
  output logic               inc_req_refused,

  output logic               busy
);

  // Field offsets in final_data and writeback_data (context bit - 176)
  localparam int REQUEST_BIT = axm_pkg::CTX_REQUEST - axm_pkg::CTX_HOST_BITS;
  localparam int SNR_OK_BIT  = axm_pkg::CTX_SNR_OK - axm_pkg::CTX_HOST_BITS;
  localparam int SNR_LSB     = axm_pkg::CTX_SNR_LSB - axm_pkg::CTX_HOST_BITS;
  localparam int FREQ_LSB    = axm_pkg::CTX_FREQ_LSB - axm_pkg::CTX_HOST_BITS;
  localparam int AMPL_LSB    = axm_pkg::CTX_AMPL_LSB - axm_pkg::CTX_HOST_BITS;
  localparam int COUNT_LSB   = axm_pkg::CTX_COUNT_LSB - axm_pkg::CTX_HOST_BITS;

  // Cycles from final_valid to the write-back request
  localparam logic [3:0] WRITEBACK_STEP = 4'd8;

  localparam int QUEUE_DEPTH = 16;

  // Sequence
  logic               active_q;
  logic               final_req_q;
  logic               writeback_req_q;
  logic [3:0]         step_q;

  // Burst
  logic [8:0]         terminal_q;
  logic [2:0]         carrier_q;
  logic [3:0]         modcod_q;
  logic               answer_q;
  logic signed [15:0] snr_q;
  logic signed [15:0] freq_q;
  logic [3:0]         unused_freq_fraction;
  logic [12:0]        ampl_q;

  // Context word
  logic               request_q;
  logic               snr_ok_q;
  logic signed [15:0] filtered_q;
  logic [15:0]        count_q;

  // Filter and target
  logic signed [16:0] difference_q;
  logic signed [17:0] filtered_wide;
  logic signed [17:0] hyst_wide;
  logic signed [17:0] level_less_hyst;
  logic signed [17:0] level_plus_hyst;
  logic [15:0]        above_raised_q;
  logic [15:0]        above_q;
  logic               below_lowered_q;
  logic               has_target_q;
  logic [3:0]         target_q;
  logic               raise_up;
  logic [15:0]        below_current;
  logic [3:0]         highest_raised;
  logic [3:0]         highest_below;

  // Request queue
  logic               push_request;
  logic               push;
  logic               pop;
  logic [35:0]        queue_q [QUEUE_DEPTH];
  logic [35:0]        queue_entry;
  logic [QUEUE_DEPTH-1:0] entry_clk;
  logic [3:0]         head_q;
  logic [3:0]         tail_q;
  logic [4:0]         count_entries_q;
  logic               refused_q;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // step_q counts the cycles after the final read data, from 1 to 8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q        <= 1'b0;
      final_req_q     <= 1'b0;
      writeback_req_q <= 1'b0;
      step_q          <= '0;
    end else begin
      if (fin_valid && !active_q) begin
        active_q    <= 1'b1;
        final_req_q <= 1'b1;
      end
      if (final_valid && final_req_q) begin
        final_req_q <= 1'b0;
        step_q      <= 4'd1;
      end else if ((step_q != 4'd0) && (step_q != WRITEBACK_STEP)) begin
        step_q <= step_q + 4'd1;
      end
      if (step_q == WRITEBACK_STEP - 4'd1) begin
        writeback_req_q <= 1'b1;
      end
      if (writeback_done && writeback_req_q) begin
        writeback_req_q <= 1'b0;
        active_q        <= 1'b0;
        step_q          <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fin_valid && !active_q) begin
      terminal_q <= fin_terminal;
      carrier_q  <= fin_carrier;
      modcod_q   <= fin_modcod;
      answer_q   <= fin_answer;
      snr_q      <= fin_snr_da;
      freq_q     <= fin_f20[19:4];
      ampl_q     <= fin_rho0;
    end
    if (final_valid && final_req_q) begin
      request_q  <= final_data[REQUEST_BIT];
      snr_ok_q   <= final_data[SNR_OK_BIT];
      filtered_q <= final_data[SNR_LSB +: 16];
      count_q    <= final_data[COUNT_LSB +: 16];
    end
    if (step_q == 4'd1) begin
      count_q      <= count_q + 16'd1;
      difference_q <= 17'(snr_q) - 17'(filtered_q);
    end
    if (step_q == 4'd2) begin
      if (snr_ok_q) begin
        filtered_q <= filtered_q + 16'(difference_q >>> alpha);
      end else begin
        filtered_q <= snr_q;
      end
    end
    if (step_q == 4'd3) begin
      for (int m = 0; m < 16; m++) begin
        above_raised_q[m] <= level_less_hyst >= 18'(thr[m]);
        above_q[m]        <= filtered_wide >= 18'(thr[m]);
      end
      below_lowered_q <= level_plus_hyst < 18'(thr[modcod_q]);
    end
    if (step_q == 4'd4) begin
      has_target_q <= raise_up || (below_lowered_q && (modcod_q != 4'd0));
      target_q     <= raise_up ? highest_raised : highest_below;
    end
    if (push) begin
      request_q <= !answer_q;
    end
  end

  // FREQ keeps f20 >>> 4.
  assign unused_freq_fraction = fin_f20[3:0];

  // THR[m] + HYST <= F is tested as THR[m] <= F - HYST, one subtraction for
  // all sixteen thresholds.
  assign filtered_wide   = 18'(filtered_q);
  assign hyst_wide       = signed'({2'b00, hyst});
  assign level_less_hyst = filtered_wide - hyst_wide;
  assign level_plus_hyst = filtered_wide + hyst_wide;

  // ---------------------------------------------------------------------------
  // Target
  // ---------------------------------------------------------------------------

  assign raise_up      = (modcod_q != 4'd15) && above_raised_q[modcod_q + 4'd1];
  assign below_current = above_q & ((16'd1 << modcod_q) - 16'd1);

  always_comb begin
    highest_raised = '0;
    highest_below  = '0;
    for (int m = 0; m < 16; m++) begin
      if (above_raised_q[m]) begin
        highest_raised = 4'(m);
      end
      if (below_current[m]) begin
        highest_below = 4'(m);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------

  // A request is pending while REQUEST differs from the snapshot's ANSWER.
  // A pop in the same cycle does not make room for the push.
  assign push_request = (step_q == 4'd5) && has_target_q && (request_q == answer_q);
  assign push         = push_request && (count_entries_q != 5'(QUEUE_DEPTH));
  assign pop          = req_pop && (count_entries_q != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q          <= '0;
      tail_q          <= '0;
      count_entries_q <= '0;
      refused_q       <= 1'b0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 4'd1;
      end
      if (pop) begin
        head_q <= head_q + 4'd1;
      end
      count_entries_q <= count_entries_q + {4'd0, push} - {4'd0, pop};
      refused_q       <= push_request && !push;
    end
  end

  assign queue_entry = {target_q, modcod_q, carrier_q, terminal_q, filtered_q};

  // One clock gate per entry replaces the hold multiplexers.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic [35:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (tail_q == 4'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= queue_entry;
    end

    assign queue_q[e] = entry_q;
  end

  assign req_head        = queue_q[head_q][35:16];
  assign req_head_snr    = queue_q[head_q][15:0];
  assign req_count       = count_entries_q;
  assign inc_req_refused = refused_q;

  // ---------------------------------------------------------------------------
  // Context accesses
  // ---------------------------------------------------------------------------

  assign final_read_req     = final_req_q;
  assign final_terminal     = terminal_q;
  assign writeback_req      = writeback_req_q;
  assign writeback_terminal = terminal_q;

  always_comb begin
    writeback_data                       = '0;
    writeback_data[REQUEST_BIT]          = request_q;
    writeback_data[SNR_OK_BIT]           = 1'b1;
    writeback_data[SNR_LSB +: 16]        = filtered_q;
    writeback_data[FREQ_LSB +: 16]       = freq_q;
    writeback_data[AMPL_LSB +: 13]       = ampl_q;
    writeback_data[COUNT_LSB +: 16]      = count_q;
  end

  assign busy = active_q;

endmodule
