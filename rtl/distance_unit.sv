// =============================================================================
// distance_unit.sv : squared distance of one symbol to one point
// =============================================================================

module distance_unit (
  input  logic        clk,
  input  logic [9:0]  difference_i,
  input  logic [9:0]  difference_q,
  input  logic        absent,
  output logic [20:0] distance
);

  logic [19:0] square_i;
  logic [19:0] square_q;

  assign square_i = difference_i * difference_i;
  assign square_q = difference_q * difference_q;

  // An absent point reads as all ones, above any real distance (at most
  // 2 * 1022^2), so it never wins a minimum.
  always_ff @(posedge clk) begin
    distance <= absent ? '1 : {1'b0, square_i} + {1'b0, square_q};
  end

endmodule
