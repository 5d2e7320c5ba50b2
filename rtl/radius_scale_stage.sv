// =============================================================================
// radius_scale_stage.sv : ring radii, back-end scales and parameter set
// =============================================================================

module radius_scale_stage
  import axm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,

  // Taken at start
  input  logic [8:0]         terminal,
  input  logic [2:0]         carrier,
  input  logic [3:0]         modcod,
  input  logic               answer,
  input  logic [10:0]        length,
  input  logic [10:0]        base,
  input  logic signed [19:0] f20,
  input  logic [19:0]        theta0,
  input  logic [15:0]        phi1,
  input  logic [15:0]        phi2,
  input  logic signed [15:0] snr_da,
  input  logic signed [15:0] snr_bl,
  input  logic [5:0]         noise_exponent,
  input  logic [23:0]        ring0_power,
  input  logic [23:0]        ring1_power,
  input  logic [23:0]        ring2_power,

  // Final set, valid with the done pulse and held until the next start
  output logic               done,
  output logic               busy,
  output burst_params_t      params,
  output logic signed [15:0] final_snr_da,
  output logic signed [15:0] final_snr_bl
);

  // One square root of 13 cycles per ring, rings in turn. A ring's power is
  // below 2^23, so its radius is at most 2,896 and takes 12 bits.
  localparam int ROOT_CYCLES = 13;
  localparam int RING0_READY = 1 + ROOT_CYCLES;
  localparam int RING1_READY = RING0_READY + ROOT_CYCLES;
  localparam int RING2_READY = RING1_READY + ROOT_CYCLES;

  logic       busy_q;
  logic [5:0] count_q;
  logic       done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      count_q <= '0;
      done_q  <= 1'b0;
    end else begin
      done_q <= busy_q && (count_q == 6'(RING2_READY));
      if (start) begin
        busy_q  <= 1'b1;
        count_q <= 6'd1;
      end else if (busy_q) begin
        busy_q  <= (count_q != 6'(RING2_READY));
        count_q <= count_q + 6'd1;
      end
    end
  end

  assign done = done_q;
  assign busy = busy_q || done_q;

  // ---------------------------------------------------------------------------
  // Burst registers
  // ---------------------------------------------------------------------------

  logic [8:0]         terminal_q;
  logic [2:0]         carrier_q;
  logic [3:0]         modcod_q;
  logic               answer_q;
  logic [10:0]        length_q;
  logic [10:0]        base_q;
  logic signed [19:0] f20_q;
  logic [19:0]        theta0_q;
  logic [15:0]        phi1_q;
  logic [15:0]        phi2_q;
  logic [5:0]         noise_exponent_q;
  logic [23:0]        power_q [3];
  logic [11:0]        rho_q [3];

  always_ff @(posedge clk) begin
    if (start) begin
      terminal_q       <= terminal;
      carrier_q        <= carrier;
      modcod_q         <= modcod;
      answer_q         <= answer;
      length_q         <= length;
      base_q           <= base;
      f20_q            <= f20;
      theta0_q         <= theta0;
      phi1_q           <= phi1;
      phi2_q           <= phi2;
      final_snr_da     <= snr_da;
      final_snr_bl     <= snr_bl;
      noise_exponent_q <= noise_exponent;
      power_q[0]       <= ring0_power;
      power_q[1]       <= ring1_power;
      power_q[2]       <= ring2_power;
    end
  end

  // ---------------------------------------------------------------------------
  // Radii
  // ---------------------------------------------------------------------------

  logic        root_start;
  logic [1:0]  root_ring;
  logic [11:0] root;
  logic        ring1_used;
  logic        ring2_used;

  assign ring1_used = modcod_q[3];
  assign ring2_used = (modcod_q[3:2] == MOD_32APSK);

  // Unused rings have a power of 0 and so a radius of 0
  always_comb begin
    root_start = 1'b0;
    root_ring  = 2'd0;
    if (busy_q && count_q == 6'd1) begin
      root_start = 1'b1;
    end else if (busy_q && count_q == 6'(RING0_READY)) begin
      root_start = 1'b1;
      root_ring  = 2'd1;
    end else if (busy_q && count_q == 6'(RING1_READY)) begin
      root_start = 1'b1;
      root_ring  = 2'd2;
    end
  end

  serial_sqrt #(
    .ROOT_WIDTH (12)
  ) u_sqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (root_start),
    .radicand (power_q[root_ring]),
    .root     (root)
  );

  always_ff @(posedge clk) begin
    if (busy_q && count_q == 6'(RING0_READY)) begin
      rho_q[0] <= root;
    end
    if (busy_q && count_q == 6'(RING1_READY)) begin
      rho_q[1] <= root;
    end
    if (busy_q && count_q == 6'(RING2_READY)) begin
      rho_q[2] <= root;
    end
  end

  // ---------------------------------------------------------------------------
  // Scales
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] bit_length(input logic [11:0] value);
    bit_length = '0;
    for (int b = 0; b < 12; b++) begin
      if (value[b]) begin
        bit_length = 4'(b + 1);
      end
    end
  endfunction

  logic [11:0]       outer_radius;
  logic [3:0]        outer_length;
  logic [3:0]        inner_length;
  logic [2:0]        amp_shift;
  logic signed [7:0] llr_level;

  assign outer_radius = ring2_used ? rho_q[2] : (ring1_used ? rho_q[1] : rho_q[0]);
  assign outer_length = bit_length(outer_radius);
  assign inner_length = bit_length(rho_q[0]);
  assign amp_shift    = (outer_length > 4'd6) ? 3'(outer_length - 4'd6) : 3'd0;

  // The exponent is at most 32, so the upper clamp at 31 never binds
  assign llr_level = 8'(noise_exponent_q) - 8'sd10 - 8'({amp_shift, 1'b0});

  assign params.terminal  = terminal_q;
  assign params.carrier   = carrier_q;
  assign params.modcod    = modcod_q;
  assign params.answer    = answer_q;
  assign params.length    = length_q;
  assign params.base      = base_q;
  assign params.f20       = f20_q;
  assign params.theta0    = theta0_q;
  assign params.phi1      = phi1_q;
  assign params.phi2      = phi2_q;
  assign params.rho0      = 13'(rho_q[0]);
  assign params.rho1      = 13'(rho_q[1]);
  assign params.rho2      = 13'(rho_q[2]);
  assign params.amp_shift = amp_shift;
  assign params.llr_shift = (llr_level > 0) ? 5'(llr_level) : 5'd0;
  assign params.pd_shift  = (inner_length > 4'd6) ? 5'({inner_length, 1'b0} - 5'd13) : 5'd0;

endmodule
