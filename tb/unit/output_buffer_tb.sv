// =============================================================================
// output_buffer_tb.sv : unit testbench of the output buffer
// =============================================================================

`timescale 1ns/1ps

module output_buffer_tb;

  // ---------------------------------------------------------------------------
  // Burst model
  // ---------------------------------------------------------------------------

  class burst_c;
    int          id;
    logic [3:0]  modcod;
    logic [8:0]  terminal;
    int          data_symbols;
    int          bits;
    logic [19:0] symbol [$];
    logic [31:0] word [$];
    realtime     start;

    function new(int id_value, int length);
      int np;
      logic [3:0] nibble [$];
      id       = id_value;
      modcod   = 4'($urandom);
      terminal = 9'($urandom);
      bits     = int'(modcod[3:2]) + 2;
      np       = (length - 16) / 8;
      data_symbols = length - 16 - np;
      for (int s = 0; s < data_symbols; s++) begin
        logic [19:0] value;
        value = 20'($urandom);
        symbol.push_back(value);
        for (int b = 0; b < bits; b++) begin
          nibble.push_back(value[4*b +: 4]);
        end
      end
      // Spec 9.2: first LLR in bits 3:0, last word padded with zeros
      while (nibble.size() % 8 != 0) begin
        nibble.push_back(4'd0);
      end
      for (int w = 0; w < nibble.size() / 8; w++) begin
        logic [31:0] packed_word;
        for (int n = 0; n < 8; n++) begin
          packed_word[4*n +: 4] = nibble[8*w + n];
        end
        word.push_back(packed_word);
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Clocks, resets and synchronizers as in the clock and reset unit
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic dec_clk  = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_dec_pin_n  = 1'b0;
  logic core_rst_n;
  logic dec_rst_n;
  logic core_running_caught;
  logic core_running;
  logic dec_running_caught;
  logic dec_running;

  always #4.2553 core_clk = ~core_clk;
  always #5.0    dec_clk  = ~dec_clk;

  reset_sync u_core_reset_sync (.clk(core_clk), .async_rst_n(rst_core_pin_n), .scan_mode(1'b0), .sync_rst_n(core_rst_n));
  reset_sync u_dec_reset_sync  (.clk(dec_clk),  .async_rst_n(rst_dec_pin_n),  .scan_mode(1'b0), .sync_rst_n(dec_rst_n));
  reset_sync u_core_catch      (.clk(dec_clk),  .async_rst_n(core_rst_n),     .scan_mode(1'b0), .sync_rst_n(core_running_caught));
  reset_sync u_dec_catch       (.clk(core_clk), .async_rst_n(dec_rst_n),      .scan_mode(1'b0), .sync_rst_n(dec_running_caught));
  sync_2ff   u_core_status     (.clk(dec_clk),  .rst_n(dec_rst_n),  .d(core_running_caught), .q(core_running));
  sync_2ff   u_dec_status      (.clk(core_clk), .rst_n(core_rst_n), .d(dec_running_caught),  .q(dec_running));

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        llr_valid = 1'b0;
  logic [2:0]  llr_count = '0;
  logic [19:0] llr_data = '0;
  logic        llr_first = 1'b0;
  logic        llr_last = 1'b0;
  logic [3:0]  llr_modcod = '0;
  logic [8:0]  llr_terminal = '0;
  logic [9:0]  llr_words = '0;
  logic        out_room;
  logic        empty;
  logic        inc_bursts_out;
  logic        inc_bursts_flushed;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [31:0] dec_llr;
  logic [15:0] dec_desc;

  output_buffer dut (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_enable        (1'b0),
    .dec_clk            (dec_clk),
    .dec_rst_n          (dec_rst_n),
    .core_in_reset_dec  (!core_running),
    .dec_in_reset_core  (!dec_running),
    .llr_valid          (llr_valid),
    .llr_count          (llr_count),
    .llr_data           (llr_data),
    .llr_first          (llr_first),
    .llr_last           (llr_last),
    .llr_modcod         (llr_modcod),
    .llr_terminal       (llr_terminal),
    .llr_words          (llr_words),
    .out_room           (out_room),
    .empty              (empty),
    .inc_bursts_out     (inc_bursts_out),
    .inc_bursts_flushed (inc_bursts_flushed),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_llr            (dec_llr),
    .dec_desc           (dec_desc)
  );

  // ---------------------------------------------------------------------------
  // Back end model: issues while out_room, delivers after a fixed delay
  // ---------------------------------------------------------------------------

  // 70 cycles at two cycles a symbol keeps 35 symbols in flight, close to the
  // buffer's reserve of 24 words at five LLRs a symbol.
  localparam int BACK_END_DELAY = 70;

  typedef struct {
    burst_c burst;
    int     index;
    longint due;
  } flight_t;

  int        errors = 0;
  longint    core_cycle = 0;
  bit        generate_on = 1'b0;
  int        length_mode = 0;
  int        gap_max = 2;
  int        burst_count = 0;
  burst_c    sending;
  bit        sending_on = 1'b0;
  int        send_index = 0;
  longint    last_issue = 0;
  flight_t   flight [$];
  burst_c    expected [$];
  int        driven_count = 0;
  int        out_count = 0;
  int        flushed_count = 0;
  int        dec_reset_count = 0;
  int        words_written = 0;
  bit        packer_open = 1'b0;

  function automatic int pick_length();
    case (length_mode)
      1:       return 64;
      2:       return 1024;
      default: begin
        case ($urandom_range(3))
          0:       return 64;
          1:       return 1024;
          default: return $urandom_range(1024, 64);
        endcase
      end
    endcase
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    llr_valid = 1'b0;
    llr_first = 1'b0;
    llr_last  = 1'b0;
    llr_data  = 20'($urandom);
    if (!rst_core_pin_n || !core_rst_n) begin
      flight.delete();
      sending_on  = 1'b0;
      packer_open = 1'b0;
    end else begin
      if ((flight.size() > 0) && (flight[0].due <= core_cycle)) begin
        flight_t item;
        item = flight.pop_front();
        llr_valid    = 1'b1;
        llr_count    = 3'(item.burst.bits);
        // Nibbles above the label width carry noise, which must be masked.
        llr_data     = item.burst.symbol[item.index] | (20'($urandom) << (4 * item.burst.bits));
        llr_first    = (item.index == 0);
        llr_last     = (item.index == item.burst.data_symbols - 1);
        llr_modcod   = item.burst.modcod;
        llr_terminal = item.burst.terminal;
        llr_words    = 10'(item.burst.word.size());
        if (llr_first) begin
          item.burst.start = $realtime;
          expected.push_back(item.burst);
          packer_open = 1'b1;
        end
        if (llr_last) begin
          driven_count++;
          packer_open = 1'b0;
        end
      end
      if (out_room && !sending_on && generate_on) begin
        sending    = new(burst_count++, pick_length());
        sending_on = 1'b1;
        send_index = 0;
      end
      if (out_room && sending_on
          && (core_cycle - last_issue >= longint'($urandom_range(gap_max, 2)))) begin
        flight.push_back('{burst: sending, index: send_index, due: core_cycle + BACK_END_DELAY});
        last_issue = core_cycle;
        send_index++;
        if (send_index == sending.data_symbols) begin
          sending_on = 1'b0;
          last_issue = core_cycle + 2;
        end
      end
    end
  end

  // Counters as the registers would see them
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (inc_bursts_out) begin
        out_count++;
      end
      if (inc_bursts_flushed) begin
        flushed_count++;
      end
    end
  end

  // out_room must be low while the decoder side is in reset
  longint dec_reset_core_cycles = 0;
  always @(negedge core_clk) begin
    dec_reset_core_cycles = rst_dec_pin_n ? 0 : dec_reset_core_cycles + 1;
    if ((dec_reset_core_cycles > 4) && core_rst_n && out_room) begin
      $display("ERROR %0t: out_room high while the decoder side is in reset", $realtime);
      errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Decoder model and checker
  // ---------------------------------------------------------------------------

  // Bursts that had started by a reset (plus the time the reset takes to reach
  // the core side) may be lost whole; every later one must arrive whole.
  localparam realtime FLUSH_MARGIN = 60.0;

  int        ready_percent = 100;
  bit        stall = 1'b0;
  burst_c    current;
  bit        current_on = 1'b0;
  int        word_index = 0;
  realtime   last_flush = -1.0;
  realtime   last_core_reset = -1.0;
  int        bursts_whole = 0;
  int        bursts_aborted = 0;
  int        bursts_lost = 0;
  bit        held = 1'b0;
  logic [31:0] held_llr;
  logic [15:0] held_desc;
  bit        decoder_open = 1'b0;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $realtime, text);
    errors++;
  endtask

  task automatic check_word(input logic [31:0] llr, input logic [15:0] desc);
    if (current_on) begin
      if (desc[13]) begin
        if (!(last_core_reset > current.start)) begin
          fail($sformatf("abort word without a core reset in burst %0d", current.id));
        end
        if ((desc[15:14] != 2'b01) || (llr != 32'd0)
            || (desc[12:0] != {current.modcod, current.terminal})) begin
          fail($sformatf("bad abort word %h %h in burst %0d", desc, llr, current.id));
        end
        bursts_aborted++;
        current_on = 1'b0;
      end else begin
        if ((llr != current.word[word_index])
            || (desc != {(word_index == 0), (word_index == current.word.size() - 1), 1'b0,
                         current.modcod, current.terminal})) begin
          fail($sformatf("burst %0d word %0d: got %h %h, expected %h", current.id, word_index,
                         desc, llr, current.word[word_index]));
        end
        word_index++;
        if (word_index == current.word.size()) begin
          bursts_whole++;
          current_on = 1'b0;
        end
      end
    end else begin
      if (desc[15:13] != 3'b100) begin
        fail($sformatf("word %h %h outside a burst", desc, llr));
      end
      while ((expected.size() > 0) && (expected[0].start < last_flush + FLUSH_MARGIN)
             && ((expected[0].word[0] != llr) || ({expected[0].modcod, expected[0].terminal} != desc[12:0]))) begin
        void'(expected.pop_front());
        bursts_lost++;
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected burst start %h %h", desc, llr));
      end else begin
        current    = expected.pop_front();
        current_on = 1'b1;
        word_index = 0;
        check_word(llr, desc);
      end
    end
  endtask

  always @(negedge dec_clk) begin
    if (!rst_dec_pin_n || !dec_rst_n) begin
      if (dec_valid) begin
        fail("dec_valid high in reset");
      end
      current_on = 1'b0;
      held    = 1'b0;
      dec_ready = 1'b0;
    end else begin
      if (held && (!dec_valid || (dec_llr != held_llr) || (dec_desc != held_desc))) begin
        fail("outputs changed while dec_ready was low");
      end
      dec_ready = !stall && ($urandom_range(99) < ready_percent);
      if (dec_valid && dec_ready) begin
        check_word(dec_llr, dec_desc);
      end
      held      = dec_valid && !dec_ready;
      held_llr  = dec_llr;
      held_desc = dec_desc;
    end
    decoder_open = current_on;
  end

  // ---------------------------------------------------------------------------
  // Scenario
  // ---------------------------------------------------------------------------

  task automatic run_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  int transfers = 0;
  always @(posedge dec_clk) begin
    if (dec_valid && dec_ready) begin
      transfers++;
    end
  end

  task automatic measure_rate(input bit check);
    int start;
    repeat (4) @(posedge dec_clk);
    start = transfers;
    repeat (500) @(posedge dec_clk);
    if (check && (transfers - start < 495)) begin
      fail($sformatf("%0d words in 500 cycles from a full FIFO", transfers - start));
    end
  endtask

  task automatic wait_drained();
    generate_on = 1'b0;
    stall       = 1'b0;
    wait (!sending_on && (flight.size() == 0));
    run_core(200);
    wait (empty && !dec_valid);
    run_core(20);
  endtask

  task automatic dec_reset(input int length_ns);
    @(posedge dec_clk);
    #1;
    rst_dec_pin_n = 1'b0;
    last_flush    = $realtime;
    dec_reset_count++;
    #(length_ns);
    rst_dec_pin_n = 1'b1;
  endtask

  task automatic core_reset(input int length_ns);
    @(posedge core_clk);
    #1;
    rst_core_pin_n  = 1'b0;
    last_flush      = $realtime;
    last_core_reset = $realtime;
    #(length_ns);
    rst_core_pin_n = 1'b1;
    @(posedge core_rst_n);
    driven_count    = 0;
    out_count       = 0;
    flushed_count   = 0;
    dec_reset_count = 0;
  endtask

  task automatic check_counts(input string label);
    if (out_count + flushed_count != driven_count) begin
      fail($sformatf("%s: %0d bursts out and %0d flushed of %0d", label, out_count,
                     flushed_count, driven_count));
    end
    if (flushed_count > dec_reset_count) begin
      fail($sformatf("%s: %0d bursts flushed after %0d decoder resets", label, flushed_count,
                     dec_reset_count));
    end
    if (expected.size() != 0) begin
      if (expected[0].start >= last_flush + FLUSH_MARGIN) begin
        fail($sformatf("%s: %0d bursts never delivered", label, expected.size()));
      end
      while ((expected.size() > 0) && (expected[0].start < last_flush + FLUSH_MARGIN)) begin
        void'(expected.pop_front());
        bursts_lost++;
      end
    end
    if (current_on) begin
      fail($sformatf("%s: burst %0d not closed", label, current.id));
    end
    $display("%s: %0d whole, %0d aborted, %0d lost, %0d out, %0d flushed", label,
             bursts_whole, bursts_aborted, bursts_lost, out_count, flushed_count);
  endtask

  initial begin
    #33;
    rst_core_pin_n = 1'b1;
    rst_dec_pin_n  = 1'b1;
    run_core(20);

    // Random traffic, the FIFO wraps several times
    generate_on   = 1'b1;
    ready_percent = 60;
    wait (burst_count == 25);
    ready_percent = 100;
    wait (burst_count == 35);
    ready_percent = 15;
    wait (burst_count == 45);
    wait_drained();
    check_counts("random");

    // Long stalls fill the FIFO with short bursts, then with long ones; the
    // full FIFO then drains at one word a cycle
    for (int mode = 1; mode <= 2; mode++) begin
      length_mode = mode;
      gap_max     = 2;
      generate_on = 1'b1;
      repeat (3) begin
        ready_percent = 80;
        stall = 1'b1;
        run_core(9000);
        if (out_room) begin
          fail("out_room high after a long stall");
        end
        ready_percent = 100;
        stall = 1'b0;
        measure_rate(mode == 2);
      end
      wait_drained();
    end
    length_mode = 0;
    check_counts("stalls");

    // Decoder reset alone while a burst is being written
    repeat (4) begin
      generate_on   = 1'b1;
      ready_percent = $urandom_range(100, 20);
      gap_max       = $urandom_range(4, 2);
      run_core($urandom_range(3000, 500));
      wait (packer_open);
      run_core($urandom_range(40));
      dec_reset($urandom_range(400, 2));
      run_core($urandom_range(2000, 200));
    end
    wait_drained();
    check_counts("decoder reset");

    // Core reset alone while the decoder is inside a burst
    repeat (4) begin
      generate_on   = 1'b1;
      ready_percent = $urandom_range(100, 20);
      run_core($urandom_range(3000, 500));
      wait (decoder_open && packer_open);
      core_reset($urandom_range(400, 2));
      run_core($urandom_range(2000, 200));
    end
    wait_drained();
    check_counts("core reset");

    // Core reset with the decoder stalled, abort word waits for dec_ready
    generate_on   = 1'b1;
    ready_percent = 50;
    run_core(2000);
    wait (decoder_open);
    stall = 1'b1;
    core_reset(20);
    run_core(500);
    stall = 1'b0;
    wait_drained();
    check_counts("core reset while stalled");

    // Resets at random times, one at a time, some during the flush handshake
    repeat (12) begin
      generate_on   = 1'b1;
      ready_percent = $urandom_range(100, 10);
      run_core($urandom_range(1500, 1));
      if ($urandom_range(1)) begin
        dec_reset($urandom_range(100, 2));
      end else begin
        core_reset($urandom_range(100, 2));
      end
      run_core($urandom_range(60, 1));
      if ($urandom_range(1)) begin
        dec_reset($urandom_range(30, 2));
      end
    end
    wait_drained();
    check_counts("random resets");

    if (bursts_whole < 100) begin
      fail($sformatf("only %0d whole bursts", bursts_whole));
    end
    if (errors == 0) begin
      $display("UNIT PASS output_buffer");
    end else begin
      $display("UNIT FAIL output_buffer (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("UNIT FAIL output_buffer (watchdog)");
    $finish;
  end

endmodule
