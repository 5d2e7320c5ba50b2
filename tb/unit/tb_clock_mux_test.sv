// ============================================================================
// tb_clock_mux_test.sv  Unit test of the scan clock mux wrapper
// ============================================================================

`timescale 1ns/1ps

module tb_clock_mux_test;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic clk_out;
  int   errors = 0;

  always #4.25 clk = ~clk;
  always #20 scan_clk = ~scan_clk;

  clock_mux_test dut (.*);

  always @(clk or scan_clk or scan_mode) begin
    #1ps;
    if (clk_out !== (scan_mode ? scan_clk : clk)) begin
      $display("ERROR %0t: clk_out %b with scan_mode %b", $time, clk_out, scan_mode);
      errors++;
    end
  end

  initial begin
    repeat (20) begin
      #($urandom_range(50000, 200000) * 1ps);
      scan_mode = ~scan_mode;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_clock_mux_test: %0d errors", errors);
    end
    $display("PASS tb_clock_mux_test");
    $finish;
  end

endmodule
