// =============================================================================
// minimum_search.sv : max-log minima per label bit over two halves
// =============================================================================

module minimum_search (
  input  logic              clk,
  input  logic              first_half,
  input  logic [15:0][20:0] distance,
  output logic [4:0][20:0]  minimum_zero,
  output logic [4:0][20:0]  minimum_one
);

  // Positions are label bits 3:0. Each symbol arrives as two halves in
  // consecutive cycles (label bit 4 clear, then set). The outputs take the
  // first half's minima and then the smaller of both; first_half marks the
  // first half in the group registers.

  function automatic logic [20:0] smaller(input logic [20:0] left, input logic [20:0] right);
    return (right < left) ? right : left;
  endfunction

  // Groups of eight: pairs, and points two apart
  logic [7:0][20:0]          pair;
  logic [1:0][1:0][20:0]     spaced_low;
  logic [1:0][1:0][20:0]     spaced_high;
  logic [1:0][2:0][20:0]     group_zero;
  logic [1:0][2:0][20:0]     group_one;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pair[k] = smaller(distance[2 * k], distance[2 * k + 1]);
    end
    for (int g = 0; g < 2; g++) begin
      for (int v = 0; v < 2; v++) begin
        spaced_low[g][v]  = smaller(distance[8 * g + v], distance[8 * g + 2 + v]);
        spaced_high[g][v] = smaller(distance[8 * g + 4 + v], distance[8 * g + 6 + v]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      group_zero[g][0] <= smaller(spaced_low[g][0], spaced_high[g][0]);
      group_one[g][0]  <= smaller(spaced_low[g][1], spaced_high[g][1]);
      group_zero[g][1] <= smaller(pair[4 * g], pair[4 * g + 2]);
      group_one[g][1]  <= smaller(pair[4 * g + 1], pair[4 * g + 3]);
      group_zero[g][2] <= smaller(pair[4 * g], pair[4 * g + 1]);
      group_one[g][2]  <= smaller(pair[4 * g + 2], pair[4 * g + 3]);
    end
  end

  // Whole half
  logic [3:0][20:0] half_zero;
  logic [3:0][20:0] half_one;
  logic [20:0]      half_total;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      half_zero[b] = smaller(group_zero[0][b], group_zero[1][b]);
      half_one[b]  = smaller(group_one[0][b], group_one[1][b]);
    end
    half_zero[3] = smaller(group_zero[0][2], group_one[0][2]);
    half_one[3]  = smaller(group_zero[1][2], group_one[1][2]);
    half_total   = smaller(half_zero[3], half_one[3]);
  end

  // Both halves; label bit 4 splits them
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      minimum_zero[b] <= smaller(first_half ? '1 : minimum_zero[b], half_zero[b]);
      minimum_one[b]  <= smaller(first_half ? '1 : minimum_one[b], half_one[b]);
    end
    if (first_half) begin
      minimum_zero[4] <= half_total;
    end
    minimum_one[4] <= half_total;
  end

endmodule
