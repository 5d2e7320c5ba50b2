// =============================================================================
// minimum_search.sv : max-log minima per label bit over two halves
// =============================================================================

module minimum_search (
  input  logic              clk,
  input  logic              merge,
  input  logic [15:0][16:0] distance,
  output logic [4:3][16:0]  merged_zero,
  output logic [4:3][16:0]  merged_one,
  output logic [2:0][16:0]  minimum_zero,
  output logic [2:0][16:0]  minimum_one
);

  // Each symbol arrives as two halves of 16 search positions in consecutive
  // cycles. A half is searched by pairs, quads, octets and the whole, each
  // level taking the set minima of the bits below it from the level before
  // and those of its own bit from the two totals. Label bit b of the second
  // half sits in position bit SECOND_HALF_BIT[b].

  function automatic logic [16:0] smaller(input logic [16:0] left, input logic [16:0] right);
    return (right < left) ? right : left;
  endfunction

  logic [16:0] total [5][16];
  logic [16:0] zero  [5][16][4];
  logic [16:0] one   [5][16][4];

  always_comb begin
    for (int level = 0; level < 5; level++) begin
      for (int group = 0; group < 16; group++) begin
        total[level][group] = '1;
        for (int b = 0; b < 4; b++) begin
          zero[level][group][b] = '1;
          one[level][group][b]  = '1;
        end
      end
    end
    for (int position = 0; position < 16; position++) begin
      total[0][position] = distance[position];
    end
    for (int level = 1; level < 5; level++) begin
      for (int group = 0; group < (16 >> level); group++) begin
        total[level][group] = smaller(total[level - 1][2 * group], total[level - 1][2 * group + 1]);
        for (int b = 0; b < level - 1; b++) begin
          zero[level][group][b] = smaller(zero[level - 1][2 * group][b], zero[level - 1][2 * group + 1][b]);
          one[level][group][b]  = smaller(one[level - 1][2 * group][b], one[level - 1][2 * group + 1][b]);
        end
        zero[level][group][level - 1] = total[level - 1][2 * group];
        one[level][group][level - 1]  = total[level - 1][2 * group + 1];
      end
    end
  end

  // Half minima
  logic [3:0][16:0] half_zero;
  logic [3:0][16:0] half_one;
  logic [16:0]      half_total;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      half_zero[b] <= zero[4][0][b];
      half_one[b]  <= one[4][0][b];
    end
    half_total <= total[4][0];
  end

  // First half, then both. The first-half registers take the half minima in
  // every cycle but the merge, so they hold the first half while the second
  // one is merged and the merged minima of bits 2 to 0 for a cycle after.
  logic [3:0][16:0] first_zero;
  logic [3:0][16:0] first_one;
  logic [16:0]      first_total;

  logic [3:0][16:0] both_zero;
  logic [3:0][16:0] both_one;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      both_zero[b] = smaller(first_zero[b], half_zero[constellation_pkg::SECOND_HALF_BIT[b]]);
      both_one[b]  = smaller(first_one[b], half_one[constellation_pkg::SECOND_HALF_BIT[b]]);
    end
  end

  assign merged_zero = {first_total, both_zero[3]};
  assign merged_one  = {half_total, both_one[3]};

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      first_zero[b] <= (merge && b < 3) ? both_zero[b] : half_zero[b];
      first_one[b]  <= (merge && b < 3) ? both_one[b] : half_one[b];
    end
    first_total <= half_total;
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      minimum_zero[b] = first_zero[b];
      minimum_one[b]  = first_one[b];
    end
  end

endmodule
