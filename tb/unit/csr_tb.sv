// =============================================================================
// csr_tb.sv : unit testbench of the core registers
// =============================================================================

`timescale 1ns/1ps

module csr_tb;

  // ---------------------------------------------------------------------------
  // Clocks and device under test
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;

  always #4.2553 clk = ~clk;
  always #20.0   reg_clk = ~reg_clk;

  logic               core_req = 1'b0;
  logic               core_we = 1'b0;
  logic [11:0]        core_addr = '0;
  logic [31:0]        core_wdata = '0;
  logic               core_ack;
  logic [31:0]        core_rdata;
  logic               port_core_running;
  logic               port_in_reset;
  logic               irq_core;
  logic [8:0]         increment = '0;
  logic               ctx_ready = 1'b0;
  logic               burst_open = 1'b0;
  logic               buffer_empty = 1'b1;
  logic               estimator_busy = 1'b0;
  logic               back_end_busy = 1'b0;
  logic               fifo_empty = 1'b1;
  logic               context_busy = 1'b0;
  logic               rate_busy = 1'b0;
  logic               fin_valid = 1'b0;
  logic [8:0]         fin_terminal = '0;
  logic [2:0]         fin_carrier = '0;
  logic [3:0]         fin_modcod = '0;
  logic [15:0]        fin_snr_da = '0;
  logic [15:0]        fin_snr_bl = '0;
  logic [19:0]        fin_f20 = '0;
  logic [12:0]        fin_rho0 = '0;
  logic [12:0]        fin_rho1 = '0;
  logic [12:0]        fin_rho2 = '0;
  logic [10:0]        fin_length = '0;
  logic signed [15:0] thr [16];
  logic [15:0]        hyst;
  logic [3:0]         alpha;
  logic               req_pop;
  logic [19:0]        req_head;
  logic [15:0]        req_head_snr;
  logic [4:0]         req_count;
  logic [4:0]         kp;
  logic [4:0]         ki;
  logic               host_commit_req;
  logic               host_read_req;
  logic [8:0]         host_terminal;
  logic [175:0]       host_data;
  logic               host_done = 1'b0;
  logic [255:0]       host_read_data = '0;

  csr #(
    .N_TAPS (5)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .core_req           (core_req),
    .core_we            (core_we),
    .core_addr          (core_addr),
    .core_wdata         (core_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .port_core_running  (port_core_running),
    .port_in_reset      (port_in_reset),
    .irq_core           (irq_core),
    .inc_bursts_in      (increment[0]),
    .inc_bursts_out     (increment[1]),
    .inc_drop_no_space  (increment[2]),
    .inc_drop_short     (increment[3]),
    .inc_abort_restart  (increment[4]),
    .inc_abort_long     (increment[5]),
    .inc_outside        (increment[6]),
    .inc_req_refused    (increment[7]),
    .inc_bursts_flushed (increment[8]),
    .ctx_ready          (ctx_ready),
    .burst_open         (burst_open),
    .buffer_empty       (buffer_empty),
    .estimator_busy     (estimator_busy),
    .back_end_busy      (back_end_busy),
    .fifo_empty         (fifo_empty),
    .context_busy       (context_busy),
    .rate_busy          (rate_busy),
    .fin_valid          (fin_valid),
    .fin_terminal       (fin_terminal),
    .fin_carrier        (fin_carrier),
    .fin_modcod         (fin_modcod),
    .fin_snr_da         (fin_snr_da),
    .fin_snr_bl         (fin_snr_bl),
    .fin_f20            (fin_f20),
    .fin_rho0           (fin_rho0),
    .fin_rho1           (fin_rho1),
    .fin_rho2           (fin_rho2),
    .fin_length         (fin_length),
    .thr                (thr),
    .hyst               (hyst),
    .alpha              (alpha),
    .req_pop            (req_pop),
    .req_head           (req_head),
    .req_head_snr       (req_head_snr),
    .req_count          (req_count),
    .kp                 (kp),
    .ki                 (ki),
    .host_commit_req    (host_commit_req),
    .host_read_req      (host_read_req),
    .host_terminal      (host_terminal),
    .host_data          (host_data),
    .host_done          (host_done),
    .host_read_data     (host_read_data)
  );

  // ---------------------------------------------------------------------------
  // Register port's view of the core reset
  // ---------------------------------------------------------------------------

  // Caught in reg_clk with an asynchronous assert, then synchronized, as in
  // the clock and reset unit. view_hold keeps the view in reset. The port's
  // own reset clears the view's synchronizer.
  logic [1:0] catch_q = '0;
  logic [1:0] view_q = '0;
  bit         view_hold = 1'b0;
  logic       port_rst_n = 1'b1;

  always @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) catch_q <= '0;
    else        catch_q <= {catch_q[0], 1'b1};
  end

  always @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) view_q <= '0;
    else             view_q <= {view_q[0], catch_q[1] && !view_hold};
  end

  assign port_core_running = view_q[1];

  // ---------------------------------------------------------------------------
  // Core's view of the register port reset
  // ---------------------------------------------------------------------------

  // Caught in core_clk and synchronized, as in the clock and reset unit.
  // view_lag adds one cycle, as a synchronizer that resolves late would.
  logic [1:0] port_catch_q = '0;
  logic [2:0] port_view_q = '0;
  bit         view_lag = 1'b0;

  always @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) port_catch_q <= '0;
    else             port_catch_q <= {port_catch_q[0], 1'b1};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) port_view_q <= '0;
    else        port_view_q <= {port_view_q[1:0], port_catch_q[1]};
  end

  assign port_in_reset = view_lag ? !port_view_q[2] : !port_view_q[1];

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------

  int          errors = 0;
  logic [31:0] m_counter [9];
  logic [1:0]  m_irq_enable;
  logic        m_drop;
  logic [4:0]  m_kp;
  logic [4:0]  m_ki;
  logic [3:0]  m_alpha;
  logic [15:0] m_hyst;
  logic [15:0] m_thr [16];
  logic [15:0] m_req_snr;
  logic [8:0]  m_ctx_terminal;
  logic [31:0] m_stage [8];
  logic [31:0] m_last [5];
  logic [35:0] queue [$];

  bit          access_on = 1'b0;
  logic        access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] expected_rdata;
  int          performed = 0;
  int          aborts = 0;
  int          pops = 0;
  bit          pop_allowed = 1'b0;
  int          captures = 0;
  int          commits = 0;
  bit          ack_before = 1'b0;
  bit          queue_on = 1'b1;
  int          inc_percent = 10;
  bit          performed_window_early = 1'b0;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endtask

  function automatic void model_reset();
    for (int i = 0; i < 9; i++) m_counter[i] = '0;
    m_irq_enable = '0;
    m_drop       = 1'b0;
    m_kp         = 5'd3;
    m_ki         = 5'd8;
    m_alpha      = 4'd3;
    m_hyst       = 16'd8;
    for (int m = 0; m < 16; m++) m_thr[m] = 16'(-32 + 24 * m);
    m_req_snr      = '0;
    m_ctx_terminal = '0;
    for (int w = 0; w < 8; w++) m_stage[w] = '0;
    for (int r = 0; r < 5; r++) m_last[r] = '0;
    queue.delete();
  endfunction

  function automatic bit window(input logic [11:0] addr);
    return (addr == 12'h040) || (addr == 12'h041) || (addr[11:3] == 9'h009);
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    logic idle;
    logic [4:0] count;
    count = 5'(queue.size());
    idle = !burst_open && buffer_empty && !estimator_busy && !back_end_busy && fifo_empty
           && !context_busy && !rate_busy;
    if ((addr >= 12'h008) && (addr <= 12'h010)) return m_counter[addr - 12'h008];
    if (addr[11:4] == 8'h02) return {16'd0, m_thr[addr[3:0]]};
    if (addr[11:3] == 9'h009) return m_stage[addr[2:0]];
    if ((addr >= 12'h050) && (addr <= 12'h054)) return m_last[addr - 12'h050];
    case (addr)
      12'h002: return 32'h0000_1005;
      12'h003: return {13'd0, fifo_empty, back_end_busy, burst_open, 7'd0, count,
                       count == 5'd16, count != 5'd0, ctx_ready, idle};
      12'h004: return {30'd0, m_irq_enable};
      12'h005: return {30'd0, m_drop, count != 5'd0};
      12'h006: return {19'd0, m_ki, 3'd0, m_kp};
      12'h007: return {m_hyst, 12'd0, m_alpha};
      12'h030: return (count != 0) ? {1'b1, 11'd0, queue[0][19:0]} : 32'd0;
      12'h031: return {16'd0, m_req_snr};
      12'h040: return {23'd0, m_ctx_terminal};
      default: return 32'd0;
    endcase
  endfunction

  logic pop_sample;
  logic read_req_sample;
  logic port_reset_sample;
  always @(posedge clk) begin
    pop_sample        <= req_pop;
    read_req_sample   <= host_read_req;
    port_reset_sample <= port_in_reset;
  end

  // Checks and model updates one step after each edge, from the values that
  // the edge itself saw.
  always @(posedge clk) begin
    #1;
    if (!rst_n) begin
      model_reset();
      ack_before = core_ack;
    end else begin
      logic performed_now;
      logic drop_event;
      logic irq_expected;

      irq_expected = (m_irq_enable[0] && (queue.size() != 0)) || (m_irq_enable[1] && m_drop);
      if (irq_core !== irq_expected) fail("irq_core");

      // An acknowledge that rises while the port reset is seen marks a cut
      // access, not a performed one.
      performed_now = core_ack && !ack_before && !port_reset_sample;
      if (core_ack && !ack_before && port_reset_sample) aborts++;
      ack_before    = core_ack;
      drop_event    = |{increment[2], increment[3], increment[4], increment[5], increment[8]};

      if (performed_now) begin
        if (!access_on) fail("acknowledge without a request");
        performed++;
        if (!access_we) begin
          expected_rdata = model_read(access_addr);
        end else begin
          expected_rdata = 32'd0;
        end
        if (window(access_addr) && !(access_we && (access_addr == 12'h041) && (access_wdata[1:0] != 0))
            && !ctx_ready) begin
          fail("context window access performed during the sweep");
        end
      end

      // Counters: a clearing write wins over an increment
      for (int i = 0; i < 9; i++) begin
        if (performed_now && access_we && (access_addr == 12'h008 + 12'(i))) begin
          m_counter[i] = '0;
        end else if (increment[i]) begin
          m_counter[i] = m_counter[i] + 1;
        end
      end

      // DROP: the set wins over the W1C clear
      if (drop_event) begin
        m_drop = 1'b1;
      end else if (performed_now && access_we && (access_addr == 12'h005) && access_wdata[1]) begin
        m_drop = 1'b0;
      end

      if (performed_now && access_we) begin
        case (access_addr)
          12'h004: m_irq_enable = access_wdata[1:0];
          12'h006: begin m_kp = access_wdata[4:0]; m_ki = access_wdata[12:8]; end
          12'h007: begin m_alpha = access_wdata[3:0]; m_hyst = access_wdata[31:16]; end
          12'h040: m_ctx_terminal = access_wdata[8:0];
          default: begin
            if (access_addr[11:4] == 8'h02) m_thr[access_addr[3:0]] = access_wdata[15:0];
            if (access_addr[11:3] == 9'h009) m_stage[access_addr[2:0]] = access_wdata;
          end
        endcase
      end

      // Request queue pop, only once the host has taken the entry
      if (pop_sample) begin
        if (!pop_allowed || (queue.size() == 0)) fail("req_pop without a completed REQ_POP read");
        pop_allowed = 1'b0;
        m_req_snr = queue[0][35:20];
        void'(queue.pop_front());
        pops++;
      end

      // Context host accesses
      if (host_done) begin
        if (read_req_sample) begin
          for (int w = 0; w < 8; w++) m_stage[w] = host_read_data[32*w +: 32];
          captures++;
        end else begin
          commits++;
        end
      end

      if ((kp !== m_kp) || (ki !== m_ki) || (alpha !== m_alpha) || (hyst !== m_hyst)) fail("gains");
      for (int m = 0; m < 16; m++) if (thr[m] !== m_thr[m]) fail($sformatf("thr[%0d]", m));
      if (host_terminal !== m_ctx_terminal) fail("host_terminal");

      if (fin_valid) begin
        m_last[0] = {5'd0, fin_length, fin_modcod, fin_carrier, fin_terminal};
        m_last[1] = {fin_snr_bl, fin_snr_da};
        m_last[2] = {{12{fin_f20[19]}}, fin_f20};
        m_last[3] = {3'd0, fin_rho1, 3'd0, fin_rho0};
        m_last[4] = {19'd0, fin_rho2};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Environment: counters, status, queue, estimates and the context
  // ---------------------------------------------------------------------------

  int host_wait = 0;

  always @(negedge clk) begin
    for (int i = 0; i < 9; i++) increment[i] = ($urandom_range(99) < inc_percent);
    burst_open     = ($urandom_range(3) == 0);
    buffer_empty   = ($urandom_range(3) != 0);
    estimator_busy = ($urandom_range(3) == 0);
    back_end_busy  = ($urandom_range(3) == 0);
    fifo_empty     = ($urandom_range(3) != 0);
    context_busy   = ($urandom_range(3) == 0);
    rate_busy      = ($urandom_range(3) == 0);
    if (($urandom_range(7) == 0) && rst_n) begin
      burst_open = 1'b0; buffer_empty = 1'b1; estimator_busy = 1'b0; back_end_busy = 1'b0;
      fifo_empty = 1'b1; context_busy = 1'b0; rate_busy = 1'b0;
    end
    fin_valid    = ($urandom_range(15) == 0);
    fin_terminal = 9'($urandom);
    fin_carrier  = 3'($urandom);
    fin_modcod   = 4'($urandom);
    fin_snr_da   = 16'($urandom);
    fin_snr_bl   = 16'($urandom);
    fin_f20      = 20'($urandom);
    fin_rho0     = 13'($urandom);
    fin_rho1     = 13'($urandom);
    fin_rho2     = 13'($urandom);
    fin_length   = 11'($urandom);

    if (queue_on && (queue.size() < 16) && ($urandom_range(20) == 0)) begin
      queue.push_back({16'($urandom), 20'($urandom)});
    end
    req_count    = 5'(queue.size());
    req_head     = (queue.size() != 0) ? queue[0][19:0] : 20'($urandom);
    req_head_snr = (queue.size() != 0) ? queue[0][35:20] : 16'($urandom);

    host_done      = 1'b0;
    host_read_data = {8{$urandom}};
    if ((host_commit_req || host_read_req) && rst_n) begin
      if (host_commit_req && (host_data !== {m_stage[5][15:0], m_stage[4], m_stage[3], m_stage[2],
                                             m_stage[1], m_stage[0]})) begin
        fail("host_data");
      end
      if (host_wait == 0) begin
        host_done = 1'b1;
        host_wait = $urandom_range(12);
      end else begin
        host_wait--;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port model on reg_clk
  // ---------------------------------------------------------------------------

  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int count_before;
    int pops_before;
    bit pop_expected;
    do @(posedge reg_clk); while (!port_core_running || core_ack);
    #2;
    access_we    = we;
    access_addr  = addr;
    access_wdata = wdata;
    access_on    = 1'b1;
    core_we      = we;
    core_addr    = addr;
    core_wdata   = wdata;
    core_req     = 1'b1;
    count_before = performed;
    pops_before  = pops;
    do @(posedge reg_clk); while (!core_ack);
    rdata = core_rdata;
    #2;
    pop_expected = !we && (addr == 12'h030) && rdata[31];
    pop_allowed  = pop_expected;
    core_req   = 1'b0;
    core_we    = 1'($urandom);
    core_addr  = 12'($urandom);
    core_wdata = $urandom;
    do @(posedge reg_clk); while (core_ack);
    access_on = 1'b0;
    if (performed != count_before + 1) fail($sformatf("access %h performed %0d times", addr,
                                                       performed - count_before));
    if (!we && (rdata !== expected_rdata)) begin
      fail($sformatf("read %h: %h, expected %h", addr, rdata, expected_rdata));
    end
    if (pops != pops_before + int'(pop_expected)) begin
      fail($sformatf("REQ_POP read %h with %0d pops", rdata, pops - pops_before));
    end
  endtask

  // An access that a port reset cuts, reset_delay core cycles after the
  // request rises or, with after_ack, after the acknowledge. The port drops
  // the request as its reset asserts, or request_lag cycles later as a late
  // synchronizer would show it, and raises no new one until the acknowledge
  // is low. done_first completes the handshake before the reset.
  task automatic cut_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                            input int reset_delay, input bit after_ack, input bit done_first,
                            input bit request_lag, input int width, output int count);
    int count_before;
    do @(posedge reg_clk); while (!port_core_running || core_ack);
    #2;
    access_we    = we;
    access_addr  = addr;
    access_wdata = wdata;
    access_on    = 1'b1;
    core_we      = we;
    core_addr    = addr;
    core_wdata   = wdata;
    core_req     = 1'b1;
    count_before = performed;
    if (after_ack || done_first) begin
      do @(posedge clk); while (!core_ack);
    end
    if (done_first) begin
      #1;
      pop_allowed = !we && (addr == 12'h030) && core_rdata[31];
      core_req = 1'b0;
    end
    repeat (reset_delay) @(posedge clk);
    #1;
    port_rst_n = 1'b0;
    if (request_lag) begin
      @(posedge clk);
      #1;
    end
    core_req = 1'b0;
    repeat (6) @(posedge clk);
    #1;
    // From four cycles on, the request has been taken
    if (((reset_delay >= 4) || after_ack) && !done_first && !core_ack) begin
      fail($sformatf("access %h cut by a port reset without an acknowledge", addr));
    end
    repeat (width) @(posedge reg_clk);
    #2;
    port_rst_n = 1'b1;
    do @(posedge reg_clk); while (core_ack);
    pop_allowed = 1'b0;
    access_on   = 1'b0;
    count = performed - count_before;
    if (count > 1) fail($sformatf("access %h performed %0d times", addr, count));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read(input logic [11:0] addr);
    logic [31:0] unused;
    access(1'b0, addr, 32'd0, unused);
  endtask

  function automatic logic [11:0] random_address();
    case ($urandom_range(9))
      0:       return 12'h002 + 12'($urandom_range(5));
      1, 2:    return 12'h008 + 12'($urandom_range(8));
      3:       return 12'h020 + 12'($urandom_range(15));
      4:       return 12'h030 + 12'($urandom_range(1));
      5:       return 12'h040 + 12'($urandom_range(1));
      6:       return 12'h048 + 12'($urandom_range(7));
      7:       return 12'h050 + 12'($urandom_range(4));
      default: return 12'($urandom);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Scenario
  // ---------------------------------------------------------------------------

  initial begin
    model_reset();
    #50;
    @(negedge clk);
    rst_n     = 1'b1;
    ctx_ready = 1'b1;

    // Every register: defaults, then walking writes and read-back
    for (int a = 0; a < 12'h060; a++) begin
      read(12'(a));
    end
    for (int a = 0; a < 12'h060; a++) begin
      if (a != 12'h041) begin
        write(12'(a), $urandom);
        read(12'(a));
      end
    end
    read(12'hFFF);
    write(12'hFFF, 32'hFFFF_FFFF);

    // Context window waits for the sweep
    ctx_ready = 1'b0;
    fork
      begin
        write(12'h048, 32'h1234_5678);
        read(12'h048);
      end
      begin
        repeat (300) @(posedge clk);
        if (performed_window_early) fail("window served before ready");
        @(negedge clk);
        ctx_ready = 1'b1;
      end
    join

    // Counters count and clear, DROP and REQ_POP under random traffic
    inc_percent = 30;
    repeat (600) begin
      logic [11:0] addr;
      addr = random_address();
      if ($urandom_range(2) == 0) begin
        if (addr == 12'h041) begin
          write(addr, 32'($urandom_range(3)));
        end else begin
          write(addr, $urandom);
        end
      end else begin
        read(addr);
      end
      if ($urandom_range(40) == 0) begin
        ctx_ready = 1'b0;
        fork
          begin
            repeat ($urandom_range(200, 20)) @(posedge clk);
            @(negedge clk);
            ctx_ready = 1'b1;
          end
        join_none
      end
    end

    // Commits and captures of the context window
    wait (ctx_ready);
    repeat (30) begin
      for (int w = 0; w < 8; w++) begin
        if ($urandom_range(1)) write(12'h048 + 12'(w), $urandom);
      end
      write(12'h040, $urandom);
      write(12'h041, 32'($urandom_range(3, 1)));
      for (int w = 0; w < 8; w++) read(12'h048 + 12'(w));
    end

    // DROP set and W1C clear in one cycle: the set wins
    write(12'h004, 32'd2);
    inc_percent = 100;
    repeat (5) write(12'h005, 32'd2);
    inc_percent = 0;
    repeat (4) @(posedge clk);
    read(12'h005);
    write(12'h005, 32'd2);
    read(12'h005);

    // Counters at full rate
    inc_percent = 100;
    wait (ctx_ready);
    repeat (50) read(12'h008);
    inc_percent = 10;

    // Queue drained by REQ_POP, then empty reads
    queue_on = 1'b0;
    repeat (20) read(12'h030);
    read(12'h031);
    queue_on = 1'b1;

    // A request already high at the end of a core reset is not new
    @(posedge reg_clk);
    #2;
    access_we  = 1'b1;
    access_addr = 12'h004;
    access_wdata = 32'd3;
    core_we    = 1'b1;
    core_addr  = 12'h004;
    core_wdata = 32'd3;
    rst_n      = 1'b0;
    core_req   = 1'b1;
    access_on  = 1'b1;
    repeat (5) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge reg_clk);
    if (core_ack) fail("stale request served after reset");
    core_req = 1'b0;
    access_on = 1'b0;
    repeat (5) @(posedge reg_clk);
    for (int a = 0; a < 12'h060; a++) begin
      read(12'(a));
    end

    // Short core resets at each point of a reg_clk cycle, each followed by a
    // request raised before the port could see the reset. It must wait until
    // the port's view of the reset has fallen and risen. The request is withdrawn once the view falls, as
    // the port does, and issued again after it rises.
    for (int offset = 0; offset < 40; offset += 3) begin
      int count_at_reset;
      @(posedge reg_clk);
      #(offset);
      @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      repeat (3) @(posedge clk);
      #1;
      count_at_reset = performed;
      access_we    = 1'b1;
      access_addr  = 12'h006;
      access_wdata = 32'h0000_0502;
      core_we      = 1'b1;
      core_addr    = 12'h006;
      core_wdata   = 32'h0000_0502;
      core_req     = 1'b1;
      access_on    = 1'b1;
      wait (!port_core_running);
      @(posedge reg_clk);
      #2;
      core_req = 1'b0;
      if (offset % 2) begin
        view_hold = 1'b1;
        repeat (10) @(posedge reg_clk);
        if (core_ack || (performed != count_at_reset)) fail("request served while the port's view was in reset");
        view_hold = 1'b0;
      end
      wait (port_core_running);
      if (core_ack || (performed != count_at_reset)) fail($sformatf("request served before the port saw the reset (offset %0d ns)",
                                                            offset));
      access_on = 1'b0;
      write(12'h006, 32'h0000_0502);
      read(12'h006);
    end

    // A window write cut by a port reset while it waits for the sweep is
    // dropped, and the next access is answered at once
    begin
      int count;
      logic [31:0] data;
      ctx_ready = 1'b0;
      fork
        begin
          repeat (1200) @(posedge clk);
          @(negedge clk);
          ctx_ready = 1'b1;
        end
      join_none
      cut_access(1'b1, 12'h040, 32'h0000_0007, 100, 1'b0, 1'b0, 1'b0, 4, count);
      if (count != 0) fail("window write cut by a port reset was performed");
      access(1'b0, 12'h022, 32'd0, data);
      if (!ctx_ready) begin
        wait (ctx_ready);
      end else begin
        fail("read after a cut window access waited for the sweep");
      end
      write(12'h022, 32'h0000_1234);
      read(12'h022);
      read(12'h040);
    end

    // A REQ_POP read cut after its answer leaves the entry in the queue,
    // whichever of the request and the port reset the core sees first
    queue_on = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      int count;
      wait (queue.size() >= 2);
      view_lag = trial[0];
      cut_access(1'b0, 12'h030, 32'd0, trial / 4, 1'b1, 1'b0, trial[1], 3, count);
      read(12'h030);
    end

    // A port reset just after a completed REQ_POP read: the entry is removed
    // or read again, and never lost
    for (int trial = 0; trial < 16; trial++) begin
      int count;
      wait (queue.size() >= 2);
      view_lag = trial[0];
      cut_access(1'b0, 12'h030, 32'd0, trial / 4, 1'b1, 1'b1, trial[1], 3, count);
      read(12'h030);
    end
    view_lag = 1'b0;

    // A context command cut by a port reset still completes, without an
    // acknowledge that the next access could take
    for (int trial = 0; trial < 4; trial++) begin
      int count;
      for (int w = 0; w < 8; w++) write(12'h048 + 12'(w), $urandom);
      write(12'h040, $urandom);
      host_wait = 40;
      cut_access(1'b1, 12'h041, 32'(1 + trial % 2), 12, 1'b0, 1'b0, 1'b0, 4, count);
      if (count != 0) fail("cut context command acknowledged as performed");
      for (int w = 0; w < 8; w++) read(12'h048 + 12'(w));
    end

    // Port resets at random points of random accesses
    repeat (120) begin
      logic [11:0] addr;
      logic        we;
      logic [31:0] data;
      int          count;
      addr = random_address();
      we   = 1'($urandom) || (addr == 12'h041);
      data = (addr == 12'h041) ? 32'($urandom_range(3)) : $urandom;
      view_lag = 1'($urandom);
      if ($urandom_range(3) == 0) begin
        ctx_ready = 1'b0;
        fork
          begin
            repeat ($urandom_range(200, 20)) @(posedge clk);
            @(negedge clk);
            ctx_ready = 1'b1;
          end
        join_none
      end
      cut_access(we, addr, data, $urandom_range(30), 1'($urandom), 1'($urandom_range(3) == 0),
                 1'($urandom), $urandom_range(3, 8), count);
      read(addr);
    end
    view_lag = 1'b0;
    wait (ctx_ready);

    repeat (100) begin
      logic [11:0] addr;
      addr = random_address();
      if (addr != 12'h041) write(addr, $urandom);
      read(addr);
    end

    if ((pops < 10) || (captures < 5) || (commits < 5) || (aborts < 5)) begin
      fail($sformatf("weak run: %0d pops, %0d captures, %0d commits, %0d cut", pops, captures, commits,
                     aborts));
    end
    $display("%0d accesses, %0d cut by a port reset, %0d pops, %0d captures, %0d commits", performed, aborts,
             pops, captures, commits);
    if (errors == 0) begin
      $display("UNIT PASS csr");
    end else begin
      $display("UNIT FAIL csr (%0d errors)", errors);
    end
    $finish;
  end

  // A window access acknowledged while the sweep runs
  always @(posedge clk) begin
    if (core_ack && !ctx_ready && access_on && window(access_addr)) performed_window_early = 1'b1;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL csr (watchdog)");
    $finish;
  end

endmodule
