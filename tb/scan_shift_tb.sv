// =============================================================================
// scan_shift_tb.sv : shift through every scan chain of a stitched netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  // Functional clocks stay low, so a flop that is not on scan_clk in shift
  // breaks its chain. Every other functional input is unknown.
  logic        clk_a = 0, clk_b = 0, dec_clk = 0, reg_clk = 0, scan_clk = 0;
  logic        rst_core_n = 1, rst_dec_n = 1, rst_reg_n = 1;
  logic        ch_valid = 1'bx;
  logic [23:0] ch_data = 'x;
  logic        ch_sob = 1'bx, ch_eob = 1'bx;
  logic [8:0]  ch_terminal = 'x;
  logic [2:0]  ch_carrier = 'x;
  wire         dec_valid;
  logic        dec_ready = 1'bx;
  wire  [31:0] dec_llr;
  wire  [15:0] dec_desc;
  logic        reg_req = 1'bx, reg_we = 1'bx;
  logic [11:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         reg_irq;
  logic        scan_mode = 1, scan_en = 1;
  logic [7:0]  scan_in = 'x;
  wire  [7:0]  scan_out;

  axm_demod dut (
    .clk_a, .clk_b, .dec_clk, .reg_clk, .scan_clk,
    .rst_core_n, .rst_dec_n, .rst_reg_n,
    .ch_valid, .ch_data, .ch_sob, .ch_eob, .ch_terminal, .ch_carrier,
    .dec_valid, .dec_ready, .dec_llr, .dec_desc,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_irq,
    .scan_mode, .scan_en, .scan_in, .scan_out
  );

  localparam realtime PERIOD_SCAN = 40.0;
  localparam int      CHAINS      = 8;

  // ===========================================================================
  // Chain table, checks of every flop
  // ===========================================================================

  logic pattern  [CHAINS][$];
  logic observed [CHAINS][$];
  int   shifted = 0;
  int   flop_errors [CHAINS] = '{default: 0};
  int   first_bad [CHAINS];

  // After n edges the flop at position p holds the bit shifted in at edge
  // n - 1 - p. A flop is counted once however often it is wrong.
  bit flop_wrong [CHAINS][int];

  function automatic void check_flop(int chain, int position, logic value);
    if (value !== pattern[chain][shifted - 1 - position] && !flop_wrong[chain].exists(position)) begin
      if (flop_errors[chain] == 0 || position < first_bad[chain]) first_bad[chain] = position;
      flop_wrong[chain][position] = 1;
      flop_errors[chain]++;
    end
  endfunction

  `include "scan_chains.svh"

  // ===========================================================================
  // Lag of each output
  // ===========================================================================

  // Smallest lag d for which every bit seen before edge k, k >= d, is the bit
  // shifted in at edge k - d; -1 if none fits over at least 16 edges
  function automatic int measured_lag(int chain);
    for (int lag = 0; lag <= shifted - 16; lag++) begin
      bit fits = 1;
      for (int k = lag; k < shifted && fits; k++)
        if (observed[chain][k] !== pattern[chain][k - lag]) fits = 0;
      if (fits) return lag;
    end
    return -1;
  endfunction

  // ===========================================================================
  // Main
  // ===========================================================================

  int seed = 1;
  int extra = 64;

  initial begin : main
    automatic int    longest = 0;
    automatic int    failed = 0;
    automatic string reason = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("extra=%d", extra));
    void'($urandom(seed));
    foreach (CHAIN_LENGTH[c]) if (CHAIN_LENGTH[c] > longest) longest = CHAIN_LENGTH[c];

    // Shift: inputs change and outputs are sampled while scan_clk is low
    #(PERIOD_SCAN);
    for (int k = 0; k < longest + extra; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = $urandom % 2;
        pattern[c].push_back(scan_in[c]);
      end
      #(PERIOD_SCAN / 4.0);
      for (int c = 0; c < CHAINS; c++) observed[c].push_back(scan_out[c]);
      #(PERIOD_SCAN / 4.0) scan_clk = 1;
      shifted++;
      #(PERIOD_SCAN / 2.0) scan_clk = 0;

      // Every flop is compared after each of the last eight edges, so that a
      // flop holding the right bit by chance is rarely missed.
      if (k >= longest + extra - 8) check_positions();
    end

    $display("chain     clock  length  output lag  flops wrong  result");
    for (int c = 0; c < CHAINS; c++) begin
      automatic int    lag = measured_lag(c);
      automatic int    wrong = 0;
      automatic string lag_text = lag < 0 ? "none" : $sformatf("%0d", lag);
      automatic string verdict = "PASS";
      for (int k = CHAIN_LENGTH[c]; k < shifted; k++)
        if (observed[c][k] !== pattern[c][k - CHAIN_LENGTH[c]]) wrong++;
      if (wrong != 0 || flop_errors[c] != 0) begin
        verdict = "FAIL";
        failed++;
        if (reason == "") begin
          reason = $sformatf("chain %0d (%0d flops) shows its input after %s edges", c,
                             CHAIN_LENGTH[c], lag_text);
          if (flop_errors[c] != 0)
            reason = {reason, $sformatf(", first wrong flop at position %0d", first_bad[c])};
        end
      end
      $display("%5d  %8s  %6d  %10s  %11d  %s", c, CHAIN_CLOCK[c], CHAIN_LENGTH[c], lag_text,
               flop_errors[c], verdict);
      if (verdict == "FAIL" && wrong != 0)
        $display("       %0d of %0d output bits wrong after the chain length", wrong,
                 shifted - CHAIN_LENGTH[c]);
    end

    if (failed == 0) begin
      $display("PASS scan_shift");
      $finish;
    end
    $error("%0d chains fail", failed);
    $display("FAIL scan_shift: %s%s", reason,
             failed > 1 ? $sformatf(" (%0d chains fail)", failed) : "");
    $finish;
  end

endmodule
