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

  input  logic                   rescale,
  input  axm_pkg::burst_params_t rescale_params,

  output logic                   busy,

  output logic                   write_enable,
  output logic                   write_bank,
  output logic [2:0]             write_entry,
  output logic                   write_component,
  output logic [12:0]            write_point,
  output logic                   write_remainder,
  output logic [1:0]             write_modulation,
  output logic                   scale_enable,
  output logic [7:0]             write_scaled,
  output logic                   write_step
);

  // A build pass writes the full-scale points of the next burst into its
  // bank. A rescale pass, asked for at a burst's first symbol, writes the
  // burst's points at the demapper scale into the single scaled bank, which
  // must be done before the first data symbol 32 cycles later. It takes
  // over from a build pass at once, and the build pass starts again after
  // it, so build_done follows a build pass that ran through.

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

  axm_pkg::burst_params_t params;
  logic        rescale_pending;
  logic        rescaling;
  logic        start_build;
  logic        start_rescale;
  logic        pipeline_busy;
  logic [1:0]  modulation;
  logic        active;
  logic [3:0]  step;
  logic [17:0] step_angle;
  logic [15:0] phase_offset;
  logic [8:0]  angle_index;
  logic        lookup_valid;
  logic [3:0]  lookup_step;
  logic [8:0]  lookup_index;
  logic [7:0]  quarter_address;
  logic [10:0] magnitude;
  logic        coefficient_valid;
  logic [3:0]  coefficient_step;
  logic [10:0] coefficient;
  logic        coefficient_negative;
  logic [1:0]  product_ring;
  logic [11:0] radius;
  logic        product_valid;
  logic [3:0]  product_step;
  logic [22:0] product;
  logic        product_negative;
  logic [11:0] whole;
  logic        remainder;

  // Passes start with the pipeline empty, so one pass flag serves every stage.
  assign params     = rescaling ? rescale_params : build_params;
  assign modulation = params.modcod[3:2];

  // Sequencer: entry in step 3:1, component in step 0
  assign pipeline_busy = active || lookup_valid || coefficient_valid || product_valid;
  assign start_rescale = rescale_pending && !pipeline_busy;
  assign start_build   = !rescale_pending && build_req && !pipeline_busy && !build_done;
  assign busy          = pipeline_busy || rescale_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rescale_pending   <= 1'b0;
      rescaling         <= 1'b0;
      active            <= 1'b0;
      step              <= 4'd0;
      lookup_valid      <= 1'b0;
      coefficient_valid <= 1'b0;
      product_valid     <= 1'b0;
      build_done        <= 1'b0;
    end else begin
      if (rescale) begin
        rescale_pending <= 1'b1;
      end else if (start_rescale) begin
        rescale_pending <= 1'b0;
      end
      if (start_rescale || start_build) begin
        rescaling <= start_rescale;
        active    <= 1'b1;
        step      <= 4'd0;
      end else if (active) begin
        step <= step + 4'd1;
        if (step == 4'd15 || (!rescaling && rescale_pending)) begin
          active <= 1'b0;
        end
      end
      lookup_valid      <= active;
      coefficient_valid <= lookup_valid;
      product_valid     <= coefficient_valid;
      build_done        <= product_valid && !rescaling && product_step == 4'd15;
    end
  end

  // Angle index; the sine is the cosine a quarter turn back
  assign step_angle = ENTRY_ANGLE[{modulation, step[3:1]}];

  always_comb begin
    case (step_angle[17:16])
      2'd1:    phase_offset = params.phi1;
      2'd2:    phase_offset = params.phi2;
      default: phase_offset = 16'd0;
    endcase
  end

  assign angle_index = 9'((step_angle[15:0] + phase_offset) >> 7);

  always_ff @(posedge clk) begin
    lookup_step  <= step;
    lookup_index <= angle_index + (step[0] ? 9'd384 : 9'd0);
  end

  // Cosine magnitude from the quarter table, sign apart
  assign quarter_address = lookup_index[7] ? 8'd128 - {1'b0, lookup_index[6:0]} : {1'b0, lookup_index[6:0]};
  assign magnitude       = 11'(axm_tables_pkg::COS_QUARTER[quarter_address]);

  always_ff @(posedge clk) begin
    coefficient_step     <= lookup_step;
    coefficient          <= magnitude;
    coefficient_negative <= lookup_index[8] ^ lookup_index[7];
  end

  // Radius times cosine magnitude
  assign product_ring = ENTRY_ANGLE[{modulation, coefficient_step[3:1]}][17:16];

  always_comb begin
    case (product_ring)
      2'd1:    radius = params.rho1[11:0];
      2'd2:    radius = params.rho2[11:0];
      default: radius = params.rho0[11:0];
    endcase
  end

  always_ff @(posedge clk) begin
    product_step     <= coefficient_step;
    product          <= radius * coefficient;
    product_negative <= coefficient_negative;
  end

  // Full-scale point (rho C(n)) >>> 11 for the tracker, or its demapper scale
  assign whole     = product[22:11];
  assign remainder = |product[10:0];

  point_scaler u_point_scaler (
    .magnitude (product),
    .negative  (product_negative),
    .shift     (params.amp_shift),
    .scaled    (write_scaled),
    .step      (write_step)
  );

  assign write_enable     = product_valid && !rescaling;
  assign scale_enable     = product_valid && rescaling;
  assign write_bank       = build_bank;
  assign write_entry      = product_step[3:1];
  assign write_component  = product_step[0];
  assign write_point      = product_negative ? 13'd0 - {1'b0, whole} - {12'd0, remainder} : {1'b0, whole};
  assign write_remainder  = remainder;
  assign write_modulation = modulation;

  // Points are 13-bit, which holds for the radii of 12-bit symbols (below 2,900)
  assert property (@(posedge clk)
                   start_build |-> build_params.rho0 < 13'd4096 && build_params.rho1 < 13'd4096 && build_params.rho2 < 13'd4096);

endmodule
