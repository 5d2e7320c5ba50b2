// =============================================================================
// point_scaler.sv : demapper scale of one rebuilt point component
// =============================================================================

module point_scaler (
  input  logic [22:0] magnitude,
  input  logic        negative,
  input  logic [2:0]  shift,
  output logic [7:0]  scaled,
  output logic        step
);

  // The component is floor(+-magnitude / 2^(11 + shift)) saturated to 127.
  // step marks a ceiling one above the floor, which is the point a quarter
  // turn on; it is clear where both saturate.
  logic [11:0] whole;
  logic [11:0] shifted;
  logic [6:0]  dropped;
  logic        inexact;
  logic [7:0]  limited;

  assign whole   = magnitude[22:11];
  assign shifted = whole >> shift;
  assign dropped = whole[6:0] & ~(7'h7F << shift);
  assign inexact = (|magnitude[10:0]) || (|dropped);
  assign limited = (shifted > 12'd127) ? 8'd127 : shifted[7:0];

  assign step   = inexact && (shifted < 12'd127);
  assign scaled = negative ? 8'(8'd0 - limited - {7'd0, step}) : limited;

endmodule
