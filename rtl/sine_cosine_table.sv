// =============================================================================
// sine_cosine_table.sv : C(n) and S(n) from the quarter-wave table
// =============================================================================

module sine_cosine_table
  import axm_tables_pkg::COS_QUARTER;
(
  input  logic [8:0]         index,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  logic [1:0]         quadrant;
  logic [6:0]         offset;
  logic [7:0]         mirror;
  logic signed [11:0] near;
  logic signed [11:0] far;

  assign quadrant = index[8:7];
  assign offset   = index[6:0];
  assign mirror   = 8'd128 - {1'b0, offset};

  assign near = COS_QUARTER[{1'b0, offset}];
  assign far  = COS_QUARTER[mirror];

  // The table is rounded half away from zero, so negation is exact.
  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = near;
        sine   = far;
      end
      2'd1: begin
        cosine = -far;
        sine   = near;
      end
      2'd2: begin
        cosine = -near;
        sine   = -far;
      end
      default: begin
        cosine = far;
        sine   = -near;
      end
    endcase
  end

endmodule
