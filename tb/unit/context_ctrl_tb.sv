// =============================================================================
// context_ctrl_tb.sv : unit testbench of the context arbiter and sweep
// =============================================================================

`timescale 1ns/1ps

module context_ctrl_tb;

  parameter int N_TAPS = 3;
  localparam int CYCLES = 60000;

  localparam logic [255:0] DEFAULT_WORD = 256'(1024) << (24 * ((N_TAPS - 1) / 2));

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         ready;
  logic         start_read_req = 1'b0;
  logic [8:0]   start_read_terminal = '0;
  logic         snap_valid;
  logic [3:0]   snap_modcod;
  logic         snap_answer;
  logic         final_read_req = 1'b0;
  logic [8:0]   final_terminal = '0;
  logic         final_valid;
  logic [79:0]  final_data;
  logic         writeback_req = 1'b0;
  logic [8:0]   writeback_terminal = '0;
  logic [79:0]  writeback_data = '0;
  logic         writeback_done;
  logic         tap_read_req = 1'b0;
  logic [8:0]   tap_terminal = '0;
  logic         tap_valid;
  logic [167:0] tap_data;
  logic         host_commit_req = 1'b0;
  logic         host_read_req = 1'b0;
  logic [8:0]   host_terminal = '0;
  logic [175:0] host_data = '0;
  logic         host_done;
  logic [255:0] host_read_data;
  logic         busy;

  context_ctrl #(.N_TAPS(N_TAPS)) dut (.*);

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
  // Requesters
  // ---------------------------------------------------------------------------

  // Each level request drops in the cycle after its answer.
  int  activity = 30;
  bit  quiet = 0;
  int  terminal_span = 511;

  function automatic logic [8:0] pick_terminal();
    return 9'($urandom_range(terminal_span));
  endfunction

  function automatic logic [175:0] random_host();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_read_req  <= 1'b0;
      writeback_req   <= 1'b0;
      tap_read_req    <= 1'b0;
      host_commit_req <= 1'b0;
      host_read_req   <= 1'b0;
      start_read_req  <= 1'b0;
    end else begin
      if (final_valid) begin
        final_read_req <= 1'b0;
      end else if (!final_read_req && !quiet && $urandom_range(99) < activity) begin
        final_read_req <= 1'b1;
        final_terminal <= pick_terminal();
      end
      if (writeback_done) begin
        writeback_req <= 1'b0;
      end else if (!writeback_req && !quiet && $urandom_range(99) < activity) begin
        writeback_req      <= 1'b1;
        writeback_terminal <= pick_terminal();
        writeback_data     <= {$urandom, $urandom, $urandom};
      end
      if (tap_valid) begin
        tap_read_req <= 1'b0;
      end else if (!tap_read_req && !quiet && $urandom_range(99) < activity) begin
        tap_read_req <= 1'b1;
        tap_terminal <= pick_terminal();
      end
      if (host_done) begin
        host_commit_req <= 1'b0;
        host_read_req   <= 1'b0;
      end else if (!host_commit_req && !host_read_req && !quiet
                   && $urandom_range(99) < activity) begin
        host_commit_req <= $urandom_range(1);
        host_read_req   <= 1'b0;
        host_terminal   <= pick_terminal();
        host_data       <= random_host();
        if ($urandom_range(1)) begin
          host_read_req <= 1'b1;
        end else begin
          host_commit_req <= 1'b1;
        end
      end
      if (!quiet) begin
        start_read_req      <= ready && ($urandom_range(99) < activity / 3);
        start_read_terminal <= pick_terminal();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Model: one access a cycle in priority order, answered three cycles later
  // ---------------------------------------------------------------------------

  typedef enum int {NONE, SWEEP, WRITEBACK, FINAL, START, TAP, COMMIT, HOST_READ} kind_t;

  typedef struct {
    kind_t        kind;
    logic [255:0] word;
  } access_t;

  logic [255:0] mem [512];
  access_t      stage [3];
  bit           pending;
  logic [8:0]   pending_terminal;
  int           sweep_address;
  bit           model_ready;
  int           answers [8];
  longint       cycle = 0;
  longint       last_answer [8];

  function automatic bit in_flight(kind_t kind);
    for (int s = 0; s < 3; s++) begin
      if (stage[s].kind == kind) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    access_t granted;
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        stage[s] = '{NONE, '0};
      end
      pending       = 0;
      sweep_address = 0;
      model_ready   = 0;
    end else begin
      cycle++;
      granted = '{NONE, '0};
      if (!model_ready) begin
        granted.kind = SWEEP;
        mem[sweep_address] = DEFAULT_WORD;
        sweep_address++;
      end else if (writeback_req && !in_flight(WRITEBACK)) begin
        granted.kind = WRITEBACK;
        mem[writeback_terminal][255:176] = writeback_data;
      end else if (final_read_req && !in_flight(FINAL)) begin
        granted.kind = FINAL;
        granted.word = mem[final_terminal];
      end else if (pending) begin
        granted.kind = START;
        granted.word = mem[pending_terminal];
      end else if (tap_read_req && !in_flight(TAP)) begin
        granted.kind = TAP;
        granted.word = mem[tap_terminal];
      end else if (host_commit_req && !in_flight(COMMIT) && !in_flight(HOST_READ)) begin
        granted.kind = COMMIT;
        mem[host_terminal][175:0] = host_data;
      end else if (host_read_req && !in_flight(COMMIT) && !in_flight(HOST_READ)) begin
        granted.kind = HOST_READ;
        granted.word = mem[host_terminal];
      end

      // A newer start read cancels the older one wherever it is.
      if (granted.kind == START) begin
        pending = 0;
      end
      if (start_read_req) begin
        pending          = 1;
        pending_terminal = start_read_terminal;
      end
      stage[2] = stage[1];
      stage[1] = stage[0];
      stage[0] = granted;
      if (start_read_req) begin
        for (int s = 0; s < 3; s++) begin
          if (stage[s].kind == START) begin
            stage[s].kind = NONE;
          end
        end
      end
      if (sweep_address == 512) begin
        model_ready = 1;
      end
    end
  end

  // Answers, checked in the middle of the cycle
  always @(negedge clk) begin
    access_t shown;
    if (rst_n) begin
      shown = stage[2];
      if (ready !== model_ready) begin
        fail($sformatf("ready %b expected %b", ready, model_ready));
      end
      if (snap_valid !== (shown.kind == START && !start_read_req)) begin
        fail("snap_valid");
      end else if (snap_valid && ({snap_answer, snap_modcod} !== shown.word[172:168])) begin
        fail("snapshot data");
      end
      if (final_valid !== (shown.kind == FINAL)) begin
        fail("final_valid");
      end else if (final_valid && final_data !== shown.word[255:176]) begin
        fail($sformatf("final data %h expected %h", final_data, shown.word[255:176]));
      end
      if (writeback_done !== (shown.kind == WRITEBACK)) begin
        fail("writeback_done");
      end
      if (tap_valid !== (shown.kind == TAP)) begin
        fail("tap_valid");
      end else if (tap_valid && tap_data !== shown.word[167:0]) begin
        fail("tap data");
      end
      if (host_done !== (shown.kind == COMMIT || shown.kind == HOST_READ)) begin
        fail("host_done");
      end else if (shown.kind == HOST_READ && host_read_data !== shown.word) begin
        fail($sformatf("host read %h expected %h", host_read_data, shown.word));
      end
      if (busy !== (!model_ready || pending || final_read_req || writeback_req || tap_read_req
                    || host_commit_req || host_read_req || stage[0].kind != NONE
                    || stage[1].kind != NONE || stage[2].kind != NONE)) begin
        fail("busy");
      end
      if (snap_valid || shown.kind != START) begin
        answers[shown.kind]++;
        last_answer[shown.kind] = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic wait_idle();
    quiet = 1;
    @(negedge clk);
    start_read_req = 1'b0;
    do begin
      @(negedge clk);
    end while (busy);
    repeat (2) @(negedge clk);
  endtask

  task automatic scan_defaults(int count);
    // Host reads of the first count words; the model checks the data.
    for (int address = 0; address < count; address++) begin
      @(negedge clk);
      host_read_req = 1'b1;
      host_terminal = 9'(address);
      do begin
        @(negedge clk);
      end while (!host_done);
      @(negedge clk);
      host_read_req = 1'b0;
    end
  endtask

  initial begin
    quiet = 1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Sweep after the first reset, host waiting from the start
    host_read_req = 1'b1;
    host_terminal = 9'd3;
    wait (ready);
    repeat (5) @(negedge clk);
    if (answers[HOST_READ] != 1) begin
      fail("host read during the sweep not served once after it");
    end
    wait_idle();
    scan_defaults(512);

    // Every kind at once on one terminal: answers in priority order
    wait_idle();
    @(negedge clk);
    writeback_req      = 1'b1;
    writeback_terminal = 9'd77;
    writeback_data     = {$urandom, $urandom, $urandom};
    final_read_req     = 1'b1;
    final_terminal     = 9'd77;
    tap_read_req       = 1'b1;
    tap_terminal       = 9'd77;
    host_commit_req    = 1'b1;
    host_terminal      = 9'd77;
    host_data          = random_host();
    start_read_req     = 1'b1;
    start_read_terminal = 9'd77;
    @(negedge clk);
    start_read_req = 1'b0;
    repeat (12) @(negedge clk);
    if (!(last_answer[WRITEBACK] < last_answer[FINAL] && last_answer[FINAL] < last_answer[START]
          && last_answer[START] < last_answer[TAP] && last_answer[TAP] < last_answer[COMMIT])) begin
      fail("answers out of priority order");
    end
    if (last_answer[COMMIT] - last_answer[WRITEBACK] != 4) begin
      fail("accesses not back to back");
    end

    // Random traffic, wide and then on a few terminals
    quiet = 0;
    repeat (CYCLES / 2) @(negedge clk);
    terminal_span = 3;
    activity = 60;
    repeat (CYCLES / 2) @(negedge clk);

    // Start reads back to back: only the last one answers
    wait_idle();
    repeat (6) begin
      @(negedge clk);
      start_read_req      = 1'b1;
      start_read_terminal = 9'($urandom);
    end
    @(negedge clk);
    start_read_req = 1'b0;
    repeat (8) @(negedge clk);

    // Reset in mid-traffic, then the sweep again
    quiet = 0;
    terminal_span = 511;
    repeat (500) @(negedge clk);
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    quiet = 1;
    wait (ready);
    wait_idle();
    scan_defaults(512);

    $display("answers: writeback %0d, final %0d, start %0d, tap %0d, commit %0d, read %0d",
             answers[WRITEBACK], answers[FINAL], answers[START], answers[TAP], answers[COMMIT],
             answers[HOST_READ]);
    for (int kind = WRITEBACK; kind <= HOST_READ; kind++) begin
      if (answers[kind] < 100) begin
        fail($sformatf("too few answers of kind %0d", kind));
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
