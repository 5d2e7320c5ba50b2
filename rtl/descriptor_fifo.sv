// =============================================================================
// descriptor_fifo.sv : burst descriptor storage between clock domains
// =============================================================================

module descriptor_fifo (
  input  logic        write_clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [2:0]  write_index,
  input  logic [22:0] write_data,
  input  logic [2:0]  read_index,
  output logic [22:0] read_data
);

  // An entry is read only after its Gray write pointer has crossed, so the
  // storage needs no reset and the read side sees it stable.
  logic [22:0] entry [8];
  logic [7:0]  entry_clk;

  // One clock gate per entry replaces the hold multiplexers.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [22:0] entry_q;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && (write_index == 3'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= write_data;
    end

    assign entry[e] = entry_q;
  end

  assign read_data = entry[read_index];

endmodule
