// =============================================================================
// uw_derotator.sv : UW pairs turned back by the frequency and summed
// =============================================================================

module uw_derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [19:0] f20,

  // Pairs, held from start until done
  input  logic signed [14:0] pair_re [8],
  input  logic signed [14:0] pair_im [8],

  // P, valid at done and held until the next start
  output logic               done,
  output logic signed [17:0] uw_re,
  output logic signed [17:0] uw_im
);

  // Sixteen multiply steps, two for each pair; the last product is summed
  // 19 cycles after start.
  localparam int STEPS      = 16;
  localparam int DONE_CYCLE = STEPS + 3;

  logic       active_q;
  logic [4:0] count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      count_q  <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      count_q  <= 5'd1;
    end else if (active_q) begin
      active_q <= (count_q != 5'(DONE_CYCLE));
      count_q  <= count_q + 5'd1;
    end
  end

  assign done = active_q && (count_q == 5'(DONE_CYCLE));

  // ---------------------------------------------------------------------------
  // Turn of each pair
  // ---------------------------------------------------------------------------

  // Pair b is turned by -(f20 (2b - 7)): 7 f20 for b = 0, then 2 f20 less
  // for each pair
  logic [19:0]        phase_q;
  logic [19:0]        twice_q;
  logic               multiply_step;
  logic               second_step;
  logic [2:0]         pair;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  assign multiply_step = active_q && (count_q <= 5'(STEPS));
  assign second_step   = !count_q[0];
  assign pair          = 3'((count_q - 5'd1) >> 1);

  always_ff @(posedge clk) begin
    if (start) begin
      phase_q <= (f20 <<< 3) - f20;
      twice_q <= f20 <<< 1;
    end else if (multiply_step && second_step) begin
      phase_q <= phase_q - twice_q;
    end
  end

  sine_cosine_table u_table (
    .index  (phase_q[19:11]),
    .cosine (cosine),
    .sine   (sine)
  );

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------

  // First step x (C, S), second step y (-S, C); |S| <= 2047, so its
  // negation fits the table's width
  logic               operand_step_q;
  logic signed [14:0] operand_x_q;
  logic signed [11:0] operand_a_q;
  logic signed [11:0] operand_b_q;
  logic               product_step_q;
  logic signed [26:0] product_a_q;
  logic signed [26:0] product_b_q;
  logic signed [28:0] sum_re_q;
  logic signed [28:0] sum_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_step_q <= 1'b0;
      product_step_q <= 1'b0;
    end else begin
      operand_step_q <= multiply_step;
      product_step_q <= operand_step_q;
    end
  end

  always_ff @(posedge clk) begin
    operand_x_q <= second_step ? pair_im[pair] : pair_re[pair];
    operand_a_q <= second_step ? -sine : cosine;
    operand_b_q <= second_step ? cosine : sine;
    product_a_q <= operand_x_q * operand_a_q;
    product_b_q <= operand_x_q * operand_b_q;
  end

  // The sums are shifted once, after the last product
  always_ff @(posedge clk) begin
    if (start) begin
      sum_re_q <= '0;
      sum_im_q <= '0;
    end else if (product_step_q) begin
      sum_re_q <= sum_re_q + 29'(product_a_q);
      sum_im_q <= sum_im_q + 29'(product_b_q);
    end
  end

  assign uw_re = 18'(sum_re_q >>> 11);
  assign uw_im = 18'(sum_im_q >>> 11);

  assert property (@(posedge clk) disable iff (!rst_n) start |-> !active_q);

endmodule
