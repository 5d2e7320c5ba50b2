// ============================================================================
// clock_reset.sv  Clock selection, test muxes and reset synchronizers
// ============================================================================

module clock_reset (
  input  logic clk_a,
  input  logic clk_b,
  input  logic dec_clk,
  input  logic reg_clk,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic rst_dec_n,
  input  logic rst_reg_n,
  input  logic scan_mode,
  input  logic plan_select,
  output logic core_clk,
  output logic dec_clk_int,
  output logic reg_clk_int,
  output logic core_rst_n,
  output logic dec_rst_n,
  output logic reg_rst_n,
  output logic por_reg_n,
  output logic branch_a_on,
  output logic branch_b_on,
  output logic core_in_reset_reg,
  output logic core_running_reg,
  output logic core_in_reset_dec,
  output logic dec_in_reset_core,
  output logic reg_in_reset_core
);

  logic por_n;
  logic por_b_n;
  logic plan_clk;
  logic core_running_caught_reg;
  logic core_running_caught_dec;
  logic dec_running_caught_core;
  logic reg_running_caught_core;
  logic core_running_dec;
  logic dec_running_core;
  logic reg_running_core;

  // ----------------------------------------------------------------------------
  // Power-up reset
  // ----------------------------------------------------------------------------

  // Power-up reset is rst_core_n and rst_reg_n asserted together.
  assign por_n = rst_core_n | rst_reg_n;

  reset_sync u_por_reg_sync (
    .clk         (reg_clk_int),
    .async_rst_n (por_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (por_reg_n)
  );

  reset_sync u_por_b_sync (
    .clk         (clk_b),
    .async_rst_n (por_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (por_b_n)
  );

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  clock_mux_glitchfree u_plan_mux (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .select_b    (plan_select),
    .por_b_n     (por_b_n),
    .clk_out     (plan_clk),
    .branch_a_on (branch_a_on),
    .branch_b_on (branch_b_on)
  );

  clock_mux_test u_core_test_mux (
    .clk       (plan_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  clock_mux_test u_dec_test_mux (
    .clk       (dec_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (dec_clk_int)
  );

  clock_mux_test u_reg_test_mux (
    .clk       (reg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (reg_clk_int)
  );

  // ----------------------------------------------------------------------------
  // Domain resets
  // ----------------------------------------------------------------------------

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_core_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_dec_reset_sync (
    .clk         (dec_clk_int),
    .async_rst_n (rst_dec_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (dec_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk         (reg_clk_int),
    .async_rst_n (rst_reg_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (reg_rst_n)
  );

  // ----------------------------------------------------------------------------
  // In-reset status for neighbouring domains
  // ----------------------------------------------------------------------------

  // A domain reset can be shorter than the reading clock's period, so it is
  // first caught by a reset synchronizer in the reading clock (asynchronous
  // assert, held until two edges after release) and then passed through a
  // plain synchronizer, because the caught level asserts asynchronously.

  reset_sync u_core_catch_reg (
    .clk         (reg_clk_int),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_running_caught_reg)
  );

  sync_2ff u_core_status_sync_reg (
    .clk   (reg_clk_int),
    .rst_n (reg_rst_n),
    .d     (core_running_caught_reg),
    .q     (core_running_reg)
  );

  reset_sync u_core_catch_dec (
    .clk         (dec_clk_int),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_running_caught_dec)
  );

  sync_2ff u_core_status_sync_dec (
    .clk   (dec_clk_int),
    .rst_n (dec_rst_n),
    .d     (core_running_caught_dec),
    .q     (core_running_dec)
  );

  reset_sync u_dec_catch_core (
    .clk         (core_clk),
    .async_rst_n (dec_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (dec_running_caught_core)
  );

  sync_2ff u_dec_status_sync_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (dec_running_caught_core),
    .q     (dec_running_core)
  );

  reset_sync u_reg_catch_core (
    .clk         (core_clk),
    .async_rst_n (reg_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (reg_running_caught_core)
  );

  sync_2ff u_reg_status_sync_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reg_running_caught_core),
    .q     (reg_running_core)
  );

  assign core_in_reset_reg = !core_running_reg;
  assign core_in_reset_dec = !core_running_dec;
  assign dec_in_reset_core = !dec_running_core;
  assign reg_in_reset_core = !reg_running_core;

endmodule
