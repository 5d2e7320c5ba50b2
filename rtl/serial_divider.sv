// =============================================================================
// serial_divider.sv : restoring divider, several quotient bits a cycle
// =============================================================================

module serial_divider #(
  parameter int DIVIDEND_WIDTH = 32,
  parameter int DIVISOR_WIDTH  = 7,
  parameter int QUOTIENT_WIDTH = 24,
  parameter int BITS           = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  // The quotient is read QUOTIENT_WIDTH / BITS + 1 cycles after start and
  // holds until the next start. The caller guarantees that it fits.
  localparam int HIGH_WIDTH  = DIVIDEND_WIDTH - QUOTIENT_WIDTH;
  localparam int STEPS       = QUOTIENT_WIDTH / BITS;
  localparam int COUNT_WIDTH = $clog2(STEPS + 1);

  logic [HIGH_WIDTH-1:0]     dividend_high;
  logic [DIVISOR_WIDTH-1:0]  divisor_q;
  logic [DIVISOR_WIDTH-1:0]  remainder_q;
  logic [QUOTIENT_WIDTH-1:0] bits_q;
  logic [COUNT_WIDTH-1:0]    count_q;
  logic [DIVISOR_WIDTH-1:0]  remainder_next;
  logic [QUOTIENT_WIDTH-1:0] bits_next;
  logic [DIVISOR_WIDTH:0]    trial;
  logic [DIVISOR_WIDTH:0]    difference;

  assign dividend_high = dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (start) begin
      count_q <= COUNT_WIDTH'(STEPS);
    end else if (count_q != '0) begin
      count_q <= count_q - 1'b1;
    end
  end

  // Each step shifts one dividend bit in and one quotient bit out
  always_comb begin
    remainder_next = remainder_q;
    bits_next      = bits_q;
    trial          = '0;
    difference     = '0;
    for (int b = 0; b < BITS; b++) begin
      trial          = {remainder_next, bits_next[QUOTIENT_WIDTH-1]};
      difference     = trial - {1'b0, divisor_q};
      remainder_next = difference[DIVISOR_WIDTH] ? trial[DIVISOR_WIDTH-1:0] : difference[DIVISOR_WIDTH-1:0];
      bits_next      = {bits_next[QUOTIENT_WIDTH-2:0], !difference[DIVISOR_WIDTH]};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q   <= divisor;
      remainder_q <= DIVISOR_WIDTH'(dividend_high);
      bits_q      <= dividend[QUOTIENT_WIDTH-1:0];
    end else if (count_q != '0) begin
      remainder_q <= remainder_next;
      bits_q      <= bits_next;
    end
  end

  assign quotient = bits_q;

  assert property (@(posedge clk) disable iff (!rst_n)
    start |-> ({{DIVISOR_WIDTH{1'b0}}, dividend_high} < {{HIGH_WIDTH{1'b0}}, divisor}));

endmodule
