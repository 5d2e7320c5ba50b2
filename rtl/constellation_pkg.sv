// =============================================================================
// constellation_pkg.sv : point table entries, rings and labels
// =============================================================================

package constellation_pkg;

  // A bank holds eight entries, one point of each ring quadrant: ring 0 in
  // entry 0 (entries 0 and 1 for 8PSK), ring 1 in entries 1 to 3 and ring 2
  // in entries 4 to 7. The other points of a ring lie at whole quarter turns,
  // which move the 9-bit angle index by exactly 128.

  function automatic logic [1:0] entry_ring(input logic [1:0] modulation, input logic [2:0] entry);
    if (modulation == axm_pkg::MOD_QPSK || modulation == axm_pkg::MOD_8PSK || entry == 3'd0) begin
      return 2'd0;
    end
    if (entry[2]) begin
      return 2'd2;
    end
    return 2'd1;
  endfunction

  function automatic logic [3:0] entry_point(input logic [1:0] modulation, input logic [2:0] entry);
    if (modulation == axm_pkg::MOD_QPSK || modulation == axm_pkg::MOD_8PSK) begin
      return {1'b0, entry};
    end
    if (entry[2]) begin
      return {2'b00, entry[1:0]};
    end
    if (entry == 3'd0) begin
      return 4'd0;
    end
    return {1'b0, entry - 3'd1};
  endfunction

  // Points in a quarter of the ring
  function automatic logic [2:0] quarter_points(input logic [1:0] modulation, input logic [1:0] ring);
    if (modulation == axm_pkg::MOD_8PSK) begin
      return 3'd2;
    end
    if (modulation == axm_pkg::MOD_QPSK || ring == 2'd0) begin
      return 3'd1;
    end
    if (ring == 2'd1) begin
      return 3'd3;
    end
    return 3'd4;
  endfunction

  function automatic logic [3:0] entry_count(input logic [1:0] modulation);
    return 4'd1 << modulation;
  endfunction

  function automatic int table_index(input logic [1:0] modulation, input logic [1:0] ring, input logic [4:0] point);
    return 96 * int'(modulation) + 32 * int'(ring) + int'(point);
  endfunction

endpackage
