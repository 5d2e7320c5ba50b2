// ============================================================================
// reset_sync.sv  Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Scan bypass so that the reset pin controls the domain during shift. A
  // mux cell, not gates, so that the reset cannot glitch when an input turns.
  sg13g2_mux2_2 u_mux (
    .A0 (stage_2),
    .A1 (async_rst_n),
    .S  (scan_mode),
    .X  (sync_rst_n)
  );

endmodule
