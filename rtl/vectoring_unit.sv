// =============================================================================
// vectoring_unit.sv : serial CORDIC vectoring, angle and magnitude
// =============================================================================

module vectoring_unit #(
  parameter int WIDTH = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  output logic [15:0]             angle,
  output logic [15:0]             magnitude,
  output logic [4:0]              shift
);

  import axm_tables_pkg::ATAN;

  // Results are read 16 cycles after start and hold until the next start.
  localparam int LAST_ITERATION = 13;

  logic signed [WIDTH-1:0] hold_x;
  logic signed [WIDTH-1:0] hold_y;
  logic [WIDTH-1:0]        abs_x;
  logic [WIDTH-1:0]        abs_y;
  logic [WIDTH-1:0]        span;
  logic [4:0]              shift_next;
  logic [4:0]              shift_q;

  logic                    align_q;
  logic                    rotate_q;
  logic [3:0]              iteration_q;

  logic signed [16:0]      scaled_x;
  logic signed [16:0]      scaled_y;
  logic signed [16:0]      x_q;
  logic signed [16:0]      y_q;
  logic [15:0]             z_q;
  logic signed [16:0]      x_step;
  logic signed [16:0]      y_step;

  // ---------------------------------------------------------------------------
  // Normalizing shift
  // ---------------------------------------------------------------------------

  // max(|X|, |Y|) and |X| | |Y| have the same bit length
  always_comb begin
    abs_x      = x_in[WIDTH-1] ? -x_in : x_in;
    abs_y      = y_in[WIDTH-1] ? -y_in : y_in;
    span       = abs_x | abs_y;
    shift_next = '0;
    for (int b = 14; b < WIDTH; b++) begin
      if (span[b]) begin
        shift_next = 5'(b - 13);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_q     <= 1'b0;
      rotate_q    <= 1'b0;
      iteration_q <= '0;
    end else begin
      align_q <= start;
      if (align_q) begin
        rotate_q    <= 1'b1;
        iteration_q <= '0;
      end else if (rotate_q) begin
        rotate_q    <= (iteration_q != 4'(LAST_ITERATION));
        iteration_q <= iteration_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      hold_x  <= x_in;
      hold_y  <= y_in;
      shift_q <= shift_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------------------

  // Normalized values lie in -2^14 .. 2^14 - 1
  assign scaled_x = 17'(hold_x >>> shift_q);
  assign scaled_y = 17'(hold_y >>> shift_q);
  assign x_step   = x_q >>> iteration_q;
  assign y_step   = y_q >>> iteration_q;

  always_ff @(posedge clk) begin
    if (align_q) begin
      if (scaled_x < 0) begin
        x_q <= -scaled_x;
        y_q <= -scaled_y;
        z_q <= 16'd32768;
      end else begin
        x_q <= scaled_x;
        y_q <= scaled_y;
        z_q <= 16'd0;
      end
    end else if (rotate_q) begin
      if (y_q >= 0) begin
        x_q <= x_q + y_step;
        y_q <= y_q - x_step;
        z_q <= z_q + ATAN[iteration_q];
      end else begin
        x_q <= x_q - y_step;
        y_q <= y_q + x_step;
        z_q <= z_q - ATAN[iteration_q];
      end
    end
  end

  // The rotated x is never negative and stays below 2^16
  assign angle     = z_q;
  assign magnitude = x_q[15:0];
  assign shift     = shift_q;

endmodule
