// ============================================================================
// tb_clock_reset.sv  Unit test of the clock and reset unit
// ============================================================================

`timescale 1ns/1ps

module tb_clock_reset;

  localparam realtime MIN_PHASE = 4.255;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic dec_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_dec_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic scan_mode = 1'b0;
  logic plan_select;
  logic core_clk;
  logic dec_clk_int;
  logic reg_clk_int;
  logic core_rst_n;
  logic dec_rst_n;
  logic reg_rst_n;
  logic por_reg_n;
  logic branch_a_on;
  logic branch_b_on;
  logic core_in_reset_reg;
  logic core_running_reg;
  logic core_in_reset_dec;
  logic dec_in_reset_core;
  logic reg_in_reset_core;

  logic    plan_request = 1'b0;
  int      errors = 0;
  bit      phase_check = 1'b0;
  int      follow = 0;
  realtime last_edge = 0.0;
  bit      seen_core_in_reset = 1'b0;

  initial begin
    #($urandom_range(8510) * 1ps);
    forever #4.2553 clk_a = ~clk_a;
  end

  initial begin
    #($urandom_range(10638) * 1ps);
    forever #5.31915 clk_b = ~clk_b;
  end

  initial begin
    #($urandom_range(10000) * 1ps);
    forever #5 dec_clk = ~dec_clk;
  end

  initial begin
    #($urandom_range(40000) * 1ps);
    forever #20 reg_clk = ~reg_clk;
  end

  always #20 scan_clk = ~scan_clk;

  clock_reset dut (.*);

  // Plan register of the register port, cleared by power-up reset only
  always_ff @(posedge reg_clk_int or negedge por_reg_n) begin
    if (!por_reg_n) begin
      plan_select <= 1'b0;
    end else begin
      plan_select <= plan_request;
    end
  end

  // ----------------------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------------------

  always @(core_clk) begin
    if (phase_check && !scan_mode) begin
      if ($isunknown(core_clk)) begin
        $display("ERROR %0t: core_clk unknown", $realtime);
        errors++;
      end else if ($realtime - last_edge < MIN_PHASE - 0.0005) begin
        $display("ERROR %0t: core_clk phase of %0.4f ns", $realtime, $realtime - last_edge);
        errors++;
      end
    end
    last_edge = $realtime;
  end

  always @(clk_a or clk_b or core_clk) begin
    #1ps;
    if (follow == 1 && core_clk !== clk_a) begin
      $display("ERROR %0t: core_clk does not follow clk_a", $realtime);
      errors++;
    end
    if (follow == 2 && core_clk !== clk_b) begin
      $display("ERROR %0t: core_clk does not follow clk_b", $realtime);
      errors++;
    end
  end

  always @(posedge reg_clk) begin
    if (core_in_reset_reg === 1'b1) begin
      seen_core_in_reset = 1'b1;
    end
    if (core_running_reg !== !core_in_reset_reg) begin
      $display("ERROR %0t: core_running_reg %b with core_in_reset_reg %b", $time, core_running_reg,
               core_in_reset_reg);
      errors++;
    end
  end

  task automatic check(input logic actual, input logic expected, input string what);
    if (actual !== expected) begin
      $display("ERROR %0t: %s is %b, expected %b", $realtime, what, actual, expected);
      errors++;
    end
  endtask

  task automatic settle_on(input int branch);
    follow = 0;
    if (branch == 2) begin
      wait (branch_b_on === 1'b1 && branch_a_on === 1'b0);
      repeat (2) @(posedge clk_b);
    end else begin
      wait (branch_a_on === 1'b1 && branch_b_on === 1'b0);
      repeat (2) @(posedge clk_a);
    end
    #1ps;
    follow = branch;
  endtask

  // ----------------------------------------------------------------------------
  // Sequences
  // ----------------------------------------------------------------------------

  initial begin
    // power-up reset: both pins low, branch A runs through it
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_dec_n = 1'b0;
    #1;
    check(por_reg_n, 1'b0, "por_reg_n in power-up reset");
    check(core_rst_n, 1'b0, "core_rst_n in reset");
    check(reg_rst_n, 1'b0, "reg_rst_n in reset");
    check(dec_rst_n, 1'b0, "dec_rst_n in reset");
    repeat (8) @(posedge reg_clk);
    #1ps;
    phase_check = 1'b1;
    settle_on(1);
    check(core_in_reset_reg, 1'b1, "core_in_reset_reg in reset");
    check(core_in_reset_dec, 1'b1, "core_in_reset_dec in reset");
    check(dec_in_reset_core, 1'b1, "dec_in_reset_core in reset");
    check(reg_in_reset_core, 1'b1, "reg_in_reset_core in reset");

    // release: two edges of each clock
    @(negedge reg_clk);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_dec_n = 1'b1;
    @(posedge core_clk);
    #1ps;
    check(core_rst_n, 1'b0, "core_rst_n one edge after release");
    @(posedge core_clk);
    #1ps;
    check(core_rst_n, 1'b1, "core_rst_n two edges after release");
    @(posedge reg_clk);
    #1ps;
    check(por_reg_n, 1'b0, "por_reg_n one edge after release");
    check(reg_rst_n, 1'b0, "reg_rst_n one edge after release");
    @(posedge reg_clk);
    #1ps;
    check(por_reg_n, 1'b1, "por_reg_n two edges after release");
    check(reg_rst_n, 1'b1, "reg_rst_n two edges after release");
    repeat (6) @(posedge reg_clk);
    #1ps;
    check(dec_rst_n, 1'b1, "dec_rst_n after release");
    check(core_in_reset_reg, 1'b0, "core_in_reset_reg after release");
    check(core_in_reset_dec, 1'b0, "core_in_reset_dec after release");
    check(dec_in_reset_core, 1'b0, "dec_in_reset_core after release");
    check(reg_in_reset_core, 1'b0, "reg_in_reset_core after release");

    // switch to plan B
    plan_request = 1'b1;
    settle_on(2);
    repeat (20) @(posedge clk_b);

    // a core reset alone keeps the plan, and a short one is still seen
    repeat (5) begin
      seen_core_in_reset = 1'b0;
      #($urandom_range(1000, 30000) * 1ps);
      rst_core_n = 1'b0;
      #($urandom_range(1000, 6000) * 1ps);
      rst_core_n = 1'b1;
      repeat (8) @(posedge reg_clk);
      check(seen_core_in_reset, 1'b1, "short core reset seen in reg_clk");
      check(por_reg_n, 1'b1, "por_reg_n after a core reset");
      check(plan_select, 1'b1, "plan after a core reset");
      check(core_in_reset_reg, 1'b0, "core_in_reset_reg after a short core reset");
    end
    if (follow != 2) begin
      $display("ERROR %0t: plan moved", $realtime);
      errors++;
    end

    // register and decoder resets seen by the core
    rst_reg_n = 1'b0;
    rst_dec_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #1ps;
    check(reg_in_reset_core, 1'b1, "reg_in_reset_core");
    check(dec_in_reset_core, 1'b1, "dec_in_reset_core");
    check(core_in_reset_dec, 1'b1, "core_in_reset_dec reads set while the decoder side is in reset");
    rst_reg_n = 1'b1;
    rst_dec_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    #1ps;
    check(reg_in_reset_core, 1'b0, "reg_in_reset_core after release");
    check(dec_in_reset_core, 1'b0, "dec_in_reset_core after release");
    check(plan_select, 1'b1, "plan after a register port reset");

    // power-up reset on plan B returns to plan A without a short phase
    #($urandom_range(1000, 30000) * 1ps);
    follow = 0;
    rst_core_n = 1'b0;
    #($urandom_range(0, 5000) * 1ps);
    rst_reg_n = 1'b0;
    plan_request = 1'b0;
    #1ps;
    check(plan_select, 1'b0, "plan in power-up reset");
    settle_on(1);
    @(negedge reg_clk);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (10) @(posedge reg_clk);

    // shift mode: test clock everywhere, resets straight from the pins
    phase_check = 1'b0;
    follow = 0;
    scan_mode = 1'b1;
    repeat (20) begin
      #($urandom_range(1000, 30000) * 1ps);
      check(core_clk, scan_clk, "core_clk in shift");
      check(dec_clk_int, scan_clk, "dec_clk_int in shift");
      check(reg_clk_int, scan_clk, "reg_clk_int in shift");
      rst_core_n = 1'($urandom);
      rst_reg_n = 1'($urandom);
      rst_dec_n = 1'($urandom);
      #1ps;
      check(core_rst_n, rst_core_n, "core_rst_n in shift");
      check(reg_rst_n, rst_reg_n, "reg_rst_n in shift");
      check(dec_rst_n, rst_dec_n, "dec_rst_n in shift");
      check(por_reg_n, rst_core_n | rst_reg_n, "por_reg_n in shift");
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_clock_reset: %0d errors", errors);
    end
    $display("PASS tb_clock_reset");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "FAIL tb_clock_reset: watchdog");
  end

endmodule
