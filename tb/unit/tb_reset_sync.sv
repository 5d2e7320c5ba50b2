// ============================================================================
// tb_reset_sync.sv  Unit test of the reset synchronizer
// ============================================================================

`timescale 1ns/1ps

module tb_reset_sync;

  logic clk = 1'b0;
  logic async_rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic sync_rst_n;
  int   errors = 0;

  always #5 clk = ~clk;

  reset_sync dut (.*);

  task automatic expect_rst(input logic value, input string what);
    if (sync_rst_n !== value) begin
      $display("ERROR %0t: %s, sync_rst_n %b, expected %b", $time, what, sync_rst_n, value);
      errors++;
    end
  endtask

  initial begin
    #0.1;
    async_rst_n = 1'b0;
    #0.1;
    expect_rst(1'b0, "assertion before any clock");
    repeat (20) begin
      // release two rising edges after the input
      #($urandom_range(100, 9900) * 1ps);
      async_rst_n = 1'b1;
      @(posedge clk);
      #1;
      expect_rst(1'b0, "first edge after release");
      @(posedge clk);
      #1;
      expect_rst(1'b1, "second edge after release");

      // asynchronous assertion
      #($urandom_range(100, 8000) * 1ps);
      async_rst_n = 1'b0;
      #0.1;
      expect_rst(1'b0, "assertion");
      repeat (2) @(posedge clk);
    end

    // scan bypass follows the pin at once
    scan_mode = 1'b1;
    repeat (20) begin
      #($urandom_range(100, 9900) * 1ps);
      async_rst_n = ~async_rst_n;
      #0.1;
      expect_rst(async_rst_n, "scan bypass");
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_reset_sync: %0d errors", errors);
    end
    $display("PASS tb_reset_sync");
    $finish;
  end

endmodule
