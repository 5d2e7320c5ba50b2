// =============================================================================
// serial_sqrt.sv : digit-serial integer square root
// =============================================================================

module serial_sqrt #(
  parameter int ROOT_WIDTH = 26
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [2*ROOT_WIDTH-1:0]   radicand,
  output logic [ROOT_WIDTH-1:0]     root
);

  // The root is read ROOT_WIDTH + 1 cycles after start and holds until the
  // next start.
  localparam int COUNT_WIDTH = $clog2(ROOT_WIDTH + 1);

  logic [2*ROOT_WIDTH-1:0] pending_q;
  logic [ROOT_WIDTH:0]     remainder_q;
  logic [ROOT_WIDTH-1:0]   root_q;
  logic [COUNT_WIDTH-1:0]  count_q;
  logic [ROOT_WIDTH+2:0]   trial;
  logic [ROOT_WIDTH+2:0]   subtrahend;
  logic [ROOT_WIDTH:0]     difference;
  logic                    fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (start) begin
      count_q <= COUNT_WIDTH'(ROOT_WIDTH);
    end else if (count_q != '0) begin
      count_q <= count_q - 1'b1;
    end
  end

  // Two radicand bits per root bit; the remainder never exceeds 2 * root
  assign trial      = {remainder_q, pending_q[2*ROOT_WIDTH-1 -: 2]};
  assign subtrahend = {1'b0, root_q, 2'b01};
  assign difference = (ROOT_WIDTH+1)'(trial - subtrahend);
  assign fits       = (trial >= subtrahend);

  always_ff @(posedge clk) begin
    if (start) begin
      pending_q   <= radicand;
      remainder_q <= '0;
      root_q      <= '0;
    end else if (count_q != '0) begin
      pending_q   <= {pending_q[2*ROOT_WIDTH-3:0], 2'b00};
      remainder_q <= fits ? difference : trial[ROOT_WIDTH:0];
      root_q      <= {root_q[ROOT_WIDTH-2:0], fits};
    end
  end

  assign root = root_q;

endmodule
