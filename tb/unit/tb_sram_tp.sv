// ============================================================================
// tb_sram_tp.sv  Unit test of the two-port SRAM wrapper
// ============================================================================

`timescale 1ns/1ps

module tb_sram_tp;

  localparam int DEPTH = 512;

  logic        write_clk = 1'b0;
  logic        read_clk = 1'b0;
  logic        write_enable = 1'b0;
  logic [8:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic [31:0] bit_mask = '0;
  logic        read_enable = 1'b0;
  logic [8:0]  read_address = '0;
  logic [31:0] read_data;
  logic [31:0] model [DEPTH];
  logic [31:0] last_read;
  bit          filled = 1'b0;
  bit          writing = 1'b0;
  logic [8:0]  busy_address = '0;
  int          errors = 0;
  int          reads = 0;

  always #5 write_clk = ~write_clk;
  always #6.5 read_clk = ~read_clk;

  sram_tp_512x32 dut (.*);

  // ----------------------------------------------------------------------------
  // Write port
  // ----------------------------------------------------------------------------

  initial begin
    for (int a = 0; a < DEPTH; a++) begin
      @(negedge write_clk);
      write_enable  = 1'b1;
      write_address = 9'(a);
      write_data    = $urandom;
      bit_mask      = '1;
      @(posedge write_clk);
      model[a] = write_data;
    end
    @(negedge write_clk);
    write_enable = 1'b0;
    filled = 1'b1;

    forever begin
      @(negedge write_clk);
      write_enable  = ($urandom_range(2) == 0);
      write_address = 9'($urandom_range(DEPTH - 1));
      write_data    = $urandom;
      bit_mask      = $urandom;
      writing       = write_enable;
      busy_address  = write_address;
      @(posedge write_clk);
      if (write_enable) begin
        model[write_address] = (model[write_address] & ~bit_mask) | (write_data & bit_mask);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Read port
  // ----------------------------------------------------------------------------

  // A read of the word being written in the same window is not checked.
  initial begin
    logic [8:0] address;
    bit         skip;
    skip = 1'b1;
    wait (filled);
    while (reads < 3000) begin
      @(negedge read_clk);
      read_enable  = ($urandom_range(3) != 0);
      address      = 9'($urandom_range(DEPTH - 1));
      read_address = address;
      @(posedge read_clk);
      if (read_enable) begin
        skip      = writing && (busy_address == address);
        last_read = model[address];
        reads++;
      end
      #1;
      if (!skip && read_data !== last_read) begin
        $display("ERROR %0t: address %0d read %h, expected %h", $time, address, read_data, last_read);
        errors++;
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_sram_tp: %0d errors", errors);
    end
    $display("PASS tb_sram_tp");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "FAIL tb_sram_tp: watchdog");
  end

endmodule
