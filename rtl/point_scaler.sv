// =============================================================================
// point_scaler.sv : scales one point component by amp_shift
// =============================================================================

module point_scaler (
  input  logic        clk,
  input  logic [12:0] point,
  input  logic        remainder,
  input  logic [2:0]  shift,
  output logic [9:0]  scaled_floor,
  output logic [9:0]  scaled_ceiling
);

  function automatic logic [9:0] limit(input logic signed [13:0] wide);
    if (wide > 14'sd511) begin
      return 10'd511;
    end
    if (wide < -14'sd511) begin
      return -10'sd511;
    end
    return wide[9:0];
  endfunction

  // For p' = -(p + e), the point a quarter turn on, p' >>> s equals
  // -ceil((p + e) / 2^s), so the ceiling is kept beside the floor.
  logic signed [12:0] value;
  logic signed [12:0] floor_value;
  logic [6:0]         dropped;
  logic signed [13:0] ceiling_value;

  assign value         = point;
  assign floor_value   = value >>> shift;
  assign dropped       = point[6:0] & ~(7'h7F << shift);
  assign ceiling_value = {floor_value[12], floor_value} + {13'd0, (|dropped) | remainder};

  always_ff @(posedge clk) begin
    scaled_floor   <= limit({floor_value[12], floor_value});
    scaled_ceiling <= limit(ceiling_value);
  end

endmodule
