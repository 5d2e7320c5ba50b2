// =============================================================================
// angle_snr_stage.sv : frequency, phases, SNRs and ring dividends
// =============================================================================

module angle_snr_stage
  import axm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,

  // Burst sums, held from start until done
  input  logic [1:0]         modulation,
  input  logic [10:0]        length,
  input  logic signed [31:0] pilot_delta_re,
  input  logic signed [31:0] pilot_delta_im,
  input  logic signed [17:0] uw_sum_re,
  input  logic signed [17:0] uw_sum_im,
  input  logic [27:0]        uw_energy,
  input  logic signed [19:0] ring0_sum_re,
  input  logic signed [19:0] ring0_sum_im,
  input  logic signed [19:0] ring1_sum_re,
  input  logic signed [19:0] ring1_sum_im,
  input  logic signed [19:0] ring2_sum_re,
  input  logic signed [19:0] ring2_sum_im,
  input  logic [24:0]        data_moment2,
  input  logic [39:0]        data_moment4,

  // Results, valid at done and held until the next start
  output logic               done,
  output logic               busy,
  output logic signed [19:0] f20,
  output logic [19:0]        theta0,
  output logic [15:0]        phi1,
  output logic [15:0]        phi2,
  output logic signed [15:0] snr_da,
  output logic signed [15:0] snr_bl,
  output logic [5:0]         noise_exponent,
  output logic [19:0]        ring0_dividend,
  output logic [19:0]        ring1_dividend,
  output logic [19:0]        ring2_dividend
);

  // ---------------------------------------------------------------------------
  // Schedule (cycles after start)
  // ---------------------------------------------------------------------------

  // Vectoring: unit A takes D, P, S2 and unit B takes S0, S1 (16 cycles each).
  // Shared multiplier: operands at cycle c, product at c + 2, sum at c + 3.
  localparam int VECTOR_SECOND  = 16;
  localparam int VECTOR_THIRD   = 32;
  localparam int VECTOR_DONE    = 48;
  localparam int SIGNAL_READY   = 4;
  localparam int X_READY        = 10;
  localparam int Y_READY        = 15;
  localparam int ROOT_READY     = Y_READY + 27;
  localparam int DECIBEL_DELAY  = 3;
  localparam int DONE_CYCLE     = VECTOR_DONE + 3;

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
  // Vectoring
  // ---------------------------------------------------------------------------

  logic               vector_a_start;
  logic               vector_b_start;
  logic signed [31:0] vector_a_x;
  logic signed [31:0] vector_a_y;
  logic signed [19:0] vector_b_x;
  logic signed [19:0] vector_b_y;
  logic [15:0]        vector_a_angle;
  logic [15:0]        vector_a_magnitude;
  logic [4:0]         vector_a_shift;
  logic [15:0]        vector_b_angle;
  logic [15:0]        vector_b_magnitude;
  logic [4:0]         vector_b_shift;

  assign vector_a_start = (cycle == 6'd0) || (cycle == 6'(VECTOR_SECOND)) || (cycle == 6'(VECTOR_THIRD));
  assign vector_b_start = (cycle == 6'd0) || (cycle == 6'(VECTOR_SECOND));

  always_comb begin
    if (cycle == 6'd0) begin
      vector_a_x = pilot_delta_re;
      vector_a_y = pilot_delta_im;
      vector_b_x = ring0_sum_re;
      vector_b_y = ring0_sum_im;
    end else if (cycle == 6'(VECTOR_SECOND)) begin
      vector_a_x = 32'(uw_sum_re);
      vector_a_y = 32'(uw_sum_im);
      vector_b_x = ring1_sum_re;
      vector_b_y = ring1_sum_im;
    end else begin
      vector_a_x = 32'(ring2_sum_re);
      vector_a_y = 32'(ring2_sum_im);
      vector_b_x = ring1_sum_re;
      vector_b_y = ring1_sum_im;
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
    .WIDTH (20)
  ) u_vector_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (vector_b_start),
    .x_in      (vector_b_x),
    .y_in      (vector_b_y),
    .angle     (vector_b_angle),
    .magnitude (vector_b_magnitude),
    .shift     (vector_b_shift)
  );

  // ---------------------------------------------------------------------------
  // Frequency and phases
  // ---------------------------------------------------------------------------

  logic [15:0]        angle0_q;
  logic signed [20:0] f20_times_15;
  logic signed [20:0] f20_times_20;
  logic               ring1_used;
  logic               ring2_used;

  assign f20_times_15 = (21'(f20) <<< 4) - 21'(f20);
  assign f20_times_20 = (21'(f20) <<< 4) + (21'(f20) <<< 2);
  assign ring1_used   = modulation[1];
  assign ring2_used   = (modulation == MOD_32APSK);

  always_ff @(posedge clk) begin
    if (cycle == 6'(VECTOR_SECOND)) begin
      f20      <= {{5{vector_a_angle[15]}}, vector_a_angle[15:1]};
      angle0_q <= vector_b_angle;
    end
    if (cycle == 6'(VECTOR_THIRD)) begin
      theta0 <= {vector_a_angle, 4'b0000} - 20'(f20_times_15 >>> 1);
      phi1   <= ring1_used ? (vector_b_angle - angle0_q - 16'(f20 >>> 1)) : 16'd0;
    end
    if (cycle == 6'(VECTOR_DONE)) begin
      phi2 <= ring2_used ? (vector_a_angle - angle0_q - 16'(f20_times_20 >>> 4)) : 16'd0;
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

  logic [16:0]        abs_uw_re;
  logic [16:0]        abs_uw_im;
  logic [9:0]         pilots;
  logic [9:0]         data_count;
  logic [16:0]        kurtosis_factor;

  assign abs_uw_re  = 17'(uw_sum_re[17] ? -uw_sum_re : uw_sum_re);
  assign abs_uw_im  = 17'(uw_sum_im[17] ? -uw_sum_im : uw_sum_im);
  assign pilots     = 10'((length - 11'(UW_LENGTH)) >> 3);
  assign data_count = 10'(length - 11'(UW_LENGTH)) - pilots;

  always_comb begin
    case (modulation)
      MOD_16APSK: kurtosis_factor = QK_16APSK;
      MOD_32APSK: kurtosis_factor = QK_32APSK;
      default:    kurtosis_factor = QK_PSK;
    endcase
  end

  // sig = |P|^2, then X = 2 M2^2 - nd M4, then (X >>> 12) QK, then g_i 28141
  always_comb begin
    operand_a     = '0;
    operand_b     = '0;
    operand_mode  = MODE_NONE;
    operand_shift = SHIFT_0;
    case (cycle)
      6'd0: begin
        operand_a    = abs_uw_re;
        operand_b    = abs_uw_re;
        operand_mode = MODE_LOAD;
      end
      6'd1: begin
        operand_a    = abs_uw_im;
        operand_b    = abs_uw_im;
        operand_mode = MODE_ADD;
      end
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
      6'(VECTOR_SECOND),
      6'(VECTOR_THIRD): begin
        operand_a = 17'(vector_b_magnitude);
        operand_b = RADIUS_FACTOR;
      end
      6'(VECTOR_DONE): begin
        operand_a = 17'(vector_a_magnitude);
        operand_b = RADIUS_FACTOR;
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
  // Ring dividends, (g_i 28141) >> 16 with g_i = magnitude << shift
  // ---------------------------------------------------------------------------

  logic [4:0]  ring_shift_q;
  logic [19:0] ring_dividend_next;

  assign ring_dividend_next = 20'((36'(product_q) << ring_shift_q) >> 16);

  always_ff @(posedge clk) begin
    if (cycle == 6'(VECTOR_SECOND) || cycle == 6'(VECTOR_THIRD)) begin
      ring_shift_q <= vector_b_shift;
    end else if (cycle == 6'(VECTOR_DONE)) begin
      ring_shift_q <= vector_a_shift;
    end
    if (cycle == 6'(VECTOR_SECOND + 2)) begin
      ring0_dividend <= ring_dividend_next;
    end
    if (cycle == 6'(VECTOR_THIRD + 2)) begin
      ring1_dividend <= ring_dividend_next;
    end
    if (cycle == 6'(VECTOR_DONE + 2)) begin
      ring2_dividend <= ring_dividend_next;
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
      6'(SIGNAL_READY):   decibel_value = sum_q[32:0];
      6'(SIGNAL_READY+1): decibel_value = noise_q;
      6'(ROOT_READY):     decibel_value = 33'(root);
      default:            decibel_value = (residual > 0) ? 33'(residual) : 33'd1;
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

endmodule
