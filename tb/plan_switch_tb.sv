// =============================================================================
// plan_switch_tb.sv : core_clk phases and context writes across plan switches
// =============================================================================

`timescale 1ns / 1ps

module plan_switch_tb;

  import axm_pkg::*;
  import axm_model_pkg::*;
  import axm_tb_pkg::*;

  localparam int ADDR_PLAN         = 12'h001;
  localparam int ADDR_STATUS       = 12'h003;
  localparam int ADDR_TRACK_GAIN   = 12'h006;
  localparam int ADDR_BURSTS_IN    = 12'h008;
  localparam int ADDR_BURSTS_OUT   = 12'h009;
  localparam int ADDR_CTX_TERMINAL = 12'h040;
  localparam int ADDR_CTX_COMMAND  = 12'h041;
  localparam int ADDR_CTX_STAGE    = 12'h048;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic        clk_a = 0, clk_b = 0, dec_clk = 0, reg_clk = 0, scan_clk = 0;
  logic        rst_core_n = 0, rst_dec_n = 0, rst_reg_n = 0;
  logic        ch_valid = 0;
  logic [23:0] ch_data = '0;
  logic        ch_sob = 0, ch_eob = 0;
  logic [8:0]  ch_terminal = '0;
  logic [2:0]  ch_carrier = '0;
  logic        dec_valid;
  logic        dec_ready = 1;
  logic [31:0] dec_llr;
  logic [15:0] dec_desc;
  logic        reg_req = 0, reg_we = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_mode = 0, scan_en = 0;
  logic [7:0]  scan_in = '0;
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
  // Probes: plan mux output and the context SRAM pins
  // ===========================================================================

  wire       core_clk;
  wire [3:0] ctx_clk, ctx_enable, ctx_write;

`ifdef GATE_LEVEL
  assign core_clk = dut.\u_clock_reset/u_plan_mux/u_or .X;
  assign ctx_clk    = {dut.\u_context_ctrl/u_ctx3/u_macro .A_CLK, dut.\u_context_ctrl/u_ctx2/u_macro .A_CLK,
                       dut.\u_context_ctrl/u_ctx1/u_macro .A_CLK, dut.\u_context_ctrl/u_ctx0/u_macro .A_CLK};
  assign ctx_enable = {dut.\u_context_ctrl/u_ctx3/u_macro .A_MEN, dut.\u_context_ctrl/u_ctx2/u_macro .A_MEN,
                       dut.\u_context_ctrl/u_ctx1/u_macro .A_MEN, dut.\u_context_ctrl/u_ctx0/u_macro .A_MEN};
  assign ctx_write  = {dut.\u_context_ctrl/u_ctx3/u_macro .A_WEN, dut.\u_context_ctrl/u_ctx2/u_macro .A_WEN,
                       dut.\u_context_ctrl/u_ctx1/u_macro .A_WEN, dut.\u_context_ctrl/u_ctx0/u_macro .A_WEN};
`define CORE_CLK_NET dut.\u_clock_reset/u_plan_mux/u_or .X
`else
  assign core_clk = dut.u_clock_reset.u_plan_mux.u_or.X;
  assign ctx_clk    = {dut.u_context_ctrl.u_ctx3.u_macro.A_CLK, dut.u_context_ctrl.u_ctx2.u_macro.A_CLK,
                       dut.u_context_ctrl.u_ctx1.u_macro.A_CLK, dut.u_context_ctrl.u_ctx0.u_macro.A_CLK};
  assign ctx_enable = {dut.u_context_ctrl.u_ctx3.u_macro.A_MEN, dut.u_context_ctrl.u_ctx2.u_macro.A_MEN,
                       dut.u_context_ctrl.u_ctx1.u_macro.A_MEN, dut.u_context_ctrl.u_ctx0.u_macro.A_MEN};
  assign ctx_write  = {dut.u_context_ctrl.u_ctx3.u_macro.A_WEN, dut.u_context_ctrl.u_ctx2.u_macro.A_WEN,
                       dut.u_context_ctrl.u_ctx1.u_macro.A_WEN, dut.u_context_ctrl.u_ctx0.u_macro.A_WEN};
`define CORE_CLK_NET dut.u_clock_reset.u_plan_mux.u_or.X
`endif

  // The include lists the core_clk registers of the scan chains with their
  // clock pins (register_clk); it is written from the layout's chain table.
`ifdef REGISTER_CLOCK_PINS
  `include "register_clock_pins.svh"
  localparam int PINS = 5 + REGISTER_PINS;
`else
  localparam int PINS = 5;
`endif
  localparam int PIN_CORE = 0, PIN_CTX = 1, PIN_REGISTER = 5;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  localparam realtime PERIOD_A    = 8.5106;
  localparam realtime PERIOD_B    = 10.6383;
  localparam realtime PERIOD_DEC  = 10.0;
  localparam realtime PERIOD_REG  = 40.0;
  localparam realtime MIN_PHASE   = 4.255;

  realtime offset_b = 0.0;
  realtime shift_b = 0.0;

  // clk_b takes a pending shift by stretching one low phase. Shifts are
  // made only while core_clk runs on clk_a.
  initial begin
    void'($value$plusargs("offset_b=%f", offset_b));
    fork
      forever #(PERIOD_A / 2.0) clk_a = ~clk_a;
      begin
        #(offset_b);
        forever begin
          #(PERIOD_B / 2.0) clk_b = 1;
          #(PERIOD_B / 2.0 + shift_b);
          shift_b = 0.0;
          clk_b = 0;
        end
      end
      begin #1.3; forever #(PERIOD_DEC / 2.0) dec_clk = ~dec_clk; end
      begin #2.9; forever #(PERIOD_REG / 2.0) reg_clk = ~reg_clk; end
    join_none
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  int    errors = 0;
  string first_error = "";
  bit    plan_b = 0;

  function automatic void fail(string message);
    if (errors == 0) first_error = message;
    errors++;
    if (errors <= 20) $display("error @%0.3f ns: %s", $realtime, message);
  endfunction

  `include "reg_tasks.svh"

  // ===========================================================================
  // core_clk phases
  // ===========================================================================

  // Without delays every phase is held against MIN_PHASE. With the layout's
  // delays (LAYOUT_DELAYS) the cells of the clock path rise and fall after
  // different delays, so clk_a's phases differ from pin to pin in every cycle.
  // There a phase after the first switch fails where it is shorter than the
  // shortest phase of its level that the same pin showed on plan A, or its
  // probe's where the pin showed none. The low limit of a pin is at most
  // clk_a's period less its high phase, because behind a clock gate the low
  // phases on plan A may all span several cycles. Static timing holds the
  // pulse width that the cells need.
  //
  // A pin learns its plan A phases before the first switch, and a pin behind
  // a clock gate that had not opened by then learns them in the first steady
  // plan A window after a switch back to plan A (steady_a): from the end of
  // that switch, seen in PLAN and 20 clk_b periods later, to the start of the
  // next. Until it has learned them, a pin is held against its probe. Every
  // other phase after the first switch is checked, in the switch windows and
  // on plan B, and so is every phase of a pin that has learned its own.
  // core_clk at the plan mux learns before the first switch and is checked in
  // every window after it, so a glitch of the mux in a steady window fails
  // there even where it reaches a pin that is still learning.
  //
  // The plan A phases before the first switch are only as good as that run,
  // so until then like edges at a pin must lie a whole number of clk_a
  // periods apart, which a glitch breaks.
  localparam int PROBE_CORE = 0, PROBE_CTX = 1, PROBE_REGISTER = 2;

  // One step of the simulator's 1 ps resolution: the SDF gives delays to
  // 0.1 ps and each is rounded to the step.
  localparam realtime TOLERANCE = 0.001;

  bit      clock_armed = 0;
  bit      switched = 0;
  bit      steady_a = 0;
  realtime period_a = 0.0;
  realtime plan_a_high [3] = '{1.0e9, 1.0e9, 1.0e9};
  realtime plan_a_low  [3] = '{1.0e9, 1.0e9, 1.0e9};
  realtime shortest_high [3] = '{1.0e9, 1.0e9, 1.0e9};
  realtime shortest_low  [3] = '{1.0e9, 1.0e9, 1.0e9};
  realtime least_margin [3] = '{1.0e9, 1.0e9, 1.0e9};

  // per pin: shortest plan A phases and the last edge of each level
  realtime pin_high [PINS];
  realtime pin_low  [PINS];
  realtime pin_rise [PINS];
  realtime pin_fall [PINS];
  bit      pin_late [PINS];

  initial
    for (int pin = 0; pin < PINS; pin++) begin
      pin_high[pin] = 1.0e9;
      pin_low[pin]  = 1.0e9;
      pin_rise[pin] = -1.0;
      pin_fall[pin] = -1.0;
      pin_late[pin] = 0;
    end

  // level is the pin's new level, so the phase that ended is high if it is 0
  function automatic void check_phase(int probe, int pin, string name, logic level, realtime phase);
    realtime limit, last, offset;
    int      periods;
    bit      learning;

    // shortest phases
    if (level) begin
      if (phase < shortest_low[probe]) shortest_low[probe] = phase;
    end else begin
      if (phase < shortest_high[probe]) shortest_high[probe] = phase;
    end

    // phase limit
`ifdef LAYOUT_DELAYS
    learning = !switched || (steady_a && pin_high[pin] > 1.0e8);
    if (learning)
      limit = 0.0;
    else if (pin_high[pin] > 1.0e8)
      limit = level ? plan_a_low[probe] : plan_a_high[probe];
    else if (!level)
      limit = pin_high[pin];
    else begin
      limit = period_a - pin_high[pin];
      if (pin_low[pin] < limit) limit = pin_low[pin];
    end
`else
    learning = !switched;
    limit = MIN_PHASE;
`endif
    if (switched && phase - limit < least_margin[probe]) least_margin[probe] = phase - limit;
    if (phase < limit - TOLERANCE)
      fail($sformatf("%s %s phase of %0.4f ns", name, level ? "low" : "high", phase));
    if (!learning) return;

    // plan A phases of the pin; of the probe and periods before the first
    // switch only
    if (level) begin
      if (phase < pin_low[pin]) pin_low[pin] = phase;
    end else begin
      if (phase < pin_high[pin]) pin_high[pin] = phase;
    end
    if (switched) begin
      pin_late[pin] = 1;
      return;
    end
    if (level) begin
      if (phase < plan_a_low[probe]) plan_a_low[probe] = phase;
    end else begin
      if (phase < plan_a_high[probe]) plan_a_high[probe] = phase;
    end
    last = level ? pin_rise[pin] : pin_fall[pin];
    if (last >= 0.0) begin
      periods = $rtoi(($realtime - last) / period_a + 0.5);
      offset = $realtime - last - periods * period_a;
      if (periods < 1 || offset > TOLERANCE || offset < -TOLERANCE)
        fail($sformatf("%s %s edges %0.4f ns apart on plan A", name, level ? "rising" : "falling",
                       $realtime - last));
    end
    if (level) pin_rise[pin] = $realtime;
    else       pin_fall[pin] = $realtime;
  endfunction

  // clk_a as simulated, its half period rounded to the time step
  realtime rise_a = 0.0;

  always @(posedge clk_a) begin
    if (rise_a > 0.0) period_a = $realtime - rise_a;
    rise_a = $realtime;
  end

  realtime last_edge = 0.0;
  realtime last_rise = 0.0;
  realtime last_period = 0.0;
  realtime max_low = 0.0;
  int      core_edges = 0;

  always @(core_clk) begin
    realtime phase;
    phase = $realtime - last_edge;
    if (clock_armed) begin
      core_edges++;
      if ($isunknown(core_clk)) fail($sformatf("core_clk is %b", core_clk));
      else begin
        check_phase(PROBE_CORE, PIN_CORE, "core_clk", core_clk, phase);
        if (core_clk) begin
          if (phase > max_low) max_low = phase;
          last_period = $realtime - last_rise;
          last_rise = $realtime;
        end
      end
    end
    last_edge = $realtime;
  end

  // ===========================================================================
  // Context SRAM write cycles
  // ===========================================================================

  // The write enables are sampled on the falling edge before each rising
  // edge, because in a netlist without delays the registers driving them
  // change in the same time step as the SRAM clock.
  bit ctx_armed = 0;
  int ctx_writes [4] = '{0, 0, 0, 0};
  bit ctx_pending [4];

  realtime ctx_last_edge [4] = '{0.0, 0.0, 0.0, 0.0};

  for (genvar m = 0; m < 4; m++) begin : ctx_count
    // the same phase rule at each macro's clock pin, below the clock tree
    always @(ctx_clk[m]) begin
      realtime phase;
      phase = $realtime - ctx_last_edge[m];
      if (clock_armed) begin
        if ($isunknown(ctx_clk[m])) fail($sformatf("CTX%0d clock is %b", m, ctx_clk[m]));
        else check_phase(PROBE_CTX, PIN_CTX + m, $sformatf("CTX%0d clock", m), ctx_clk[m], phase);
      end
      ctx_last_edge[m] = $realtime;
    end

    always @(negedge ctx_clk[m]) begin
      ctx_pending[m] = ctx_enable[m] === 1'b1 && ctx_write[m] === 1'b1;
      if (ctx_armed && $isunknown({ctx_enable[m], ctx_write[m]}))
        fail($sformatf("CTX%0d enable %b, write %b", m, ctx_enable[m], ctx_write[m]));
    end
    always @(posedge ctx_clk[m]) begin
      if (ctx_armed && ctx_pending[m]) ctx_writes[m]++;
      ctx_pending[m] = 0;
    end
  end

  // ===========================================================================
  // Register clock pins
  // ===========================================================================

`ifdef REGISTER_CLOCK_PINS
  for (genvar r = 0; r < REGISTER_PINS; r++) begin : register_pin
    realtime pin_edge = 0.0;
    always @(register_clk[r]) begin
      if (clock_armed) begin
        if ($isunknown(register_clk[r])) fail($sformatf("%s clock is %b", REGISTER_NAME[r], register_clk[r]));
        else check_phase(PROBE_REGISTER, PIN_REGISTER + r, $sformatf("register %s clock", REGISTER_NAME[r]),
                         register_clk[r], $realtime - pin_edge);
      end
      pin_edge = $realtime;
    end
  end
`endif

  // ===========================================================================
  // Channelizer port and decoder
  // ===========================================================================

  typedef struct packed {
    logic        valid;
    logic        sob;
    logic        eob;
    logic [23:0] data;
    logic [8:0]  terminal;
    logic [2:0]  carrier;
  } beat_t;

  beat_t ch_queue [$];
  int    bursts_sent = 0;
  int    bursts_received = 0;

  initial begin : channel_driver
    beat_t beat;
    forever begin
      if (plan_b) @(negedge clk_b);
      else        @(negedge clk_a);
      beat = (ch_queue.size() != 0) ? ch_queue.pop_front() : beat_t'('0);
      ch_valid    = beat.valid;
      ch_sob      = beat.sob;
      ch_eob      = beat.eob;
      ch_data     = beat.data;
      ch_terminal = beat.terminal;
      ch_carrier  = beat.carrier;
    end
  end

  always @(posedge dec_clk) begin
    if (dec_valid === 1'b1 && dec_ready && dec_desc[14]) bursts_received++;
  end

  axm_random          random;
  axm_burst_generator generator;

  // ===========================================================================
  // Context window
  // ===========================================================================

  int           terminals [5] = '{3, 100, 257, 400, 511};
  logic [175:0] host_word [5];
  int           burst_count [5];
  int           commits = 0;
  string        inject = "";

  function automatic logic [175:0] random_host();
    logic [175:0] word;
    for (int w = 0; w < 6; w++) word[32 * w +: 32] = 32'(random.next());
    word[175:173] = '0;
    return word;
  endfunction

  task automatic commit(int index, string when);
    logic [175:0] word = random_host();
    logic [191:0] padded = {16'h0, word};
    reg_write(ADDR_CTX_TERMINAL, terminals[index]);
    for (int w = 0; w < 6; w++) reg_write(ADDR_CTX_STAGE + w, padded[32 * w +: 32]);
    if (inject == "skip_commit" && when == "between") begin
      $display("inject: commit of terminal %0d skipped", terminals[index]);
      inject = "";
    end else begin
      reg_write(ADDR_CTX_COMMAND, 32'h1);
      if (inject == "repeat_commit" && when == "between") begin
        $display("inject: commit of terminal %0d repeated", terminals[index]);
        reg_write(ADDR_CTX_COMMAND, 32'h1);
        inject = "";
      end
    end
    host_word[index] = word;
    commits++;
  endtask

  task automatic check_context(int index, string when);
    logic [255:0] word;
    logic [31:0]  data;
    reg_write(ADDR_CTX_TERMINAL, terminals[index]);
    reg_write(ADDR_CTX_COMMAND, 32'h2);
    for (int w = 0; w < 8; w++) begin
      reg_read(ADDR_CTX_STAGE + w, data);
      word[32 * w +: 32] = data;
    end
    if (word[175:0] !== host_word[index])
      fail($sformatf("%s: host fields of terminal %0d read %h, written %h", when, terminals[index],
                     word[175:0], host_word[index]));
    if (word[CTX_COUNT_LSB +: 16] !== 16'(burst_count[index]))
      fail($sformatf("%s: COUNT of terminal %0d reads %0d after %0d bursts", when,
                     terminals[index], word[CTX_COUNT_LSB +: 16], burst_count[index]));
  endtask

  task automatic send_burst(int index, int length);
    int modcod = int'(host_word[index][CTX_MODCOD_LSB +: 4]);
    axm_burst burst;
    beat_t beat;
    generator.randomize_channel((modcod >> 2) & 3);
    burst = generator.make(terminals[index], index, modcod, length);
    for (int k = 0; k < length; k++) begin
      beat = '0;
      beat.valid = 1;
      beat.sob = k == 0;
      beat.eob = k == length - 1;
      beat.data = {burst.sym_i[k][11:0], burst.sym_q[k][11:0]};
      beat.terminal = 9'(terminals[index]);
      beat.carrier = 3'(index);
      ch_queue.push_back(beat);
    end
    for (int k = 0; k < 2 * length; k++) ch_queue.push_back('0);
    burst_count[index]++;
    bursts_sent++;
  endtask

  task automatic drain();
    realtime start = $realtime;
    while (ch_queue.size() != 0) #(PERIOD_REG);
    while (bursts_received < bursts_sent) begin
      #(PERIOD_REG);
      if ($realtime - start > 400000.0) begin
        fail($sformatf("%0d of %0d bursts reached the decoder", bursts_received, bursts_sent));
        break;
      end
    end
    poll_register(ADDR_STATUS, 32'h1, 32'h1, 200, "IDLE");
  endtask

  // ===========================================================================
  // Plan switch
  // ===========================================================================

  task automatic switch_plan(bit to_b, int index);
    logic [31:0] data;
    realtime start;
    drain();
    switched = 1;
    steady_a = 0;
    reg_write(ADDR_PLAN, 32'(to_b));
    start = $realtime;
    if (index >= 0) commit(index, "during");
    do begin
      reg_read(ADDR_PLAN, data);
      if ($realtime - start > 20000.0) begin
        fail($sformatf("PLAN %08h: the switch to plan %s never completed", data, to_b ? "B" : "A"));
        break;
      end
    end while (data[5:4] !== (to_b ? 2'b10 : 2'b01));
    if (data[0] !== to_b) fail($sformatf("PLAN %08h after the switch", data));
    plan_b = to_b;
    #(20 * PERIOD_B);
    if (last_period < (to_b ? PERIOD_B : PERIOD_A) - 0.002
        || last_period > (to_b ? PERIOD_B : PERIOD_A) + 0.002)
      fail($sformatf("core_clk period %0.4f ns on plan %s", last_period, to_b ? "B" : "A"));
    steady_a = !to_b;
  endtask

  // Four clk_b cycles span five of clk_a, so the rising edges of clk_b fall
  // at four phases 2.128 ns apart within a clk_a cycle. The log gives the
  // smallest delay from a clk_a rise to a clk_b rise, which sets all four.
  task automatic measure_offset(output realtime offset);
    offset = 1.0e9;
    repeat (2) @(posedge clk_b);
    repeat (4) begin
      @(posedge clk_b);
      if ($realtime - rise_a < offset) offset = $realtime - rise_a;
    end
  endtask

  // Forced high for 1 ns in the middle of a low phase, for the bad cases
  task automatic glitch();
    @(negedge core_clk);
    #(1.5);
    $display("inject: core_clk forced high for 1 ns");
    force `CORE_CLK_NET = 1'b1;
    #(1.0);
    release `CORE_CLK_NET;
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  int switches = 6;
  realtime shift_step = 0.35;
  int seed = 1;
  int expected [4];

  // A switch pair with its bursts and checks takes about 100 us.
  initial begin : watchdog
    #1;
    #(1ms + switches * 250us);
    fail("watchdog: the run did not finish");
    $error("watchdog");
    $display("FAIL plan_switch: %s", first_error);
    $finish;
  end

  initial begin : main
    realtime offset;
    logic [31:0] data;
    int own_pins, late_pins;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("shift_b=%f", shift_step));
    void'($value$plusargs("inject=%s", inject));
    random = new(64'(seed));
    generator = new(random);
    foreach (host_word[i]) begin
      host_word[i] = default_context(7);
      burst_count[i] = 0;
    end

    #(20 * PERIOD_REG);
    ctx_armed = 1;
    @(negedge clk_a) rst_core_n = 1;
    @(negedge dec_clk) rst_dec_n = 1;
    @(negedge reg_clk) rst_reg_n = 1;
    #(10 * PERIOD_A);
    clock_armed = 1;
    poll_register(ADDR_STATUS, 32'h2, 32'h2, 40, "READY after reset");
    reg_read(12'h002, data);
    foreach (host_word[i]) host_word[i] = default_context(int'(data[3:0]));
    foreach (terminals[i]) check_context(i, "after the sweep");

    if (inject == "glitch_plan_a") begin
      glitch();
      inject = "";
    end

    // A core register away from its reset value, which no switch may clear
    reg_write(ADDR_TRACK_GAIN, 32'h0000_0605);

    for (int s = 0; s < switches; s++) begin
      int first, second;
      first = s % 5;
      second = (s + 2) % 5;
      measure_offset(offset);
      $display("switch pair %0d: clk_b phase %0.3f ns", s, offset);

      // before: plan A
      commit(first, "before");
      send_burst(first, 64 + 37 * s % 900);
      send_burst(second, 100);
      switch_plan(1, s % 2 == 1 ? second : -1);
      if (inject == "glitch") begin
        glitch();
        inject = "";
      end

      // between: plan B
      commit(second, "between");
      send_burst(second, 80 + 11 * s % 900);
      check_context(first, "on plan B");
      switch_plan(0, s % 2 == 0 ? first : -1);

      // after: plan A, then a new phase of clk_b for the next pair
      commit((s + 4) % 5, "after");
      send_burst(first, 64);
      drain();
      foreach (terminals[i]) check_context(i, $sformatf("after switch pair %0d", s));
      reg_read(ADDR_TRACK_GAIN, data);
      if (data[12:0] !== 13'h0605) fail($sformatf("TRACK_GAIN %08h after switch pair %0d", data, s));
      shift_b = shift_step;
    end

    reg_read(ADDR_BURSTS_IN, data);
    if (data !== 32'(bursts_sent)) fail($sformatf("BURSTS_IN %0d, %0d sent", data, bursts_sent));
    reg_read(ADDR_BURSTS_OUT, data);
    if (data !== 32'(bursts_sent)) fail($sformatf("BURSTS_OUT %0d, %0d sent", data, bursts_sent));

    // Sweep, host commits on CTX0 to CTX2, write-backs on CTX2 and CTX3
    expected = '{512 + commits, 512 + commits, 512 + commits + bursts_sent, 512 + bursts_sent};
    for (int m = 0; m < 4; m++)
      if (ctx_writes[m] != expected[m])
        fail($sformatf("CTX%0d took %0d write cycles, %0d expected (%0d commits, %0d write-backs)",
                       m, ctx_writes[m], expected[m], commits, bursts_sent));

    $display("core_clk: %0d edges, shortest high %0.4f ns, shortest low %0.4f ns, longest low %0.4f ns",
             core_edges, shortest_high[PROBE_CORE], shortest_low[PROBE_CORE], max_low);
    $display("CTX clock pins: shortest high %0.4f ns, shortest low %0.4f ns", shortest_high[PROBE_CTX],
             shortest_low[PROBE_CTX]);
`ifdef REGISTER_CLOCK_PINS
    $display("register clock pins (%0d): shortest high %0.4f ns, shortest low %0.4f ns", REGISTER_PINS,
             shortest_high[PROBE_REGISTER], shortest_low[PROBE_REGISTER]);
`endif
    foreach (plan_a_high[probe]) begin
      string name;
      if (plan_a_high[probe] > 1.0e8) continue;
      name = probe == PROBE_CORE ? "core_clk" : probe == PROBE_CTX ? "CTX clock pins" : "register clock pins";
      $display("plan A before the first switch, %s: high %0.4f ns, low %0.4f ns", name, plan_a_high[probe],
               plan_a_low[probe]);
      if (least_margin[probe] < 1.0e8)
        $display("after the first switch, %s: shortest margin to the limit %0.4f ns", name,
                 $floor(least_margin[probe] * 1.0e4 + 0.5) / 1.0e4);
    end
`ifdef LAYOUT_DELAYS
    own_pins = 0;
    late_pins = 0;
    for (int pin = 0; pin < PINS; pin++)
      if (pin_high[pin] < 1.0e8 && pin_low[pin] < 1.0e8) begin
        own_pins++;
        if (pin_late[pin]) late_pins++;
      end
    $display("pins with plan A phases of their own: %0d of %0d, %0d of them learned after a switch", own_pins,
             PINS, late_pins);
`endif
    $display("context: %0d commits, %0d bursts, write cycles CTX0..3 %0d %0d %0d %0d", commits,
             bursts_sent, ctx_writes[0], ctx_writes[1], ctx_writes[2], ctx_writes[3]);
    if (max_low > 12 * PERIOD_B)
      fail($sformatf("core_clk stopped for %0.1f ns, more than 12 cycles of clk_b", max_low));
    if (errors == 0) begin
      $display("PASS plan_switch");
      $finish;
    end
    $error("%0d errors", errors);
    $display("FAIL plan_switch: %s (%0d errors)", first_error, errors);
    $finish;
  end

endmodule
