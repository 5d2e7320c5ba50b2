// =============================================================================
// descriptor_fifo.sv : burst descriptor storage between clock domains
// =============================================================================

module descriptor_fifo (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [2:0]  write_index,
  input  logic [22:0] write_data,
  input  logic [2:0]  read_index,
  output logic [22:0] read_data
);

  // An entry is read only after its Gray write pointer has crossed, so the
  // storage needs no reset and the read side sees it stable.
  logic [22:0] entry [8];

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      entry[write_index] <= write_data;
    end
  end

  assign read_data = entry[read_index];

endmodule
