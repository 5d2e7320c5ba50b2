// =============================================================================
// four_state_tb.sv : every output known after reset, RTL or netlist
// =============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  import axm_model_pkg::*;
  import axm_tb_pkg::*;

  localparam int ADDR_ID          = 12'h000;
  localparam int ADDR_PLAN        = 12'h001;
  localparam int ADDR_STATUS      = 12'h003;
  localparam int ADDR_IRQ_STATUS  = 12'h005;
  localparam int ADDR_BURSTS_IN   = 12'h008;
  localparam int ADDR_OUTSIDE     = 12'h00E;
  localparam int ADDR_CTX_COMMAND = 12'h041;
  localparam int ADDR_CTX_STAGE   = 12'h048;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic        clk_a = 0, clk_b = 0, dec_clk = 0, reg_clk = 0, scan_clk = 0;
  logic        rst_core_n, rst_dec_n, rst_reg_n;
  logic        ch_valid = 0;
  logic [23:0] ch_data = 'x;
  logic        ch_sob = 1'bx, ch_eob = 1'bx;
  logic [8:0]  ch_terminal = 'x;
  logic [2:0]  ch_carrier = 'x;
  logic        dec_valid;
  logic        dec_ready = 0;
  logic [31:0] dec_llr;
  logic [15:0] dec_desc;
  logic        reg_req = 0, reg_we = 1'bx;
  logic [11:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_mode = 0, scan_en = 0;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  axm_demod dut (
    .clk_a, .clk_b, .dec_clk, .reg_clk, .scan_clk,
    .rst_core_n, .rst_dec_n, .rst_reg_n,
    .ch_valid, .ch_data, .ch_sob, .ch_eob, .ch_terminal, .ch_carrier,
    .dec_valid, .dec_ready, .dec_llr, .dec_desc,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_irq,
    .scan_mode, .scan_en, .scan_in, .scan_out
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  localparam realtime PERIOD_A    = 8.5106;
  localparam realtime PERIOD_B    = 10.6383;
  localparam realtime PERIOD_DEC  = 10.0;
  localparam realtime PERIOD_REG  = 40.0;
  localparam realtime PERIOD_SCAN = 40.0;

  initial begin
    fork
      forever #(PERIOD_A / 2.0) clk_a = ~clk_a;
      begin #3.7; forever #(PERIOD_B / 2.0) clk_b = ~clk_b; end
      begin #1.3; forever #(PERIOD_DEC / 2.0) dec_clk = ~dec_clk; end
      begin #2.9; forever #(PERIOD_REG / 2.0) reg_clk = ~reg_clk; end
      begin #11.0; forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk; end
    join_none
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  int    errors = 0;
  string first_error = "";
  int    seed = 1;
  int    idle_cycles = 3000;
  string skip_reset = "";
  bit    armed = 0;
  int    outside_sent = 0;
  int    checked_dec = 0;
  int    checked_reg = 0;
  int    bursts = 2;
  int    bursts_sent = 0;
  int    words = 0;
  int    last_words = 0;

  function automatic void fail(string message);
    if (errors == 0) first_error = message;
    errors++;
    if (errors <= 10) $display("error @%0.1f ns: %s", $realtime, message);
  endfunction

  `include "reg_tasks.svh"

  function automatic bit known(logic [63:0] value);
    return !$isunknown(value);
  endfunction

  // ===========================================================================
  // Output checks
  // ===========================================================================

  // Sampled mid-cycle, where every registered output has settled. A word
  // moves at the next rising edge when dec_valid and dec_ready are both high.
  // The word and descriptor must be known with dec_valid low too.
  always @(negedge dec_clk) begin
    if (armed) begin
      checked_dec++;
      if (!known(dec_valid)) fail($sformatf("dec_valid is %b", dec_valid));
      else if (!known(dec_llr) || !known(dec_desc))
        fail($sformatf("dec_valid %b with dec_llr %h, dec_desc %h", dec_valid, dec_llr, dec_desc));
      else if (dec_valid) begin
        if (bursts_sent == 0) fail("dec_valid high although no burst was sent");
        if (dec_ready === 1'b1) begin
          words++;
          if (dec_desc[14] === 1'b1) last_words++;
        end
      end
    end
  end

  // The decoder is ready at random, changing just after each rising edge
  always @(posedge dec_clk) begin
    if (armed) #1.0 dec_ready = $urandom % 2;
  end

  always @(negedge reg_clk) begin
    if (armed) begin
      checked_reg++;
      if (!known(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
      if (!known(reg_irq)) fail($sformatf("reg_irq is %b", reg_irq));
      else if (reg_irq) fail("reg_irq high with every interrupt disabled");
      if (!known(reg_rdata)) fail($sformatf("reg_ack %b with reg_rdata %h", reg_ack, reg_rdata));
      if (!known(scan_out)) fail($sformatf("scan_out is %b", scan_out));
    end
  end

  // ===========================================================================
  // Idle traffic
  // ===========================================================================

  // Symbols outside any burst, with unknown payload; start and end flags are
  // unknown whenever ch_valid is low, because only a valid symbol qualifies them.
  task automatic channel_idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk_a);
      ch_valid = ($urandom % 4) == 0;
      if (ch_valid) begin
        ch_sob = 0;
        ch_eob = 0;
        outside_sent++;
      end else begin
        ch_sob = 1'bx;
        ch_eob = 1'bx;
      end
    end
    @(negedge clk_a);
    ch_valid = 0;
    ch_sob = 1'bx;
    ch_eob = 1'bx;
  endtask

  task automatic send_bursts(int count);
    axm_random          random = new(64'(seed));
    axm_burst_generator generator = new(random);
    axm_burst           burst;
    for (int b = 0; b < count; b++) begin
      generator.randomize_channel(0);
      burst = generator.make(5 + 97 * b, b % 8, 0, 64 + 200 * b);
      bursts_sent++;
      for (int k = 0; k < burst.length; k++) begin
        @(negedge clk_a);
        ch_valid    = 1;
        ch_sob      = k == 0;
        ch_eob      = k == burst.length - 1;
        ch_data     = {burst.sym_i[k][11:0], burst.sym_q[k][11:0]};
        ch_terminal = burst.terminal[8:0];
        ch_carrier  = burst.carrier[2:0];
      end
      @(negedge clk_a);
      ch_valid    = 0;
      ch_sob      = 1'bx;
      ch_eob      = 1'bx;
      ch_data     = 'x;
      ch_terminal = 'x;
      ch_carrier  = 'x;
      repeat (2 * burst.length) @(negedge clk_a);
    end
  endtask

  task automatic check_read(int address, logic [31:0] mask, logic [31:0] value, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (!known(data)) fail($sformatf("%s reads %h", name, data));
    else if ((data & mask) !== value)
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  task automatic register_idle(realtime end_time);
    logic [31:0] data;
    int w = 0;
    while ($realtime < end_time) begin
      check_read(ADDR_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS (IDLE, READY)");
      reg_read(ADDR_CTX_STAGE + w, data);
      if (!known(data)) fail($sformatf("CTX_STAGE[%0d] reads %h", w, data));
      w = (w + 1) % 8;
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : watchdog
    #(2ms);
    fail("watchdog: the run did not finish");
    $error("watchdog");
    $display("FAIL four_state: %s", first_error);
    $finish;
  end

  initial begin : main
    realtime idle_end;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("skip_reset=%s", skip_reset));
    void'($value$plusargs("bursts=%d", bursts));
    void'($urandom(seed));
    park_unknown = 1;

    // Resets asserted together from the start. A reset named by +skip_reset
    // stays high, for the bad case.
    rst_core_n = skip_reset == "core";
    rst_dec_n  = skip_reset == "dec";
    rst_reg_n  = skip_reset == "reg";
    #(3 * PERIOD_REG);
    armed = 1;
    #(17 * PERIOD_REG);
    @(negedge clk_a) rst_core_n = 1;
    @(negedge dec_clk) rst_dec_n = 1;
    @(negedge reg_clk) rst_reg_n = 1;

    check_read(ADDR_ID, '1, 32'h4158_4D31, "ID");
    poll_register(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, 40, "READY after reset");
    check_read(ADDR_PLAN, 32'h0000_0031, 32'h0000_0010, "PLAN");
    check_read(ADDR_IRQ_STATUS, 32'h0000_0003, 32'h0, "IRQ_STATUS");
    check_read(ADDR_BURSTS_IN, '1, 32'h0, "BURSTS_IN");

    // The host window is captured once, so the staging words hold a context.
    reg_write(ADDR_CTX_COMMAND, 32'h2);

    idle_end = $realtime + idle_cycles * PERIOD_A;
    fork
      channel_idle(idle_cycles);
      register_idle(idle_end);
    join
    #(8 * PERIOD_REG);
    check_read(ADDR_OUTSIDE, '1, 32'(outside_sent), "OUTSIDE_SYMBOLS");
    check_read(ADDR_BURSTS_IN, '1, 32'h0, "BURSTS_IN after idle traffic");
    check_read(ADDR_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS after idle traffic");

    // Bursts through every unit, whose words must be known wherever
    // dec_valid is high; data inputs are unknown between them.
    send_bursts(bursts);
    poll_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0003, 200, "IDLE after the bursts");
    if (last_words != bursts_sent)
      fail($sformatf("%0d bursts sent, %0d closed at the decoder port", bursts_sent, last_words));
    check_read(ADDR_BURSTS_IN, '1, 32'(bursts_sent), "BURSTS_IN after the bursts");

    // Each domain reset alone, with the others running
    @(negedge dec_clk) rst_dec_n = 0;
    #(8 * PERIOD_DEC);
    @(negedge dec_clk) rst_dec_n = 1;
    check_read(ADDR_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS after the decoder reset");
    @(negedge reg_clk) rst_reg_n = 0;
    #(4 * PERIOD_REG);
    @(negedge reg_clk) rst_reg_n = 1;
    check_read(ADDR_ID, '1, 32'h4158_4D31, "ID after the register reset");
    @(negedge clk_a) rst_core_n = 0;
    #(8 * PERIOD_REG);
    @(negedge clk_a) rst_core_n = 1;
    poll_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0003, 40, "READY and IDLE after the core reset");
    check_read(ADDR_BURSTS_IN, '1, 32'h0, "BURSTS_IN after the core reset");
    channel_idle(500);

    // The RTL ties scan_out low. In a stitched netlist each bit is the last
    // flop of a chain, which has a reset.
    $display("scan_out after the run: %b", scan_out);
    $display("checked %0d dec_clk and %0d reg_clk cycles, %0d symbols outside bursts, %0d bursts of %0d words",
             checked_dec, checked_reg, outside_sent, bursts_sent, words);
    if (errors == 0) begin
      $display("PASS four_state");
      $finish;
    end
    $error("%0d errors", errors);
    $display("FAIL four_state: %s (%0d errors)", first_error, errors);
    $finish;
  end

endmodule
