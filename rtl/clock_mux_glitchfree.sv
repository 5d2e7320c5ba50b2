// ============================================================================
// clock_mux_glitchfree.sv  Glitch-free plan clock mux
// ============================================================================

module clock_mux_glitchfree (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  input  logic por_b_n,
  output logic clk_out,
  output logic branch_a_on,
  output logic branch_b_on
);

  logic select_b_in_a;
  logic b_on_in_a;
  logic select_b_in_b;
  logic a_on_in_b;
  logic enable_a;
  logic enable_b;
  logic gated_a;
  logic gated_b;

  // ----------------------------------------------------------------------------
  // Branch A
  // ----------------------------------------------------------------------------

  // Branch A has no reset. Power-up reset clears the select and branch B at
  // once, and branch A then turns itself on through these synchronizers, so
  // core_clk keeps running through the reset without a short phase.
  sync_2ff #(
    .WIDTH (2)
  ) u_sync_a (
    .clk   (clk_a),
    .rst_n (1'b1),
    .d     ({enable_b, select_b}),
    .q     ({b_on_in_a, select_b_in_a})
  );

  always_ff @(posedge clk_a) begin
    enable_a <= !select_b_in_a && !b_on_in_a;
  end

  // The gate latch is closed while clk_a is high, so an enable that changes
  // after the rising edge takes effect one full clock later and never cuts a
  // phase short.
  sg13g2_slgcp_1 u_gate_a (
    .GATE (enable_a),
    .SCE  (1'b0),
    .CLK  (clk_a),
    .GCLK (gated_a)
  );

  // ----------------------------------------------------------------------------
  // Branch B
  // ----------------------------------------------------------------------------

  // Branch A reads as on during reset, so branch B starts only after it has
  // sampled branch A off in its own clock.
  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (2'b10)
  ) u_sync_b (
    .clk   (clk_b),
    .rst_n (por_b_n),
    .d     ({enable_a, select_b}),
    .q     ({a_on_in_b, select_b_in_b})
  );

  always_ff @(posedge clk_b or negedge por_b_n) begin
    if (!por_b_n) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= select_b_in_b && !a_on_in_b;
    end
  end

  sg13g2_slgcp_1 u_gate_b (
    .GATE (enable_b),
    .SCE  (1'b0),
    .CLK  (clk_b),
    .GCLK (gated_b)
  );

  // ----------------------------------------------------------------------------
  // Output
  // ----------------------------------------------------------------------------

  sg13g2_or2_2 u_or (
    .A (gated_a),
    .B (gated_b),
    .X (clk_out)
  );

  assign branch_a_on = enable_a;
  assign branch_b_on = enable_b;

endmodule
