// =============================================================================
// distance_unit.sv : squared distance of one symbol to one point
// =============================================================================

module distance_unit #(
  parameter int TURN = 0
) (
  input  logic signed [7:0] symbol_i,
  input  logic signed [7:0] symbol_q,
  input  logic signed [7:0] point_i,
  input  logic signed [7:0] point_q,
  input  logic              step_i,
  input  logic              step_q,
  output logic [16:0]       distance
);

  // The entry point (a, b) turned by TURN quarters is (a, b), (-b', a),
  // (-a', -b') or (b, -a'), where a' = a + step_i and b' = b + step_q are
  // the scaled ceilings.
  logic signed [8:0] carry_i;
  logic signed [8:0] carry_q;
  logic signed [8:0] difference_i;
  logic signed [8:0] difference_q;

  assign carry_i = {8'd0, step_i};
  assign carry_q = {8'd0, step_q};

  always_comb begin
    case (TURN)
      1: begin
        difference_i = symbol_i + point_q + carry_q;
        difference_q = symbol_q - point_i;
      end
      2: begin
        difference_i = symbol_i + point_i + carry_i;
        difference_q = symbol_q + point_q + carry_q;
      end
      3: begin
        difference_i = symbol_i - point_q;
        difference_q = symbol_q + point_i + carry_i;
      end
      default: begin
        difference_i = symbol_i - point_i;
        difference_q = symbol_q - point_q;
      end
    endcase
  end

  assign distance = 17'(difference_i * difference_i) + 17'(difference_q * difference_q);

endmodule
