// =============================================================================
// slicer.sv : ring, quadrant and band decisions of a symbol
// =============================================================================

module slicer (
  input  logic signed [11:0] symbol_i,
  input  logic signed [11:0] symbol_q,
  input  logic signed [11:0] symbol_1_i,
  input  logic signed [11:0] symbol_1_q,
  input  logic signed [11:0] symbol_2_i,
  input  logic signed [11:0] symbol_2_q,
  input  logic [1:0]         modulation,
  input  logic [13:0]        threshold_0,
  input  logic [13:0]        threshold_1,
  output logic [1:0]         ring,
  output logic [1:0]         quadrant,
  output logic [1:0]         quadrant_12,
  output logic [1:0]         quadrant_16,
  output logic [1:0]         band_8,
  output logic [1:0]         band_12,
  output logic [2:0]         band_16
);

  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [11:0] magnitude_1_i;
  logic [11:0] magnitude_1_q;
  logic [11:0] magnitude_2_i;
  logic [11:0] magnitude_2_q;
  logic [12:0] amplitude;
  logic        outer_0;
  logic        outer_1;
  logic [18:0] scaled_u [4];
  logic [18:0] scaled_v [4];
  logic [18:0] u_128;
  logic [18:0] v_128;
  logic [18:0] u_1_128;
  logic [18:0] v_1_128;
  logic [18:0] u_2_128;
  logic [18:0] v_2_128;

  // The ring and the 4- and 8-point bands take y', the 12-point bands the
  // symbol turned back by ring 1's phase offset and the 16-point bands the
  // one turned back by ring 2's.

  // Folding
  assign magnitude_i   = symbol_i[11] ? 12'(-symbol_i) : 12'(symbol_i);
  assign magnitude_q   = symbol_q[11] ? 12'(-symbol_q) : 12'(symbol_q);
  assign magnitude_1_i = symbol_1_i[11] ? 12'(-symbol_1_i) : 12'(symbol_1_i);
  assign magnitude_1_q = symbol_1_q[11] ? 12'(-symbol_1_q) : 12'(symbol_1_q);
  assign magnitude_2_i = symbol_2_i[11] ? 12'(-symbol_2_i) : 12'(symbol_2_i);
  assign magnitude_2_q = symbol_2_q[11] ? 12'(-symbol_2_q) : 12'(symbol_2_q);
  assign quadrant      = {symbol_q[11], symbol_i[11] ^ symbol_q[11]};
  assign quadrant_12   = {symbol_1_q[11], symbol_1_i[11] ^ symbol_1_q[11]};
  assign quadrant_16   = {symbol_2_q[11], symbol_2_i[11] ^ symbol_2_q[11]};

  // Ring
  always_comb begin
    if (magnitude_i >= magnitude_q) begin
      amplitude = {1'b0, magnitude_i} + {2'b0, magnitude_q[11:1]};
    end else begin
      amplitude = {1'b0, magnitude_q} + {2'b0, magnitude_i[11:1]};
    end
  end

  assign outer_0 = (modulation[1] == 1'b1) && ({1'b0, amplitude} >= threshold_0);
  assign outer_1 = (modulation == 2'd3) && ({1'b0, amplitude} >= threshold_1);
  assign ring    = {1'b0, outer_0} + {1'b0, outer_1};

  // Bands: 53/128, 74/128, 25/128 and 86/128 approximate the edge tangents.
  assign u_128   = {magnitude_i, 7'd0};
  assign v_128   = {magnitude_q, 7'd0};
  assign u_1_128 = {magnitude_1_i, 7'd0};
  assign v_1_128 = {magnitude_1_q, 7'd0};
  assign u_2_128 = {magnitude_2_i, 7'd0};
  assign v_2_128 = {magnitude_2_q, 7'd0};

  assign scaled_u[0] = 19'(magnitude_i) * 19'd53;
  assign scaled_u[1] = 19'(magnitude_1_i) * 19'd74;
  assign scaled_u[2] = 19'(magnitude_2_i) * 19'd25;
  assign scaled_u[3] = 19'(magnitude_2_i) * 19'd86;
  assign scaled_v[0] = 19'(magnitude_q) * 19'd53;
  assign scaled_v[1] = 19'(magnitude_1_q) * 19'd74;
  assign scaled_v[2] = 19'(magnitude_2_q) * 19'd25;
  assign scaled_v[3] = 19'(magnitude_2_q) * 19'd86;

  assign band_8  = {1'b0, v_128 >= scaled_u[0]} + {1'b0, scaled_v[0] >= u_128};
  assign band_12 = {1'b0, v_1_128 >= scaled_u[1]} + {1'b0, scaled_v[1] >= u_1_128};
  assign band_16 = {2'b0, v_2_128 >= scaled_u[2]} + {2'b0, v_2_128 >= scaled_u[3]}
                 + {2'b0, scaled_v[3] >= u_2_128} + {2'b0, scaled_v[2] >= u_2_128};

endmodule
