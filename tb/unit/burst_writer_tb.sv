// =============================================================================
// burst_writer_tb.sv : unit testbench of the burst writer framing
// =============================================================================

`timescale 1ns/1ps

module burst_writer_tb;

  localparam int CYCLES = 400000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        ch_valid = 1'b0;
  logic [23:0] ch_data = '0;
  logic        ch_sob = 1'b0;
  logic        ch_eob = 1'b0;
  logic [8:0]  ch_terminal = '0;
  logic [2:0]  ch_carrier = '0;
  logic        ctx_ready = 1'b0;
  logic [11:0] release_ptr = '0;
  logic        set_available = 1'b1;

  logic        wr_en;
  logic [10:0] wr_addr;
  logic [23:0] wr_data;
  logic [11:0] commit_ptr;
  logic        sym_valid;
  logic [23:0] sym_data;
  logic [9:0]  sym_index;
  logic        sym_first;
  logic        sym_last;
  logic        burst_start;
  logic [8:0]  burst_terminal;
  logic [2:0]  burst_carrier;
  logic [10:0] burst_base;
  logic        burst_cancel;
  logic        start_read_req;
  logic [8:0]  start_read_terminal;
  logic        inc_bursts_in;
  logic        inc_drop_no_space;
  logic        inc_drop_short;
  logic        inc_abort_restart;
  logic        inc_abort_long;
  logic        inc_outside;
  logic        burst_open;

  burst_writer dut (.*);

  always #4.255 clk = ~clk;

  initial begin
    #10ms;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Behavioural model
  // ---------------------------------------------------------------------------

  typedef struct {
    bit        store;
    bit [10:0] addr;
    bit [23:0] data;
    bit [9:0]  index;
    bit        first;
    bit        last;
    bit        cancel;
    bit [8:0]  terminal;
    bit [2:0]  carrier;
    bit [5:0]  counts;   // in, no space, short, restart, long, outside
  } expect_t;

  bit        m_open;
  bit        m_drop;
  int        m_length;
  bit [11:0] m_commit;
  expect_t   expected;
  int        totals [6];
  int        errors = 0;

  // One registered symbol, as the port register holds it
  function automatic expect_t model_symbol(bit valid, bit sob, bit eob, bit [23:0] data,
                                           bit [8:0] terminal, bit [2:0] carrier,
                                           bit ready, bit [11:0] release_at, bit sets);
    expect_t e;
    int      used;
    e = '{default: 0};
    e.terminal = terminal;
    e.carrier  = carrier;
    e.data     = data;
    if (!(valid && ready)) begin
      return e;
    end
    if (sob) begin
      if (m_open) begin
        e.cancel    = 1;
        e.counts[3] = 1;
      end
      used = int'(12'(m_commit - release_at));
      if (used <= 1024 && sets) begin
        e.counts[0] = 1;
        if (eob) begin
          e.counts[2] = 1;
          m_open = 0;
          m_drop = 0;
        end else begin
          e.store  = 1;
          e.first  = 1;
          e.addr   = m_commit[10:0];
          e.index  = 0;
          m_open   = 1;
          m_drop   = 0;
          m_length = 1;
        end
      end else begin
        e.counts[1] = 1;
        m_open = 0;
        m_drop = !eob;
      end
    end else if (m_open) begin
      if (m_length == 1024) begin
        e.cancel    = 1;
        e.counts[4] = 1;
        m_open      = 0;
      end else if (eob && m_length + 1 < 64) begin
        e.cancel    = 1;
        e.counts[2] = 1;
        m_open      = 0;
      end else begin
        e.store  = 1;
        e.addr   = 11'(m_commit + 12'(m_length));
        e.index  = 10'(m_length);
        m_length = m_length + 1;
        if (eob) begin
          e.last   = 1;
          m_commit = m_commit + 12'(m_length);
          m_open   = 0;
        end
      end
    end else if (m_drop) begin
      if (eob) begin
        m_drop = 0;
      end
    end else begin
      e.counts[5] = 1;
    end
    return e;
  endfunction

  // Port register copy and model step, both at the clock edge
  logic        port_valid;
  logic        port_sob;
  logic        port_eob;
  logic [23:0] port_data;
  logic [8:0]  port_terminal;
  logic [2:0]  port_carrier;
  bit          checking = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid = 0;
      m_open     = 0;
      m_drop     = 0;
      m_commit   = 0;
      m_length   = 0;
      expected   = '{default: 0};
    end else begin
      expected = model_symbol(port_valid, port_sob, port_eob, port_data, port_terminal,
                              port_carrier, ctx_ready, release_ptr, set_available);
      port_valid    = ch_valid;
      port_sob      = ch_sob;
      port_eob      = ch_eob;
      port_data     = ch_data;
      port_terminal = ch_terminal;
      port_carrier  = ch_carrier;
    end
  end

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && checking) begin
      if (wr_en !== expected.store || sym_valid !== expected.store) begin
        fail($sformatf("store %b expected %b", wr_en, expected.store));
      end
      if (expected.store) begin
        if (wr_addr !== expected.addr || burst_base !== expected.addr && expected.first) begin
          fail($sformatf("address %h expected %h", wr_addr, expected.addr));
        end
        if (wr_data !== expected.data || sym_data !== expected.data) begin
          fail("symbol data");
        end
        if (sym_index !== expected.index) begin
          fail($sformatf("index %0d expected %0d", sym_index, expected.index));
        end
      end
      if (sym_first !== expected.first || burst_start !== expected.first
          || start_read_req !== expected.first) begin
        fail("first flag");
      end
      if (expected.first && (burst_terminal !== expected.terminal
          || start_read_terminal !== expected.terminal || burst_carrier !== expected.carrier)) begin
        fail("burst terminal or carrier");
      end
      if (sym_last !== expected.last) begin
        fail("last flag");
      end
      if (burst_cancel !== expected.cancel) begin
        fail("cancel");
      end
      if ({inc_outside, inc_abort_long, inc_abort_restart, inc_drop_short, inc_drop_no_space,
           inc_bursts_in} !== expected.counts) begin
        fail($sformatf("counters %b expected %b",
                       {inc_outside, inc_abort_long, inc_abort_restart, inc_drop_short,
                        inc_drop_no_space, inc_bursts_in}, expected.counts));
      end
      if (commit_ptr !== m_commit) begin
        fail($sformatf("commit %h expected %h", commit_ptr, m_commit));
      end
      if (burst_open !== m_open) begin
        fail("burst_open");
      end
      for (int k = 0; k < 6; k++) begin
        totals[k] += int'(expected.counts[k]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reader: frees committed entries at a varying rate
  // ---------------------------------------------------------------------------

  int release_percent = 60;

  always @(posedge clk) begin
    if (rst_n && release_ptr != commit_ptr && $urandom_range(99) < release_percent) begin
      release_ptr <= release_ptr + 12'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int gap_percent = 10;

  // Inputs change at the falling edge.
  task automatic send(bit sob, bit eob);
    @(negedge clk);
    while ($urandom_range(99) < gap_percent) begin
      ch_valid = 1'b0;
      ch_sob   = 1'($urandom_range(1));
      ch_eob   = 1'($urandom_range(1));
      @(negedge clk);
    end
    ch_valid    = 1'b1;
    ch_sob      = sob;
    ch_eob      = eob;
    ch_data     = 24'($urandom);
    ch_terminal = 9'($urandom);
    ch_carrier  = 3'($urandom);
  endtask

  task automatic idle();
    @(negedge clk);
    ch_valid = 1'b0;
  endtask

  // A burst of length symbols; with_end 0 leaves it open
  task automatic burst(int length, bit with_end);
    for (int k = 0; k < length; k++) begin
      send(k == 0, with_end && (k == length - 1));
    end
  endtask

  task automatic outside(int symbols);
    for (int k = 0; k < symbols; k++) begin
      send(1'b0, $urandom_range(3) == 0);
    end
  endtask

  task automatic random_burst();
    int pick;
    pick = $urandom_range(99);
    if (pick < 45) begin
      burst($urandom_range(64, 1024), 1);
    end else if (pick < 55) begin
      burst($urandom_range(62, 66), 1);
    end else if (pick < 65) begin
      burst($urandom_range(1, 63), 1);
    end else if (pick < 72) begin
      burst($urandom_range(1023, 1100), $urandom_range(1));
    end else if (pick < 82) begin
      burst($urandom_range(1, 200), 0);
    end else if (pick < 90) begin
      outside($urandom_range(1, 20));
    end else begin
      burst(1024, 1);
    end
  endtask

  initial begin
    // Reset, then traffic while the context sweep holds the port off
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    checking = 1;
    fork
      begin
        burst(100, 1);
        outside(20);
      end
      begin
        repeat (60) @(negedge clk);
        ctx_ready = 1'b1;
      end
    join

    // Directed cases
    burst(64, 1);                 // shortest accepted
    burst(63, 1);                 // one short
    burst(1, 1);                  // start and end together
    burst(1024, 1);               // longest
    burst(1025, 1);               // end on the 1,025th symbol
    burst(1030, 0);               // long abort, rest outside
    outside(5);
    burst(30, 0);                 // restart
    burst(70, 1);
    @(negedge clk);
    set_available = 1'b0;
    burst(80, 1);                 // no parameter set
    set_available = 1'b1;
    burst(1, 0);
    burst(1, 0);
    burst(2, 1);

    // Buffer full: stop the reader
    release_percent = 0;
    repeat (4) burst(1024, 1);
    release_percent = 60;

    // Random traffic
    while ($time < CYCLES * 8.51) begin
      if ($urandom_range(99) < 5) begin
        release_percent = ($urandom_range(3) == 0) ? $urandom_range(0, 30) : $urandom_range(80, 100);
      end
      if ($urandom_range(99) < 5) begin
        gap_percent = $urandom_range(0, 1) * $urandom_range(0, 50);
      end
      set_available = $urandom_range(19) != 0;
      random_burst();
    end

    // Hold-off again in mid-traffic
    ctx_ready = 1'b0;
    burst(200, 1);
    ctx_ready = 1'b1;
    burst(100, 1);
    idle();
    repeat (4) @(negedge clk);

    $display("bursts in %0d, no space %0d, short %0d, restart %0d, long %0d, outside %0d",
             totals[0], totals[1], totals[2], totals[3], totals[4], totals[5]);
    for (int k = 0; k < 6; k++) begin
      if (totals[k] == 0) begin
        fail($sformatf("counter %0d never counted", k));
      end
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
