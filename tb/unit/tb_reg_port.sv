// ============================================================================
// tb_reg_port.sv  Unit test of the register port
// ============================================================================

`timescale 1ns/1ps

module tb_reg_port;

  localparam realtime REG_PERIOD  = 40.0;
  localparam realtime CORE_PERIOD = 8.5106;
  localparam int      CORE_WORDS  = 64;
  localparam logic [31:0] ID_VALUE = 32'h41584D31;

  logic        clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        por_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        core_req;
  logic        core_we;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_in_reset;
  logic        irq_core = 1'b0;
  logic        branch_a_on = 1'b1;
  logic        branch_b_on = 1'b0;
  logic        plan_select;

  logic        core_rst_n = 1'b0;
  logic        core_running_caught;
  logic        core_running;

  int          errors = 0;
  int          accesses = 0;
  int          retried = 0;
  int          late_resets = 0;
  int          blind_raised = 0;
  realtime     reset_time = 0.0;
  realtime     first_rise_after_reset = 0.0;

  always #(REG_PERIOD / 2) clk = ~clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  reg_port dut (.*);

  // ----------------------------------------------------------------------------
  // Core in-reset status, built as in the clock and reset unit
  // ----------------------------------------------------------------------------

  reset_sync u_catch (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (core_running_caught)
  );

  sync_2ff u_status (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_running_caught),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;

  // The core's view of this port's reset, built as in the clock and reset unit
  logic port_running_caught;
  logic port_running;
  logic port_in_reset;

  reset_sync u_port_catch (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (port_running_caught)
  );

  sync_2ff u_port_status (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (port_running_caught),
    .q     (port_running)
  );

  assign port_in_reset = !port_running;

  // ----------------------------------------------------------------------------
  // Core side model
  // ----------------------------------------------------------------------------

  // A request still high when the core leaves reset is not new, and none is
  // served until the port's view of the reset has fallen and risen. A port
  // reset drops the access in hand, and the acknowledge stays high from then
  // until the reset has ended, as the core registers do.
  logic [31:0] core_mem [CORE_WORDS];
  int          performed [CORE_WORDS];
  logic        req_sync_1;
  logic        req_sync_2;
  logic        view_sync_1;
  logic        view_sync_2;
  logic        view_fell;
  logic        armed;
  logic        busy;
  int          delay;
  int          core_latency = 0;
  logic        ack_q;
  logic        dropping;
  int          dropped = 0;
  logic [31:0] rdata_q;

  function automatic logic [31:0] reset_word(input int address);
    return 32'hC0DE0000 | 32'(address);
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_sync_1 <= 1'b1;
      req_sync_2 <= 1'b1;
      view_sync_1 <= 1'b1;
      view_sync_2 <= 1'b1;
      view_fell  <= 1'b0;
      armed      <= 1'b0;
      busy       <= 1'b0;
      delay      <= 0;
      ack_q      <= 1'b0;
      dropping   <= 1'b0;
      rdata_q    <= '0;
      for (int a = 0; a < CORE_WORDS; a++) begin
        core_mem[a]  <= reset_word(a);
        performed[a] <= 0;
      end
    end else begin
      req_sync_1 <= core_req;
      req_sync_2 <= req_sync_1;
      view_sync_1 <= core_running;
      view_sync_2 <= view_sync_1;
      if (!view_sync_2) begin
        view_fell <= 1'b1;
      end
      if (!req_sync_2 && view_fell && view_sync_2) begin
        armed <= 1'b1;
      end
      if (port_in_reset && (busy || ack_q)) begin
        busy     <= 1'b0;
        ack_q    <= 1'b1;
        dropping <= 1'b1;
        if (busy) begin
          dropped++;
        end
      end else if (dropping) begin
        if (!port_in_reset) begin
          ack_q    <= 1'b0;
          dropping <= 1'b0;
        end
      end else if (ack_q && !req_sync_2) begin
        ack_q <= 1'b0;
      end
      if (!busy && !ack_q && req_sync_2 && armed && !port_in_reset) begin
        armed <= 1'b0;
        busy  <= 1'b1;
        delay <= core_latency;
      end
      if (busy && delay > 0 && !port_in_reset) begin
        delay <= delay - 1;
      end
      if (busy && delay == 0 && !port_in_reset) begin
        busy <= 1'b0;
        performed[core_addr[5:0]] <= performed[core_addr[5:0]] + 1;
        if (core_we) begin
          core_mem[core_addr[5:0]] <= core_wdata;
        end else begin
          rdata_q <= core_mem[core_addr[5:0]];
        end
        if (req_sync_2) begin
          ack_q <= 1'b1;
        end
      end
    end
  end

  assign core_ack   = ack_q;
  assign core_rdata = rdata_q;

  // ----------------------------------------------------------------------------
  // Protocol monitors
  // ----------------------------------------------------------------------------

  logic [44:0] last_core_fields = '0;

  always @(posedge core_req) begin
    if (first_rise_after_reset == 0.0) begin
      first_rise_after_reset = $realtime;
    end
  end

  // The fields stay as they were while the core's synchronized request may
  // still show the request, a port reset included
  logic [2:0]  request_seen = '0;

  always @(posedge core_clk) begin
    if ((request_seen != 3'd0) && {core_we, core_addr, core_wdata} !== last_core_fields) begin
      $display("ERROR %0t: core request fields changed while the core could sample them", $time);
      errors++;
    end
    request_seen     <= {request_seen[1:0], core_req};
    last_core_fields <= {core_we, core_addr, core_wdata};
  end

  always @(posedge clk) begin
    #1;
    if (reg_ack && !reg_req && !dut.ack_q) begin
      $display("ERROR %0t: unexpected acknowledge", $time);
      errors++;
    end
    if (!rst_n && (reg_ack !== 1'b0 || reg_irq !== 1'b0 || core_req !== 1'b0)) begin
      $display("ERROR %0t: outputs not cleared in reset", $time);
      errors++;
    end
  end

  // ----------------------------------------------------------------------------
  // Host
  // ----------------------------------------------------------------------------

  realtime ack_time;

  task automatic access(input logic we, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(negedge clk);
    access_now(we, address, data, rdata);
  endtask

  // An access raised at once, from a negedge of clk
  task automatic access_now(input logic we, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = address;
    reg_wdata = data;
    do @(posedge clk); while (reg_ack !== 1'b1);
    ack_time = $realtime;
    rdata = reg_rdata;
    @(negedge clk);
    reg_req   = 1'b0;
    reg_we    = 1'($urandom);
    reg_addr  = 12'($urandom);
    reg_wdata = $urandom;
    do @(posedge clk); while (reg_ack !== 1'b0);
    accesses++;
  endtask

  task automatic expect_word(input logic [31:0] actual, input logic [31:0] expected,
                             input string what);
    if (actual !== expected) begin
      $display("ERROR %0t: %s read %h, expected %h", $time, what, actual, expected);
      errors++;
    end
  endtask

  task automatic pulse_core_reset(input realtime width);
    core_rst_n = 1'b0;
    #(width);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  // A core reset at a random point of a forwarded access. The outcome is
  // either the access before the reset (acknowledge already on its way) or
  // the access performed exactly once after it.
  task automatic core_reset_during_access(input logic we);
    logic [5:0]  address;
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] rdata;
    address = 6'($urandom_range(2, CORE_WORDS - 1));
    data    = $urandom;
    old_word  = core_mem[address];
    core_latency = $urandom_range(0, 40);
    fork
      access(we, {6'd0, address}, data, rdata);
      begin
        #($urandom_range(1000, 400000) * 1ps);
        reset_time = $realtime;
        first_rise_after_reset = 0.0;
        pulse_core_reset($urandom_range(1000, 60000) * 1ps);
      end
    join
    core_latency = $urandom_range(0, 8);
    if (first_rise_after_reset > 0.0 && first_rise_after_reset - reset_time < 2 * REG_PERIOD) begin
      blind_raised++;
    end
    if (performed[address] > 1) begin
      $display("ERROR %0t: access performed %0d times after the reset", $time, performed[address]);
      errors++;
    end else if (performed[address] == 1) begin
      retried++;
      if (we) begin
        expect_word(core_mem[address], data, "write after core reset");
      end else begin
        expect_word(rdata, reset_word(address), "read after core reset");
      end
    end else begin
      late_resets++;
      if (ack_time - reset_time > 4 * REG_PERIOD) begin
        $display("ERROR %0t: core reset %0.1f ns before the acknowledge was not retried",
                 $time, ack_time - reset_time);
        errors++;
      end
      if (!we) begin
        expect_word(rdata, old_word, "read before core reset");
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Sequences
  // ----------------------------------------------------------------------------

  logic [31:0] shadow [CORE_WORDS];
  logic [31:0] rdata;

  initial begin
    #1;
    core_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    por_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    for (int a = 0; a < CORE_WORDS; a++) begin
      shadow[a] = reset_word(a);
    end

    // local registers
    access(1'b0, 12'h000, '0, rdata);
    expect_word(rdata, ID_VALUE, "ID");
    access(1'b1, 12'h000, 32'hFFFFFFFF, rdata);
    access(1'b0, 12'h000, '0, rdata);
    expect_word(rdata, ID_VALUE, "ID after write");
    access(1'b0, 12'h001, '0, rdata);
    expect_word(rdata, 32'h00000010, "PLAN after power-up");
    access(1'b1, 12'h001, 32'hFFFFFFFF, rdata);
    if (plan_select !== 1'b1) begin
      $display("ERROR %0t: plan select not set", $time);
      errors++;
    end
    branch_a_on = 1'b0;
    branch_b_on = 1'b1;
    repeat (3) @(posedge clk);
    access(1'b0, 12'h001, '0, rdata);
    expect_word(rdata, 32'h00000021, "PLAN on B");

    // the plan survives a port reset and clears at power-up only
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    access(1'b0, 12'h001, '0, rdata);
    expect_word(rdata, 32'h00000021, "PLAN after port reset");
    access(1'b1, 12'h001, 32'h00000030, rdata);
    access(1'b0, 12'h001, '0, rdata);
    expect_word(rdata, 32'h00000020, "PLAN read-only bits");
    access(1'b1, 12'h001, 32'h00000001, rdata);
    @(negedge clk);
    por_n = 1'b0;
    #1;
    if (plan_select !== 1'b0) begin
      $display("ERROR %0t: plan select not cleared at power-up", $time);
      errors++;
    end
    @(negedge clk);
    por_n = 1'b1;

    // interrupt level
    repeat (6) begin
      @(negedge core_clk);
      irq_core = ~irq_core;
      repeat (4) @(posedge clk);
      #1;
      if (reg_irq !== irq_core) begin
        $display("ERROR %0t: reg_irq %b, core level %b", $time, reg_irq, irq_core);
        errors++;
      end
    end

    // forwarded accesses
    repeat (300) begin
      logic [5:0] address;
      logic       we;
      address = 6'($urandom_range(2, CORE_WORDS - 1));
      we = 1'($urandom);
      core_latency = $urandom_range(0, 8);
      if (we) begin
        shadow[address] = $urandom;
        access(1'b1, {6'd0, address}, shadow[address], rdata);
      end else begin
        access(1'b0, {6'd0, address}, '0, rdata);
        expect_word(rdata, shadow[address], "forwarded");
      end
    end

    // an access while the core is held in reset waits for the reset to end
    core_rst_n = 1'b0;
    fork
      access(1'b1, 12'h005, 32'h12345678, rdata);
      begin
        repeat (10) @(posedge clk);
        if (reg_ack !== 1'b0 || core_req !== 1'b0) begin
          $display("ERROR %0t: access went ahead during a core reset", $time);
          errors++;
        end
        @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
    join
    expect_word(core_mem[5], 32'h12345678, "write held over a core reset");
    if (performed[5] != 1) begin
      $display("ERROR %0t: held access performed %0d times", $time, performed[5]);
      errors++;
    end

    // core resets at random points of forwarded accesses
    repeat (60) begin
      core_reset_during_access(1'($urandom));
    end
    if (retried == 0 || blind_raised == 0) begin
      $display("ERROR: %0d accesses retried, %0d raised before the port saw the reset", retried, blind_raised);
      errors++;
    end

    // PLAN read in the first cycle after a port reset, on either branch
    for (int width = 1; width <= 6; width++) begin
      branch_a_on = width[0];
      branch_b_on = !width[0];
      repeat (4) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (width) @(negedge clk);
      rst_n = 1'b1;
      access_now(1'b0, 12'h001, '0, rdata);
      expect_word(rdata, width[0] ? 32'h00000010 : 32'h00000020, "PLAN at once after a port reset");
    end
    branch_a_on = 1'b1;
    branch_b_on = 1'b0;

    // port resets at each point of slow forwarded accesses, each followed by
    // an access at once that must get its own answer
    for (int offset = 0; offset < 16; offset++) begin
      logic [5:0] address;
      address = 6'(2 + offset);
      core_latency = 40;
      shadow[address] = $urandom;
      fork
        begin
          @(negedge clk);
          reg_req   = 1'b1;
          reg_we    = offset[0];
          reg_addr  = {6'd0, address};
          reg_wdata = ~shadow[address];
        end
        begin
          repeat (offset) @(posedge clk);
          #3;
          rst_n = 1'b0;
          #5;
          reg_req = 1'b0;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      core_latency = 2;
      access_now(1'b1, {6'd0, address}, shadow[address], rdata);
      access(1'b0, {6'd0, address}, '0, rdata);
      expect_word(rdata, shadow[address], "access after a port reset");
    end

    // port reset during a slow forwarded access, then an access at once
    core_latency = 30;
    fork
      begin
        @(negedge clk);
        reg_req   = 1'b1;
        reg_we    = 1'b1;
        reg_addr  = 12'h006;
        reg_wdata = 32'hAAAA5555;
      end
      begin
        repeat (4) @(posedge clk);
        #3;
        rst_n = 1'b0;
        #5;
        reg_req = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    core_latency = 2;
    access(1'b1, 12'h007, 32'h0BADF00D, rdata);
    access(1'b0, 12'h007, '0, rdata);
    expect_word(rdata, 32'h0BADF00D, "access after a port reset");

    if (dropped == 0) begin
      $display("ERROR: no forwarded access was dropped by a port reset");
      errors++;
    end
    $display("%0d accesses, %0d core resets retried, %0d completed before the reset, %0d raised before the port saw the reset, %0d dropped at a port reset",
             accesses, retried, late_resets, blind_raised, dropped);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_reg_port: %0d errors", errors);
    end
    $display("PASS tb_reg_port");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_reg_port: watchdog");
  end

endmodule
