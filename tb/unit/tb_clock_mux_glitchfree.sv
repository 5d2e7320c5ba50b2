// ============================================================================
// tb_clock_mux_glitchfree.sv  Unit test of the glitch-free plan mux
// ============================================================================

`timescale 1ns/1ps

module tb_clock_mux_glitchfree;

  localparam realtime PERIOD_A   = 8.5106;
  localparam realtime PERIOD_B   = 10.6383;
  localparam realtime MIN_PHASE  = 4.255;
  localparam realtime MAX_SWITCH = 12 * PERIOD_B;
  localparam int      SWITCHES   = 40;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic select_b = 1'b0;
  logic por_b_n = 1'b0;
  logic clk_out;
  logic branch_a_on;
  logic branch_b_on;

  int      errors = 0;
  bit      checking = 1'b0;
  int      expect_branch = 0;
  realtime last_edge = 0.0;
  realtime longest_phase = 0.0;
  realtime first_rise_after = 0.0;
  realtime switch_start = 0.0;
  int      rises = 0;

  clock_mux_glitchfree dut (.*);

  // ----------------------------------------------------------------------------
  // Clocks at random phases
  // ----------------------------------------------------------------------------

  // Edges are placed on the exact grid of each period, so the average
  // frequency is right although each delay is rounded to 1 ps.
  initial begin
    realtime start;
    int      edge_count;
    start = $urandom_range(8510) * 1ps;
    edge_count = 0;
    #(start);
    forever begin
      edge_count++;
      #(start + edge_count * PERIOD_A / 2 - $realtime);
      clk_a = ~clk_a;
    end
  end

  initial begin
    realtime start;
    int      edge_count;
    start = $urandom_range(10638) * 1ps;
    edge_count = 0;
    #(start);
    forever begin
      edge_count++;
      #(start + edge_count * PERIOD_B / 2 - $realtime);
      clk_b = ~clk_b;
    end
  end

  // ----------------------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------------------

  always @(clk_out) begin
    if (checking) begin
      if ($isunknown(clk_out)) begin
        $display("ERROR %0t: clk_out is unknown", $realtime);
        errors++;
      end else if ($realtime - last_edge < MIN_PHASE - 0.0005) begin
        $display("ERROR %0t: phase of %0.4f ns", $realtime, $realtime - last_edge);
        errors++;
      end
      if ($realtime - last_edge > longest_phase) begin
        longest_phase = $realtime - last_edge;
      end
      if (clk_out === 1'b1) begin
        rises++;
        if (first_rise_after == 0.0) begin
          first_rise_after = $realtime - switch_start;
        end
      end
    end
    last_edge = $realtime;
  end

  // Once a switch has settled, the output follows the selected clock exactly.
  always @(clk_a or clk_b or clk_out) begin
    #1ps;
    if (expect_branch == 1 && clk_out !== clk_a) begin
      $display("ERROR %0t: clk_out does not follow clk_a", $realtime);
      errors++;
    end
    if (expect_branch == 2 && clk_out !== clk_b) begin
      $display("ERROR %0t: clk_out does not follow clk_b", $realtime);
      errors++;
    end
  end

  // ----------------------------------------------------------------------------
  // Sequences
  // ----------------------------------------------------------------------------

  task automatic settle(input int branch);
    if (branch == 2) begin
      wait (branch_b_on === 1'b1 && branch_a_on === 1'b0);
      repeat (2) @(posedge clk_b);
    end else begin
      wait (branch_a_on === 1'b1 && branch_b_on === 1'b0);
      repeat (2) @(posedge clk_a);
    end
    #1ps;
    expect_branch = branch;
  endtask

  // Switches at a random time, then checks that the output stopped for
  // longer than a period of either clock and came back soon enough.
  task automatic switch_to(input int branch);
    #($urandom_range(40000) * 1ps);
    expect_branch = 0;
    longest_phase = 0.0;
    first_rise_after = 0.0;
    switch_start = $realtime;
    wait (clk_out === 1'b0);
    select_b = (branch == 2);
    settle(branch);
    if (longest_phase < PERIOD_B) begin
      $display("ERROR %0t: output did not stop during the switch (longest phase %0.3f ns)",
               $realtime, longest_phase);
      errors++;
    end
    if (first_rise_after > MAX_SWITCH) begin
      $display("ERROR %0t: new clock came after %0.3f ns", $realtime, first_rise_after);
      errors++;
    end
    repeat (20) @(posedge clk_out);
  endtask

  initial begin
    // power-up reset: branch A comes up on its own and runs through the reset
    repeat (3) @(posedge clk_b);
    repeat (6) @(posedge clk_a);
    #1ps;
    checking = 1'b1;
    rises = 0;
    repeat (10) @(posedge clk_b);
    if (branch_a_on !== 1'b1 || branch_b_on !== 1'b0 || rises < 8) begin
      $display("ERROR %0t: branch A not running during reset (%0d rises)", $realtime, rises);
      errors++;
    end
    @(posedge clk_b);
    #100ps;
    por_b_n = 1'b1;
    settle(1);

    for (int n = 0; n < SWITCHES; n++) begin
      switch_to(2);
      switch_to(1);
    end

    // power-up reset on plan B: branch B stops at once and branch A takes over
    switch_to(2);
    #($urandom_range(20000) * 1ps);
    expect_branch = 0;
    por_b_n = 1'b0;
    select_b = 1'b0;
    settle(1);
    repeat (20) @(posedge clk_a);
    @(posedge clk_b);
    #100ps;
    por_b_n = 1'b1;
    repeat (20) @(posedge clk_b);
    switch_to(2);

    if (errors != 0) begin
      $fatal(1, "FAIL tb_clock_mux_glitchfree: %0d errors", errors);
    end
    $display("PASS tb_clock_mux_glitchfree");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "FAIL tb_clock_mux_glitchfree: watchdog");
  end

endmodule
