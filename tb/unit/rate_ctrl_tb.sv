// =============================================================================
// rate_ctrl_tb.sv : unit testbench of the rate controller
// =============================================================================

`timescale 1ns/1ps

module rate_ctrl_tb;

  localparam int BURSTS = 6000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               test_enable = 1'b0;

  logic               fin_valid = 1'b0;
  logic [8:0]         fin_terminal = '0;
  logic [2:0]         fin_carrier = '0;
  logic [3:0]         fin_modcod = '0;
  logic               fin_answer = 1'b0;
  logic signed [15:0] fin_snr_da = '0;
  logic signed [19:0] fin_f20 = '0;
  logic [12:0]        fin_rho0 = '0;
  logic               final_read_req;
  logic [8:0]         final_terminal;
  logic               final_valid = 1'b0;
  logic [79:0]        final_data = '0;
  logic               writeback_req;
  logic [8:0]         writeback_terminal;
  logic [79:0]        writeback_data;
  logic               writeback_done = 1'b0;
  logic signed [15:0] thr [16];
  logic [15:0]        hyst = 16'd8;
  logic [3:0]         alpha = 4'd3;
  logic               req_pop = 1'b0;
  logic [19:0]        req_head;
  logic [15:0]        req_head_snr;
  logic [4:0]         req_count;
  logic               inc_req_refused;
  logic               busy;

  rate_ctrl dut (.*);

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
  // Model of the rate control arithmetic
  // ---------------------------------------------------------------------------

  function automatic int filter(int snr, int previous, bit valid, int shift);
    if (!valid) begin
      return snr;
    end
    return previous + ((snr - previous) >>> shift);
  endfunction

  function automatic bit find_target(int level, int current, int hysteresis, output int target);
    target = 0;
    if (current < 15 && level >= int'(thr[current + 1]) + hysteresis) begin
      for (int m = 0; m < 16; m++) begin
        if (int'(thr[m]) + hysteresis <= level) begin
          target = m;
        end
      end
      return 1;
    end
    if (current > 0 && level < int'(thr[current]) - hysteresis) begin
      for (int m = 0; m < current; m++) begin
        if (int'(thr[m]) <= level) begin
          target = m;
        end
      end
      return 1;
    end
    return 0;
  endfunction

  // Context and host state
  logic [79:0] context_word [512];
  bit   [3:0]  host_modcod [512];
  bit          host_answer [512];

  // Request queue
  logic [35:0] queue [$];
  int          refused_expected = 0;
  int          refused_seen = 0;
  int          pushes = 0;
  int          pops = 0;
  int          raises = 0;
  int          lowers = 0;
  int          pending_skips = 0;
  int          full_pops = 0;

  // Burst in flight
  longint      cycle = 0;
  longint      final_cycle = -1;
  bit          in_flight = 0;
  bit          has_target;
  int          target;
  int          level;
  logic [79:0] expected_word;
  logic [8:0]  terminal;
  logic [2:0]  carrier;
  logic [3:0]  snapshot_modcod;
  bit          snapshot_answer;
  int          final_delay;
  int          writeback_delay;
  bit          writeback_seen;

  // Stimulus knobs
  int          pop_percent = 20;
  int          terminal_span = 63;

  always @(posedge clk) begin
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Bench: drives inputs and checks outputs at the falling edge
  // ---------------------------------------------------------------------------

  task automatic new_burst();
    int pick;
    terminal        = 9'($urandom_range(terminal_span));
    carrier         = 3'($urandom);
    snapshot_modcod = host_modcod[terminal];
    snapshot_answer = host_answer[terminal];
    if ($urandom_range(19) == 0) begin
      snapshot_answer = !snapshot_answer;
    end
    pick = $urandom_range(15);
    fin_valid    = 1'b1;
    fin_terminal = terminal;
    fin_carrier  = carrier;
    fin_modcod   = snapshot_modcod;
    fin_answer   = snapshot_answer;
    if ($urandom_range(9) == 0) begin
      fin_snr_da = 16'($urandom);
    end else if ($urandom_range(3) == 0) begin
      // On a band edge, or one off it
      fin_snr_da = 16'(int'(thr[pick]) + ($urandom_range(1) ? int'(hyst) : -int'(hyst))
                       + $urandom_range(0, 2) - 1);
    end else begin
      fin_snr_da = 16'(int'(thr[pick]) + $urandom_range(0, 200) - 100);
    end
    fin_f20      = 20'($urandom);
    fin_rho0     = 13'($urandom);
    in_flight    = 1;
    final_delay  = $urandom_range(0, 4);
    writeback_seen = 0;
  endtask

  task automatic answer_final();
    logic [79:0] word;
    int          request;
    word = context_word[terminal];
    final_valid = 1'b1;
    final_data  = word;
    final_cycle = cycle;

    level = filter(int'($signed(fin_snr_da)), int'($signed(word[31:16])), word[1], int'(alpha));
    has_target = find_target(level, int'(snapshot_modcod), int'(hyst), target);
    request = word[0];
    expected_word          = '0;
    expected_word[1]       = 1'b1;
    expected_word[31:16]   = 16'(level);
    expected_word[47:32]   = fin_f20[19:4];
    expected_word[60:48]   = fin_rho0;
    expected_word[79:64]   = word[79:64] + 16'd1;
    expected_word[0]       = word[0];
    if (has_target && request != int'(snapshot_answer)) begin
      pending_skips++;
    end
  endtask

  // Queue step at the edge that ends this cycle: the pop sees the old head,
  // and a full queue refuses the push even when a pop makes room.
  task automatic queue_edge(bit pop_now, bit push_now);
    bit full_before;
    full_before = queue.size() == 16;
    if (full_before && pop_now && push_now) begin
      full_pops++;
    end
    if (pop_now && queue.size() != 0) begin
      if ({req_head, req_head_snr} !== queue[0]) begin
        fail($sformatf("head %h expected %h", {req_head, req_head_snr}, queue[0]));
      end
      void'(queue.pop_front());
      pops++;
      // The host answers the popped request, sometimes with the new MODCOD.
      if ($urandom_range(3) != 0) begin
        host_answer[req_head[8:0]] = context_word[req_head[8:0]][0];
        if ($urandom_range(1)) begin
          host_modcod[req_head[8:0]] = req_head[19:16];
        end
      end
    end
    if (push_now) begin
      if (full_before) begin
        refused_expected++;
      end else begin
        queue.push_back({4'(target), snapshot_modcod, carrier, terminal, 16'(level)});
        expected_word[0] = !snapshot_answer;
        pushes++;
        if (target > int'(snapshot_modcod)) begin
          raises++;
        end else begin
          lowers++;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    bit pop_now;
    bit push_now;
    if (rst_n) begin
      // Outputs of this cycle
      if (req_count !== 5'(queue.size())) begin
        fail($sformatf("req_count %0d expected %0d", req_count, queue.size()));
      end
      if (inc_req_refused) begin
        refused_seen++;
      end
      if (in_flight && final_cycle >= 0 && cycle == final_cycle + 8 && !writeback_req) begin
        fail("write-back not requested 8 cycles after the final read");
      end
      if (writeback_req && !writeback_seen) begin
        writeback_seen = 1;
        writeback_delay = $urandom_range(0, 3);
        if (cycle != final_cycle + 8) begin
          fail($sformatf("write-back %0d cycles after the final read", cycle - final_cycle));
        end
        if (writeback_terminal !== terminal) begin
          fail("write-back terminal");
        end
      end
      if (final_read_req && final_terminal !== terminal) begin
        fail("final read terminal");
      end

      // Inputs for this cycle
      fin_valid      = 1'b0;
      final_valid    = 1'b0;
      writeback_done = 1'b0;
      push_now = in_flight && final_cycle >= 0 && cycle == final_cycle + 5
                 && has_target && context_word[terminal][0] == snapshot_answer;
      if (pop_percent < 0) begin
        pop_now = push_now && queue.size() == 16;
      end else begin
        pop_now = $urandom_range(99) < pop_percent;
      end
      req_pop  = pop_now;
      queue_edge(pop_now, push_now);

      if (!in_flight) begin
        if (busy) begin
          fail("busy with nothing in flight");
        end else if ($urandom_range(3) == 0) begin
          new_burst();
          final_cycle = -1;
        end
      end else if (final_read_req && final_cycle < 0) begin
        if (final_delay == 0) begin
          answer_final();
        end else begin
          final_delay--;
        end
      end else if (writeback_seen && writeback_req) begin
        if (writeback_delay == 0) begin
          writeback_done = 1'b1;
          if (writeback_data !== expected_word) begin
            fail($sformatf("write-back %h expected %h", writeback_data, expected_word));
          end
          context_word[terminal] = writeback_data;
          in_flight = 0;
        end else begin
          writeback_delay--;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic monotone_thresholds();
    for (int m = 0; m < 16; m++) begin
      thr[m] = 16'(-32 + 24 * m + $urandom_range(0, 8));
    end
  endtask

  task automatic set_config();
    if ($urandom_range(4) == 0) begin
      for (int m = 0; m < 16; m++) begin
        thr[m] = 16'($urandom_range(0, 2000) - 1000);
      end
    end else begin
      monotone_thresholds();
    end
    case ($urandom_range(9))
      0: hyst = 16'($urandom);
      1: hyst = 16'd0;
      default: hyst = 16'($urandom_range(0, 40));
    endcase
    alpha = ($urandom_range(3) == 0) ? 4'($urandom) : 4'($urandom_range(0, 4));
  endtask

  task automatic run_bursts(int count);
    int started;
    started = 0;
    while (started < count) begin
      @(negedge clk);
      #1;
      if (fin_valid) begin
        started++;
      end
    end
    // Let the last one finish
    while (in_flight) begin
      @(negedge clk);
    end
  endtask

  initial begin
    for (int t = 0; t < 512; t++) begin
      context_word[t] = '0;
      host_modcod[t]  = 4'($urandom_range(15));
      host_answer[t]  = 1'b0;
    end
    for (int m = 0; m < 16; m++) begin
      thr[m] = 16'(-32 + 24 * m);
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Default registers, a few terminals
    terminal_span = 7;
    run_bursts(300);

    // Queue full: no pops
    terminal_span = 511;
    pop_percent = 0;
    run_bursts(400);

    // Full queue popped in the cycle of each push
    pop_percent = -1;
    run_bursts(100);
    pop_percent = 50;
    run_bursts(100);

    // Filter off, so the SNR lands on the band edges
    alpha = 4'd0;
    run_bursts(400);
    alpha = 4'd3;

    // Corner MODCODs
    for (int t = 0; t < 4; t++) begin
      host_modcod[t] = (t % 2 == 0) ? 4'd0 : 4'd15;
    end
    terminal_span = 3;
    run_bursts(200);

    // Random registers
    terminal_span = 63;
    repeat (BURSTS / 100) begin
      wait (!in_flight);
      set_config();
      pop_percent = ($urandom_range(3) == 0) ? 0 : $urandom_range(1, 40);
      run_bursts(100);
    end

    $display("pushes %0d (raise %0d, lower %0d), pops %0d, refused %0d (%0d with a pop), pending skips %0d",
             pushes, raises, lowers, pops, refused_expected, full_pops, pending_skips);
    if (refused_seen != refused_expected) begin
      fail($sformatf("refusals %0d expected %0d", refused_seen, refused_expected));
    end
    if (raises < 50 || lowers < 50 || refused_expected < 20 || pending_skips < 20
        || full_pops < 5) begin
      fail("a case was not reached often enough");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
