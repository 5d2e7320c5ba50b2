// =============================================================================
// axm_tb.sv : self-checking top-level testbench of axm_demod
// =============================================================================

`timescale 1ns / 1ps

module axm_tb;

  import axm_pkg::*;
  import axm_model_pkg::*;
  import axm_tb_pkg::*;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam int ADDR_ID            = 12'h000;
  localparam int ADDR_PLAN          = 12'h001;
  localparam int ADDR_CONFIG        = 12'h002;
  localparam int ADDR_STATUS        = 12'h003;
  localparam int ADDR_IRQ_ENABLE    = 12'h004;
  localparam int ADDR_IRQ_STATUS    = 12'h005;
  localparam int ADDR_TRACK_GAIN    = 12'h006;
  localparam int ADDR_SNR_FILTER    = 12'h007;
  localparam int ADDR_BURSTS_IN     = 12'h008;
  localparam int ADDR_BURSTS_OUT    = 12'h009;
  localparam int ADDR_DROP_NO_SPACE = 12'h00A;
  localparam int ADDR_DROP_SHORT    = 12'h00B;
  localparam int ADDR_ABORT_RESTART = 12'h00C;
  localparam int ADDR_ABORT_LONG    = 12'h00D;
  localparam int ADDR_OUTSIDE       = 12'h00E;
  localparam int ADDR_REQ_REFUSED   = 12'h00F;
  localparam int ADDR_FLUSHED       = 12'h010;
  localparam int ADDR_THR           = 12'h020;
  localparam int ADDR_REQ_POP       = 12'h030;
  localparam int ADDR_REQ_SNR       = 12'h031;
  localparam int ADDR_CTX_TERMINAL  = 12'h040;
  localparam int ADDR_CTX_COMMAND   = 12'h041;
  localparam int ADDR_CTX_STAGE     = 12'h048;
  localparam int ADDR_LAST_BURST    = 12'h050;
  localparam int ADDR_LAST_SNR      = 12'h051;
  localparam int ADDR_LAST_FREQ     = 12'h052;
  localparam int ADDR_LAST_RADII    = 12'h053;
  localparam int ADDR_LAST_RADIUS2  = 12'h054;

  localparam logic [31:0] STATUS_IDLE  = 32'h0000_0001;
  localparam logic [31:0] STATUS_READY = 32'h0000_0002;
  localparam logic [31:0] STATUS_MASK  = 32'h0007_01FF;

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
  logic        dec_ready = 0;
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

  // The tasks are compiled out of line (no_inline_task), and Verilator orders
  // no logic after a write made inside such a task, so logic fed straight
  // from one would go stale. The inputs they drive therefore reach the design
  // through copies, made one delta later by a process of its own.
  // verilator lint_off IMPURE
  logic        rst_core_n_pin = 0, rst_dec_n_pin = 0, rst_reg_n_pin = 0;
  logic        dec_ready_pin = 0;
  logic        reg_req_pin = 0, reg_we_pin = 0;
  logic [11:0] reg_addr_pin = '0;
  logic [31:0] reg_wdata_pin = '0;
  logic        scan_mode_pin = 0, scan_clk_pin = 0;

  initial begin : input_copy
    forever begin
      {rst_core_n_pin, rst_dec_n_pin, rst_reg_n_pin, dec_ready_pin} = {rst_core_n, rst_dec_n, rst_reg_n, dec_ready};
      {reg_req_pin, reg_we_pin, reg_addr_pin, reg_wdata_pin} = {reg_req, reg_we, reg_addr, reg_wdata};
      {scan_mode_pin, scan_clk_pin} = {scan_mode, scan_clk};
      @(rst_core_n, rst_dec_n, rst_reg_n, dec_ready, reg_req, reg_we, reg_addr, reg_wdata, scan_mode, scan_clk);
    end
  end

  axm_demod dut (
    .clk_a, .clk_b, .dec_clk, .reg_clk,
    .scan_clk      (scan_clk_pin),
    .rst_core_n    (rst_core_n_pin),
    .rst_dec_n     (rst_dec_n_pin),
    .rst_reg_n     (rst_reg_n_pin),
    .ch_valid, .ch_data, .ch_sob, .ch_eob, .ch_terminal, .ch_carrier,
    .dec_valid, .dec_llr, .dec_desc,
    .dec_ready     (dec_ready_pin),
    .reg_req       (reg_req_pin),
    .reg_we        (reg_we_pin),
    .reg_addr      (reg_addr_pin),
    .reg_wdata     (reg_wdata_pin),
    .reg_ack, .reg_rdata, .reg_irq,
    .scan_mode     (scan_mode_pin),
    .scan_en, .scan_in, .scan_out
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real period_a   = 8.5106;
  real period_b   = 10.6383;
  real period_dec = 10.0;
  real period_reg = 40.0;
  real period_scan = 40.0;
  // Times after a rising edge of scan_clk at its pin at which the bench
  // drives dec_ready and records the decoder port in scan capture: 1 ns
  // without delays. Runs with the layout's delays give times within the shift
  // mode's port budgets (+scan_drive_ns=, +scan_record_ns=).
  real scan_drive = 1.0;
  real scan_record = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_a));
    void'($value$plusargs("scan_drive_ns=%f", scan_drive));
    void'($value$plusargs("scan_record_ns=%f", scan_record));
    fork
      forever #(period_a / 2.0) clk_a = ~clk_a;
      forever #(period_b / 2.0) clk_b = ~clk_b;
      begin #1.3; forever #(period_dec / 2.0) dec_clk = ~dec_clk; end
      begin #2.9; forever #(period_reg / 2.0) reg_clk = ~reg_clk; end
    join_none
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string        test_name = "workload";
  int           seed = 1;
  int           errors = 0;
  axm_random    random;
  axm_random    line_random;
  axm_burst_generator generator;
  axm_rate_model      model;
  axm_framing_model   framing;
  int           n_taps = 7;
  int           track_kp = 3;
  int           track_ki = 8;
  bit           plan_b = 0;
  realtime      lag_ns = 2500.0;

  // Context history of each terminal: host versions with their access window,
  // datapath versions with the end-of-burst time that produced them
  class axm_history;
    logic [175:0] host_bits [$];
    realtime      host_request [$];
    realtime      host_ack [$];
    logic [79:0]  data_bits [$];
    realtime      data_time [$];
    realtime      last_sob;

    function new(logic [255:0] word, realtime now);
      host_bits.push_back(word[175:0]);
      host_request.push_back(now);
      host_ack.push_back(now);
      data_bits.push_back(word[255:176]);
      data_time.push_back(now);
      last_sob = -1.0e9;
    endfunction
  endclass

  class axm_expected;
    int           serial;
    int           epoch;
    axm_burst     burst;
    axm_estimate  estimate;
    axm_history   history;
    realtime      t_sob;
    realtime      t_eob;
    bit           at_risk;
    int           kp, ki;
  endclass

  axm_history   history [512];
  axm_expected  expected_q [$];
  int           burst_sequence = 0;
  int           epoch = 0;
  realtime      last_eob_time = 0.0;
  axm_burst     last_burst;
  axm_estimate  last_estimate;

  // open burst at the channelizer port
  int           open_modcod;
  int           open_answer;
  realtime      open_sob;

  // decoder side
  bit           monitor_on = 0;
  bit           in_burst = 0;
  logic [31:0]  rx_llr [$];
  logic [15:0]  rx_desc [$];
  realtime      rx_first_time;
  int           rx_core_resets;
  int           core_resets = 0;
  realtime      core_reset_time = -1.0e9;
  realtime      dec_reset_release = -1.0e9;
  int           delivered = 0;
  int           lost = 0;
  int           aborts = 0;
  realtime      delivered_time [$];
  realtime      received_time [$];
  int           candidate_switches = 0;

  // register staging copy
  logic [31:0]  stage [8];
  int           ctx_terminal = 0;

  function automatic void fail(string message);
    /*verilator no_inline_task*/
    errors++;
    $display("BENCH FAIL @%0.1f ns %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic realtime core_period();
    return plan_b ? period_b : period_a;
  endfunction

  // ===========================================================================
  // Channelizer port driver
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

  function automatic void push_idle(int cycles);
    beat_t beat = '0;
    for (int i = 0; i < cycles; i++) ch_queue.push_back(beat);
  endfunction

  function automatic void push_symbols(axm_burst burst, int first, int count, bit sob, bit eob_last);
    /*verilator no_inline_task*/
    beat_t beat;
    for (int k = first; k < first + count; k++) begin
      beat = '0;
      beat.valid = 1;
      beat.sob = sob && (k == first);
      beat.eob = eob_last && (k == first + count - 1);
      beat.data = {burst.sym_i[k][11:0], burst.sym_q[k][11:0]};
      beat.terminal = burst.terminal[8:0];
      beat.carrier = burst.carrier[2:0];
      ch_queue.push_back(beat);
    end
  endfunction

  // Burst of the terminal's current MODCOD, then idle cycles
  function automatic axm_burst push_burst(int terminal, int carrier, int length, int gap = 0);
    /*verilator no_inline_task*/
    int modcod = int'(history[terminal].host_bits[$][CTX_MODCOD_LSB +: 4]);
    axm_burst burst;
    generator.randomize_channel((modcod >> 2) & 3);
    burst = generator.make(terminal, carrier, modcod, length);
    push_symbols(burst, 0, length, 1, 1);
    push_idle(gap);
    return burst;
  endfunction

  // Burst with a chosen phase and SNR; a sparse burst keeps one data symbol
  // in four at full size, which makes the blind estimate's X negative, and
  // a known divider scales the unique word and pilots down
  function automatic axm_burst push_channel_burst(int terminal, int carrier, int length, real phase,
                                                  real snr_db, bit sparse, int gap,
                                                  real radius = 0.0, int known_divider = 1);
    /*verilator no_inline_task*/
    int modcod = int'(history[terminal].host_bits[$][CTX_MODCOD_LSB +: 4]);
    axm_burst burst;
    generator.randomize_channel((modcod >> 2) & 3);
    generator.phase = phase;
    generator.snr_db = snr_db;
    if (radius > 0.0) generator.outer_radius = radius;
    burst = generator.make(terminal, carrier, modcod, length);
    if (sparse)
      for (int k = 0; k < length; k++)
        if (burst.label[k] >= 0 && k % 4 != 0) begin
          burst.sym_i[k] = burst.sym_i[k] / 16;
          burst.sym_q[k] = burst.sym_q[k] / 16;
        end
    for (int k = 0; k < length; k++)
      if (burst.label[k] < 0) begin
        burst.sym_i[k] = burst.sym_i[k] / known_divider;
        burst.sym_q[k] = burst.sym_q[k] / known_divider;
      end
    push_symbols(burst, 0, length, 1, 1);
    push_idle(gap);
    return burst;
  endfunction

  // Burst at no offset or phase with noiseless UW and pilots, so that every
  // lag product of a ring is the same real value
  function automatic axm_burst push_still_burst(int terminal, int carrier, int length, real radius);
    /*verilator no_inline_task*/
    int modcod = int'(history[terminal].host_bits[$][CTX_MODCOD_LSB +: 4]);
    axm_burst burst;
    generator.randomize_channel((modcod >> 2) & 3);
    generator.frequency = 0.0;
    generator.phase = 0.0;
    generator.outer_radius = radius;
    generator.clean_known = 1;
    burst = generator.make(terminal, carrier, modcod, length);
    generator.clean_known = 0;
    push_symbols(burst, 0, length, 1, 1);
    return burst;
  endfunction

  task automatic wait_channel_empty();
    /*verilator no_inline_task*/
    while (ch_queue.size() != 0) #(period_a);
  endtask

  task automatic wait_core_cycles(int cycles);
    /*verilator no_inline_task*/
    #(cycles * core_period());
  endtask

  // Snapshot of the host fields at a start flag
  function automatic void take_snapshot(int terminal);
    axm_history h = history[terminal];
    int last = h.host_bits.size() - 1;
    open_modcod = int'(h.host_bits[last][CTX_MODCOD_LSB +: 4]);
    open_answer = int'(h.host_bits[last][CTX_ANSWER]);
    if (h.host_ack[last] > $realtime && last > 0
        && h.host_bits[last][172:168] != h.host_bits[last - 1][172:168])
      fail($sformatf("bench: start flag of terminal %0d meets a commit that changes MODCOD or ANSWER",
                     terminal));
    h.last_sob = $realtime;
    open_sob = $realtime;
  endfunction

  // The model's estimate, compiled once: the package function is long and
  // would otherwise be copied into every caller
  function automatic axm_estimate model_estimate(axm_burst burst);
    /*verilator no_inline_task*/
    return estimate_burst(burst);
  endfunction

  function automatic void accept_burst(axm_burst burst);
    /*verilator no_inline_task*/
    axm_expected entry = new();
    burst.modcod = open_modcod;
    burst.answer = open_answer;
    entry.serial = burst_sequence++;
    entry.epoch = epoch;
    entry.burst = burst;
    entry.estimate = model_estimate(burst);
    entry.history = history[burst.terminal];
    entry.t_sob = open_sob;
    entry.t_eob = $realtime;
    entry.kp = track_kp;
    entry.ki = track_ki;
    model.final_read(burst, entry.estimate);
    entry.history.data_bits.push_back(model.context_word[burst.terminal][255:176]);
    entry.history.data_time.push_back($realtime);
    expected_q.push_back(entry);
    last_eob_time = $realtime;
    last_burst = burst;
    last_estimate = entry.estimate;
  endfunction

  initial begin : channel_driver
    beat_t   beat;
    axm_burst done;
    forever begin
      if (plan_b) @(negedge clk_b);
      else        @(negedge clk_a);
      beat = (ch_queue.size() != 0) ? ch_queue.pop_front() : beat_t'('0);
      ch_valid    = beat.valid;
      ch_sob      = beat.sob;
      ch_eob      = beat.eob;
      ch_data     = beat.valid ? beat.data : 24'(line_random.next());
      ch_terminal = beat.valid ? beat.terminal : 9'(line_random.next());
      ch_carrier  = beat.valid ? beat.carrier : 3'(line_random.next());
      if (beat.valid) begin
        if (beat.sob) take_snapshot(int'(beat.terminal));
        done = framing.transfer(beat.sob, beat.eob, beat.data, int'(beat.terminal),
                                int'(beat.carrier));
        if (done != null) accept_burst(done);
      end
    end
  end

  // ===========================================================================
  // Register port driver
  // ===========================================================================

  realtime last_request_time, last_ack_time;

  task automatic reg_access(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata);
    /*verilator no_inline_task*/
    int cycles = 0;
    @(negedge reg_clk);
    reg_req   = 1;
    reg_we    = write;
    reg_addr  = 12'(address);
    reg_wdata = wdata;
    last_request_time = $realtime;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("register access to 0x%03h not acknowledged", address));
        break;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    last_ack_time = $realtime;
    @(negedge reg_clk);
    reg_req = 0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > 4000) begin
        fail($sformatf("reg_ack of 0x%03h not released", address));
        break;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    /*verilator no_inline_task*/
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    /*verilator no_inline_task*/
    reg_access(0, address, '0, data);
  endtask

  task automatic reg_check(int address, logic [31:0] expected, logic [31:0] mask, string name);
    /*verilator no_inline_task*/
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %s (0x%03h): expected %08h got %08h (mask %08h)", name, address,
                     expected & mask, data & mask, mask));
  endtask

  // Read a register that may hold either of two values
  task automatic reg_check_either(int address, logic [31:0] first, logic [31:0] second, string name);
    /*verilator no_inline_task*/
    logic [31:0] data;
    reg_read(address, data);
    if (data !== first && data !== second)
      fail($sformatf("register %s (0x%03h): expected %08h or %08h got %08h", name, address, first,
                     second, data));
  endtask

  task automatic poll_status(logic [31:0] bits, int limit_us, string what);
    /*verilator no_inline_task*/
    logic [31:0] data;
    realtime start = $realtime;
    do begin
      reg_read(ADDR_STATUS, data);
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("STATUS %08h never showed %s", data, what));
        break;
      end
    end while ((data & bits) != bits);
  endtask

  // ===========================================================================
  // Context window
  // ===========================================================================

  task automatic select_terminal(int terminal);
    /*verilator no_inline_task*/
    if (ctx_terminal != terminal) begin
      reg_write(ADDR_CTX_TERMINAL, 32'(terminal));
      ctx_terminal = terminal;
    end
  endtask

  task automatic stage_host(logic [175:0] host);
    /*verilator no_inline_task*/
    logic [191:0] padded = {16'h0, host};
    for (int w = 0; w < 6; w++) begin
      if (stage[w] !== padded[32 * w +: 32]) begin
        reg_write(ADDR_CTX_STAGE + w, padded[32 * w +: 32]);
        stage[w] = padded[32 * w +: 32];
      end
    end
  endtask

  task automatic issue_commit(int terminal, logic [175:0] host);
    /*verilator no_inline_task*/
    axm_history h = history[terminal];
    if (h.host_bits[$][172:168] != host[172:168] && $realtime - h.last_sob < 60 * core_period())
      fail($sformatf("bench: commit changing MODCOD/ANSWER of terminal %0d just after its start flag",
                     terminal));
    reg_write(ADDR_CTX_COMMAND, 32'h1);
    h.host_bits.push_back(host);
    h.host_request.push_back(last_request_time);
    h.host_ack.push_back(last_ack_time);
    model.commit(terminal, host);
  endtask

  task automatic commit_host(int terminal, logic [175:0] host);
    /*verilator no_inline_task*/
    select_terminal(terminal);
    stage_host(host);
    issue_commit(terminal, host);
  endtask

  function automatic logic [175:0] host_now(int terminal);
    return history[terminal].host_bits[$];
  endfunction

  function automatic logic [175:0] with_modcod(logic [175:0] host, int modcod);
    host[CTX_MODCOD_LSB +: 4] = 4'(modcod);
    return host;
  endfunction

  task automatic set_modcod(int terminal, int modcod);
    /*verilator no_inline_task*/
    commit_host(terminal, with_modcod(host_now(terminal), modcod));
  endtask

  // Capture and compare with every version the window may have seen
  task automatic capture_check(int terminal, output logic [255:0] word);
    /*verilator no_inline_task*/
    axm_history h = history[terminal];
    realtime t_request, t_ack;
    bit host_ok = 0, data_ok = 0;
    int last;
    logic [31:0] data;
    select_terminal(terminal);
    reg_write(ADDR_CTX_COMMAND, 32'h2);
    t_request = last_request_time;
    t_ack = last_ack_time;
    for (int w = 0; w < 8; w++) begin
      reg_read(ADDR_CTX_STAGE + w, data);
      word[32 * w +: 32] = data;
      stage[w] = data;
    end
    last = h.host_bits.size() - 1;
    for (int k = 0; k <= last; k++)
      if (h.host_request[k] <= t_ack && (k == last || h.host_ack[k + 1] > t_request)
          && h.host_bits[k] === word[175:0]) host_ok = 1;
    last = h.data_bits.size() - 1;
    for (int k = 0; k <= last; k++)
      if (h.data_time[k] <= t_ack && (k == last || h.data_time[k + 1] + lag_ns > t_request)
          && h.data_bits[k] === word[255:176]) data_ok = 1;
    if (!host_ok)
      fail($sformatf("capture of terminal %0d: host fields %h, expected %h", terminal,
                     word[175:0], h.host_bits[$]));
    if (!data_ok)
      fail($sformatf("capture of terminal %0d: datapath fields %h, expected %h", terminal,
                     word[255:176], h.data_bits[$]));
  endtask

  // ===========================================================================
  // Decoder port: ready, monitor and scoreboard
  // ===========================================================================

  int ready_mode = 0;        // 0 always, 1 random, 2 stalled, 3 toggling, 4 scan capture
  int ready_percent = 60;

  initial begin : ready_driver
    forever begin
      @(negedge dec_clk);
      case (ready_mode)
        1:       dec_ready = line_random.chance(ready_percent);
        2:       dec_ready = 0;
        3:       dec_ready = ~dec_ready;
        4:       ;
        default: dec_ready = 1;
      endcase
    end
  end

  function automatic axm_output expected_output(axm_expected entry, logic [175:0] host);
    /*verilator no_inline_task*/
    logic [255:0] word = {80'h0, host};
    return demodulate(entry.burst, entry.estimate, word, n_taps, entry.kp, entry.ki);
  endfunction

  // Host versions whose taps the burst may have read
  function automatic void tap_candidates(axm_expected entry, realtime t_first,
                                         ref logic [175:0] candidates [$]);
    /*verilator no_inline_task*/
    axm_history h = entry.history;
    int last = h.host_bits.size() - 1;
    candidates.delete();
    for (int k = 0; k <= last; k++) begin
      if (h.host_request[k] <= t_first && (k == last || h.host_ack[k + 1] > entry.t_eob)) begin
        bit seen = 0;
        foreach (candidates[c]) if (candidates[c][167:0] === h.host_bits[k][167:0]) seen = 1;
        if (!seen) candidates.push_back(h.host_bits[k]);
      end
    end
  endfunction

  // Number of leading received words that match; full match gives the size
  function automatic int match_words(axm_output out, int count);
    /*verilator no_inline_task*/
    for (int w = 0; w < count; w++) begin
      if (w >= out.llr.size()) return w;
      if (rx_llr[w] !== out.llr[w] || rx_desc[w] !== out.desc[w]) return w;
    end
    return count;
  endfunction

  function automatic void report_mismatch(axm_expected entry, axm_output out, realtime t_first);
    /*verilator no_inline_task*/
    int w = match_words(out, rx_llr.size());
    string where = $sformatf("burst %0d (terminal %0d, modcod %0d, length %0d, delivered %0d)",
                             entry.serial, entry.burst.terminal, entry.burst.modcod,
                             entry.burst.length, delivered);
    if (w == rx_llr.size() || w >= out.llr.size()) begin
      fail($sformatf("%s: %0d words received, %0d expected", where, rx_llr.size(), out.llr.size()));
      return;
    end
    if (rx_desc[w] !== out.desc[w])
      fail($sformatf("%s word %0d: descriptor expected %04h got %04h", where, w, out.desc[w],
                     rx_desc[w]));
    if (rx_llr[w] !== out.llr[w]) begin
      int lane = 0;
      int index, symbol;
      while (lane < 8 && rx_llr[w][4 * lane +: 4] === out.llr[w][4 * lane +: 4]) lane++;
      index = 8 * w + lane;
      symbol = out.llr_symbol[index];
      fail($sformatf("%s word %0d: LLR word expected %08h got %08h (LLR %0d of the burst)", where,
                     w, out.llr[w], rx_llr[w], index));
      $display("  symbol %0d: x (%0d, %0d), theta %0d, y' (%0d, %0d), decision ring %0d point %0d",
               symbol, entry.burst.sym_i[symbol], entry.burst.sym_q[symbol], out.theta[symbol],
               out.rot_i[symbol], out.rot_q[symbol], out.decided_ring[symbol],
               out.decided_point[symbol]);
      $display("  minimum distance bit 1: %0d, bit 0: %0d, llr_shift %0d, amp_shift %0d, pd_shift %0d",
               out.llr_best_one[index], out.llr_best_zero[index], entry.estimate.llr_shift,
               entry.estimate.amp_shift, entry.estimate.pd_shift);
      begin
        int differing = 0;
        string positions = "";
        for (int v = 0; v < rx_llr.size() && v < out.llr.size(); v++) begin
          if (rx_llr[v] !== out.llr[v]) begin
            differing++;
            if (differing <= 6) positions = {positions, $sformatf(" %0d(symbol %0d)", v,
                                             out.llr_symbol[8 * v])};
          end
        end
        $display("  %0d of %0d LLR words differ, at words%s", differing, out.llr.size(), positions);
      end
      $display("  rho %0d %0d %0d, phi %0d %0d, f20 %0d, theta0 %0d", entry.estimate.rho[0],
               entry.estimate.rho[1], entry.estimate.rho[2], entry.estimate.phi[1],
               entry.estimate.phi[2], entry.estimate.f20, entry.estimate.theta0);
    end
  endfunction

  // LLR signs of a delivered burst against the labels of the sent one,
  // which the framing model's copy lacks. A zero LLR counts as wrong.
  bit       sign_count_on = 0;
  int       sign_bits = 0;
  int       sign_errors = 0;
  axm_burst sent_q [$];

  function automatic void count_sign_errors(axm_burst delivered_burst);
    /*verilator no_inline_task*/
    axm_burst burst;
    int bits = bits_per_symbol(delivered_burst.modulation());
    int lane = 0;
    logic signed [3:0] llr;
    if (sent_q.size() == 0) begin
      fail("bench: a delivered burst has no sent burst to count signs against");
      return;
    end
    burst = sent_q.pop_front();
    if (burst.sym_i != delivered_burst.sym_i || burst.sym_q != delivered_burst.sym_q) begin
      fail("bench: a delivered burst is not the next sent burst");
      return;
    end
    for (int k = 0; k < burst.length; k++) begin
      if (burst.label[k] < 0) continue;
      for (int b = bits - 1; b >= 0; b--) begin
        llr = rx_llr[lane / 8][4 * (lane % 8) +: 4];
        if (((burst.label[k] >> b) & 1) ? (llr >= 0) : (llr <= 0)) sign_errors++;
        sign_bits++;
        lane++;
      end
    end
  endfunction

  // A whole burst arrived: match it with the next expected burst, skipping
  // only bursts that a reset may have lost
  function automatic void complete_burst(realtime t_first);
    logic [175:0] candidates [$];
    axm_output    out, first_out;
    int           found = -1;
    for (int e = 0; e < expected_q.size(); e++) begin
      if (e > 0 && !expected_q[e - 1].at_risk) break;
      tap_candidates(expected_q[e], t_first, candidates);
      foreach (candidates[c]) begin
        out = expected_output(expected_q[e], candidates[c]);
        if (e == 0 && c == 0) first_out = out;
        if (match_words(out, rx_llr.size()) == rx_llr.size() && out.llr.size() == rx_llr.size()) begin
          found = e;
          if (c > 0) candidate_switches++;
          break;
        end
      end
      if (found >= 0) break;
    end
    if (expected_q.size() == 0) begin
      fail($sformatf("unexpected burst of %0d words, descriptor %04h", rx_llr.size(), rx_desc[0]));
      return;
    end
    received_time.push_back($realtime);
    if (found < 0) begin
      report_mismatch(expected_q[0], first_out, t_first);
      void'(expected_q.pop_front());
      return;
    end
    if (expected_q[found].epoch != epoch && t_first > core_reset_time + 400.0)
      fail($sformatf("burst %0d of before the core reset delivered after the flush",
                     expected_q[found].serial));
    for (int e = 0; e < found; e++) begin
      void'(expected_q.pop_front());
      lost++;
    end
    if (sign_count_on) count_sign_errors(expected_q[found].burst);
    void'(expected_q.pop_front());
    delivered++;
    delivered_time.push_back($realtime);
  endfunction

  // Closing word after a core reset: the partial burst must be a prefix of a
  // burst that the reset may lose
  function automatic void close_aborted();
    logic [175:0] candidates [$];
    axm_output    out;
    int           found = -1;
    for (int e = 0; e < expected_q.size() && expected_q[e].at_risk; e++) begin
      tap_candidates(expected_q[e], rx_first_time, candidates);
      foreach (candidates[c]) begin
        out = expected_output(expected_q[e], candidates[c]);
        if (match_words(out, rx_llr.size()) == rx_llr.size() && out.llr.size() > rx_llr.size())
          found = e;
      end
      if (found >= 0) break;
    end
    if (found < 0) begin
      int differing = 0;
      if (expected_q.size() != 0) begin
        tap_candidates(expected_q[0], rx_first_time, candidates);
        out = expected_output(expected_q[0], candidates[0]);
        for (int v = 0; v < rx_llr.size(); v++)
          if (v >= out.llr.size() || rx_llr[v] !== out.llr[v] || rx_desc[v] !== out.desc[v])
            differing++;
      end
      fail($sformatf("aborted burst of %0d words matches no burst lost by the reset (%0d words differ from burst %0d)",
                     rx_llr.size(), differing, expected_q.size() ? expected_q[0].serial : -1));
      found = 0;
    end
    for (int e = 0; e <= found && expected_q.size() != 0; e++) begin
      void'(expected_q.pop_front());
      lost++;
    end
    aborts++;
  endfunction

  function automatic void receive_word(logic [31:0] llr, logic [15:0] desc);
    if (!in_burst) begin
      if (!desc[15] || desc[13]) begin
        fail($sformatf("word %08h with descriptor %04h outside a burst", llr, desc));
        return;
      end
      in_burst = 1;
      rx_llr.delete();
      rx_desc.delete();
      rx_first_time = $realtime;
      rx_core_resets = core_resets;
    end else if (desc[15]) begin
      fail($sformatf("FIRST word %04h inside a burst of %0d words", desc, rx_llr.size()));
    end
    if (desc[13]) begin
      if (!desc[14] || llr !== 32'h0)
        fail($sformatf("closing word %08h descriptor %04h: LAST and zero LLRs expected", llr, desc));
      if (rx_core_resets == core_resets && $realtime - core_reset_time > 2000.0)
        fail("ABORT word without a core reset");
      close_aborted();
      in_burst = 0;
      return;
    end
    rx_llr.push_back(llr);
    rx_desc.push_back(desc);
    if (desc[14]) begin
      complete_burst(rx_first_time);
      in_burst = 0;
    end
  endfunction

  bit          held = 0;
  logic [31:0] held_llr;
  logic [15:0] held_desc;
  bit          dec_reset_seen = 0;

  // The port is sampled on the clock of its domain: dec_clk, or scan_clk
  // while scan_mode selects it
  function automatic void sample_port();
    if (!rst_dec_n) begin
      if (dec_valid !== 1'b0) fail("dec_valid high while rst_dec_n is asserted");
      held = 0;
    end else begin
      if (dec_valid === 1'bx || (dec_valid === 1'b1 && ($isunknown(dec_llr) || $isunknown(dec_desc))))
        fail("unknown value at the decoder port");
      if (held && !(dec_valid === 1'b1 && dec_llr === held_llr && dec_desc === held_desc))
        fail($sformatf("decoder port did not hold %08h/%04h while not ready", held_llr, held_desc));
      held = 0;
      if (dec_valid === 1'b1) begin
        if (dec_ready) receive_word(dec_llr, dec_desc);
        else begin
          held = 1;
          held_llr = dec_llr;
          held_desc = dec_desc;
        end
      end
    end
  endfunction

  always @(posedge dec_clk) begin
    if (monitor_on && !scan_mode) sample_port();
  end

  // In scan mode the port registers take scan_clk, so the port may change
  // only within scan_record of a rising edge of it
  logic [48:0] port_after_edge;
  bit          port_recorded = 0;

  always @(posedge scan_clk) begin
    if (monitor_on && scan_mode) begin
      if (port_recorded && {dec_valid, dec_llr, dec_desc} !== port_after_edge)
        fail($sformatf("decoder port changed from %0b/%08h/%04h between rising edges of scan_clk",
                       port_after_edge[48], port_after_edge[47:16], port_after_edge[15:0]));
      sample_port();
      #(scan_record);
      port_after_edge = {dec_valid, dec_llr, dec_desc};
      port_recorded = 1;
    end
  end

  // Resets seen by the scoreboard
  always @(negedge rst_dec_n) begin
    if (monitor_on) begin
      foreach (expected_q[e]) expected_q[e].at_risk = 1;
      if (in_burst) lost++;
      in_burst = 0;
      dec_reset_seen = 1;
    end
  end

  always @(posedge rst_dec_n) begin
    dec_reset_release = $realtime;
  end

  always @(negedge rst_core_n) begin
    if (monitor_on) begin
      foreach (expected_q[e]) expected_q[e].at_risk = 1;
      core_resets++;
      core_reset_time = $realtime;
    end
  end

  // ===========================================================================
  // Common sequences
  // ===========================================================================

  // Bench copies of everything a core reset clears
  // Wide constructor arguments go through a variable: Verilator drops a
  // function result passed to new() directly.
  function automatic void core_state_reset();
    /*verilator no_inline_task*/
    logic [255:0] word = default_context(n_taps);
    model.reset();
    framing.clear();
    epoch++;
    for (int t = 0; t < 512; t++) history[t] = new(word, $realtime);
    for (int w = 0; w < 8; w++) stage[w] = '0;
    ctx_terminal = 0;
    track_kp = int'(DEFAULT_KP);
    track_ki = int'(DEFAULT_KI);
  endfunction

  task automatic power_up();
    /*verilator no_inline_task*/
    logic [31:0] data;
    rst_core_n = 0;
    rst_dec_n = 0;
    rst_reg_n = 0;
    #(20 * period_reg);
    rst_core_n = 1;
    rst_dec_n = 1;
    rst_reg_n = 1;
    #(4 * period_reg);
    monitor_on = 1;
    poll_status(STATUS_READY, 60, "READY after power-up");
    reg_check(ADDR_ID, 32'h4158_4D31, '1, "ID");
    reg_check(ADDR_PLAN, 32'h0000_0010, 32'h0000_0031, "PLAN");
    reg_read(ADDR_CONFIG, data);
    n_taps = int'(data[3:0]);
    if (n_taps < 1 || n_taps > 7 || n_taps % 2 == 0 || data[15:8] != 8'd16) begin
      fail($sformatf("CONFIG %08h: N_TAPS odd 1..7 and 16 parameter sets expected", data));
      if (n_taps < 1 || n_taps > 7) n_taps = 7;
    end
    model = new(n_taps);
    core_state_reset();
    check_defaults();
  endtask

  task automatic check_thresholds(string when);
    /*verilator no_inline_task*/
    for (int m = 0; m < 16; m++)
      reg_check(ADDR_THR + m, 32'(model.threshold[m]), 32'h0000_FFFF,
                $sformatf("THR[%0d] %s", m, when));
  endtask

  task automatic check_defaults();
    /*verilator no_inline_task*/
    reg_check(ADDR_STATUS, 32'h0004_0003, STATUS_MASK, "STATUS");
    reg_check(ADDR_TRACK_GAIN, 32'h0000_0803, 32'h0000_1F1F, "TRACK_GAIN");
    reg_check(ADDR_SNR_FILTER, 32'h0008_0003, 32'hFFFF_000F, "SNR_FILTER");
    reg_check(ADDR_IRQ_ENABLE, 32'h0, 32'h3, "IRQ_ENABLE");
    reg_check(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS");
    check_thresholds("after reset");
    for (int a = ADDR_BURSTS_IN; a <= ADDR_FLUSHED; a++)
      reg_check(a, 32'h0, '1, $sformatf("counter 0x%03h", a));
    reg_check(ADDR_REQ_POP, 32'h0, 32'h8000_0000, "REQ_POP");
    reg_check(12'h0FF, 32'h0, '1, "unused address");
  endtask

  task automatic set_snr_filter(int alpha, int hysteresis);
    /*verilator no_inline_task*/
    reg_write(ADDR_SNR_FILTER, 32'((hysteresis << 16) | alpha));
    model.alpha = alpha;
    model.hysteresis = hysteresis;
    reg_check(ADDR_SNR_FILTER, 32'((hysteresis << 16) | alpha), 32'hFFFF_000F, "SNR_FILTER");
  endtask

  task automatic set_track_gain(int kp, int ki);
    /*verilator no_inline_task*/
    reg_write(ADDR_TRACK_GAIN, 32'((ki << 8) | kp));
    track_kp = kp;
    track_ki = ki;
  endtask

  task automatic wait_settled();
    /*verilator no_inline_task*/
    while ($realtime < last_eob_time + lag_ns) #(period_a);
  endtask

  // Every non-lost expected burst delivered, then STATUS.IDLE
  task automatic drain(int limit_us = 400);
    /*verilator no_inline_task*/
    realtime start = $realtime;
    wait_channel_empty();
    wait_settled();
    forever begin
      int waiting = 0;
      foreach (expected_q[e]) if (!expected_q[e].at_risk) waiting++;
      if (waiting == 0 && !in_burst) break;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%0d bursts never reached the decoder (next: burst %0d, terminal %0d)",
                       waiting, expected_q[0].serial, expected_q[0].burst.terminal));
        break;
      end
      #(100.0);
    end
    while (expected_q.size() != 0) begin
      void'(expected_q.pop_front());
      lost++;
    end
    poll_status(STATUS_IDLE, 100, "IDLE after the traffic drained");
  endtask

  task automatic check_last_registers();
    /*verilator no_inline_task*/
    logic [31:0] value;
    if (last_burst == null) return;
    value = '0;
    value[8:0]   = last_burst.terminal[8:0];
    value[11:9]  = last_burst.carrier[2:0];
    value[15:12] = last_burst.modcod[3:0];
    value[26:16] = last_burst.length[10:0];
    reg_check(ADDR_LAST_BURST, value, 32'h07FF_FFFF, "LAST_BURST");
    value = {last_estimate.snr_bl[15:0], last_estimate.snr_da[15:0]};
    reg_check(ADDR_LAST_SNR, value, '1, "LAST_SNR");
    reg_check(ADDR_LAST_FREQ, 32'(last_estimate.f20), '1, "LAST_FREQ");
    value = '0;
    value[12:0]  = last_estimate.rho[0][12:0];
    value[28:16] = last_estimate.rho[1][12:0];
    reg_check(ADDR_LAST_RADII, value, 32'h1FFF_1FFF, "LAST_RADII");
    reg_check(ADDR_LAST_RADIUS2, 32'(last_estimate.rho[2]), 32'h0000_1FFF, "LAST_RADIUS2");
  endtask

  // Counters of the channelizer port, with the outcomes the documents leave open
  task automatic check_framing_counters(int flushed = 0);
    /*verilator no_inline_task*/
    logic [31:0] data;
    int aborted = framing.abort_restart + framing.abort_long + framing.drop_short;
    reg_check_either(ADDR_BURSTS_IN, 32'(framing.bursts_complete),
                     32'(framing.bursts_complete + aborted), "BURSTS_IN");
    reg_check(ADDR_BURSTS_OUT, 32'(framing.bursts_complete), '1, "BURSTS_OUT");
    reg_check(ADDR_BURSTS_OUT, 32'(framing.bursts_complete), '1, "BURSTS_OUT read again");
    reg_check(ADDR_DROP_NO_SPACE, 32'(framing.drop_no_space), '1, "DROP_NO_SPACE");
    reg_check(ADDR_DROP_SHORT, 32'(framing.drop_short), '1, "DROP_SHORT");
    reg_check(ADDR_ABORT_RESTART, 32'(framing.abort_restart), '1, "ABORT_RESTART");
    reg_check(ADDR_ABORT_LONG, 32'(framing.abort_long), '1, "ABORT_LONG");
    reg_check_either(ADDR_OUTSIDE, 32'(framing.outside),
                     32'(framing.outside + framing.outside_long_trigger), "OUTSIDE_SYMBOLS");
    reg_check(ADDR_REQ_REFUSED, 32'(model.refused), '1, "REQ_REFUSED");
    reg_check(ADDR_FLUSHED, 32'(flushed), '1, "BURSTS_FLUSHED");
  endtask

  task automatic check_request_status();
    /*verilator no_inline_task*/
    logic [31:0] value = '0;
    int count = model.queue_entry.size();
    value[2]   = (count != 0);
    value[3]   = (count == 16);
    value[8:4] = 5'(count);
    reg_check(ADDR_STATUS, value, 32'h0000_01FC, "STATUS request fields");
  endtask

  // Pop the whole queue and compare every entry
  task automatic pop_all();
    /*verilator no_inline_task*/
    logic [31:0] entry;
    int count = model.queue_entry.size();
    check_request_status();
    for (int i = 0; i <= count; i++) begin
      logic [31:0] expected = model.pop();
      reg_read(ADDR_REQ_POP, entry);
      if (expected[31]) begin
        if (entry !== expected)
          fail($sformatf("REQ_POP %0d: expected %08h got %08h", i, expected, entry));
        reg_check(ADDR_REQ_SNR, 32'(model.last_popped_snr), 32'h0000_FFFF, "REQ_SNR");
      end else if (entry[31] !== 1'b0) begin
        fail($sformatf("REQ_POP of an empty queue: %08h", entry));
      end
    end
  endtask

  // Compare every listed terminal's context with the model, once settled
  task automatic check_contexts(int terminals [$]);
    /*verilator no_inline_task*/
    logic [255:0] word;
    wait_settled();
    foreach (terminals[i]) begin
      capture_check(terminals[i], word);
      if (word !== model.context_word[terminals[i]])
        fail($sformatf("context of terminal %0d: expected %h got %h", terminals[i],
                       model.context_word[terminals[i]], word));
    end
  endtask

  task automatic finish_checks(int terminals [$]);
    /*verilator no_inline_task*/
    drain();
    check_last_registers();
    check_framing_counters();
    check_contexts(terminals);
    pop_all();
  endtask

  // Bursts at the sustained rate: each followed by as many idle cycles as symbols
  task automatic sustained(int terminals [$], int count, int low, int high);
    /*verilator no_inline_task*/
    for (int i = 0; i < count; i++) begin
      int length = random.range(low, high);
      void'(push_burst(terminals[random.range(0, terminals.size() - 1)], random.range(0, 7),
                       length, length));
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Ten and more 1,024-symbol bursts, one every 2,048 cycles
  task automatic test_workload();
    /*verilator no_inline_task*/
    int terminals [$] = '{17, 99, 256, 511};
    int modcods [4] = '{2, 6, 9, 15};
    int bursts = 12, symbols = 0;
    real cycles;
    int first = burst_sequence;
    foreach (terminals[i]) set_modcod(terminals[i], modcods[i]);
    for (int i = 0; i < bursts; i++)
      void'(push_burst(terminals[i % 4], i % 8, 1024, 1024));

    // each burst's estimates, read back before the next burst ends
    for (int i = 0; i < bursts; i++) begin
      while (burst_sequence <= first + i) #(period_a);
      wait_core_cycles(400);
      check_last_registers();
    end
    finish_checks(terminals);
    if (received_time.size() < bursts) return;
    for (int i = 2; i < bursts; i++) symbols += 1024;
    cycles = (received_time[bursts - 1] - received_time[1]) / period_a;
    $display("FIGURE cycles_per_ksym %0d", $rtoi(cycles * 1000.0 / symbols + 0.5));
  endtask

  // 64-symbol bursts at the mean rate, none dropped, with a faster SNR
  // filter and a wider hysteresis than the defaults
  task automatic test_short_bursts();
    /*verilator no_inline_task*/
    int terminals [$];
    set_snr_filter(1, 20);
    for (int t = 0; t < 12; t++) terminals.push_back(40 + 7 * t);
    for (int t = 0; t < 12; t += 3) set_modcod(terminals[t], 4 * (t / 3) + 1);
    for (int i = 0; i < 90; i++)
      void'(push_burst(terminals[random.range(0, 11)], random.range(0, 7), 64, 64));
    finish_checks(terminals);
  endtask

  // Every modulation, mixed lengths, long then short bursts, back-to-back
  // bursts and one terminal in back-to-back bursts
  task automatic test_modulations();
    /*verilator no_inline_task*/
    int terminals [$];
    for (int m = 0; m < 16; m++) begin
      terminals.push_back(300 + 11 * m);
      if (m != 0) set_modcod(300 + 11 * m, m);
    end
    sustained(terminals, 12, 64, 1024);
    void'(push_burst(terminals[15], 1, 1024, 1024));
    for (int i = 0; i < 14; i++) void'(push_burst(terminals[random.range(0, 15)], 2, 64, 64));
    push_idle(1500);
    for (int i = 0; i < 8; i++) void'(push_burst(terminals[random.range(0, 15)], 3, 64, 0));
    push_idle(1200);
    for (int i = 0; i < 6; i++) void'(push_burst(terminals[10], 4, 64, 0));
    push_idle(1000);

    // 32APSK at the shortest length back to back, two bursts in the
    // estimator's finalization at once
    for (int i = 0; i < 8; i++) void'(push_burst(terminals[12 + i % 4], 7, 64, 0));
    push_idle(1200);
    void'(push_burst(terminals[13], 5, 1024, 1024));
    void'(push_burst(terminals[13], 5, 1024, 1024));
    for (int i = 0; i < 5; i++) void'(push_burst(terminals[7], 6, 64 + 32 * i, 0));
    finish_checks(terminals);
    estimator_corners(terminals);
  endtask

  // One burst at a time, each estimate read back from the LAST registers:
  // NCO phases in every quadrant, sparse data with a negative blind X, and
  // APSK bursts at low SNR, whose LLRs mostly stay below saturation
  task automatic estimator_corners(int terminals [$]);
    /*verilator no_inline_task*/
    int modcods [6] = '{1, 6, 9, 11, 14, 15};
    int square_lengths [4] = '{64, 128, 64, 128};
    real square_radii [4] = '{652.0, 1024.0, 659.0, 950.0};
    for (int q = 0; q < 8; q++) begin
      void'(push_channel_burst(terminals[modcods[q % 6]], q, 768, 0.4 + 0.785398 * q, 17.0, 0, 0));
      drain();
      check_last_registers();
    end
    foreach (modcods[i]) begin
      void'(push_channel_burst(terminals[modcods[i]], i, 300, 1.0 * i, 20.0, 1, 0));
      drain();
      check_last_registers();
    end
    for (int i = 0; i < 4; i++) begin
      void'(push_channel_burst(terminals[i < 2 ? 11 : 15], i, 1024, 0.7 * i, i < 2 ? 9.0 : 13.0, 0, 0));
      drain();
      check_last_registers();
    end
    for (int i = 0; i < 4; i++) begin
      void'(push_channel_burst(terminals[i % 2 ? 15 : 11], i, 1024, 0.5 + 0.9 * i, 16.0, 0, 0,
                               80.0 + 16.0 * i));
      drain();
      check_last_registers();
    end

    // ring 1 and ring 2 turned so that one point of the quadrant lies on the
    // axis, where its scaled value is exact and its ceiling step is zero
    generator.clean_known = 1;
    for (int i = 0; i < 4; i++) begin
      generator.ring_turn = '{0.0, (i % 2) ? -74.6 : -44.6, -44.6};
      void'(push_channel_burst(terminals[i < 2 ? 10 : 15], i, 1024, 0.3, 12.0 + i, 0, 0));
      drain();
      check_last_registers();
    end
    generator.clean_known = 0;
    generator.ring_turn = '{0.0, 0.0, 0.0};

    // unique word and pilots at an eighth of the data's level, so that the
    // radii come out small and the demapper's scaled symbols saturate
    for (int i = 0; i < 2; i++) begin
      void'(push_channel_burst(terminals[i ? 15 : 0], i, 400, 0.2, 20.0, 0, 0, 1200.0, 8));
      drain();
      check_last_registers();
    end

    // ring 1 power just under a square, where the least error in the
    // vectoring of the ring 1 lag sum moves the radius
    foreach (square_radii[i]) begin
      void'(push_still_burst(terminals[i < 2 ? 9 : 14], i, square_lengths[i], square_radii[i]));
      drain();
      check_last_registers();
    end
    finish_checks(terminals);
  endtask

  // Offsets of both signs to the specified 0.012 cycles a symbol, every
  // modulation, lengths 64 and 1,024, at the lowest SNR of each modulation
  // and at random SNRs of its range. Each burst's model estimates must lie
  // within the model check's tolerances of the channel, and the block's
  // estimates are read back after each long burst.
  task automatic test_frequency_offsets();
    /*verilator no_inline_task*/
    int  terminals [$];
    real offsets [8] = '{-0.012, -0.0098, -0.0061, -0.002, 0.002, 0.0043, 0.0078, 0.012};
    real lowest_snr [4] = '{12.0, 17.0, 21.0, 25.0};
    for (int m = 0; m < 4; m++) begin
      terminals.push_back(200 + m);
      set_modcod(200 + m, 4 * m + 1 + m % 3);
    end
    foreach (offsets[f]) begin
      for (int m = 0; m < 4; m++) begin
        int length = ((f + m) % 2 == 0) ? 64 : 1024;
        logic [175:0] host = host_now(terminals[m]);
        axm_burst burst;
        axm_estimate estimate;
        string misses [$];
        generator.randomize_channel(m);
        generator.frequency = offsets[f];
        if (f % 4 != 1) generator.snr_db = lowest_snr[m];
        burst = generator.make(terminals[m], f, int'(host[CTX_MODCOD_LSB +: 4]), length);
        push_symbols(burst, 0, length, 1, 1);
        push_idle(length);
        estimate = model_estimate(burst);
        generator.estimate_misses(estimate, burst.modcod, length, misses);
        foreach (misses[i]) fail($sformatf("model against the channel: %s", misses[i]));
        if (length == 1024) begin
          drain();
          check_last_registers();
        end
      end
    end
    finish_checks(terminals);
  endtask

  // 32APSK bursts whose rings 1 and 2 are turned against ring 0, data and
  // pilots alike, as a transponder's AM/PM turns them. Each part spreads its
  // bursts over carrier offsets from -0.01 to +0.01 cycles a symbol and
  // bounds the share of LLR signs that disagree with the sent labels, in
  // percent. The generator's SNR is that of ring 0, 12.31 dB below Es/N0.
  task automatic ring_offset_part(int terminals [$], int count, real turn, real es_n0, int kp,
                                  int ki, real bound);
    /*verilator no_inline_task*/
    real rate;
    real energy = 0.0;
    for (int r = 0; r < 3; r++) energy += ring_points(3, r) * generator.ring_ratio(3, r) ** 2;
    set_track_gain(kp, ki);
    sign_bits = 0;
    sign_errors = 0;
    sign_count_on = 1;
    for (int i = 0; i < count; i++) begin
      int terminal = terminals[i % terminals.size()];
      logic [175:0] host = host_now(terminal);
      axm_burst burst;
      generator.randomize_channel(3);
      generator.outer_radius = 1000.0;
      generator.snr_db = es_n0 - 10.0 * $log10(energy / 32.0);
      generator.frequency = -0.01 + 0.02 * i / (count - 1);
      generator.ring_turn = '{0.0, turn, turn};
      burst = generator.make(terminal, i % 8, int'(host[CTX_MODCOD_LSB +: 4]), 1024);
      sent_q.push_back(burst);
      push_symbols(burst, 0, 1024, 1, 1);
      push_idle(1100);
    end
    drain();
    sign_count_on = 0;
    if (sent_q.size() != 0) fail($sformatf("%0d sent bursts were not delivered", sent_q.size()));
    sent_q.delete();
    generator.ring_turn = '{0.0, 0.0, 0.0};
    rate = (sign_bits == 0) ? 100.0 : 100.0 * sign_errors / sign_bits;
    $display("ring offsets %0.1f deg, Es/N0 %0.1f dB, KP %0d KI %0d: %0d of %0d LLR signs wrong (%0.3f%%)",
             turn, es_n0, kp, ki, sign_errors, sign_bits, rate);
    if (rate > bound)
      fail($sformatf("ring offsets %0.1f deg at Es/N0 %0.1f dB, KP %0d KI %0d: %0.3f%% of LLR signs wrong, bound %0.2f%%",
                     turn, es_n0, kp, ki, rate, bound));
  endtask

  task automatic test_ring_offsets();
    /*verilator no_inline_task*/
    int terminals [$] = '{460, 461, 462, 463};
    foreach (terminals[i]) set_modcod(terminals[i], 12 + i);
    ring_offset_part(terminals, 6, 12.0, 36.0, 6, 12, 0.5);
    ring_offset_part(terminals, 4, 9.0, 36.0, int'(DEFAULT_KP), int'(DEFAULT_KI), 0.5);
    ring_offset_part(terminals, 4, 5.0, 22.0, 6, 12, 0.5);
    ring_offset_part(terminals, 4, 5.0, 22.0, int'(DEFAULT_KP), int'(DEFAULT_KI), 0.5);
    set_track_gain(int'(DEFAULT_KP), int'(DEFAULT_KI));
    finish_checks(terminals);
  endtask

  // Malformed framing and every counter
  task automatic test_framing();
    /*verilator no_inline_task*/
    int terminals [$] = '{5, 6};
    axm_burst burst;
    logic [255:0] word;
    logic [31:0] data;
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    set_modcod(6, 9);
    void'(push_burst(5, 0, 64, 64));

    // valid outside any burst, an end flag among them
    generator.randomize_channel(0);
    burst = generator.make(5, 0, 0, 1100);
    push_symbols(burst, 0, 3, 0, 0);
    push_symbols(burst, 3, 1, 0, 1);
    push_idle(20);

    // start flag inside an open burst: the first burst is aborted
    push_symbols(burst, 0, 50, 1, 0);
    void'(push_burst(5, 1, 80, 200));

    // 1,025 symbols, then outside symbols up to the next start flag
    burst.terminal = 200;
    push_symbols(burst, 0, 1025, 1, 0);
    push_symbols(burst, 0, 6, 0, 0);
    push_symbols(burst, 6, 1, 0, 1);
    push_idle(300);
    burst.terminal = 201;
    push_symbols(burst, 0, 1024, 1, 0);
    push_symbols(burst, 1024, 1, 0, 1);
    push_idle(400);

    // under 64 symbols, and a one-symbol burst
    burst.terminal = 202;
    push_symbols(burst, 0, 40, 1, 1);
    push_idle(10);
    push_symbols(burst, 0, 63, 1, 1);
    push_symbols(burst, 0, 1, 1, 1);
    push_idle(100);

    // boundaries that are accepted
    void'(push_burst(6, 2, 1024, 1200));
    void'(push_burst(5, 3, 64, 100));
    push_symbols(burst, 0, 2, 0, 0);
    void'(push_burst(6, 4, 65, 200));
    finish_checks(terminals);

    // aborted and dropped bursts leave no trace in the context
    terminals = '{200, 201, 202};
    check_contexts(terminals);
    if (model.context_word[200] !== default_context(n_taps))
      fail("bench: terminal 200 should hold its default context");

    // DROP is sticky, W1C clears it, and counters clear on a write
    reg_check(ADDR_IRQ_STATUS, 32'h2, 32'h3, "IRQ_STATUS");
    if (reg_irq !== 1'b1) fail("reg_irq low with DROP set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    reg_check(ADDR_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after W1C");
    @(posedge reg_clk);
    @(posedge reg_clk);
    if (reg_irq !== 1'b0) fail("reg_irq high after DROP was cleared");
    for (int a = ADDR_BURSTS_IN; a <= ADDR_FLUSHED; a++) begin
      reg_write(a, 32'hFFFF_FFFF);
      reg_check(a, 32'h0, '1, $sformatf("counter 0x%03h after a clearing write", a));
    end
    framing.clear();
    model.refused = 0;
    void'(push_burst(6, 5, 100, 100));
    drain();
    check_framing_counters();

    // a clear reaches its own counter only
    reg_read(ADDR_BURSTS_IN, data);
    if (data == 0) fail("bench: BURSTS_IN is zero before the single clear");
    reg_write(ADDR_BURSTS_OUT, 32'h0);
    reg_check(ADDR_BURSTS_OUT, 32'h0, '1, "BURSTS_OUT after its clear");
    reg_check(ADDR_BURSTS_IN, data, '1, "BURSTS_IN after BURSTS_OUT was cleared");
    reg_check(ADDR_BURSTS_IN, data, '1, "BURSTS_IN read again");

    // every threshold keeps its own write
    for (int m = 0; m < 16; m++) begin
      model.threshold[m] = -700 + 93 * m;
      reg_write(ADDR_THR + m, 32'(model.threshold[m]));
    end
    set_track_gain(track_kp, track_ki);
    check_thresholds("after writes");
    for (int m = 15; m >= 0; m--) begin
      model.threshold[m] = -32 + 24 * m;
      reg_write(ADDR_THR + m, 32'(model.threshold[m]));
    end
    check_thresholds("restored");
  endtask

  // Scan capture: scan_mode is raised while every clock is low, then
  // scan_clk runs with scan_en low, so that all three domains run their own
  // logic on it, and the decoder takes words on random cycles
  task automatic wait_clocks_low();
    /*verilator no_inline_task*/
    do #(0.1); while (clk_a || clk_b || dec_clk || reg_clk || scan_clk);
  endtask

  task automatic scan_capture(int cycles, int percent);
    /*verilator no_inline_task*/
    int mode = ready_mode;
    int taken = 0;
    if (dec_valid !== 1'b1) fail("bench: no word waiting at the decoder port for the scan capture");
    ready_mode = 4;
    wait_clocks_low();
    dec_ready = 0;
    scan_mode = 1;
    for (int c = 0; c < cycles; c++) begin
      #(period_scan / 2.0);
      if (dec_valid === 1'b1 && dec_ready) taken++;
      scan_clk = 1;
      #(scan_drive);
      dec_ready = line_random.chance(percent);
      #(period_scan / 2.0 - scan_drive);
      scan_clk = 0;
    end
    #(period_scan / 4.0);
    dec_ready = 0;
    port_recorded = 0;
    wait_clocks_low();
    scan_mode = 0;
    ready_mode = mode;
    if (taken == 0) fail("no word taken at the decoder port in scan capture");
    $display("scan capture: %0d words in %0d cycles of scan_clk", taken, cycles);
  endtask

  // Decoder back-pressure every cycle, then a stall that fills the FIFO
  task automatic test_backpressure();
    /*verilator no_inline_task*/
    int terminals [$] = '{12, 13, 14, 15};
    logic [31:0] status, dropped;
    set_modcod(12, 15);
    set_modcod(13, 11);
    set_modcod(14, 7);
    ready_mode = 1;
    ready_percent = 55;
    sustained(terminals, 8, 64, 1024);
    wait_channel_empty();
    ready_mode = 3;
    sustained(terminals, 6, 64, 600);
    drain();
    ready_mode = 2;
    void'(push_burst(12, 0, 1024, 1024));
    void'(push_burst(12, 1, 1024, 1024));
    wait_channel_empty();
    wait_core_cycles(3000);
    reg_read(ADDR_STATUS, status);
    if (status[17] !== 1'b1 || status[18] !== 1'b0 || status[0] !== 1'b0)
      fail($sformatf("STATUS %08h during the stall: back end busy, FIFO not empty expected", status));

    // bursts that find under 1,024 free buffer entries at their start flag;
    // the counter is read before the end flag so that the scoreboard and
    // the context model leave a dropped burst out
    for (int i = 0; i < 4; i++) begin
      void'(push_burst(12, 2 + i, 1024, 200));
      while (ch_queue.size() > 1200) #(period_a);
      reg_read(ADDR_DROP_NO_SPACE, dropped);
      if (dropped == framing.drop_no_space + 1) framing.drop_open();
      else if (dropped != framing.drop_no_space)
        fail($sformatf("DROP_NO_SPACE %0d after %0d drops", dropped, framing.drop_no_space));
      if (ch_queue.size() < 300) fail("bench: DROP_NO_SPACE read after the end flag");
      wait_channel_empty();
    end
    if (framing.drop_no_space == 0) fail("no burst dropped with the buffer full");
    $display("backpressure: %0d bursts dropped for buffer space", framing.drop_no_space);
    scan_capture(64, 70);
    ready_mode = 1;
    ready_percent = 30;
    wait_core_cycles(2000);
    ready_mode = 0;
    finish_checks(terminals);
  endtask

  // Host tap updates racing the terminal's bursts
  task automatic test_tap_race();
    /*verilator no_inline_task*/
    int terminals [$] = '{77};
    logic [175:0] old_host, new_host, loud_host;
    int commits = 0;
    set_modcod(77, 10);
    old_host = host_now(77);
    new_host = old_host;
    for (int t = 0; t < n_taps; t++) begin
      new_host[24 * t +: 12] = 12'(random.range(-90, 90));
      new_host[24 * t + 12 +: 12] = 12'(random.range(-90, 90));
    end
    new_host[24 * ((n_taps - 1) / 2) +: 12] = 12'd980;
    sustained(terminals, 16, 64, 300);
    while (ch_queue.size() != 0) begin
      wait_core_cycles(random.range(20, 300));
      commit_host(77, (commits % 2 == 0) ? new_host : old_host);
      commits++;
    end
    for (int i = 0; i < 10; i++) begin
      void'(push_burst(77, 1, 64, 0));
      push_idle(random.range(0, 200));
    end
    for (int i = 0; i < 6; i++) begin
      wait_core_cycles(random.range(50, 200));
      commit_host(77, (commits % 2 == 0) ? new_host : old_host);
      commits++;
    end
    finish_checks(terminals);
    $display("tap race: %0d commits, %0d bursts matched a later tap version", commits,
             candidate_switches);

    // A centre tap of gain 2.8 at -45 degrees on QPSK turned by +45 degrees
    // drives the equalizer into the corners of its square, and derotation
    // then carries the corners past full scale on the axes.
    loud_host = host_now(78);
    loud_host[24 * ((n_taps - 1) / 2) +: 12] = 12'sd2047;
    loud_host[24 * ((n_taps - 1) / 2) + 12 +: 12] = -12'sd2047;
    commit_host(78, loud_host);
    void'(push_channel_burst(78, 2, 512, 0.785398, 30.0, 0, 100, 1300.0));
    terminals.push_back(78);
    finish_checks(terminals);
  endtask

  // Host captures and commits meeting the datapath's write-backs
  task automatic test_capture_race();
    /*verilator no_inline_task*/
    int terminals [$] = '{130, 131};
    logic [255:0] word;
    logic [175:0] host;
    set_modcod(130, 4);
    for (int i = 0; i < 24; i++) begin
      void'(push_burst(130, 0, 64, random.range(0, 100)));
      if (i % 4 == 0) void'(push_burst(131, 1, 64, 40));
    end
    while (ch_queue.size() != 0) begin
      capture_check(130, word);
      host = host_now(130);
      host[23:0] = {12'(random.range(-40, 40)), 12'(random.range(-40, 40))};
      commit_host(130, host);
    end
    for (int i = 0; i < 6; i++) capture_check(130, word);
    finish_checks(terminals);
  endtask

  // Full request queue, refusal, and the answer protocol
  task automatic test_requests();
    /*verilator no_inline_task*/
    int terminals [$];
    logic [255:0] word;
    logic [175:0] host;
    logic [31:0] entry;
    realtime eob_time;
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    for (int t = 0; t < 17; t++) begin
      terminals.push_back(400 + t);
      void'(push_burst(400 + t, t % 8, 64, 100));
    end
    wait_channel_empty();
    wait_settled();
    if (model.queue_entry.size() != 16 || model.refused != 1)
      fail($sformatf("bench: %0d requests and %0d refusals instead of 16 and 1",
                     model.queue_entry.size(), model.refused));
    check_request_status();
    reg_check(ADDR_REQ_REFUSED, 32'(model.refused), '1, "REQ_REFUSED");
    @(posedge reg_clk);
    if (reg_irq !== 1'b1) fail("reg_irq low with requests queued and enabled");
    check_contexts(terminals);
    pop_all();
    @(posedge reg_clk);
    @(posedge reg_clk);
    if (reg_irq !== 1'b0) fail("reg_irq high with an empty queue");

    // the refused terminal asks again on its next burst
    void'(push_burst(416, 0, 64, 64));
    wait_channel_empty();
    wait_settled();
    pop_all();

    // answer: staged first, committed while a burst of the terminal is open
    host = host_now(400);
    host[CTX_ANSWER] = model.context_word[400][CTX_REQUEST];
    select_terminal(400);
    stage_host(host);
    void'(push_burst(400, 2, 1024, 0));
    wait_core_cycles(200);
    if (ch_queue.size() < 500) fail("bench: the burst ended before the answer");
    issue_commit(400, host);
    if (ch_queue.size() < 50) fail("bench: the answer completed after the burst ended");
    wait_channel_empty();
    wait_settled();
    capture_check(400, word);
    if (word[CTX_ANSWER] !== word[CTX_REQUEST]) fail("request still pending after the answer");
    check_request_status();
    if (model.queue_entry.size() != 0) fail("bench: the early burst raised a second request");

    // after the answer the terminal may ask again
    void'(push_burst(400, 3, 200, 200));
    wait_channel_empty();
    wait_settled();
    if (model.queue_entry.size() != 1) fail("bench: no new request after the answer");
    pop_all();

    // answer with the new MODCOD
    host = host_now(401);
    host[CTX_ANSWER] = model.context_word[401][CTX_REQUEST];
    host[CTX_MODCOD_LSB +: 4] = 4'd11;
    commit_host(401, host);
    void'(push_burst(401, 4, 300, 300));
    finish_checks(terminals);
  endtask

  // Traffic that wraps the output FIFO in plan B
  task automatic reset_prologue(int terminals [$]);
    /*verilator no_inline_task*/
    logic [31:0] data;
    switch_plan(1);
    set_modcod(terminals[0], 15);
    set_modcod(terminals[1], 13);
    for (int i = 0; i < 3; i++) void'(push_burst(terminals[i % 2], i, 1024, 1024));
    wait_channel_empty();
  endtask

  // Place a reset while the decoder is inside a burst and the channel is idle
  task automatic wait_mid_burst();
    /*verilator no_inline_task*/
    realtime start = $realtime;
    while (!(in_burst && rx_llr.size() > 4 && ch_queue.size() > 1000 && !ch_queue[0].valid)) begin
      #(period_dec);
      if ($realtime - start > 200000.0) begin
        fail("bench: no point found inside a decoder burst");
        break;
      end
    end
  endtask

  task automatic test_reset_core();
    /*verilator no_inline_task*/
    int terminals [$] = '{20, 21, 22};
    logic [31:0] data;
    logic [255:0] word;
    bit mid_burst;
    int aborts_before, delivered_before;
    reset_prologue(terminals);
    for (int i = 0; i < 4; i++) void'(push_burst(terminals[i % 3], i, 1024, 1024));
    wait_mid_burst();
    mid_burst = in_burst;
    aborts_before = aborts;
    delivered_before = delivered;
    ch_queue.delete();
    @(negedge clk_b);
    rst_core_n = 0;
    core_state_reset();
    #(8 * period_reg);
    @(negedge clk_b);
    rst_core_n = 1;

    // register access in the first cycle after the reset; a register outside
    // the context window is served during the sweep
    reg_check(ADDR_STATUS, 32'h0, STATUS_READY, "STATUS.READY during the sweep");
    set_track_gain(4, 9);
    reg_check(ADDR_TRACK_GAIN, 32'h0000_0904, 32'h0000_1F1F, "TRACK_GAIN after core reset");
    capture_check(21, word);
    if (word !== default_context(n_taps)) fail($sformatf("context after core reset: %h", word));
    if (in_burst) fail("decoder burst not closed after the core reset");
    if (mid_burst && aborts == aborts_before && delivered == delivered_before)
      fail("no closing word although the decoder was inside a burst");
    poll_status(STATUS_READY, 20, "READY after core reset");
    reg_check(ADDR_PLAN, 32'h21, 32'h31, "PLAN after core reset");
    for (int a = ADDR_BURSTS_IN; a <= ADDR_FLUSHED; a++)
      reg_check(a, 32'h0, '1, $sformatf("counter 0x%03h after core reset", a));
    reg_check(ADDR_REQ_POP, 32'h0, 32'h8000_0000, "REQ_POP after core reset");
    reset_sweeps();
    for (int i = 0; i < 4; i++) void'(push_burst(terminals[i % 3], i, 512 + 128 * i, 600));
    finish_checks(terminals);
  endtask

  // Core resets released into the output FIFO's flush handshake of the one
  // before, then register writes met by a core reset at every step of the
  // forwarded access. A write acknowledged more than four reg_clk cycles
  // after the reset must stand, and one acknowledged before it is cleared.
  task automatic reset_sweeps();
    /*verilator no_inline_task*/
    logic [31:0] value, data;
    realtime     t_reset, t_request, t_ack;
    for (int gap = 20; gap <= 200; gap += 10) begin
      @(negedge clk_b);
      rst_core_n = 0;
      core_state_reset();
      #(4 * period_b);
      rst_core_n = 1;
      #(gap);
    end

    for (int offset = 0; offset <= 400; offset += 25) begin
      value = 32'(((offset / 25 % 16) << 8) | (offset / 25 + 1));
      fork
        reg_write(ADDR_TRACK_GAIN, value);
        begin
          @(posedge reg_req);
          #(offset);
          @(negedge clk_b);
          rst_core_n = 0;
          t_reset = $realtime;
          core_state_reset();
          #(4 * period_b);
          rst_core_n = 1;
        end
      join
      t_request = last_request_time;
      t_ack = last_ack_time;
      reg_read(ADDR_TRACK_GAIN, data);
      if (t_reset < t_ack - 4.5 * period_reg) begin
        if (data !== value)
          fail($sformatf("TRACK_GAIN %08h after a core reset %0.1f ns into its write of %08h",
                         data, t_reset - t_request, value));
      end else if (t_reset > t_ack) begin
        if (data !== 32'h0000_0803)
          fail($sformatf("TRACK_GAIN %08h after a core reset that followed its write", data));
      end else if (data !== value && data !== 32'h0000_0803) begin
        fail($sformatf("TRACK_GAIN %08h, neither the write %08h nor the reset value", data, value));
      end
    end
    set_track_gain(3, 8);
    poll_status(STATUS_READY, 20, "READY after the reset sweeps");
  endtask

  task automatic test_reset_dec();
    /*verilator no_inline_task*/
    int terminals [$] = '{30, 31, 32};
    logic [31:0] data, flushed, irq;
    int lost_before, delivered_before;
    reset_prologue(terminals);
    for (int i = 0; i < 5; i++) void'(push_burst(terminals[i % 3], i, 1024, 1024));
    wait_mid_burst();
    lost_before = lost;
    delivered_before = delivered;
    @(negedge dec_clk);
    rst_dec_n = 0;
    #(8 * period_dec);
    @(negedge dec_clk);
    rst_dec_n = 1;

    // register access in the first cycle after the reset
    reg_read(ADDR_BURSTS_IN, data);
    if (data < 3) fail($sformatf("BURSTS_IN %0d after decoder reset", data));
    drain();
    if (delivered == delivered_before) fail("no burst reached the decoder after its reset");
    reg_read(ADDR_FLUSHED, flushed);
    if (flushed > lost - lost_before)
      fail($sformatf("BURSTS_FLUSHED %0d with %0d bursts lost", flushed, lost - lost_before));
    reg_read(ADDR_IRQ_STATUS, irq);
    if (irq[1] !== (flushed != 0)) fail($sformatf("IRQ_STATUS %08h with %0d flushed", irq, flushed));
    reg_read(ADDR_BURSTS_OUT, data);
    if (data < delivered || data > framing.bursts_complete)
      fail($sformatf("BURSTS_OUT %0d, delivered %0d of %0d", data, delivered,
                     framing.bursts_complete));
    for (int i = 0; i < 3; i++) void'(push_burst(terminals[i], i, 400, 400));
    drain();
    check_last_registers();
    check_contexts(terminals);
    pop_all();

    // short resets, each released into the flush handshake of the one before
    for (int gap = 20; gap <= 200; gap += 10) begin
      @(negedge dec_clk);
      rst_dec_n = 0;
      #(3 * period_dec);
      rst_dec_n = 1;
      #(gap);
    end
    delivered_before = delivered;
    for (int i = 0; i < 3; i++) void'(push_burst(terminals[i], i, 300, 300));
    drain();
    if (delivered != delivered_before + 3)
      fail($sformatf("%0d of 3 bursts delivered after the decoder reset sweep",
                     delivered - delivered_before));
    check_contexts(terminals);
  endtask

  task automatic test_reset_reg();
    /*verilator no_inline_task*/
    int terminals [$] = '{40, 41, 42};
    logic [31:0] data;
    logic [255:0] word;
    reset_prologue(terminals);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    for (int i = 0; i < 4; i++) void'(push_burst(terminals[i % 3], i, 1024, 1024));
    wait_mid_burst();

    // reset in the middle of a forwarded access, which the port drops
    @(posedge reg_clk);
    if (reg_irq !== 1'b1) fail("reg_irq low with requests queued and enabled");
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = 0;
    reg_addr = 12'(ADDR_LAST_BURST);
    #(2 * period_reg);
    rst_reg_n = 0;
    #(period_reg / 4.0);
    reg_req = 0;
    repeat (6) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0 || reg_irq !== 1'b0) fail("reg_ack or reg_irq high during rst_reg_n");
    end
    @(negedge reg_clk);
    rst_reg_n = 1;

    // register access in the first cycle after the reset
    reg_write(ADDR_THR + 3, 32'h0000_0030);
    model.threshold[3] = 48;
    reg_check(ADDR_THR + 3, 32'h0000_0030, 32'h0000_FFFF, "THR[3] after register reset");
    reg_check(ADDR_PLAN, 32'h21, 32'h31, "PLAN after register reset");
    reg_check(ADDR_IRQ_ENABLE, 32'h1, 32'h3, "IRQ_ENABLE after register reset");
    reg_check(ADDR_TRACK_GAIN, 32'h0000_0803, 32'h0000_1F1F, "TRACK_GAIN after register reset");
    finish_checks(terminals);
  endtask

  // ===========================================================================
  // Register accesses started around each reset
  // ===========================================================================

  localparam int KIND_ANSWER = 0;
  localparam int KIND_POP    = 1;
  localparam int KIND_CLEAR  = 2;
  localparam int KIND_WRITE  = 3;

  localparam logic [31:0] TRACK_GAIN_DEFAULT = 32'h0000_0803;

  int      window_terminal = 300;
  int      window_trials = 0;
  int      window_withdrawn = 0;
  int      window_before = 0;
  int      window_after = 0;
  realtime window_reset_time;

  // One access from the negedge of reg_clk given. An access that rst_reg_n
  // meets is withdrawn by the host, as the port drops it.
  task automatic window_access(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata,
                               output bit done);
    /*verilator no_inline_task*/
    int cycles = 0;
    done = 0;
    rdata = '0;
    reg_req = 1;
    reg_we = write;
    reg_addr = 12'(address);
    reg_wdata = wdata;
    last_request_time = $realtime;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) break;
      if (!rst_reg_n) begin
        #(period_reg / 4.0);
        reg_req = 0;
        wait (rst_reg_n);
        return;
      end
      if (++cycles > 4000) begin
        fail($sformatf("register access to 0x%03h not acknowledged", address));
        return;
      end
    end
    done = 1;
    rdata = reg_rdata;
    last_ack_time = $realtime;
    @(negedge reg_clk);
    reg_req = 0;
    do @(posedge reg_clk); while (reg_ack !== 1'b0 && rst_reg_n);
  endtask

  // Queue filled by first bursts of terminals with no request pending
  task automatic window_fill_queue(int entries);
    /*verilator no_inline_task*/
    while (model.queue_entry.size() < entries) begin
      void'(push_burst(window_terminal, window_terminal % 8, 64, 64));
      window_terminal++;
      drain();
    end
  endtask

  task automatic window_reset(string name, int width_ns);
    /*verilator no_inline_task*/
    #(period_reg / 4.0);
    window_reset_time = $realtime;
    case (name)
      "core": begin
        rst_core_n = 0;
        core_state_reset();
        #(width_ns);
        rst_core_n = 1;
      end
      "dec": begin
        rst_dec_n = 0;
        #(width_ns);
        rst_dec_n = 1;
      end
      default: begin
        rst_reg_n = 0;
        #(width_ns - period_reg / 2.0);
        @(negedge reg_clk);
        rst_reg_n = 1;
      end
    endcase
  endtask

  // One access of a kind started at cycle start, and a reset asserted a
  // quarter cycle into cycle 0, then the outcome that the interface states
  task automatic window_trial(string name, int width_ns, int kind, int start);
    /*verilator no_inline_task*/
    logic [175:0] host, staged;
    logic [31:0]  data, rdata, head, value, previous;
    bit           done, late, early;
    int           count;
    logic [255:0] word;

    // setup, with the bench's state settled
    case (kind)
      KIND_ANSWER: begin
        host = host_now(0);
        staged = host;
        staged[CTX_ANSWER] = !host[CTX_ANSWER];
        select_terminal(0);
        stage_host(staged);
      end
      KIND_POP: begin
        window_fill_queue(2);
        head = model.queue_entry[0];
      end
      KIND_CLEAR: begin
        reg_read(ADDR_BURSTS_IN, previous);
        if (previous == 0) begin
          window_fill_queue(model.queue_entry.size() + 1);
          reg_read(ADDR_BURSTS_IN, previous);
        end
      end
      default: begin
        reg_read(ADDR_TRACK_GAIN, previous);
        value = (window_trials % 2) ? 32'h0000_0702 : 32'h0000_0904;
        if (value == previous) value = 32'h0000_0902;
      end
    endcase

    @(negedge reg_clk);
    fork
      begin
        if (start > 0) repeat (start) @(negedge reg_clk);
        case (kind)
          KIND_ANSWER: window_access(1, ADDR_CTX_COMMAND, 32'h1, rdata, done);
          KIND_POP:    window_access(0, ADDR_REQ_POP, 32'h0, rdata, done);
          KIND_CLEAR:  window_access(1, ADDR_BURSTS_IN, 32'h0, rdata, done);
          default:     window_access(1, ADDR_TRACK_GAIN, value, rdata, done);
        endcase
      end
      begin
        if (start < 0) repeat (-start) @(negedge reg_clk);
        window_reset(name, width_ns);
      end
    join
    window_trials++;
    if (!done) window_withdrawn++;

    // A forwarded access acknowledged after a core reset began stands as
    // performed before it only if the reset came too late for the port to see
    late  = name == "core" && done && last_ack_time < window_reset_time;
    early = name == "core" && done && window_reset_time < last_ack_time - 4.5 * period_reg;
    if (name == "core") poll_status(STATUS_READY, 20, "READY after a core reset of the window run");

    case (kind)
      KIND_ANSWER: begin
        reg_write(ADDR_CTX_COMMAND, 32'h2);
        for (int w = 0; w < 8; w++) begin
          reg_read(ADDR_CTX_STAGE + w, data);
          word[32 * w +: 32] = data;
          stage[w] = data;
        end
        if (name != "core") begin
          if (word[175:0] === staged && (done || name == "reg")) begin
            issue_record(0, staged);
          end else if (word[175:0] !== host || done) begin
            fail($sformatf("%s reset, access at cycle %0d: ANSWER %0d, host fields %h after a commit of ANSWER %0d",
                           name, start, word[CTX_ANSWER], word[175:0], staged[CTX_ANSWER]));
          end
        end else if (word[175:0] === '0 && !late) begin
          issue_record(0, '0);
          window_after++;
        end else if (word === default_context(n_taps) && !early) begin
          window_before++;
        end else begin
          fail($sformatf("core reset, commit at cycle %0d: terminal 0 holds %h", start, word));
        end
      end

      KIND_POP: begin
        reg_read(ADDR_STATUS, data);
        count = int'(data[8:4]);
        if (name != "core") begin
          if (done && rdata !== head)
            fail($sformatf("%s reset, REQ_POP at cycle %0d read %08h, head %08h", name, start, rdata, head));
          if (count == model.queue_entry.size() - 1) void'(model.pop());
          else if (count != model.queue_entry.size() || done)
            fail($sformatf("%s reset, REQ_POP at cycle %0d: %0d entries left of %0d", name, start, count,
                           model.queue_entry.size()));
        end else begin
          if (count != 0) fail($sformatf("core reset: %0d queue entries left", count));
          if (rdata === 32'h0 && !late) window_after++;
          else if (rdata === head && !early) window_before++;
          else fail($sformatf("core reset, REQ_POP at cycle %0d read %08h, head %08h", start, rdata, head));
        end
      end

      KIND_CLEAR: begin
        reg_read(ADDR_BURSTS_IN, data);
        if (data !== 32'h0 && !(name == "reg" && !done && data === previous))
          fail($sformatf("%s reset, clear at cycle %0d: BURSTS_IN %0d, %0d previous", name, start, data, previous));
      end

      default: begin
        reg_read(ADDR_TRACK_GAIN, data);
        if (name == "core") begin
          if (data === value && !late) window_after++;
          else if (data === TRACK_GAIN_DEFAULT && !early) window_before++;
          else fail($sformatf("core reset, write at cycle %0d: TRACK_GAIN %08h for %08h", start, data, value));
        end else if (data !== value && !(name == "reg" && !done && data === previous)) begin
          fail($sformatf("%s reset, write at cycle %0d: TRACK_GAIN %08h for %08h, %08h previous", name, start,
                         data, value, previous));
        end
        track_kp = int'(data[4:0]);
        track_ki = int'(data[12:8]);
      end
    endcase
  endtask

  // A commit found performed: the bench's copies follow it
  function automatic void issue_record(int terminal, logic [175:0] host);
    history[terminal].host_bits.push_back(host);
    history[terminal].host_request.push_back(last_request_time);
    history[terminal].host_ack.push_back(last_ack_time);
    model.commit(terminal, host);
  endfunction

  // Starts in every reg_clk cycle from before each reset's assertion to four
  // after its release, the first cycle after the release included. A short
  // core reset starts eight cycles early, so that some accesses complete
  // before it. rst_reg_n is met only by accesses started before it, as the
  // host starts none while the port is in reset.
  task automatic test_reset_windows();
    /*verilator no_inline_task*/
    int terminals [$];
    for (int kind = 0; kind < 4; kind++) begin
      for (int start = -8; start <= 4; start++) window_trial("core", 20, kind, start);
      for (int start = 1; start <= 7; start++) window_trial("core", 120, kind, start);
      for (int start = -4; start <= 0; start++) window_trial("reg", 120, kind, start);
      for (int start = 3; start <= 7; start++) window_trial("reg", 120, kind, start);
      for (int start = -4; start <= 4; start++) window_trial("dec", 40, kind, start);
    end
    $display("reset windows: %0d accesses, %0d withdrawn at rst_reg_n, across a core reset %0d performed before it and %0d after it",
             window_trials, window_withdrawn, window_before, window_after);
    if (window_before == 0 || window_after == 0 || window_withdrawn == 0)
      fail("bench: the window run missed an outcome");
    for (int t = 300; t < window_terminal; t++) terminals.push_back(t);
    drain();
    check_contexts(terminals);
    pop_all();
  endtask

  // ===========================================================================
  // Register port resets that cut forwarded accesses
  // ===========================================================================

  // rst_reg_n from the next negedge of reg_clk for the cycles given, released
  // on a negedge, so that an access may start in the first cycle after it
  task automatic port_reset(int cycles);
    /*verilator no_inline_task*/
    @(negedge reg_clk);
    rst_reg_n = 0;
    repeat (cycles) @(negedge reg_clk);
    rst_reg_n = 1;
  endtask

  // PLAN read in the first cycle after each of a range of port resets
  task automatic plan_after_port_reset(logic [31:0] expected);
    /*verilator no_inline_task*/
    logic [31:0] data;
    bit done;
    for (int cycles = 3; cycles <= 20; cycles += 3) begin
      port_reset(cycles);
      window_access(0, ADDR_PLAN, 32'h0, data, done);
      if (!done || data !== expected)
        fail($sformatf("PLAN %08h in the first cycle after a %0d-cycle rst_reg_n, %08h expected", data, cycles,
                       expected));
    end
  endtask

  // A CTX_TERMINAL write that waits for the sweep after a core reset is cut
  // by rst_reg_n. An access to THR[2] in the first cycle after it gets its
  // own answer at once, and the cut write never takes effect.
  task automatic cut_during_sweep(bit write);
    /*verilator no_inline_task*/
    logic [31:0] data;
    bit done;
    realtime release_time;
    rst_core_n = 0;
    core_state_reset();
    wait_core_cycles(5);
    rst_core_n = 1;
    repeat (12) @(negedge reg_clk);
    fork
      window_access(1, ADDR_CTX_TERMINAL, 32'h7, data, done);
      begin
        repeat (10) @(negedge reg_clk);
        rst_reg_n = 0;
        repeat (4) @(negedge reg_clk);
        rst_reg_n = 1;
      end
    join
    if (done) fail("CTX_TERMINAL write acknowledged during the sweep");
    release_time = $realtime;
    window_access(write, ADDR_THR + 2, write ? 32'h0000_1234 : 32'h0, data, done);
    if (!done) fail("THR[2] access after rst_reg_n not acknowledged");
    if (last_ack_time - release_time > 40 * period_reg)
      fail($sformatf("THR[2] access after rst_reg_n acknowledged after %0.0f ns", last_ack_time - release_time));
    if (write) begin
      model.threshold[2] = 32'h1234;
      reg_check(ADDR_THR + 2, 32'h0000_1234, 32'h0000_FFFF, "THR[2] written after rst_reg_n");
    end else if (data !== 32'h0000_0010) begin
      fail($sformatf("THR[2] read in the first cycle after rst_reg_n: %08h, 00000010 expected", data));
    end
    poll_status(STATUS_READY, 20, "READY after the sweep");
    reg_check(ADDR_CTX_TERMINAL, 32'h0, '1, "CTX_TERMINAL after a cut write");
  endtask

  int commits_cut = 0;
  int commits_kept = 0;

  // A commit of terminal 230 cut by rst_reg_n asserted offset_ns after the
  // request rose, across the points where the core holds it. The commit
  // takes effect once or not at all, and a read in the first cycle after
  // the reset gets its own answer.
  task automatic cut_commit(int offset_ns);
    /*verilator no_inline_task*/
    logic [175:0] host, staged;
    logic [255:0] word;
    logic [31:0] data;
    bit done;
    host = host_now(230);
    staged = host;
    staged[CTX_ANSWER] = !host[CTX_ANSWER];
    select_terminal(230);
    stage_host(staged);
    @(negedge reg_clk);
    fork
      window_access(1, ADDR_CTX_COMMAND, 32'h1, data, done);
      begin
        #(offset_ns * 1.0);
        rst_reg_n = 0;
        repeat (3) @(negedge reg_clk);
        rst_reg_n = 1;
      end
    join
    window_access(0, ADDR_CTX_TERMINAL, 32'h0, data, done);
    if (!done || data !== 32'd230)
      fail($sformatf("CTX_TERMINAL %08h in the first cycle after a commit cut %0d ns in", data, offset_ns));
    reg_write(ADDR_CTX_COMMAND, 32'h2);
    for (int w = 0; w < 8; w++) begin
      reg_read(ADDR_CTX_STAGE + w, data);
      word[32 * w +: 32] = data;
      stage[w] = data;
    end
    if (word[175:0] === staged) begin
      issue_record(230, staged);
      commits_kept++;
    end else if (word[175:0] === host) begin
      commits_cut++;
    end else begin
      fail($sformatf("commit cut %0d ns in: terminal 230 holds %h", offset_ns, word[175:0]));
    end
  endtask

  // Each received request answered as it stands, so that the terminal may ask again
  task automatic answer_requests(int terminals [$]);
    /*verilator no_inline_task*/
    logic [175:0] host;
    foreach (terminals[i]) begin
      host = host_now(terminals[i]);
      host[CTX_ANSWER] = model.context_word[terminals[i]][CTX_REQUEST];
      commit_host(terminals[i], host);
    end
  endtask

  int pops_cut = 0;
  int pops_taken = 0;
  int pops_again = 0;

  // Three requests queued, then a REQ_POP read cut by rst_reg_n at a point
  // of the handshake. No request may be lost: the cut read leaves its entry
  // in the queue, and one that reached the host may be read again.
  task automatic cut_pop(int round);
    /*verilator no_inline_task*/
    int terminals [$] = '{220, 221, 222};
    int received [$];
    int count;
    int start = round % 9;
    int cycles = 3 + (round * 7) % 18;
    logic [31:0] data, entry, head;
    bit done;
    foreach (terminals[i]) void'(push_burst(terminals[i], i, 64, 64));
    wait_channel_empty();
    wait_settled();
    if (model.queue_entry.size() != 3)
      fail($sformatf("bench: %0d requests instead of 3 in round %0d", model.queue_entry.size(), round));
    check_request_status();
    head = model.queue_entry[0];
    @(negedge reg_clk);
    fork
      window_access(0, ADDR_REQ_POP, 32'h0, entry, done);
      begin
        repeat (start) @(negedge reg_clk);
        #(period_reg / 4.0);
        rst_reg_n = 0;
        repeat (cycles) @(negedge reg_clk);
        rst_reg_n = 1;
      end
    join
    if (done && entry !== head) fail($sformatf("cut REQ_POP read %08h, head %08h", entry, head));
    reg_read(ADDR_STATUS, data);
    count = int'(data[8:4]);
    if (!done) pops_cut++;
    else if (count == model.queue_entry.size()) pops_again++;
    if (count == model.queue_entry.size() - 1 && done) begin
      pops_taken++;
      received.push_back(int'(head[8:0]));
      void'(model.pop());
    end else if (count != model.queue_entry.size()) begin
      fail($sformatf("round %0d: REQ_POP cut %0d cycles after the request, %0d entries left of %0d", round, start,
                     count, model.queue_entry.size()));
      while (model.queue_entry.size() > count) void'(model.pop());
    end
    forever begin
      logic [31:0] expected = model.pop();
      reg_read(ADDR_REQ_POP, entry);
      if (entry !== expected) fail($sformatf("round %0d: REQ_POP %08h, %08h expected", round, entry, expected));
      if (!entry[31]) break;
      received.push_back(int'(entry[8:0]));
    end
    if (round % 4 == 0) check_contexts('{220});
    answer_requests(received);
  endtask

  task automatic test_reset_port();
    /*verilator no_inline_task*/
    int terminals [$] = '{220, 221, 222};
    switch_plan(0);
    plan_after_port_reset(32'h0000_0010);
    switch_plan(1);
    plan_after_port_reset(32'h0000_0021);
    switch_plan(0);
    cut_during_sweep(0);
    cut_during_sweep(1);
    for (int offset = 60; offset <= 200; offset += 4) cut_commit(offset);
    $display("port resets: %0d commits dropped, %0d performed", commits_cut, commits_kept);
    for (int m = 1; m < 16; m++) begin
      model.threshold[m] = -3000;
      reg_write(ADDR_THR + m, 32'(-3000));
    end
    for (int round = 0; round < 12; round++) cut_pop(round);
    $display("port resets: %0d REQ_POP reads cut, %0d completed before the reset, %0d completed and read again",
             pops_cut, pops_taken, pops_again);
    if (pops_cut == 0) fail("bench: no REQ_POP read was cut");
    void'(push_burst(220, 0, 64, 64));
    wait_channel_empty();
    wait_settled();
    if (model.queue_entry.size() != 1) fail("bench: terminal 220 raised no request after its answer");
    finish_checks(terminals);
  endtask

  task automatic switch_plan(bit to_b);
    /*verilator no_inline_task*/
    logic [31:0] data;
    realtime start = $realtime;
    poll_status(STATUS_IDLE, 100, "IDLE before the plan switch");
    reg_write(ADDR_PLAN, 32'(to_b));
    do begin
      reg_read(ADDR_PLAN, data);
      if ($realtime - start > 20000.0) begin
        fail($sformatf("PLAN %08h: switch never completed", data));
        break;
      end
    end while (data[5:4] != (to_b ? 2'b10 : 2'b01));
    if (data[0] !== to_b) fail($sformatf("PLAN %08h after the switch", data));
    plan_b = to_b;
    wait_core_cycles(10);
  endtask

  task automatic test_plan_switch();
    /*verilator no_inline_task*/
    int terminals [$] = '{60, 61, 62, 63};
    set_modcod(61, 6);
    set_modcod(62, 14);
    set_track_gain(2, 7);
    sustained(terminals, 4, 64, 800);
    drain();
    switch_plan(1);
    set_modcod(63, 9);
    sustained(terminals, 5, 64, 800);
    drain();
    check_contexts(terminals);
    switch_plan(0);
    sustained(terminals, 5, 64, 800);
    finish_checks(terminals);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  realtime limit_us = 3000.0;

  initial begin : watchdog
    #1;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: test %s still running at %0t", test_name, $realtime);
    $finish;
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    begin
      longint unsigned name_hash;
      name_hash = 64'(seed);
      for (int i = 0; i < test_name.len(); i++) name_hash = name_hash * 64'd131 + 64'(test_name[i]);
      random = new(name_hash);
      line_random = new(~name_hash);
    end
    generator = new(random);
    framing = new();
    model = new(7);
    core_state_reset();
    $display("test %s seed %0d", test_name, seed);
    power_up();
    // A run may name several tests, separated by commas, run in turn
    begin
      string name;
      int    first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          name = test_name.substr(first, i - 1);
          first = i + 1;
          case (name)
            "workload":      test_workload();
            "short_bursts":  test_short_bursts();
            "modulations":   test_modulations();
            "framing":       test_framing();
            "backpressure":  test_backpressure();
            "frequency_offsets": test_frequency_offsets();
            "host":          begin
              test_tap_race();
              test_capture_race();
            end
            "requests":      test_requests();
            "reset_core":    test_reset_core();
            "reset_dec":     test_reset_dec();
            "reset_reg":     test_reset_reg();
            "reset_windows": test_reset_windows();
            "reset_port":    test_reset_port();
            "plan_switch":   test_plan_switch();
            "ring_offsets":  test_ring_offsets();
            default:         fail($sformatf("unknown test %s", name));
          endcase
        end
      end
    end
    $display("delivered %0d bursts, %0d lost to resets, %0d closed by ABORT", delivered, lost, aborts);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
