// =============================================================================
// reg_tasks.svh : register port accesses for the top-level benches
// =============================================================================

// The including bench declares the register port signals, reg_clk and
// fail(string). With park_unknown set, the request's address and data lines
// are driven X between accesses.

bit park_unknown = 0;

task automatic reg_park();
  if (park_unknown) begin
    reg_we    = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
  end
endtask

task automatic reg_access(bit write, int address, logic [31:0] wdata, output logic [31:0] rdata);
  int cycles = 0;
  @(negedge reg_clk);
  reg_req   = 1;
  reg_we    = write;
  reg_addr  = 12'(address);
  reg_wdata = write ? wdata : (park_unknown ? 'x : '0);
  do begin
    @(posedge reg_clk);
    cycles++;
    if (cycles > 4000) begin
      fail($sformatf("register access to 0x%03h not acknowledged", address));
      break;
    end
  end while (reg_ack !== 1'b1);
  rdata = reg_rdata;
  @(negedge reg_clk);
  reg_req = 0;
  reg_park();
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
  logic [31:0] unused;
  reg_access(1, address, data, unused);
endtask

task automatic reg_read(int address, output logic [31:0] data);
  reg_access(0, address, '0, data);
endtask

task automatic poll_register(int address, logic [31:0] mask, logic [31:0] value, int limit_us,
                             string what);
  logic [31:0] data;
  realtime start = $realtime;
  do begin
    reg_read(address, data);
    if ($realtime - start > limit_us * 1000.0) begin
      fail($sformatf("register 0x%03h reads %08h, never %s", address, data, what));
      break;
    end
  end while ((data & mask) !== value);
endtask
