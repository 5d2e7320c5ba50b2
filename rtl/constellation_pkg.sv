// =============================================================================
// constellation_pkg.sv : point table layout, labels and search positions
// =============================================================================

package constellation_pkg;

  // A bank holds eight entries, one point of each ring quadrant: ring 0 in
  // entry 0 (entries 0 and 1 for 8PSK), ring 1 in entries 1 to 3 and ring 2
  // in entries 4 to 7. The other points of a ring lie at whole quarter turns,
  // which move the 9-bit angle index by exactly 128.
  //
  // The stored point of each entry is chosen so that the label of a turned
  // point sits in the same search position for as many modulations as
  // possible, which keeps the position multiplexers of the demapper small.

  function automatic logic [1:0] entry_ring(input logic [1:0] modulation, input logic [2:0] entry);
    if (modulation == axm_pkg::MOD_QPSK || modulation == axm_pkg::MOD_8PSK || entry == 3'd0) begin
      return 2'd0;
    end
    if (entry[2]) begin
      return 2'd2;
    end
    return 2'd1;
  endfunction

  // Stored point m of the entry's ring
  function automatic logic [3:0] entry_point(input logic [1:0] modulation, input logic [2:0] entry);
    if (modulation == axm_pkg::MOD_8PSK) begin
      return entry[0] ? 4'd7 : 4'd0;
    end
    case (entry)
      3'd2:    return 4'd1;
      3'd3:    return 4'd2;
      3'd4:    return 4'd4;
      3'd5:    return 4'd1;
      3'd6:    return 4'd15;
      3'd7:    return 4'd10;
      default: return 4'd0;
    endcase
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

  // Point m of the ring reached from the entry by a number of quarter turns
  function automatic logic [4:0] turned_point(input logic [1:0] modulation, input logic [2:0] entry,
                                              input logic [1:0] turn);
    logic [4:0] quarter;
    quarter = {2'b00, quarter_points(modulation, entry_ring(modulation, entry))};
    return 5'((32'(entry_point(modulation, entry)) + 32'(turn) * 32'(quarter)) % (4 * 32'(quarter)));
  endfunction

  function automatic logic [4:0] point_label(input logic [1:0] modulation, input logic [2:0] entry,
                                             input logic [1:0] turn);
    return axm_tables_pkg::POINT_LABEL[table_index(modulation, entry_ring(modulation, entry),
                                                   turned_point(modulation, entry, turn))];
  endfunction

  // Search position of a label. Entries 4 to 7 (label bit 4 set) take their
  // label bits 3:0 in the order 3, 2, 0, 1 from position bit 0 up.
  localparam int SECOND_HALF_BIT [4] = '{2, 3, 1, 0};

  function automatic logic [3:0] search_position(input logic [4:0] label);
    logic [3:0] position;
    if (!label[4]) begin
      return label[3:0];
    end
    for (int b = 0; b < 4; b++) begin
      position[SECOND_HALF_BIT[b]] = label[b];
    end
    return position;
  endfunction

endpackage
