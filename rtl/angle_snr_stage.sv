// =============================================================================
// angle_snr_stage.sv : frequency, phases, SNRs and ring powers
// =============================================================================

module angle_snr_stage
  import axm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,

  // Burst identity, taken at start
  input  logic [8:0]         terminal,
  input  logic [2:0]         carrier,
  input  logic [3:0]         modcod,
  input  logic               answer,
  input  logic [10:0]        length,
  input  logic [10:0]        base,

  // Captured sums, read within 52 cycles of start
  input  logic signed [14:0] uw_pair_re [8],
  input  logic signed [14:0] uw_pair_im [8],
  input  logic [27:0]        uw_energy,
  input  logic signed [31:0] delta_re,
  input  logic signed [31:0] delta_im,
  input  logic signed [31:0] lag0_re,
  input  logic signed [31:0] lag0_im,
  input  logic signed [31:0] lag1_re,
  input  logic signed [31:0] lag1_im,
  input  logic signed [31:0] pair_re,
  input  logic signed [31:0] pair_im,
  input  logic signed [31:0] cross1_re,
  input  logic signed [31:0] cross1_im,
  input  logic signed [30:0] cross2_re,
  input  logic signed [30:0] cross2_im,
  input  logic [6:0]         lag0_count,
  input  logic [6:0]         lag1_count,
  input  logic [6:0]         pair_count,
  input  logic [24:0]        data_moment2,
  input  logic [39:0]        data_moment4,

  // Results, valid at done and held until the next start
  output logic               done,
  output logic               busy,
  output logic [8:0]         out_terminal,
  output logic [2:0]         out_carrier,
  output logic [3:0]         out_modcod,
  output logic               out_answer,
  output logic [10:0]        out_length,
  output logic [10:0]        out_base,
  output logic signed [19:0] f20,
  output logic [19:0]        theta0,
  output logic [15:0]        phi1,
  output logic [15:0]        phi2,
  output logic signed [15:0] snr_da,
  output logic signed [15:0] snr_bl,
  output logic [5:0]         noise_exponent,
  output logic [23:0]        ring0_power,
  output logic [23:0]        ring1_power,
  output logic [23:0]        ring2_power
);

  // ---------------------------------------------------------------------------
  // Schedule (cycles after start)
  // ---------------------------------------------------------------------------

  // Vectoring, 16 cycles each: unit A takes D, G and P, unit B E_0 and C_2,
  // unit C E_1 and C_1. The UW is turned back from cycle 16 to 35. Shared
  // multiplier: operands at cycle c, product at c + 2, sum at c + 3.
  localparam int VECTOR_SECOND = 16;
  localparam int VECTOR_THIRD  = 32;
  localparam int UW_READY      = 35;
  localparam int PHASE_READY   = UW_READY + 16;
  localparam int DONE_CYCLE    = PHASE_READY + 1;
  localparam int RING0_OPERAND = VECTOR_SECOND + 1;
  localparam int RING1_OPERAND = VECTOR_SECOND + 2;
  localparam int RING2_OPERAND = VECTOR_THIRD + 1;
  localparam int DIVIDE_CYCLES = 9;
  localparam int DIVIDE0_START = RING0_OPERAND + 3;
  localparam int DIVIDE1_START = DIVIDE0_START + DIVIDE_CYCLES;
  localparam int DIVIDE2_START = DIVIDE1_START + DIVIDE_CYCLES;
  localparam int DIVIDE2_READY = DIVIDE2_START + DIVIDE_CYCLES;
  localparam int X_READY       = 10;
  localparam int Y_READY       = 15;
  localparam int ROOT_READY    = Y_READY + 27;
  localparam int SIGNAL_READY  = UW_READY + 4;
  localparam int DECIBEL_DELAY = 3;

  localparam logic [16:0] RADIUS_FACTOR = 17'(RADIUS_SCALE);

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_LOAD = 2'd1;
  localparam logic [1:0] MODE_ADD  = 2'd2;
  localparam logic [1:0] MODE_SUB  = 2'd3;

  localparam logic [2:0] SHIFT_0  = 3'd0;
  localparam logic [2:0] SHIFT_1  = 3'd1;
  localparam logic [2:0] SHIFT_17 = 3'd2;
  localparam logic [2:0] SHIFT_19 = 3'd3;
  localparam logic [2:0] SHIFT_34 = 3'd4;
  localparam logic [2:0] SHIFT_35 = 3'd5;

  logic       busy_q;
  logic [5:0] count_q;
  logic [5:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      count_q <= '0;
    end else if (start) begin
      busy_q  <= 1'b1;
      count_q <= 6'd1;
    end else if (busy_q) begin
      busy_q  <= (count_q != 6'(DONE_CYCLE));
      count_q <= count_q + 6'd1;
    end
  end

  assign cycle = start ? 6'd0 : (busy_q ? count_q : 6'd63);
  assign done  = busy_q && (count_q == 6'(DONE_CYCLE));
  assign busy  = busy_q;

  // ---------------------------------------------------------------------------
  // Burst identity
  // ---------------------------------------------------------------------------

  logic [1:0] modulation;
  logic       ring1_used;
  logic       ring2_used;

  always_ff @(posedge clk) begin
    if (start) begin
      out_terminal <= terminal;
      out_carrier  <= carrier;
      out_modcod   <= modcod;
      out_answer   <= answer;
      out_length   <= length;
      out_base     <= base;
    end
  end

  assign modulation = out_modcod[3:2];
  assign ring1_used = modulation[1];
  assign ring2_used = (modulation == MOD_32APSK);

  // ---------------------------------------------------------------------------
  // Vectoring
  // ---------------------------------------------------------------------------

  logic               uw_done;
  logic signed [17:0] uw_re;
  logic signed [17:0] uw_im;

  logic               vector_a_start;
  logic               vector_bc_start;
  logic signed [31:0] vector_a_x;
  logic signed [31:0] vector_a_y;
  logic signed [31:0] vector_b_x;
  logic signed [31:0] vector_b_y;
  logic signed [31:0] vector_c_x;
  logic signed [31:0] vector_c_y;
  logic [15:0]        vector_a_angle;
  logic [15:0]        vector_a_magnitude;
  logic [4:0]         vector_a_shift;
  logic [15:0]        vector_b_angle;
  logic [15:0]        vector_b_magnitude;
  logic [4:0]         vector_b_shift;
  logic [15:0]        vector_c_angle;
  logic [15:0]        vector_c_magnitude;
  logic [4:0]         vector_c_shift;

  assign vector_a_start  = (cycle == 6'd0) || (cycle == 6'(VECTOR_SECOND)) || uw_done;
  assign vector_bc_start = (cycle == 6'd0) || (cycle == 6'(VECTOR_SECOND));

  always_comb begin
    if (cycle == 6'd0) begin
      vector_a_x = delta_re;
      vector_a_y = delta_im;
      vector_b_x = lag0_re;
      vector_b_y = lag0_im;
      vector_c_x = lag1_re;
      vector_c_y = lag1_im;
    end else if (cycle == 6'(VECTOR_SECOND)) begin
      vector_a_x = pair_re;
      vector_a_y = pair_im;
      vector_b_x = 32'(cross2_re);
      vector_b_y = 32'(cross2_im);
      vector_c_x = cross1_re;
      vector_c_y = cross1_im;
    end else begin
      vector_a_x = 32'(uw_re);
      vector_a_y = 32'(uw_im);
      vector_b_x = 32'(cross2_re);
      vector_b_y = 32'(cross2_im);
      vector_c_x = cross1_re;
      vector_c_y = cross1_im;
    end
  end

  vectoring_unit #(
    .WIDTH (32)
  ) u_vector_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (vector_a_start),
    .x_in      (vector_a_x),
    .y_in      (vector_a_y),
    .angle     (vector_a_angle),
    .magnitude (vector_a_magnitude),
    .shift     (vector_a_shift)
  );

  vectoring_unit #(
    .WIDTH (32)
  ) u_vector_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (vector_bc_start),
    .x_in      (vector_b_x),
    .y_in      (vector_b_y),
    .angle     (vector_b_angle),
    .magnitude (vector_b_magnitude),
    .shift     (vector_b_shift)
  );

  vectoring_unit #(
    .WIDTH (32)
  ) u_vector_c (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (vector_bc_start),
    .x_in      (vector_c_x),
    .y_in      (vector_c_y),
    .angle     (vector_c_angle),
    .magnitude (vector_c_magnitude),
    .shift     (vector_c_shift)
  );

  // ---------------------------------------------------------------------------
  // Frequency, UW phase and ring phases
  // ---------------------------------------------------------------------------

  logic signed [19:0] f20_next;
  logic signed [20:0] f20_times_15;
  logic signed [20:0] f20_times_20;

  assign f20_next     = 20'(signed'(vector_a_angle)) >>> 1;
  assign f20_times_15 = (21'(f20) <<< 4) - 21'(f20);
  assign f20_times_20 = (21'(f20) <<< 4) + (21'(f20) <<< 2);

  uw_derotator u_derotator (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (cycle == 6'(VECTOR_SECOND)),
    .f20     (f20_next),
    .pair_re (uw_pair_re),
    .pair_im (uw_pair_im),
    .done    (uw_done),
    .uw_re   (uw_re),
    .uw_im   (uw_im)
  );

  always_ff @(posedge clk) begin
    if (cycle == 6'(VECTOR_SECOND)) begin
      f20 <= f20_next;
    end
    if (cycle == 6'(VECTOR_THIRD)) begin
      phi1 <= ring1_used ? (vector_c_angle - 16'(f20 >>> 1)) : 16'd0;
      phi2 <= ring2_used ? (vector_b_angle - 16'(f20_times_20 >>> 4)) : 16'd0;
    end
    if (cycle == 6'(PHASE_READY)) begin
      theta0 <= {vector_a_angle, 4'b0000} - 20'(f20_times_15 >>> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Shared multiplier
  // ---------------------------------------------------------------------------

  logic [16:0]        operand_a;
  logic [16:0]        operand_b;
  logic [1:0]         operand_mode;
  logic [2:0]         operand_shift;
  logic [16:0]        operand_a_q;
  logic [16:0]        operand_b_q;
  logic [1:0]         operand_mode_q;
  logic [2:0]         operand_shift_q;
  logic [33:0]        product_q;
  logic [1:0]         product_mode_q;
  logic [2:0]         product_shift_q;
  logic [56:0]        product_shifted;
  logic signed [56:0] sum_q;

  logic [15:0]        ring_magnitude_q [3];
  logic [4:0]         ring_shift_q [3];
  logic [16:0]        abs_uw_re;
  logic [16:0]        abs_uw_im;
  logic [9:0]         pilots;
  logic [9:0]         data_count;
  logic [16:0]        kurtosis_factor;

  // |P| stays below 2^16 (16 UW symbols of magnitude 4,096 at most)
  assign abs_uw_re  = 17'(uw_re[17] ? -uw_re : uw_re);
  assign abs_uw_im  = 17'(uw_im[17] ? -uw_im : uw_im);
  assign pilots     = 10'((out_length - 11'(UW_LENGTH)) >> 3);
  assign data_count = 10'(out_length - 11'(UW_LENGTH)) - pilots;

  always_comb begin
    case (modulation)
      MOD_16APSK: kurtosis_factor = QK_16APSK;
      MOD_32APSK: kurtosis_factor = QK_32APSK;
      default:    kurtosis_factor = QK_PSK;
    endcase
  end

  // Ring magnitudes are taken while their units hold them
  always_ff @(posedge clk) begin
    if (cycle == 6'(VECTOR_SECOND)) begin
      ring_magnitude_q[0] <= vector_b_magnitude;
      ring_shift_q[0]     <= vector_b_shift;
      ring_magnitude_q[1] <= vector_c_magnitude;
      ring_shift_q[1]     <= vector_c_shift;
    end
    if (cycle == 6'(VECTOR_THIRD)) begin
      ring_magnitude_q[2] <= vector_a_magnitude;
      ring_shift_q[2]     <= vector_a_shift;
    end
  end

  // X = 2 M2^2 - nd M4, then (X >>> 12) QK, the ring products g_i 19898 and
  // sig = |P|^2
  always_comb begin
    operand_a     = '0;
    operand_b     = '0;
    operand_mode  = MODE_NONE;
    operand_shift = SHIFT_0;
    case (cycle)
      6'd2: begin
        operand_a     = data_moment2[16:0];
        operand_b     = data_moment2[16:0];
        operand_mode  = MODE_LOAD;
        operand_shift = SHIFT_1;
      end
      6'd3: begin
        operand_a     = 17'(data_moment2[24:17]);
        operand_b     = data_moment2[16:0];
        operand_mode  = MODE_ADD;
        operand_shift = SHIFT_19;
      end
      6'd4: begin
        operand_a     = 17'(data_moment2[24:17]);
        operand_b     = 17'(data_moment2[24:17]);
        operand_mode  = MODE_ADD;
        operand_shift = SHIFT_35;
      end
      6'd5: begin
        operand_a    = 17'(data_count);
        operand_b    = data_moment4[16:0];
        operand_mode = MODE_SUB;
      end
      6'd6: begin
        operand_a     = 17'(data_count);
        operand_b     = data_moment4[33:17];
        operand_mode  = MODE_SUB;
        operand_shift = SHIFT_17;
      end
      6'd7: begin
        operand_a     = 17'(data_count);
        operand_b     = 17'(data_moment4[39:34]);
        operand_mode  = MODE_SUB;
        operand_shift = SHIFT_34;
      end
      6'(X_READY): begin
        operand_a    = sum_q[28:12];
        operand_b    = kurtosis_factor;
        operand_mode = MODE_LOAD;
      end
      6'(X_READY + 1): begin
        operand_a     = sum_q[45:29];
        operand_b     = kurtosis_factor;
        operand_mode  = MODE_ADD;
        operand_shift = SHIFT_17;
      end
      6'(X_READY + 2): begin
        operand_a     = 17'(sum_q[56:46]);
        operand_b     = kurtosis_factor;
        operand_mode  = MODE_ADD;
        operand_shift = SHIFT_34;
      end
      6'(RING0_OPERAND): begin
        operand_a = 17'(ring_magnitude_q[0]);
        operand_b = RADIUS_FACTOR;
      end
      6'(RING1_OPERAND): begin
        operand_a = 17'(ring_magnitude_q[1]);
        operand_b = RADIUS_FACTOR;
      end
      6'(RING2_OPERAND): begin
        operand_a = 17'(ring_magnitude_q[2]);
        operand_b = RADIUS_FACTOR;
      end
      6'(UW_READY): begin
        operand_a    = abs_uw_re;
        operand_b    = abs_uw_re;
        operand_mode = MODE_LOAD;
      end
      6'(UW_READY + 1): begin
        operand_a    = abs_uw_im;
        operand_b    = abs_uw_im;
        operand_mode = MODE_ADD;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    operand_a_q     <= operand_a;
    operand_b_q     <= operand_b;
    operand_shift_q <= operand_shift;
    product_q       <= operand_a_q * operand_b_q;
    product_shift_q <= operand_shift_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_mode_q <= MODE_NONE;
      product_mode_q <= MODE_NONE;
    end else begin
      operand_mode_q <= operand_mode;
      product_mode_q <= operand_mode_q;
    end
  end

  always_comb begin
    case (product_shift_q)
      SHIFT_1:  product_shifted = 57'(product_q) << 1;
      SHIFT_17: product_shifted = 57'(product_q) << 17;
      SHIFT_19: product_shifted = 57'(product_q) << 19;
      SHIFT_34: product_shifted = 57'(product_q) << 34;
      SHIFT_35: product_shifted = 57'(product_q) << 35;
      default:  product_shifted = 57'(product_q);
    endcase
  end

  always_ff @(posedge clk) begin
    case (product_mode_q)
      MODE_LOAD: sum_q <= product_shifted;
      MODE_ADD:  sum_q <= sum_q + product_shifted;
      MODE_SUB:  sum_q <= sum_q - product_shifted;
      default:   sum_q <= sum_q;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Ring powers, div((g_i 19898) >> 16, m_i) with g_i = magnitude << shift
  // ---------------------------------------------------------------------------

  // A lag product is at most 2^24, so the quotient is below 2^24 and the
  // shifted product below 2^32 (magnitude under 2^16, shift up to 18).
  logic [4:0]  dividend_shift;
  logic [31:0] dividend_q;
  logic [6:0]  divisor;
  logic        divide_start;
  logic [23:0] quotient;

  always_comb begin
    case (cycle)
      6'(RING0_OPERAND + 2): dividend_shift = ring_shift_q[0];
      6'(RING1_OPERAND + 2): dividend_shift = ring_shift_q[1];
      default:               dividend_shift = ring_shift_q[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (cycle == 6'(RING0_OPERAND + 2) || cycle == 6'(RING1_OPERAND + 2)
        || cycle == 6'(RING2_OPERAND + 2)) begin
      dividend_q <= 32'((50'(product_q) << dividend_shift) >> 16);
    end
  end

  // Unused rings are never divided and keep a power of 0
  always_comb begin
    divide_start = 1'b0;
    divisor      = lag0_count;
    case (cycle)
      6'(DIVIDE0_START): divide_start = 1'b1;
      6'(DIVIDE1_START): begin
        divide_start = ring1_used;
        divisor      = lag1_count;
      end
      6'(DIVIDE2_START): begin
        divide_start = ring2_used;
        divisor      = pair_count;
      end
      default: begin
      end
    endcase
  end

  serial_divider #(
    .DIVIDEND_WIDTH (32),
    .DIVISOR_WIDTH  (7),
    .QUOTIENT_WIDTH (24),
    .BITS           (3)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (dividend_q),
    .divisor  (divisor),
    .quotient (quotient)
  );

  // The second ring's dividend waits in dividend_q until its division starts
  always_ff @(posedge clk) begin
    if (cycle == 6'(DIVIDE1_START)) begin
      ring0_power <= quotient;
    end
    if (cycle == 6'(DIVIDE2_START)) begin
      ring1_power <= ring1_used ? quotient : 24'd0;
    end
    if (cycle == 6'(DIVIDE2_READY)) begin
      ring2_power <= ring2_used ? quotient : 24'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Noise, square root and decibels
  // ---------------------------------------------------------------------------

  logic signed [34:0] noise_difference;
  logic [32:0]        noise_q;
  logic               positive_q;
  logic [51:0]        radicand;
  logic [25:0]        root;
  logic signed [26:0] residual;
  logic [32:0]        decibel_value;
  logic [10:0]        decibels;
  logic [5:0]         exponent;
  logic [10:0]        level_q;

  assign noise_difference = {2'b00, uw_energy, 5'b00000} - {1'b0, sum_q[33:0]};
  assign radicand         = positive_q ? sum_q[55:4] : '0;
  assign residual         = 27'(data_moment2) - 27'(root);

  always_ff @(posedge clk) begin
    if (cycle == 6'(SIGNAL_READY)) begin
      noise_q <= (noise_difference > 0) ? noise_difference[32:0] : 33'd1;
    end
    if (cycle == 6'(X_READY)) begin
      positive_q <= (sum_q > 0);
    end
  end

  serial_sqrt #(
    .ROOT_WIDTH (26)
  ) u_sqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (cycle == 6'(Y_READY)),
    .radicand (radicand),
    .root     (root)
  );

  always_comb begin
    case (cycle)
      6'(SIGNAL_READY):     decibel_value = sum_q[32:0];
      6'(SIGNAL_READY + 1): decibel_value = noise_q;
      6'(ROOT_READY):       decibel_value = 33'(root);
      default:              decibel_value = (residual > 0) ? 33'(residual) : 33'd1;
    endcase
  end

  decibel_unit #(
    .WIDTH (33)
  ) u_decibel (
    .clk      (clk),
    .value    (decibel_value),
    .decibels (decibels),
    .exponent (exponent)
  );

  always_ff @(posedge clk) begin
    if (cycle == 6'(SIGNAL_READY + DECIBEL_DELAY) || cycle == 6'(ROOT_READY + DECIBEL_DELAY)) begin
      level_q <= decibels;
    end
    if (cycle == 6'(SIGNAL_READY + DECIBEL_DELAY + 1)) begin
      snr_da         <= 16'(level_q) - 16'(decibels);
      noise_exponent <= exponent;
    end
    if (cycle == 6'(ROOT_READY + DECIBEL_DELAY + 1)) begin
      snr_bl <= 16'(level_q) - 16'(decibels);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy_q);
  assert property (@(posedge clk) disable iff (!rst_n) uw_done |-> cycle == 6'(UW_READY));

endmodule
