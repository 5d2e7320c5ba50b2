// ============================================================================
// tb_sync_2ff.sv  Unit test of the two-flop synchronizer
// ============================================================================

`timescale 1ns/1ps

module tb_sync_2ff;

  localparam int         WIDTH       = 3;
  localparam logic [2:0] RESET_VALUE = 3'b101;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic [WIDTH-1:0] d = '0;
  logic [WIDTH-1:0] q;
  logic [WIDTH-1:0] history [2];
  int               errors = 0;

  always #5 clk = ~clk;

  sync_2ff #(
    .WIDTH       (WIDTH),
    .RESET_VALUE (RESET_VALUE)
  ) dut (.*);

  task automatic expect_q(input logic [WIDTH-1:0] value, input string what);
    if (q !== value) begin
      $display("ERROR %0t: %s, q %b, expected %b", $time, what, q, value);
      errors++;
    end
  endtask

  initial begin
    #0.1;
    rst_n = 1'b0;
    #1;
    expect_q(RESET_VALUE, "reset value");
    repeat (3) @(posedge clk);
    #1;
    expect_q(RESET_VALUE, "held in reset");

    @(negedge clk);
    rst_n = 1'b1;
    history[0] = RESET_VALUE;
    history[1] = RESET_VALUE;

    // each bit arrives exactly two edges after it was sampled
    repeat (500) begin
      d = WIDTH'($urandom);
      @(posedge clk);
      history[1] = history[0];
      history[0] = d;
      #1;
      expect_q(history[1], "latency");
      @(negedge clk);
    end

    // asynchronous assertion, away from any edge
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    #0.1;
    expect_q(RESET_VALUE, "asynchronous reset");

    if (errors != 0) begin
      $fatal(1, "FAIL tb_sync_2ff: %0d errors", errors);
    end
    $display("PASS tb_sync_2ff");
    $finish;
  end

endmodule
