// ============================================================================
// tb_clock_gate.sv  Unit test of the clock gate wrapper
// ============================================================================

`timescale 1ns/1ps

module tb_clock_gate;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic latched = 1'b0;
  int   errors = 0;
  int   pulses = 0;

  always #5 clk = ~clk;

  clock_gate dut (.*);

  // Reference latch, open while the clock is low
  always @(clk or enable or test_enable) begin
    if (!clk) begin
      latched = enable || test_enable;
    end
  end

  always @(clk or enable or test_enable or gated_clk) begin
    #1ps;
    if (gated_clk !== (clk && latched)) begin
      $display("ERROR %0t: gated_clk %b, expected %b", $time, gated_clk, clk && latched);
      errors++;
    end
  end

  always @(posedge gated_clk) begin
    pulses++;
  end

  // Enables change at random times, in both clock phases.
  initial begin
    repeat (2000) begin
      #($urandom_range(1, 15000) * 1ps);
      case ($urandom_range(3))
        0: enable = ~enable;
        1: test_enable = ~test_enable;
        default: begin
          enable = ~enable;
          test_enable = 1'b0;
        end
      endcase
    end

    if (pulses < 100) begin
      $display("ERROR: only %0d gated pulses", pulses);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_clock_gate: %0d errors", errors);
    end
    $display("PASS tb_clock_gate");
    $finish;
  end

endmodule
