// =============================================================================
// phase_tracker.sv : derotator, slicer, phase detector, loop filter, NCO
// =============================================================================

module phase_tracker
  import axm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 eq_valid,
  input  logic signed [11:0]   eq_i,
  input  logic signed [11:0]   eq_q,
  input  logic [9:0]           eq_index,
  input  logic                 eq_first,
  input  logic                 eq_last,
  input  burst_params_t        eq_params,

  input  logic [4:0]           kp,
  input  logic [4:0]           ki,

  output logic [1:0]           pt_ring,
  output logic [3:0]           pt_sector,
  output logic                 pt_bank,
  input  logic signed [12:0]   pt_di,
  input  logic signed [12:0]   pt_dq,

  output logic                 tr_valid,
  output logic signed [11:0]   tr_i,
  output logic signed [11:0]   tr_q,
  output logic [9:0]           tr_index,
  output logic                 tr_first,
  output logic                 tr_last,
  output logic                 tr_bank,
  output burst_params_t        tr_params,

  output logic                 set_release,
  output logic                 busy,

  output logic                 build_req,
  output logic                 build_bank,
  output burst_params_t        build_params,
  input  logic                 build_done
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Stage valid and symbol tags; stage 3 is the tracker output
  logic                     valid_q [1:6];
  logic                     first_q [1:6];
  logic                     tag_q   [1:6];
  logic [9:0]               index_q [1:2];
  logic                     last_q  [1:2];

  // Burst
  logic                     bank_q;
  logic signed [19:0]       f20_q;
  logic [13:0]              threshold_0_q;
  logic [13:0]              threshold_1_q;
  logic [1:0]               modulation_q;
  logic [4:0]               pd_shift_q;
  logic [15:0]              phi_1_q;
  logic [15:0]              phi_2_q;
  logic [21:0]              built_q;
  logic                     params_clk;

  // Stage 0: rotation, and the rotations of rings 1 and 2
  logic [19:0]              angle;
  logic signed [11:0]       cosine;
  logic signed [11:0]       sine;
  logic [15:0]              phi_1;
  logic [15:0]              phi_2;
  logic [8:0]               index_1;
  logic [8:0]               index_2;
  logic signed [11:0]       cosine_1;
  logic signed [11:0]       sine_1;
  logic signed [11:0]       cosine_2;
  logic signed [11:0]       sine_2;

  // Stage 1: derotation and NCO
  logic                     input_clk;
  logic [19:0]              angle_q;
  logic signed [11:0]       derotate_i_q;
  logic signed [11:0]       derotate_q_q;
  logic signed [11:0]       cosine_q;
  logic signed [11:0]       sine_q;
  logic [19:0]              theta_q;
  logic [19:0]              correction;
  logic signed [11:0]       cosine_1_q;
  logic signed [11:0]       sine_1_q;
  logic signed [11:0]       cosine_2_q;
  logic signed [11:0]       sine_2_q;
  logic signed [23:0]       turned_1_i_q;
  logic signed [23:0]       turned_1_q_q;
  logic signed [23:0]       turned_2_i_q;
  logic signed [23:0]       turned_2_q_q;

  // Shared product sum, a * b - c * d
  logic signed [11:0]       shared_a;
  logic signed [12:0]       shared_b;
  logic signed [11:0]       shared_c;
  logic signed [12:0]       shared_d;
  logic signed [24:0]       shared_ab;
  logic signed [24:0]       shared_cd;
  logic signed [23:0]       product_ic;
  logic signed [23:0]       product_qs;
  logic signed [23:0]       rotated_i_q;
  logic signed [25:0]       shared_q;

  // Stage 2: saturation and slicer
  logic signed [11:0]       symbol_i;
  logic signed [11:0]       symbol_q;
  logic signed [11:0]       symbol_1_i;
  logic signed [11:0]       symbol_1_q;
  logic signed [11:0]       symbol_2_i;
  logic signed [11:0]       symbol_2_q;
  logic [1:0]               ring;
  logic [1:0]               quadrant;
  logic [1:0]               quadrant_12;
  logic [1:0]               quadrant_16;
  logic [1:0]               band_8;
  logic [1:0]               band_12;
  logic [2:0]               band_16;

  // Stage 3: point lookup
  logic [1:0]               ring_q;
  logic [1:0]               quadrant_q;
  logic [1:0]               quadrant_12_q;
  logic [1:0]               quadrant_16_q;
  logic [1:0]               band_8_q;
  logic [1:0]               band_12_q;
  logic [2:0]               band_16_q;
  logic [1:0]               point_modulation_q;
  logic [4:0]               shift_3_q;
  logic [3:0]               sector;

  // Stage 4 and 5: phase detector
  logic signed [12:0]       point_i_q;
  logic signed [12:0]       point_q_q;
  logic [4:0]               shift_4_q;
  logic [4:0]               shift_5_q;
  logic signed [25:0]       detected;
  logic signed [11:0]       error;

  // Stage 6: loop filter
  logic signed [11:0]       error_q;
  logic signed [15:0]       error_scaled;
  logic signed [15:0]       proportional;
  logic signed [15:0]       integral_step;
  logic [19:0]              integral;
  logic [19:0]              integral_q;
  logic [19:0]              loop_out;

  // Corrections waiting for their symbol, head in entry 0
  logic [19:0]              queue_q [3];
  logic [1:0]               queue_count_q;
  logic                     push;
  logic                     take;
  logic [1:0]               push_slot;

  // ---------------------------------------------------------------------------
  // Burst start
  // ---------------------------------------------------------------------------

  // The bank is the burst's tag; the next burst's table goes to the other one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q <= 1'b0;
    end else if (eq_valid && eq_first) begin
      bank_q <= !bank_q;
    end
  end

  always_ff @(posedge clk) begin
    if (eq_valid && eq_first) begin
      f20_q         <= eq_params.f20;
      threshold_0_q <= 14'(((19'(eq_params.rho0) + 19'(eq_params.rho1)) * 19'd17) >> 5);
      threshold_1_q <= 14'(((19'(eq_params.rho1) + 19'(eq_params.rho2)) * 19'd17) >> 5);
      modulation_q  <= eq_params.modcod[3:2];
      pd_shift_q    <= eq_params.pd_shift;
      phi_1_q       <= eq_params.phi1;
      phi_2_q       <= eq_params.phi2;
    end
  end

  // ---------------------------------------------------------------------------
  // Point table build
  // ---------------------------------------------------------------------------

  // The equalizer shows a new burst's parameters as soon as it takes them,
  // well ahead of the burst's first symbol. Base and length never repeat from
  // one held burst to the next, so a change of either marks a new burst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_req <= 1'b0;
      built_q   <= '0;
    end else if (build_req) begin
      if (build_done) begin
        build_req <= 1'b0;
      end
    end else if ({eq_params.base, eq_params.length} != built_q) begin
      build_req <= 1'b1;
      built_q   <= {eq_params.base, eq_params.length};
    end
  end

  assign build_bank   = !bank_q;
  assign build_params = eq_params;

  // ---------------------------------------------------------------------------
  // Stage 0: rotation lookup
  // ---------------------------------------------------------------------------

  assign angle = eq_first ? eq_params.theta0 : theta_q;

  sine_cosine_table u_rotation (
    .index  (angle[19:11]),
    .cosine (cosine),
    .sine   (sine)
  );

  // Ring i turns by theta + 16 phi_i, so its sectors fall on nominal angles.
  assign phi_1   = eq_first ? eq_params.phi1 : phi_1_q;
  assign phi_2   = eq_first ? eq_params.phi2 : phi_2_q;
  assign index_1 = 9'((angle + {phi_1, 4'd0}) >> 11);
  assign index_2 = 9'((angle + {phi_2, 4'd0}) >> 11);

  sine_cosine_table u_rotation_1 (
    .index  (index_1),
    .cosine (cosine_1),
    .sine   (sine_1)
  );

  sine_cosine_table u_rotation_2 (
    .index  (index_2),
    .cosine (cosine_2),
    .sine   (sine_2)
  );

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (eq_valid),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    angle_q      <= angle;
    derotate_i_q <= eq_i;
    derotate_q_q <= eq_q;
    cosine_q     <= cosine;
    sine_q       <= sine;
    cosine_1_q   <= cosine_1;
    sine_1_q     <= sine_1;
    cosine_2_q   <= cosine_2;
    sine_2_q     <= sine_2;
  end

  always_ff @(posedge clk) begin
    if (eq_valid) begin
      index_q[1] <= eq_index;
      last_q[1]  <= eq_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: derotation and NCO
  // ---------------------------------------------------------------------------

  // Symbols come at most every other cycle on one parity, so stage 1 and
  // stage 4 never meet and share the second product sum.
  always_comb begin
    if (valid_q[4]) begin
      shared_a = tr_q;
      shared_b = point_i_q;
      shared_c = tr_i;
      shared_d = point_q_q;
    end else begin
      shared_a = derotate_q_q;
      shared_b = 13'(cosine_q);
      shared_c = derotate_i_q;
      shared_d = 13'(sine_q);
    end
    shared_ab = shared_a * shared_b;
    shared_cd = shared_c * shared_d;
  end

  assign product_ic = derotate_i_q * cosine_q;
  assign product_qs = derotate_q_q * sine_q;

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      rotated_i_q  <= product_ic + product_qs;
      turned_1_i_q <= (derotate_i_q * cosine_1_q) + (derotate_q_q * sine_1_q);
      turned_1_q_q <= (derotate_q_q * cosine_1_q) - (derotate_i_q * sine_1_q);
      turned_2_i_q <= (derotate_i_q * cosine_2_q) + (derotate_q_q * sine_2_q);
      turned_2_q_q <= (derotate_q_q * cosine_2_q) - (derotate_i_q * sine_2_q);
    end
    if (valid_q[1] || valid_q[4]) begin
      shared_q <= 26'(shared_ab) - 26'(shared_cd);
    end
  end

  // theta(m+1) = theta(m) + f20 + c(m-3); c(n) for n < 0 is zero
  assign take       = valid_q[1] && (index_q[1] >= 10'd3);
  assign correction = take ? queue_q[0] : 20'd0;

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      theta_q <= angle_q + f20_q + correction;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: saturation and slicer
  // ---------------------------------------------------------------------------

  always_comb begin
    if (rotated_i_q > 24'sd4194303) begin
      symbol_i = 12'sd2047;
    end else if (rotated_i_q < -24'sd4194304) begin
      symbol_i = -12'sd2048;
    end else begin
      symbol_i = rotated_i_q[22:11];
    end
    if (shared_q > 26'sd4194303) begin
      symbol_q = 12'sd2047;
    end else if (shared_q < -26'sd4194304) begin
      symbol_q = -12'sd2048;
    end else begin
      symbol_q = shared_q[22:11];
    end
  end

  // Rings 1 and 2 turned back by their phase offsets, saturated like y'
  always_comb begin
    if (turned_1_i_q > 24'sd4194303) begin
      symbol_1_i = 12'sd2047;
    end else if (turned_1_i_q < -24'sd4194304) begin
      symbol_1_i = -12'sd2048;
    end else begin
      symbol_1_i = turned_1_i_q[22:11];
    end
    if (turned_1_q_q > 24'sd4194303) begin
      symbol_1_q = 12'sd2047;
    end else if (turned_1_q_q < -24'sd4194304) begin
      symbol_1_q = -12'sd2048;
    end else begin
      symbol_1_q = turned_1_q_q[22:11];
    end
    if (turned_2_i_q > 24'sd4194303) begin
      symbol_2_i = 12'sd2047;
    end else if (turned_2_i_q < -24'sd4194304) begin
      symbol_2_i = -12'sd2048;
    end else begin
      symbol_2_i = turned_2_i_q[22:11];
    end
    if (turned_2_q_q > 24'sd4194303) begin
      symbol_2_q = 12'sd2047;
    end else if (turned_2_q_q < -24'sd4194304) begin
      symbol_2_q = -12'sd2048;
    end else begin
      symbol_2_q = turned_2_q_q[22:11];
    end
  end

  slicer u_slicer (
    .symbol_i    (symbol_i),
    .symbol_q    (symbol_q),
    .symbol_1_i  (symbol_1_i),
    .symbol_1_q  (symbol_1_q),
    .symbol_2_i  (symbol_2_i),
    .symbol_2_q  (symbol_2_q),
    .modulation  (modulation_q),
    .threshold_0 (threshold_0_q),
    .threshold_1 (threshold_1_q),
    .ring        (ring),
    .quadrant    (quadrant),
    .quadrant_12 (quadrant_12),
    .quadrant_16 (quadrant_16),
    .band_8      (band_8),
    .band_12     (band_12),
    .band_16     (band_16)
  );

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      tr_i               <= symbol_i;
      tr_q               <= symbol_q;
      tr_index           <= index_q[2];
      tr_bank            <= tag_q[2];
      ring_q             <= ring;
      quadrant_q         <= quadrant;
      quadrant_12_q      <= quadrant_12;
      quadrant_16_q      <= quadrant_16;
      band_8_q           <= band_8;
      band_12_q          <= band_12;
      band_16_q          <= band_16;
      point_modulation_q <= modulation_q;
      shift_3_q          <= pd_shift_q;
    end
    if (valid_q[1]) begin
      index_q[2] <= index_q[1];
      last_q[2]  <= last_q[1];
    end
  end

  clock_gate u_params_gate (
    .clk         (clk),
    .enable      (valid_q[2] && first_q[2]),
    .test_enable (test_enable),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge params_clk) begin
    tr_params <= eq_params;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: point lookup
  // ---------------------------------------------------------------------------

  // Unfold the band into point m of the ring
  always_comb begin
    if (ring_q == 2'd2) begin
      case (quadrant_16_q)
        2'd0:    sector = {1'b0, band_16_q};
        2'd1:    sector = 4'd8 - {1'b0, band_16_q};
        2'd2:    sector = 4'd8 + {1'b0, band_16_q};
        default: sector = 4'd0 - {1'b0, band_16_q};
      endcase
    end else if (ring_q == 2'd1) begin
      case (quadrant_12_q)
        2'd0:    sector = {2'b0, band_12_q};
        2'd1:    sector = 4'd5 - {2'b0, band_12_q};
        2'd2:    sector = 4'd6 + {2'b0, band_12_q};
        default: sector = 4'd11 - {2'b0, band_12_q};
      endcase
    end else if (point_modulation_q == MOD_8PSK) begin
      case (quadrant_q)
        2'd0:    sector = {2'b0, band_8_q};
        2'd1:    sector = 4'd4 - {2'b0, band_8_q};
        2'd2:    sector = 4'd4 + {2'b0, band_8_q};
        default: sector = {1'b0, 3'(3'd0 - {1'b0, band_8_q})};
      endcase
    end else begin
      sector = {2'b0, quadrant_q};
    end
  end

  assign pt_ring   = ring_q;
  assign pt_sector = sector;
  assign pt_bank   = tr_bank;

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      point_i_q <= pt_di;
      point_q_q <= pt_dq;
      shift_4_q <= shift_3_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4 and 5: phase detector
  // ---------------------------------------------------------------------------

  always_comb begin
    detected = shared_q >>> shift_5_q;
    if (detected > 26'sd2047) begin
      error = 12'sd2047;
    end else if (detected < -26'sd2048) begin
      error = -12'sd2048;
    end else begin
      error = detected[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      shift_5_q <= shift_4_q;
    end
    if (valid_q[5]) begin
      error_q <= error;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: loop filter
  // ---------------------------------------------------------------------------

  // Integrator and correction wrap at 20 bits like the phase they steer.
  assign error_scaled  = {error_q, 4'd0};
  assign proportional  = error_scaled >>> kp;
  assign integral_step = error_scaled >>> ki;
  assign integral      = (first_q[6] ? 20'd0 : integral_q) + 20'(integral_step);
  assign loop_out      = integral + 20'(proportional);

  always_ff @(posedge clk) begin
    if (valid_q[6]) begin
      integral_q <= integral;
    end
  end

  // Corrections of an earlier burst still in flight are dropped by tag.
  assign push      = valid_q[6] && (tag_q[6] == bank_q);
  assign push_slot = queue_count_q - {1'b0, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else if (eq_valid && eq_first) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + {1'b0, push} - {1'b0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      queue_q[0] <= queue_q[1];
      queue_q[1] <= queue_q[2];
    end
    if (push) begin
      queue_q[push_slot] <= loop_out;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 6; stage++) begin
        valid_q[stage] <= 1'b0;
        first_q[stage] <= 1'b0;
        tag_q[stage]   <= 1'b0;
      end
      tr_valid    <= 1'b0;
      tr_first    <= 1'b0;
      tr_last     <= 1'b0;
    end else begin
      valid_q[1] <= eq_valid;
      first_q[1] <= eq_valid && eq_first;
      tag_q[1]   <= (eq_valid && eq_first) ? !bank_q : bank_q;
      for (int stage = 2; stage <= 6; stage++) begin
        valid_q[stage] <= valid_q[stage-1];
        first_q[stage] <= first_q[stage-1];
        tag_q[stage]   <= tag_q[stage-1];
      end
      tr_valid    <= valid_q[2];
      tr_first    <= valid_q[2] && first_q[2];
      tr_last     <= valid_q[2] && last_q[2];
    end
  end

  assign set_release = tr_last;

  assign busy = build_req || eq_valid || valid_q[1] || valid_q[2] || valid_q[3]
             || valid_q[4] || valid_q[5] || valid_q[6];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Equalizer lead, one parity per burst stream, queue depth
  always_ff @(posedge clk) begin
    if (rst_n) begin
      table_ready: assert (!(eq_valid && eq_first && build_req));
      params_held: assert (!(valid_q[2] && first_q[2])
                           || (!build_req && (built_q == {eq_params.base, eq_params.length})));
      shared_apart: assert (!(valid_q[1] && valid_q[4]));
      queue_bounds: assert (!(take && (queue_count_q == 2'd0))
                            && !(push && !take && (queue_count_q == 2'd3)));
    end
  end

endmodule
