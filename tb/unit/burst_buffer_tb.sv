// =============================================================================
// burst_buffer_tb.sv : unit testbench of the symbol ring and prefetch
// =============================================================================

`timescale 1ns/1ps

module burst_buffer_tb;

  localparam int CYCLES = 300000;

  // A committed entry older than this must be at the head when the reader
  // takes its turn.
  localparam int FILL_CYCLES = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_enable = 1'b0;

  logic        wr_en = 1'b0;
  logic [10:0] wr_addr = '0;
  logic [23:0] wr_data = '0;
  logic [11:0] commit_ptr = '0;
  logic [11:0] release_ptr;
  logic        rd_valid;
  logic [23:0] rd_data;
  logic        rd_pop = 1'b0;
  logic        empty;

  burst_buffer dut (.*);

  always #4.255 clk = ~clk;

  initial begin
    #10ms;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Model: ring contents and the committed, unread entries in order
  // ---------------------------------------------------------------------------

  logic [23:0] ring [2048];
  logic [23:0] pending_data [$];
  longint      pending_time [$];
  longint      cycle = 0;
  bit [11:0]   write_ptr = '0;
  bit [11:0]   committed = '0;
  bit [11:0]   model_release = '0;
  int          reads = 0;
  int          waits_checked = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Writer: bursts with rewinds, only into free entries
  // ---------------------------------------------------------------------------

  int  write_percent = 90;
  int  pop_mode = 0;   // 0 every second cycle, 1 every cycle, 2 random, 3 stalled
  longint mode_cycle = 0;
  bit  storm = 0;

  function automatic bit entry_free(bit [11:0] address);
    return 12'(address - release_ptr) < 12'd2048;
  endfunction

  task automatic write_burst(int length, bit keep);
    bit [11:0] base;
    int        blocked;
    base = committed;
    write_ptr = base;
    for (int k = 0; k < length; k++) begin
      @(negedge clk);
      blocked = 0;
      while ($urandom_range(99) >= write_percent || !entry_free(write_ptr)) begin
        wr_en   = 1'b0;
        wr_addr = 11'($urandom);
        @(negedge clk);
        blocked++;
        if (blocked > 3000 && pop_mode == 3) begin
          pop_mode   = 0;
          mode_cycle = cycle;
        end
      end
      wr_en   = 1'b1;
      wr_addr = write_ptr[10:0];
      wr_data = 24'($urandom);
      ring[write_ptr[10:0]] = wr_data;
      write_ptr++;
    end
    @(negedge clk);
    wr_en = 1'b0;
    if (keep) begin
      for (bit [11:0] address = base; address != write_ptr; address++) begin
        pending_data.push_back(ring[address[10:0]]);
        pending_time.push_back(cycle);
      end
      committed  = write_ptr;
      commit_ptr = write_ptr;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------

  bit  turn = 0;
  bit  wants;

  // Checked shortly after the rising edge, before the writer moves at the
  // falling edge
  always @(posedge clk) begin
    #2;
    if (rst_n) begin
      // Pointers and status
      if (12'(commit_ptr - release_ptr) > 12'd2048) begin
        fail("release passed commit");
      end
      if (12'(release_ptr - model_release) > 12'd1) begin
        fail("release moved by more than one");
      end
      model_release = release_ptr;
      if (empty !== (pending_data.size() == 0 && release_ptr == commit_ptr)) begin
        fail("empty flag");
      end

      turn = !turn;
      case (pop_mode)
        0: wants = turn;
        1: wants = 1;
        2: wants = $urandom_range(2) == 0;
        default: wants = 0;
      endcase
      rd_pop = wants && rd_valid;
      if (rd_pop) begin
        if (pending_data.size() == 0) begin
          fail("read with nothing committed");
        end else begin
          if (rd_data !== pending_data[0]) begin
            fail($sformatf("read %h expected %h", rd_data, pending_data[0]));
          end
          void'(pending_data.pop_front());
          void'(pending_time.pop_front());
          reads++;
        end
      end else if (wants && pop_mode == 0 && !storm && pending_time.size() != 0
                   && cycle > mode_cycle + FILL_CYCLES) begin
        waits_checked++;
        if (pending_time[0] + FILL_CYCLES <= cycle) begin
          fail("reader waited for an entry committed long ago");
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Fill the ring while stalled, then drain at the back end's rate
    pop_mode = 3;
    write_burst(1024, 1);
    write_burst(1000, 1);
    write_burst(24, 1);
    pop_mode = 0;
    repeat (5000) @(posedge clk);

    // Writes that meet reads in every bank
    write_percent = 100;
    repeat (20) begin
      write_burst($urandom_range(64, 1024), 1);
      write_burst($urandom_range(1, 50), 0);
    end

    // Restart storm: every write at the same entry
    storm = 1;
    repeat (200) write_burst(1, 0);
    repeat (50) @(posedge clk);
    storm = 0;

    // Random traffic and reader modes
    while ($time < CYCLES * 8.51) begin
      if ($urandom_range(9) == 0) begin
        pop_mode   = $urandom_range(3);
        mode_cycle = cycle;
      end
      write_percent = $urandom_range(50, 100);
      write_burst($urandom_range(1, 1024), $urandom_range(4) != 0);
    end

    pop_mode = 1;
    repeat (3000) @(posedge clk);
    if (pending_data.size() != 0 || !empty) begin
      fail("ring not drained");
    end
    $display("reads %0d, reader turns checked %0d", reads, waits_checked);
    if (reads < 10000) begin
      fail("too few reads");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
