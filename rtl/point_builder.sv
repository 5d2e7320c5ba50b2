// =============================================================================
// point_builder.sv : rebuilds the ring points of one table bank
// =============================================================================

module point_builder (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   build_req,
  input  logic                   build_bank,
  input  axm_pkg::burst_params_t build_params,
  output logic                   build_done,
  output logic                   busy,

  output logic                   write_enable,
  output logic                   write_bank,
  output logic [2:0]             write_entry,
  output logic                   write_component,
  output logic [12:0]            write_point,
  output logic                   write_remainder,
  output logic [1:0]             write_modulation
);

  // Ring and nominal angle of each entry, by {modulation, entry}
  typedef logic [31:0][17:0] entry_angle_t;

  function automatic entry_angle_t entry_angles();
    entry_angle_t angles;
    logic [1:0]   modulation;
    logic [2:0]   entry;
    logic [1:0]   ring;
    for (int index = 0; index < 32; index++) begin
      modulation = 2'(index / 8);
      entry      = 3'(index % 8);
      ring       = constellation_pkg::entry_ring(modulation, entry);
      angles[index] = {ring, axm_tables_pkg::POINT_ANGLE[constellation_pkg::table_index(
                          modulation, ring, {1'b0, constellation_pkg::entry_point(modulation, entry)})]};
    end
    return angles;
  endfunction

  localparam entry_angle_t ENTRY_ANGLE = entry_angles();

  logic [1:0]         modulation;
  logic               start;
  logic               active;
  logic [3:0]         step;
  logic [17:0]        step_angle;
  logic [15:0]        phase_offset;
  logic [8:0]         angle_index;
  logic               lookup_valid;
  logic [3:0]         lookup_step;
  logic [8:0]         lookup_index;
  logic [7:0]         quarter_address;
  logic [11:0]        magnitude;
  logic               product_valid;
  logic [3:0]         product_step;
  logic signed [11:0] coefficient;
  logic [1:0]         product_ring;
  logic signed [13:0] radius;
  logic signed [25:0] product;

  assign modulation = build_params.modcod[3:2];

  // Sequencer: entry in step 3:1, component in step 0
  assign busy  = active || lookup_valid || product_valid;
  assign start = build_req && !busy && !build_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      step          <= 4'd0;
      lookup_valid  <= 1'b0;
      product_valid <= 1'b0;
      build_done    <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (step == 4'd15) begin
        active <= 1'b0;
      end
      if (active) begin
        step <= step + 4'd1;
      end
      lookup_valid  <= active;
      product_valid <= lookup_valid;
      build_done    <= product_valid && product_step == 4'd15;
    end
  end

  // Angle index; the sine is the cosine a quarter turn back
  assign step_angle = ENTRY_ANGLE[{modulation, step[3:1]}];

  always_comb begin
    case (step_angle[17:16])
      2'd1:    phase_offset = build_params.phi1;
      2'd2:    phase_offset = build_params.phi2;
      default: phase_offset = 16'd0;
    endcase
  end

  assign angle_index = 9'((step_angle[15:0] + phase_offset) >> 7);

  always_ff @(posedge clk) begin
    lookup_step  <= step;
    lookup_index <= angle_index + (step[0] ? 9'd384 : 9'd0);
  end

  // Cosine from the quarter table
  assign quarter_address = lookup_index[7] ? 8'd128 - {1'b0, lookup_index[6:0]} : {1'b0, lookup_index[6:0]};
  assign magnitude       = axm_tables_pkg::COS_QUARTER[quarter_address];

  always_ff @(posedge clk) begin
    product_step <= lookup_step;
    coefficient  <= (lookup_index[8] ^ lookup_index[7]) ? -magnitude : magnitude;
  end

  // Radius times cosine, written straight into the table
  assign product_ring = ENTRY_ANGLE[{modulation, product_step[3:1]}][17:16];

  always_comb begin
    case (product_ring)
      2'd1:    radius = {1'b0, build_params.rho1};
      2'd2:    radius = {1'b0, build_params.rho2};
      default: radius = {1'b0, build_params.rho0};
    endcase
  end

  assign product = radius * coefficient;

  assign write_enable      = product_valid;
  assign write_bank        = build_bank;
  assign write_entry       = product_step[3:1];
  assign write_component   = product_step[0];
  assign write_point       = 13'(product >>> 11);
  assign write_remainder   = |product[10:0];
  assign write_modulation  = modulation;

  // Points are 13-bit, which holds for the radii of 12-bit symbols (below 2,900)
  assert property (@(posedge clk)
                   start |-> build_params.rho0 < 13'd4096 && build_params.rho1 < 13'd4096 && build_params.rho2 < 13'd4096);

endmodule
