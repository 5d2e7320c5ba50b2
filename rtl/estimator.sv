// =============================================================================
// estimator.sv : burst estimation and parameter sets
// =============================================================================

module estimator
  import axm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // Accepted symbols from the burst writer
  input  logic          sym_valid,
  input  logic [23:0]   sym_data,
  input  logic [9:0]    sym_index,
  input  logic          sym_first,
  input  logic          sym_last,
  input  logic          burst_start,
  input  logic [8:0]    burst_terminal,
  input  logic [2:0]    burst_carrier,
  input  logic [10:0]   burst_base,
  input  logic          burst_cancel,

  // MODCOD snapshot
  input  logic          snap_valid,
  input  logic [3:0]    snap_modcod,
  input  logic          snap_answer,

  // Parameter set reservation
  output logic          set_available,
  input  logic          set_release,

  // Final estimates
  output logic          fin_valid,
  output logic [8:0]    fin_terminal,
  output logic [2:0]    fin_carrier,
  output logic [3:0]    fin_modcod,
  output logic          fin_answer,
  output logic [15:0]   fin_snr_da,
  output logic [15:0]   fin_snr_bl,
  output logic [19:0]   fin_f20,
  output logic [12:0]   fin_rho0,
  output logic [12:0]   fin_rho1,
  output logic [12:0]   fin_rho2,
  output logic [10:0]   fin_length,

  // Parameter FIFO head
  output logic          params_valid,
  output burst_params_t params,
  input  logic          params_pop,

  output logic          busy
);

  // ---------------------------------------------------------------------------
  // Open burst
  // ---------------------------------------------------------------------------

  logic       open_q;
  logic [8:0] open_terminal_q;
  logic [2:0] open_carrier_q;
  logic [10:0] open_base_q;
  logic [3:0] open_modcod_q;
  logic       open_answer_q;

  // A restart cancels the open burst and starts the next in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q        <= 1'b0;
      open_modcod_q <= '0;
      open_answer_q <= 1'b0;
    end else begin
      if (burst_start) begin
        open_q <= 1'b1;
      end else if (burst_cancel || (sym_valid && sym_last)) begin
        open_q <= 1'b0;
      end
      if (snap_valid) begin
        open_modcod_q <= snap_modcod;
        open_answer_q <= snap_answer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      open_terminal_q <= burst_terminal;
      open_carrier_q  <= burst_carrier;
      open_base_q     <= burst_base;
    end
  end

  // Burst identity, held from the last symbol until the next one
  logic [8:0]  burst_terminal_q;
  logic [2:0]  burst_carrier_q;
  logic [3:0]  burst_modcod_q;
  logic        burst_answer_q;
  logic [10:0] burst_length_q;
  logic [10:0] burst_base_q;

  always_ff @(posedge clk) begin
    if (sym_valid && sym_last) begin
      burst_terminal_q <= open_terminal_q;
      burst_carrier_q  <= open_carrier_q;
      burst_modcod_q   <= open_modcod_q;
      burst_answer_q   <= open_answer_q;
      burst_length_q   <= 11'(sym_index) + 11'd1;
      burst_base_q     <= open_base_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulation
  // ---------------------------------------------------------------------------

  logic               capture_done;
  logic signed [14:0] uw_pair_re [8];
  logic signed [14:0] uw_pair_im [8];
  logic [27:0]        uw_energy;
  logic signed [31:0] delta_re;
  logic signed [31:0] delta_im;
  logic signed [31:0] lag0_re;
  logic signed [31:0] lag0_im;
  logic signed [31:0] lag1_re;
  logic signed [31:0] lag1_im;
  logic signed [31:0] pair_re;
  logic signed [31:0] pair_im;
  logic signed [31:0] cross1_re;
  logic signed [31:0] cross1_im;
  logic signed [30:0] cross2_re;
  logic signed [30:0] cross2_im;
  logic [6:0]         lag0_count;
  logic [6:0]         lag1_count;
  logic [6:0]         pair_count;
  logic [24:0]        data_moment2;
  logic [39:0]        data_moment4;
  logic               accumulator_busy;

  symbol_accumulator u_accumulator (
    .clk          (clk),
    .rst_n        (rst_n),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .sym_index    (sym_index),
    .sym_first    (sym_first),
    .sym_last     (sym_last),
    .modulation   (open_modcod_q[3:2]),
    .capture_done (capture_done),
    .uw_pair_re   (uw_pair_re),
    .uw_pair_im   (uw_pair_im),
    .uw_energy    (uw_energy),
    .delta_re     (delta_re),
    .delta_im     (delta_im),
    .lag0_re      (lag0_re),
    .lag0_im      (lag0_im),
    .lag1_re      (lag1_re),
    .lag1_im      (lag1_im),
    .pair_re      (pair_re),
    .pair_im      (pair_im),
    .cross1_re    (cross1_re),
    .cross1_im    (cross1_im),
    .cross2_re    (cross2_re),
    .cross2_im    (cross2_im),
    .lag0_count   (lag0_count),
    .lag1_count   (lag1_count),
    .pair_count   (pair_count),
    .data_moment2 (data_moment2),
    .data_moment4 (data_moment4),
    .busy         (accumulator_busy)
  );

  // ---------------------------------------------------------------------------
  // Finalization, two stages of under 64 cycles each
  // ---------------------------------------------------------------------------

  // Stage A starts 11 cycles after the last symbol and takes 52, stage B
  // then takes 41, so the estimates are final 104 cycles after the last
  // symbol. The next burst's last symbol comes 64 cycles or more after this
  // one's, so stage A reads the captured sums before they are replaced and
  // stage B works from its own copy while stage A takes the next burst.
  logic               angle_done;
  logic               angle_busy;
  logic [8:0]         stage_terminal;
  logic [2:0]         stage_carrier;
  logic [3:0]         stage_modcod;
  logic               stage_answer;
  logic [10:0]        stage_length;
  logic [10:0]        stage_base;
  logic signed [19:0] f20;
  logic [19:0]        theta0;
  logic [15:0]        phi1;
  logic [15:0]        phi2;
  logic signed [15:0] snr_da;
  logic signed [15:0] snr_bl;
  logic [5:0]         noise_exponent;
  logic [23:0]        ring0_power;
  logic [23:0]        ring1_power;
  logic [23:0]        ring2_power;

  angle_snr_stage u_angle_snr (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (capture_done),
    .terminal       (burst_terminal_q),
    .carrier        (burst_carrier_q),
    .modcod         (burst_modcod_q),
    .answer         (burst_answer_q),
    .length         (burst_length_q),
    .base           (burst_base_q),
    .uw_pair_re     (uw_pair_re),
    .uw_pair_im     (uw_pair_im),
    .uw_energy      (uw_energy),
    .delta_re       (delta_re),
    .delta_im       (delta_im),
    .lag0_re        (lag0_re),
    .lag0_im        (lag0_im),
    .lag1_re        (lag1_re),
    .lag1_im        (lag1_im),
    .pair_re        (pair_re),
    .pair_im        (pair_im),
    .cross1_re      (cross1_re),
    .cross1_im      (cross1_im),
    .cross2_re      (cross2_re),
    .cross2_im      (cross2_im),
    .lag0_count     (lag0_count),
    .lag1_count     (lag1_count),
    .pair_count     (pair_count),
    .data_moment2   (data_moment2),
    .data_moment4   (data_moment4),
    .done           (angle_done),
    .busy           (angle_busy),
    .out_terminal   (stage_terminal),
    .out_carrier    (stage_carrier),
    .out_modcod     (stage_modcod),
    .out_answer     (stage_answer),
    .out_length     (stage_length),
    .out_base       (stage_base),
    .f20            (f20),
    .theta0         (theta0),
    .phi1           (phi1),
    .phi2           (phi2),
    .snr_da         (snr_da),
    .snr_bl         (snr_bl),
    .noise_exponent (noise_exponent),
    .ring0_power    (ring0_power),
    .ring1_power    (ring1_power),
    .ring2_power    (ring2_power)
  );

  logic               radius_busy;
  logic               final_valid;
  burst_params_t      final_params;
  logic signed [15:0] final_snr_da;
  logic signed [15:0] final_snr_bl;

  radius_scale_stage u_radius_scale (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (angle_done),
    .terminal       (stage_terminal),
    .carrier        (stage_carrier),
    .modcod         (stage_modcod),
    .answer         (stage_answer),
    .length         (stage_length),
    .base           (stage_base),
    .f20            (f20),
    .theta0         (theta0),
    .phi1           (phi1),
    .phi2           (phi2),
    .snr_da         (snr_da),
    .snr_bl         (snr_bl),
    .noise_exponent (noise_exponent),
    .ring0_power    (ring0_power),
    .ring1_power    (ring1_power),
    .ring2_power    (ring2_power),
    .done           (final_valid),
    .busy           (radius_busy),
    .params         (final_params),
    .final_snr_da   (final_snr_da),
    .final_snr_bl   (final_snr_bl)
  );

  assign fin_valid    = final_valid;
  assign fin_terminal = final_params.terminal;
  assign fin_carrier  = final_params.carrier;
  assign fin_modcod   = final_params.modcod;
  assign fin_answer   = final_params.answer;
  assign fin_snr_da   = final_snr_da;
  assign fin_snr_bl   = final_snr_bl;
  assign fin_f20      = final_params.f20;
  assign fin_rho0     = final_params.rho0;
  assign fin_rho1     = final_params.rho1;
  assign fin_rho2     = final_params.rho2;
  assign fin_length   = final_params.length;

  // ---------------------------------------------------------------------------
  // Parameter sets
  // ---------------------------------------------------------------------------

  param_fifo u_param_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .reserve       (burst_start),
    .cancel        (burst_cancel),
    .release_set   (set_release),
    .set_available (set_available),
    .push          (final_valid),
    .push_params   (final_params),
    .pop           (params_pop),
    .head_valid    (params_valid),
    .head_params   (params)
  );

  assign busy = open_q || accumulator_busy || angle_busy || radius_busy;

endmodule
