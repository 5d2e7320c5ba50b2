// =============================================================================
// equalizer.sv : feed-forward equalizer and back-end issue control
// =============================================================================

module equalizer
  import axm_pkg::*;
#(
  parameter int N_TAPS = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 params_valid,
  input  burst_params_t        params,
  output logic                 params_pop,

  output logic                 tap_read_req,
  output logic [8:0]           tap_terminal,
  input  logic                 tap_valid,
  input  logic [167:0]         tap_data,

  input  logic                 rd_valid,
  input  logic [23:0]          rd_data,
  output logic                 rd_pop,

  input  logic                 out_room,

  output logic                 eq_valid,
  output logic signed [11:0]   eq_i,
  output logic signed [11:0]   eq_q,
  output logic [9:0]           eq_index,
  output logic                 eq_first,
  output logic                 eq_last,
  output burst_params_t        eq_params,

  output logic                 busy
);

  localparam int CENTRE = (N_TAPS - 1) / 2;

  // A popped burst waits this long before its first read, so that the point
  // table of the tracker is rebuilt before the burst reaches the slicer.
  localparam logic [6:0] BUILD_LEAD = 7'd104;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Slot phase: a window shift in phase 0, its output in phase 1
  logic                     phase_q;

  // Bursts
  logic                     newest_tag_q;
  logic                     newest_running_q;
  logic                     pending_q;
  logic                     taps_ready_q;
  logic [6:0]               lead_q;
  logic                     reading_q;
  logic [10:0]              read_index_q;
  logic [10:0]              read_length_q;
  logic                     read_tag_q;
  logic                     pop;
  logic                     start;
  logic                     flush;
  logic                     shift;
  logic                     take;

  // Gated clocks
  logic                     params_clk;
  logic [1:0]               tap_clk;
  logic                     window_clk;
  logic                     resetting;

  // Taps, two banks selected by burst tag
  logic signed [11:0]       tap_re_q [2][N_TAPS];
  logic signed [11:0]       tap_im_q [2][N_TAPS];

  // Window, position 0 newest
  logic                     window_valid_q [N_TAPS];
  logic                     window_tag_q   [N_TAPS];
  logic signed [11:0]       window_i_q     [N_TAPS];
  logic signed [11:0]       window_q_q     [N_TAPS];
  logic [9:0]               window_index_q [N_TAPS];
  logic                     window_last_q  [N_TAPS];
  logic                     shifted_q;

  // Products
  logic                     bank_q;
  logic signed [11:0]       operand_a_q [N_TAPS];
  logic signed [12:0]       operand_b_q [N_TAPS];
  logic signed [24:0]       product_re  [N_TAPS];
  logic signed [24:0]       product_im  [N_TAPS];
  logic signed [24:0]       partial_q   [N_TAPS];
  logic signed [27:0]       sum;
  logic signed [17:0]       scaled;
  logic signed [11:0]       result;
  logic signed [11:0]       real_q;

  // Symbol pipeline
  logic [2:0]               stage_valid_q;
  logic [9:0]               stage_index_q [3];
  logic [2:0]               stage_last_q;
  logic                     pending_output;

  // ---------------------------------------------------------------------------
  // Burst control
  // ---------------------------------------------------------------------------

  // The parameters of the newest burst stay on eq_params until its second
  // symbol has left, which the tracker relies on.
  assign pop   = params_valid && !pending_q && newest_running_q;
  assign start = !reading_q && pending_q && taps_ready_q && (lead_q == BUILD_LEAD);

  always_comb begin
    pending_output = 1'b0;
    for (int position = 0; position < CENTRE; position++) begin
      pending_output = pending_output || window_valid_q[position];
    end
  end

  assign flush = pending_output && !reading_q && !start;
  assign take  = (reading_q || start) && rd_valid;
  assign shift = !phase_q && out_room && (take || flush);

  assign params_pop   = pop;
  assign rd_pop       = shift && take;
  assign tap_read_req = pending_q && !taps_ready_q;
  assign tap_terminal = eq_params.terminal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q          <= 1'b0;
      newest_tag_q     <= 1'b0;
      newest_running_q <= 1'b1;
      pending_q        <= 1'b0;
      taps_ready_q     <= 1'b0;
      lead_q           <= '0;
      reading_q        <= 1'b0;
      read_index_q     <= '0;
      read_length_q    <= '0;
      read_tag_q       <= 1'b0;
    end else begin
      phase_q <= !phase_q;

      if (pop) begin
        newest_tag_q     <= !newest_tag_q;
        newest_running_q <= 1'b0;
        pending_q        <= 1'b1;
        taps_ready_q     <= 1'b0;
        lead_q           <= '0;
      end else begin
        if (eq_valid && (eq_index == 10'd1)) begin
          newest_running_q <= 1'b1;
        end
        if (tap_valid && tap_read_req) begin
          taps_ready_q <= 1'b1;
        end
        if (pending_q && (lead_q != BUILD_LEAD)) begin
          lead_q <= lead_q + 7'd1;
        end
        if (shift && start) begin
          pending_q <= 1'b0;
        end
      end

      if (shift && take) begin
        if (start) begin
          read_length_q <= eq_params.length;
          read_tag_q    <= newest_tag_q;
          read_index_q  <= 11'd1;
          reading_q     <= 1'b1;
        end else begin
          read_index_q <= read_index_q + 11'd1;
          reading_q    <= (read_index_q + 11'd1) != read_length_q;
        end
      end
    end
  end

  // The gate also opens during reset, because a reset that is low from time
  // zero has no edge for a simulator to see.
  assign resetting = !rst_n;

  clock_gate u_params_gate (
    .clk         (clk),
    .enable      (pop || resetting),
    .test_enable (test_enable),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge params_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_params <= '0;
    end else begin
      eq_params <= params;
    end
  end

  // Tap banks, one clock gate each
  for (genvar bank = 0; bank < 2; bank++) begin : g_tap_bank
    logic signed [11:0] re_q [N_TAPS];
    logic signed [11:0] im_q [N_TAPS];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tap_valid && tap_read_req && (newest_tag_q == 1'(bank))),
      .test_enable (test_enable),
      .gated_clk   (tap_clk[bank])
    );

    always_ff @(posedge tap_clk[bank]) begin
      for (int tap = 0; tap < N_TAPS; tap++) begin
        re_q[tap] <= tap_data[24*tap +: 12];
        im_q[tap] <= tap_data[24*tap+12 +: 12];
      end
    end

    for (genvar tap = 0; tap < N_TAPS; tap++) begin : g_tap
      assign tap_re_q[bank][tap] = re_q[tap];
      assign tap_im_q[bank][tap] = im_q[tap];
    end
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_q <= 1'b0;
      for (int position = 0; position < N_TAPS; position++) begin
        window_valid_q[position] <= 1'b0;
      end
    end else begin
      if (!phase_q) begin
        shifted_q <= shift;
      end
      if (shift) begin
        window_valid_q[0] <= take;
        for (int position = 1; position < N_TAPS; position++) begin
          window_valid_q[position] <= window_valid_q[position-1];
        end
      end
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_tag_q[0]   <= start ? newest_tag_q : read_tag_q;
    window_i_q[0]     <= rd_data[23:12];
    window_q_q[0]     <= rd_data[11:0];
    window_index_q[0] <= start ? 10'd0 : read_index_q[9:0];
    window_last_q[0]  <= !start && ((read_index_q + 11'd1) == read_length_q);
    for (int position = 1; position < N_TAPS; position++) begin
      window_tag_q[position]   <= window_tag_q[position-1];
      window_i_q[position]     <= window_i_q[position-1];
      window_q_q[position]     <= window_q_q[position-1];
      window_index_q[position] <= window_index_q[position-1];
      window_last_q[position]  <= window_last_q[position-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  // Phase 1 loads the real-part operands (x_I, -x_Q), phase 0 the imaginary
  // ones (x_Q, x_I), both from the window as it stands after the shift.
  always_ff @(posedge clk) begin
    if (phase_q) begin
      bank_q <= window_tag_q[CENTRE];
    end
    for (int tap = 0; tap < N_TAPS; tap++) begin
      if (!window_valid_q[tap] || (window_tag_q[tap] != window_tag_q[CENTRE])) begin
        operand_a_q[tap] <= '0;
        operand_b_q[tap] <= '0;
      end else if (phase_q) begin
        operand_a_q[tap] <= window_i_q[tap];
        operand_b_q[tap] <= -13'(window_q_q[tap]);
      end else begin
        operand_a_q[tap] <= window_q_q[tap];
        operand_b_q[tap] <= 13'(window_i_q[tap]);
      end
    end
  end

  always_comb begin
    for (int tap = 0; tap < N_TAPS; tap++) begin
      product_re[tap] = tap_re_q[bank_q][tap] * operand_a_q[tap];
      product_im[tap] = tap_im_q[bank_q][tap] * operand_b_q[tap];
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < N_TAPS; tap++) begin
      partial_q[tap] <= product_re[tap] + product_im[tap];
    end
  end

  // ---------------------------------------------------------------------------
  // Sum and saturation
  // ---------------------------------------------------------------------------

  always_comb begin
    sum = '0;
    for (int tap = 0; tap < N_TAPS; tap++) begin
      sum = sum + 28'(partial_q[tap]);
    end
    scaled = 18'(sum >>> 10);
    if (scaled > 18'sd2047) begin
      result = 12'sd2047;
    end else if (scaled < -18'sd2048) begin
      result = -12'sd2048;
    end else begin
      result = scaled[11:0];
    end
  end

  always_ff @(posedge clk) begin
    real_q <= result;
  end

  // ---------------------------------------------------------------------------
  // Symbol pipeline and outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
      stage_last_q  <= '0;
      eq_valid      <= 1'b0;
      eq_first      <= 1'b0;
      eq_last       <= 1'b0;
    end else begin
      stage_valid_q[0] <= phase_q && shifted_q && window_valid_q[CENTRE];
      stage_last_q[0]  <= window_last_q[CENTRE];
      stage_valid_q[1] <= stage_valid_q[0];
      stage_last_q[1]  <= stage_last_q[0];
      stage_valid_q[2] <= stage_valid_q[1];
      stage_last_q[2]  <= stage_last_q[1];
      eq_valid         <= stage_valid_q[2];
      eq_first         <= stage_valid_q[2] && (stage_index_q[2] == 10'd0);
      eq_last          <= stage_valid_q[2] && stage_last_q[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_index_q[0] <= window_index_q[CENTRE];
    stage_index_q[1] <= stage_index_q[0];
    stage_index_q[2] <= stage_index_q[1];
    if (stage_valid_q[2]) begin
      eq_i     <= real_q;
      eq_q     <= result;
      eq_index <= stage_index_q[2];
    end
  end

  assign busy = reading_q || pending_q || pending_output || shifted_q
             || (|stage_valid_q) || eq_valid;

endmodule
