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
  output logic signed [14:0] uw_pair_re [8],
  output logic signed [14:0] uw_pair_im [8],
  output logic [27:0]        uw_energy,
  output logic signed [31:0] delta_re,
  output logic signed [31:0] delta_im,
  output logic signed [31:0] lag0_re,
  output logic signed [31:0] lag0_im,
  output logic signed [31:0] lag1_re,
  output logic signed [31:0] lag1_im,
  output logic signed [31:0] pair_re,
  output logic signed [31:0] pair_im,
  output logic signed [31:0] cross1_re,
  output logic signed [31:0] cross1_im,
  output logic signed [30:0] cross2_re,
  output logic signed [30:0] cross2_im,
  output logic [6:0]         lag0_count,
  output logic [6:0]         lag1_count,
  output logic [6:0]         pair_count,
  output logic [24:0]        data_moment2,
  output logic [39:0]        data_moment4,
  output logic               busy
);

  // Pilot j = 0 at index 23, j >= 4 from index 55
  localparam logic [9:0] FIRST_PILOT_INDEX  = 10'd23;
  localparam logic [9:0] FIRST_LAGGED_INDEX = 10'd55;
  localparam int         CAPTURE_DELAY      = 11;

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
  logic [1:0]         s1_quadrant;
  logic               s1_odd;
  logic [1:0]         s1_ring;
  logic               s1_first_pilot;
  logic               s1_lagged;
  logic               s1_paired;
  logic               s1_crossed;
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
      s1_first <= 1'b0;
      s1_uw    <= 1'b0;
      s1_pilot <= 1'b0;
      s1_data  <= 1'b0;
    end else begin
      s1_first <= sym_valid && sym_first;
      s1_uw    <= sym_valid && role_uw;
      s1_pilot <= sym_valid && role_pilot;
      s1_data  <= sym_valid && role_data;
    end
  end

  always_ff @(posedge clk) begin
    s1_quadrant    <= UW_PATTERN[{sym_index[3:0], 1'b0} +: 2];
    s1_odd         <= sym_index[0];
    s1_ring        <= ring_next;
    s1_first_pilot <= (sym_index == FIRST_PILOT_INDEX);
    s1_lagged      <= (sym_index >= FIRST_LAGGED_INDEX);
    s1_paired      <= (modulation == MOD_32APSK) && (pilot_slot == 2'd3);
    s1_crossed     <= modulation[1] && (ring_next == 2'd1);
    s1_i           <= sym_data[23:12];
    s1_q           <= sym_data[11:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: squares and UW rotation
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
  logic               s2_data;
  logic               s2_odd;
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
      s2_data  <= 1'b0;
    end else begin
      s2_first <= s1_first;
      s2_uw    <= s1_uw;
      s2_data  <= s1_data;
    end
  end

  // zU
  always_ff @(posedge clk) begin
    s2_odd      <= s1_odd;
    s2_square_i <= square_i;
    s2_square_q <= square_q;
    s2_re       <= signed_i + signed_q;
    s2_im       <= cross_q - cross_i;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: UW pairs
  // ---------------------------------------------------------------------------

  // Each odd symbol shifts its pair in, so after k = 15 entry b holds P_b
  logic signed [13:0] even_re_q;
  logic signed [13:0] even_im_q;
  logic signed [14:0] pair_re_q [8];
  logic signed [14:0] pair_im_q [8];

  logic               s3_first;
  logic               s3_uw;
  logic               s3_data;
  logic [23:0]        s3_energy;

  logic [CAPTURE_DELAY-1:0] last_delay;

  always_ff @(posedge clk) begin
    if (s2_uw && !s2_odd) begin
      even_re_q <= s2_re;
      even_im_q <= s2_im;
    end
    if (s2_uw && s2_odd) begin
      for (int b = 0; b < 7; b++) begin
        pair_re_q[b] <= pair_re_q[b+1];
        pair_im_q[b] <= pair_im_q[b+1];
      end
      pair_re_q[7] <= 15'(even_re_q) + 15'(s2_re);
      pair_im_q[7] <= 15'(even_im_q) + 15'(s2_im);
    end
    if (last_delay[1]) begin
      uw_pair_re <= pair_re_q;
      uw_pair_im <= pair_im_q;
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
  // Pilot products
  // ---------------------------------------------------------------------------

  logic signed [30:0] delta_re_sum;
  logic signed [30:0] delta_im_sum;
  logic signed [30:0] lag0_re_sum;
  logic signed [30:0] lag0_im_sum;
  logic signed [30:0] lag1_re_sum;
  logic signed [30:0] lag1_im_sum;
  logic signed [30:0] pair_re_sum;
  logic signed [30:0] pair_im_sum;
  logic signed [30:0] cross1_re_sum;
  logic signed [30:0] cross1_im_sum;
  logic signed [29:0] cross2_re_sum;
  logic signed [29:0] cross2_im_sum;
  logic [6:0]         lag0_count_sum;
  logic [6:0]         lag1_count_sum;
  logic [6:0]         pair_count_sum;

  pilot_correlator u_correlator (
    .clk         (clk),
    .rst_n       (rst_n),
    .pilot_valid (s1_pilot),
    .pilot_i     (s1_i),
    .pilot_q     (s1_q),
    .ring        (s1_ring),
    .first       (s1_first_pilot),
    .lagged      (s1_lagged),
    .paired      (s1_paired),
    .crossed     (s1_crossed),
    .delta_re    (delta_re_sum),
    .delta_im    (delta_im_sum),
    .lag0_re     (lag0_re_sum),
    .lag0_im     (lag0_im_sum),
    .lag1_re     (lag1_re_sum),
    .lag1_im     (lag1_im_sum),
    .pair_re     (pair_re_sum),
    .pair_im     (pair_im_sum),
    .cross1_re   (cross1_re_sum),
    .cross1_im   (cross1_im_sum),
    .cross2_re   (cross2_re_sum),
    .cross2_im   (cross2_im_sum),
    .lag0_count  (lag0_count_sum),
    .lag1_count  (lag1_count_sum),
    .pair_count  (pair_count_sum)
  );

  // Doubled to the specified sums of zP products
  always_ff @(posedge clk) begin
    if (last_delay[CAPTURE_DELAY-2]) begin
      delta_re   <= {delta_re_sum, 1'b0};
      delta_im   <= {delta_im_sum, 1'b0};
      lag0_re    <= {lag0_re_sum, 1'b0};
      lag0_im    <= {lag0_im_sum, 1'b0};
      lag1_re    <= {lag1_re_sum, 1'b0};
      lag1_im    <= {lag1_im_sum, 1'b0};
      pair_re    <= {pair_re_sum, 1'b0};
      pair_im    <= {pair_im_sum, 1'b0};
      cross1_re  <= {cross1_re_sum, 1'b0};
      cross1_im  <= {cross1_im_sum, 1'b0};
      cross2_re  <= {cross2_re_sum, 1'b0};
      cross2_im  <= {cross2_im_sum, 1'b0};
      lag0_count <= lag0_count_sum;
      lag1_count <= lag1_count_sum;
      pair_count <= pair_count_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Capture timing
  // ---------------------------------------------------------------------------

  // A last symbol that is a pilot has its products summed nine cycles later.
  // The UW pairs, T and the moments are taken before the next burst's first
  // symbols reach them. Every captured value holds until the next burst's
  // capture, which comes 55 cycles or more after capture_done.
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
