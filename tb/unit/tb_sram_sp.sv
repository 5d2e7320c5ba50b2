// ============================================================================
// tb_sram_sp.sv  Unit test of the single-port SRAM wrappers
// ============================================================================

`timescale 1ns/1ps

module tb_sram_sp;

  parameter int WIDTH = 32;

  localparam int DEPTH = 512;

  logic             clk = 1'b0;
  logic             enable;
  logic             write;
  logic             read;
  logic [8:0]       address;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] bit_mask;
  logic [WIDTH-1:0] read_data;
  logic [WIDTH-1:0] model [DEPTH];
  logic [WIDTH-1:0] last_read;
  int               errors = 0;

  always #5 clk = ~clk;

  generate
    if (WIDTH == 64) begin : g_wide
      sram_sp_512x64 dut (.*);
    end else begin : g_narrow
      sram_sp_512x32 dut (.*);
    end
  endgenerate

  // Inputs change on the falling edge, outputs are checked 1 ns after the
  // rising edge.
  task automatic cycle(input logic en, input logic we, input logic re,
                       input logic [8:0] addr, input logic [WIDTH-1:0] data,
                       input logic [WIDTH-1:0] mask);
    @(negedge clk);
    enable     = en;
    write      = we;
    read       = re;
    address    = addr;
    write_data = data;
    bit_mask   = mask;
    @(posedge clk);
    if (en && we) begin
      model[addr] = (model[addr] & ~mask) | (data & mask);
    end
    if (en && re) begin
      last_read = model[addr];
    end
    #1;
    if (read_data !== last_read) begin
      $display("ERROR %0t: address %0d read %h, expected %h", $time, addr, read_data, last_read);
      errors++;
    end
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  initial begin
    enable = 1'b0;
    write  = 1'b0;
    read   = 1'b0;
    address = '0;
    write_data = '0;
    bit_mask = '0;

    // fill
    for (int a = 0; a < DEPTH; a++) begin
      @(negedge clk);
      enable     = 1'b1;
      write      = 1'b1;
      read       = 1'b0;
      address    = 9'(a);
      write_data = random_word();
      bit_mask   = '1;
      model[a]   = write_data;
    end
    @(negedge clk);
    enable = 1'b0;
    write  = 1'b0;

    // first read defines the output
    cycle(1'b1, 1'b0, 1'b1, 9'd7, '0, '0);

    // random reads, masked writes and idle cycles
    for (int n = 0; n < 4000; n++) begin
      logic [8:0] addr;
      int kind;
      addr = 9'($urandom_range(DEPTH - 1));
      kind = $urandom_range(5);
      case (kind)
        0: cycle(1'b1, 1'b0, 1'b1, addr, random_word(), random_word());
        1: cycle(1'b1, 1'b1, 1'b0, addr, random_word(), random_word());
        2: cycle(1'b0, 1'b1, 1'b1, addr, random_word(), random_word());
        3: cycle(1'b1, 1'b0, 1'b0, addr, random_word(), random_word());
        4: cycle(1'b1, 1'b1, 1'b0, addr, random_word(), '1);
        default: cycle(1'b1, 1'b0, 1'b1, addr, '0, '0);
      endcase
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_sram_sp WIDTH=%0d: %0d errors", WIDTH, errors);
    end
    $display("PASS tb_sram_sp WIDTH=%0d", WIDTH);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "FAIL tb_sram_sp: watchdog");
  end

endmodule
