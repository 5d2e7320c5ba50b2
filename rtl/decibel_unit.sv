// =============================================================================
// decibel_unit.sv : pipelined logarithm in sixteenths of a decibel
// =============================================================================

module decibel_unit #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [10:0]      decibels,
  output logic [5:0]       exponent
);

  // Results follow the value by three cycles. Zero and one both give 0.
  localparam logic [9:0] DECIBEL_SCALE = 10'd771;

  logic [WIDTH-1:0] value_q;
  logic [5:0]       exponent_next;
  logic [WIDTH-1:0] normalized;
  logic [5:0]       exponent_q;
  logic [7:0]       mantissa_q;
  logic [13:0]      code;
  logic [23:0]      product;

  // Leading one and the eight bits below it
  always_comb begin
    exponent_next = '0;
    for (int b = 1; b < WIDTH; b++) begin
      if (value_q[b]) begin
        exponent_next = 6'(b);
      end
    end
  end

  assign normalized = value_q << (6'(WIDTH - 1) - exponent_next);
  assign code       = {exponent_q, mantissa_q};
  assign product    = code * DECIBEL_SCALE;

  always_ff @(posedge clk) begin
    value_q    <= value;
    exponent_q <= exponent_next;
    mantissa_q <= 8'(normalized >> (WIDTH - 9));
    decibels   <= 11'(product >> 12);
    exponent   <= exponent_q;
  end

endmodule
