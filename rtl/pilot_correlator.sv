// =============================================================================
// pilot_correlator.sv : lag and cross-ring products of the pilots
// =============================================================================

module pilot_correlator (
  input  logic               clk,
  input  logic               rst_n,

  // One pilot j: j >= 4 (lagged), 32APSK j mod 4 = 3 (paired), ring 1 of
  // 16APSK or 32APSK (crossed)
  input  logic               pilot_valid,
  input  logic signed [11:0] pilot_i,
  input  logic signed [11:0] pilot_q,
  input  logic [1:0]         ring,
  input  logic               first,
  input  logic               lagged,
  input  logic               paired,
  input  logic               crossed,

  // Sums of z_j conj(z_l), half the specified sums of zP products
  output logic signed [30:0] delta_re,
  output logic signed [30:0] delta_im,
  output logic signed [30:0] lag0_re,
  output logic signed [30:0] lag0_im,
  output logic signed [30:0] lag1_re,
  output logic signed [30:0] lag1_im,
  output logic signed [30:0] pair_re,
  output logic signed [30:0] pair_im,
  output logic signed [30:0] cross1_re,
  output logic signed [30:0] cross1_im,
  output logic signed [29:0] cross2_re,
  output logic signed [29:0] cross2_im,
  output logic [6:0]         lag0_count,
  output logic [6:0]         lag1_count,
  output logic [6:0]         pair_count
);

  // A pilot's last product is summed nine cycles after pilot_valid
  localparam int STEPS = 6;

  // ---------------------------------------------------------------------------
  // History and operands
  // ---------------------------------------------------------------------------

  // zP_j conj(zP_l) is 2 z_j conj(z_l), so the sums are of the raw pilots
  // and are doubled where they are captured.
  logic signed [11:0] history_i [4];
  logic signed [11:0] history_q [4];
  logic signed [11:0] current_i_q;
  logic signed [11:0] current_q_q;
  logic signed [12:0] both_i_q;
  logic signed [12:0] both_q_q;
  logic signed [11:0] back1_i_q;
  logic signed [11:0] back1_q_q;
  logic signed [11:0] back3_i_q;
  logic signed [11:0] back3_q_q;
  logic signed [11:0] back4_i_q;
  logic signed [11:0] back4_q_q;

  logic               lag_enable;
  logic               lag_q;
  logic [1:0]         ring_q;
  logic               pair_q;
  logic               cross1_q;

  assign lag_enable = lagged && (ring != 2'd2);

  always_ff @(posedge clk) begin
    if (pilot_valid) begin
      history_i[0] <= pilot_i;
      history_q[0] <= pilot_q;
      for (int h = 1; h < 4; h++) begin
        history_i[h] <= history_i[h-1];
        history_q[h] <= history_q[h-1];
      end
      current_i_q <= pilot_i;
      current_q_q <= pilot_q;
      both_i_q    <= 13'(history_i[0]) + 13'(pilot_i);
      both_q_q    <= 13'(history_q[0]) + 13'(pilot_q);
      back1_i_q   <= history_i[0];
      back1_q_q   <= history_q[0];
      back3_i_q   <= history_i[2];
      back3_q_q   <= history_q[2];
      back4_i_q   <= history_i[3];
      back4_q_q   <= history_q[3];
      lag_q       <= lagged;
      ring_q      <= ring;
      pair_q      <= paired;
      cross1_q    <= crossed;
    end
  end

  // ---------------------------------------------------------------------------
  // Two multipliers, real parts on A and imaginary parts on B
  // ---------------------------------------------------------------------------

  // Steps 0-1 lag 4 pilots, 2-3 lag 1, 4-5 (z_(j-1) + z_j) conj(z_(j-3));
  // even steps take the conjugate's I, odd steps its Q. The odd steps'
  // imaginary term is subtracted, so its factor is negated before the
  // operand register and every sum below is a plain add.
  logic [STEPS-1:0]   step_q;
  logic [STEPS-1:0]   operand_step_q;
  logic [STEPS-1:0]   product_step_q;
  logic signed [12:0] factor_a;
  logic signed [13:0] factor_b;
  logic signed [11:0] factor_conj;
  logic signed [12:0] operand_a_q;
  logic signed [13:0] operand_b_q;
  logic signed [11:0] operand_conj_q;
  logic signed [24:0] product_a_q;
  logic signed [25:0] product_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q         <= '0;
      operand_step_q <= '0;
      product_step_q <= '0;
    end else begin
      step_q         <= {step_q[STEPS-2:0], pilot_valid};
      operand_step_q <= step_q;
      product_step_q <= operand_step_q;
    end
  end

  always_comb begin
    case (1'b1)
      step_q[0], step_q[2]: begin
        factor_a = 13'(current_i_q);
        factor_b = 14'(current_q_q);
      end
      step_q[1], step_q[3]: begin
        factor_a = 13'(current_q_q);
        factor_b = -14'(current_i_q);
      end
      step_q[4]: begin
        factor_a = both_i_q;
        factor_b = 14'(both_q_q);
      end
      default: begin
        factor_a = both_q_q;
        factor_b = -14'(both_i_q);
      end
    endcase
    case (1'b1)
      step_q[0]: factor_conj = back4_i_q;
      step_q[1]: factor_conj = back4_q_q;
      step_q[2]: factor_conj = back1_i_q;
      step_q[3]: factor_conj = back1_q_q;
      step_q[4]: factor_conj = back3_i_q;
      default:   factor_conj = back3_q_q;
    endcase
  end

  always_ff @(posedge clk) begin
    operand_a_q    <= factor_a;
    operand_b_q    <= factor_b;
    operand_conj_q <= factor_conj;
    product_a_q    <= operand_a_q * operand_conj_q;
    product_b_q    <= operand_b_q * operand_conj_q;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  logic signed [30:0] term_re;
  logic signed [30:0] term_im;
  logic               lag_step;
  logic               back1_step;
  logic               cross2_step;

  assign term_re     = 31'(product_a_q);
  assign term_im     = 31'(product_b_q);
  assign lag_step    = product_step_q[0] || product_step_q[1];
  assign back1_step  = product_step_q[2] || product_step_q[3];
  assign cross2_step = product_step_q[4] || product_step_q[5];

  // The first pilot of a burst has no products, so it clears the sums.
  always_ff @(posedge clk) begin
    if (pilot_valid && first) begin
      delta_re   <= '0;
      delta_im   <= '0;
      lag0_re    <= '0;
      lag0_im    <= '0;
      lag1_re    <= '0;
      lag1_im    <= '0;
      pair_re    <= '0;
      pair_im    <= '0;
      cross1_re  <= '0;
      cross1_im  <= '0;
      cross2_re  <= '0;
      cross2_im  <= '0;
      lag0_count <= '0;
      lag1_count <= '0;
      pair_count <= '0;
    end else begin
      if (lag_step && lag_q) begin
        delta_re <= delta_re + term_re;
        delta_im <= delta_im + term_im;
      end
      if (lag_step && lag_q && ring_q == 2'd0) begin
        lag0_re <= lag0_re + term_re;
        lag0_im <= lag0_im + term_im;
      end
      if (lag_step && lag_q && ring_q == 2'd1) begin
        lag1_re <= lag1_re + term_re;
        lag1_im <= lag1_im + term_im;
      end
      if (back1_step && pair_q) begin
        pair_re <= pair_re + term_re;
        pair_im <= pair_im + term_im;
      end
      if (back1_step && cross1_q) begin
        cross1_re <= cross1_re + term_re;
        cross1_im <= cross1_im + term_im;
      end
      if (cross2_step && pair_q) begin
        cross2_re <= cross2_re + 30'(term_re);
        cross2_im <= cross2_im + 30'(term_im);
      end
      if (pilot_valid && lag_enable && ring == 2'd0) begin
        lag0_count <= lag0_count + 7'd1;
      end
      if (pilot_valid && lag_enable && ring == 2'd1) begin
        lag1_count <= lag1_count + 7'd1;
      end
      if (pilot_valid && paired) begin
        pair_count <= pair_count + 7'd1;
      end
    end
  end

endmodule
