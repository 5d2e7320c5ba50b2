// =============================================================================
// symbol_accumulator.sv : per-burst correlation and moment accumulators
// =============================================================================

module symbol_accumulator
  import axm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               sym_valid,
  input  logic [23:0]        sym_data,
  input  logic [9:0]         sym_index,
  input  logic               sym_first,
  input  logic               sym_last,
  input  logic [1:0]         modulation,

  // Captured sums, valid from capture_done until the next burst's capture
  output logic               capture_done,
  output logic signed [31:0] pilot_delta_re,
  output logic signed [31:0] pilot_delta_im,
  output logic signed [17:0] uw_sum_re,
  output logic signed [17:0] uw_sum_im,
  output logic [27:0]        uw_energy,
  output logic signed [19:0] ring0_sum_re,
  output logic signed [19:0] ring0_sum_im,
  output logic signed [19:0] ring1_sum_re,
  output logic signed [19:0] ring1_sum_im,
  output logic signed [19:0] ring2_sum_re,
  output logic signed [19:0] ring2_sum_im,
  output logic [6:0]         ring0_count,
  output logic [6:0]         ring1_count,
  output logic [6:0]         ring2_count,
  output logic [24:0]        data_moment2,
  output logic [39:0]        data_moment4,
  output logic               busy
);

  // Pilot j >= 4 (index 55 on) adds to D
  localparam logic [9:0] FIRST_DELTA_INDEX = 10'd55;
  localparam int         CAPTURE_DELAY     = 7;

  // ---------------------------------------------------------------------------
  // Stage 1: symbol and role
  // ---------------------------------------------------------------------------

  logic               role_uw;
  logic               role_pilot;
  logic               role_data;
  logic [1:0]         pilot_slot;
  logic [1:0]         ring_next;

  logic               s1_first;
  logic               s1_uw;
  logic               s1_pilot;
  logic               s1_data;
  logic               s1_delta;
  logic               s1_delta_first;
  logic [1:0]         s1_quadrant;
  logic [1:0]         s1_ring;
  logic signed [11:0] s1_i;
  logic signed [11:0] s1_q;

  assign role_uw    = (sym_index < 10'(UW_LENGTH));
  assign role_pilot = is_pilot(sym_index);
  assign role_data  = is_data(sym_index);

  // Pilot j = (k - 23) / 8, so j mod 4 is index bits 4:3 minus 2
  assign pilot_slot = sym_index[4:3] ^ 2'b10;

  always_comb begin
    case (modulation)
      MOD_16APSK: ring_next = {1'b0, pilot_slot[0]};
      MOD_32APSK: ring_next = (pilot_slot[1] ? 2'd2 : {1'b0, pilot_slot[0]});
      default:    ring_next = 2'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_first       <= 1'b0;
      s1_uw          <= 1'b0;
      s1_pilot       <= 1'b0;
      s1_data        <= 1'b0;
      s1_delta       <= 1'b0;
      s1_delta_first <= 1'b0;
    end else begin
      s1_first       <= sym_valid && sym_first;
      s1_uw          <= sym_valid && role_uw;
      s1_pilot       <= sym_valid && role_pilot;
      s1_data        <= sym_valid && role_data;
      s1_delta       <= sym_valid && role_pilot && (sym_index >= FIRST_DELTA_INDEX);
      s1_delta_first <= (sym_index == FIRST_DELTA_INDEX);
    end
  end

  always_ff @(posedge clk) begin
    s1_quadrant <= UW_PATTERN[{sym_index[3:0], 1'b0} +: 2];
    s1_ring     <= ring_next;
    s1_i        <= sym_data[23:12];
    s1_q        <= sym_data[11:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: squares and rotations
  // ---------------------------------------------------------------------------

  logic signed [13:0] wide_i;
  logic signed [13:0] wide_q;
  logic signed [13:0] signed_i;
  logic signed [13:0] signed_q;
  logic signed [13:0] cross_i;
  logic signed [13:0] cross_q;
  logic [22:0]        square_i;
  logic [22:0]        square_q;

  logic               s2_first;
  logic               s2_uw;
  logic               s2_pilot;
  logic               s2_data;
  logic [1:0]         s2_ring;
  logic [22:0]        s2_square_i;
  logic [22:0]        s2_square_q;
  logic signed [13:0] s2_re;
  logic signed [13:0] s2_im;

  // UW quadrant q: sI is negative for q = 1, 2 and sQ for q = 2, 3
  assign wide_i   = 14'(s1_i);
  assign wide_q   = 14'(s1_q);
  assign signed_i = (s1_quadrant == 2'd1 || s1_quadrant == 2'd2) ? -wide_i : wide_i;
  assign signed_q = s1_quadrant[1] ? -wide_q : wide_q;
  assign cross_i  = s1_quadrant[1] ? -wide_i : wide_i;
  assign cross_q  = (s1_quadrant == 2'd1 || s1_quadrant == 2'd2) ? -wide_q : wide_q;
  assign square_i = s1_i * s1_i;
  assign square_q = s1_q * s1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_first <= 1'b0;
      s2_uw    <= 1'b0;
      s2_pilot <= 1'b0;
      s2_data  <= 1'b0;
    end else begin
      s2_first <= s1_first;
      s2_uw    <= s1_uw;
      s2_pilot <= s1_pilot;
      s2_data  <= s1_data;
    end
  end

  // zU for UW symbols, zP for pilots
  always_ff @(posedge clk) begin
    s2_ring     <= s1_ring;
    s2_square_i <= square_i;
    s2_square_q <= square_q;
    if (s1_uw) begin
      s2_re <= signed_i + signed_q;
      s2_im <= cross_q - cross_i;
    end else begin
      s2_re <= wide_i + wide_q;
      s2_im <= wide_q - wide_i;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: UW and pilot sums
  // ---------------------------------------------------------------------------

  logic signed [17:0] uw_re_q;
  logic signed [17:0] uw_im_q;
  logic signed [17:0] uw_re_next;
  logic signed [17:0] uw_im_next;
  logic signed [19:0] ring_re_q [3];
  logic signed [19:0] ring_im_q [3];
  logic signed [19:0] ring_re_next [3];
  logic signed [19:0] ring_im_next [3];
  logic [6:0]         ring_count_q [3];
  logic [6:0]         ring_count_next [3];

  logic               s3_first;
  logic               s3_uw;
  logic               s3_data;
  logic [23:0]        s3_energy;

  logic [CAPTURE_DELAY-1:0] last_delay;

  always_comb begin
    uw_re_next = uw_re_q;
    uw_im_next = uw_im_q;
    if (s2_first) begin
      uw_re_next = 18'(s2_re);
      uw_im_next = 18'(s2_im);
    end else if (s2_uw) begin
      uw_re_next = uw_re_q + 18'(s2_re);
      uw_im_next = uw_im_q + 18'(s2_im);
    end
    for (int r = 0; r < 3; r++) begin
      ring_re_next[r]    = s2_first ? '0 : ring_re_q[r];
      ring_im_next[r]    = s2_first ? '0 : ring_im_q[r];
      ring_count_next[r] = s2_first ? '0 : ring_count_q[r];
      if (s2_pilot && (s2_ring == 2'(r))) begin
        ring_re_next[r]    = ring_re_q[r] + 20'(s2_re);
        ring_im_next[r]    = ring_im_q[r] + 20'(s2_im);
        ring_count_next[r] = ring_count_q[r] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    uw_re_q <= uw_re_next;
    uw_im_q <= uw_im_next;
    for (int r = 0; r < 3; r++) begin
      ring_re_q[r]    <= ring_re_next[r];
      ring_im_q[r]    <= ring_im_next[r];
      ring_count_q[r] <= ring_count_next[r];
    end
    if (last_delay[1]) begin
      uw_sum_re    <= uw_re_next;
      uw_sum_im    <= uw_im_next;
      ring0_sum_re <= ring_re_next[0];
      ring0_sum_im <= ring_im_next[0];
      ring1_sum_re <= ring_re_next[1];
      ring1_sum_im <= ring_im_next[1];
      ring2_sum_re <= ring_re_next[2];
      ring2_sum_im <= ring_im_next[2];
      ring0_count  <= ring_count_next[0];
      ring1_count  <= ring_count_next[1];
      ring2_count  <= ring_count_next[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_first <= 1'b0;
      s3_uw    <= 1'b0;
      s3_data  <= 1'b0;
    end else begin
      s3_first <= s2_first;
      s3_uw    <= s2_uw;
      s3_data  <= s2_data;
    end
  end

  always_ff @(posedge clk) begin
    s3_energy <= 24'(s2_square_i) + 24'(s2_square_q);
  end

  // ---------------------------------------------------------------------------
  // Stage 4: energy, second moment, power square
  // ---------------------------------------------------------------------------

  logic [15:0] power;
  logic [27:0] energy_q;
  logic [27:0] energy_next;
  logic [24:0] moment2_q;
  logic [24:0] moment2_next;

  logic        s4_first;
  logic        s4_data;
  logic [30:0] s4_power_square;

  assign power = s3_energy[23:8];

  always_comb begin
    energy_next  = energy_q;
    moment2_next = moment2_q;
    if (s3_first) begin
      energy_next  = 28'(s3_energy);
      moment2_next = '0;
    end else if (s3_uw) begin
      energy_next = energy_q + 28'(s3_energy);
    end else if (s3_data) begin
      moment2_next = moment2_q + 25'(power);
    end
  end

  always_ff @(posedge clk) begin
    energy_q        <= energy_next;
    moment2_q       <= moment2_next;
    s4_power_square <= 31'(power * power);
    if (last_delay[2]) begin
      uw_energy    <= energy_next;
      data_moment2 <= moment2_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_first <= 1'b0;
      s4_data  <= 1'b0;
    end else begin
      s4_first <= s3_first;
      s4_data  <= s3_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: fourth moment
  // ---------------------------------------------------------------------------

  logic [39:0] moment4_q;
  logic [39:0] moment4_next;

  always_comb begin
    moment4_next = moment4_q;
    if (s4_first) begin
      moment4_next = '0;
    end else if (s4_data) begin
      moment4_next = moment4_q + 40'(s4_power_square);
    end
  end

  always_ff @(posedge clk) begin
    moment4_q <= moment4_next;
    if (last_delay[3]) begin
      data_moment4 <= moment4_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Pilot differential correlation
  // ---------------------------------------------------------------------------

  // zP_j conj(zP_(j-4)) is 2 z_j conj(z_(j-4)), so the four 12-bit products
  // share one multiplier over the eight cycles between pilots and the sum is
  // doubled at the output.
  logic signed [11:0] history_i [4];
  logic signed [11:0] history_q [4];
  logic signed [11:0] current_i_q;
  logic signed [11:0] current_q_q;
  logic signed [11:0] older_i_q;
  logic signed [11:0] older_q_q;
  logic [3:0]         step_q;
  logic [3:0]         product_step_q;
  logic               delta_first_q;
  logic               product_first_q;
  logic signed [11:0] factor_a;
  logic signed [11:0] factor_b;
  logic signed [23:0] product_q;
  logic signed [30:0] delta_re_q;
  logic signed [30:0] delta_im_q;

  always_ff @(posedge clk) begin
    if (s1_pilot) begin
      history_i[0] <= s1_i;
      history_q[0] <= s1_q;
      for (int h = 1; h < 4; h++) begin
        history_i[h] <= history_i[h-1];
        history_q[h] <= history_q[h-1];
      end
    end
    if (s1_delta) begin
      current_i_q   <= s1_i;
      current_q_q   <= s1_q;
      older_i_q     <= history_i[3];
      older_q_q     <= history_q[3];
      delta_first_q <= s1_delta_first;
    end
  end

  // One-hot step: I.I', Q.Q', Q.I', I.Q'
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q         <= '0;
      product_step_q <= '0;
    end else begin
      step_q         <= {step_q[2:0], s1_delta};
      product_step_q <= step_q;
    end
  end

  assign factor_a = (step_q[0] || step_q[3]) ? current_i_q : current_q_q;
  assign factor_b = (step_q[0] || step_q[2]) ? older_i_q : older_q_q;

  always_ff @(posedge clk) begin
    product_q       <= factor_a * factor_b;
    product_first_q <= delta_first_q;
    if (product_step_q[0]) begin
      delta_re_q <= (product_first_q ? 31'sd0 : delta_re_q) + 31'(product_q);
    end else if (product_step_q[1]) begin
      delta_re_q <= delta_re_q + 31'(product_q);
    end else if (product_step_q[2]) begin
      delta_im_q <= (product_first_q ? 31'sd0 : delta_im_q) + 31'(product_q);
    end else if (product_step_q[3]) begin
      delta_im_q <= delta_im_q - 31'(product_q);
    end
  end

  assign pilot_delta_re = {delta_re_q, 1'b0};
  assign pilot_delta_im = {delta_im_q, 1'b0};

  // ---------------------------------------------------------------------------
  // Capture timing
  // ---------------------------------------------------------------------------

  // The last pilot's products land six cycles after its symbol, so D is read
  // live at capture_done; the next burst's D starts at its index 55.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_delay <= '0;
    end else begin
      last_delay <= {last_delay[CAPTURE_DELAY-2:0], sym_valid && sym_last};
    end
  end

  assign capture_done = last_delay[CAPTURE_DELAY-1];
  assign busy         = |last_delay;

endmodule
