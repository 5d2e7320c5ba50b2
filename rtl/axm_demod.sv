// =============================================================================
// axm_demod.sv : burst demodulator top level
// =============================================================================

module axm_demod
  import axm_pkg::*;
#(
  parameter int N_TAPS = 3
) (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        dec_clk,
  input  logic        reg_clk,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_dec_n,
  input  logic        rst_reg_n,
  input  logic        ch_valid,
  input  logic [23:0] ch_data,
  input  logic        ch_sob,
  input  logic        ch_eob,
  input  logic [8:0]  ch_terminal,
  input  logic [2:0]  ch_carrier,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_llr,
  output logic [15:0] dec_desc,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  // Clocks and resets
  logic core_clk;
  logic dec_clk_int;
  logic reg_clk_int;
  logic core_rst_n;
  logic dec_rst_n;
  logic reg_rst_n;
  logic por_reg_n;
  logic branch_a_on;
  logic branch_b_on;
  logic core_in_reset_reg;
  logic core_running_reg;
  logic core_in_reset_dec;
  logic dec_in_reset_core;
  logic reg_in_reset_core;
  logic plan_select;

  // Register handshake
  logic        core_req;
  logic        core_we;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        irq_core;

  // Burst writer and buffer
  logic        ctx_ready;
  logic [11:0] release_ptr;
  logic [11:0] commit_ptr;
  logic        set_available;
  logic        wr_en;
  logic [10:0] wr_addr;
  logic [23:0] wr_data;
  logic        sym_valid;
  logic [23:0] sym_data;
  logic [9:0]  sym_index;
  logic        sym_first;
  logic        sym_last;
  logic        burst_start;
  logic [8:0]  burst_terminal;
  logic [2:0]  burst_carrier;
  logic [10:0] burst_base;
  logic        burst_cancel;
  logic        start_read_req;
  logic [8:0]  start_read_terminal;
  logic        burst_open;
  logic        rd_valid;
  logic [23:0] rd_data;
  logic        rd_pop;
  logic        buffer_empty;

  // Estimator
  logic          snap_valid;
  logic [3:0]    snap_modcod;
  logic          snap_answer;
  logic          set_release;
  logic          fin_valid;
  logic [8:0]    fin_terminal;
  logic [2:0]    fin_carrier;
  logic [3:0]    fin_modcod;
  logic          fin_answer;
  logic [15:0]   fin_snr_da;
  logic [15:0]   fin_snr_bl;
  logic [19:0]   fin_f20;
  logic [12:0]   fin_rho0;
  logic [12:0]   fin_rho1;
  logic [12:0]   fin_rho2;
  logic [10:0]   fin_length;
  logic          params_valid;
  burst_params_t params;
  logic          params_pop;
  logic          estimator_busy;

  // Context and rate control
  logic               final_read_req;
  logic [8:0]         final_terminal;
  logic               final_valid;
  logic [79:0]        final_data;
  logic               writeback_req;
  logic [8:0]         writeback_terminal;
  logic [79:0]        writeback_data;
  logic               writeback_done;
  logic               tap_read_req;
  logic [8:0]         tap_terminal;
  logic               tap_valid;
  logic [167:0]       tap_data;
  logic               host_commit_req;
  logic               host_read_req;
  logic [8:0]         host_terminal;
  logic [175:0]       host_data;
  logic               host_done;
  logic [255:0]       host_read_data;
  logic               context_busy;
  logic signed [15:0] thr [16];
  logic [15:0]        hyst;
  logic [3:0]         alpha;
  logic               req_pop;
  logic [19:0]        req_head;
  logic [15:0]        req_head_snr;
  logic [4:0]         req_count;
  logic               rate_busy;

  // Back end
  logic                out_room;
  logic                eq_valid;
  logic signed [11:0]  eq_i;
  logic signed [11:0]  eq_q;
  logic [9:0]          eq_index;
  logic                eq_first;
  logic                eq_last;
  burst_params_t       eq_params;
  logic                equalizer_busy;
  logic [4:0]          kp;
  logic [4:0]          ki;
  logic [1:0]          pt_ring;
  logic [3:0]          pt_sector;
  logic                pt_bank;
  logic signed [12:0]  pt_di;
  logic signed [12:0]  pt_dq;
  logic                tr_valid;
  logic signed [11:0]  tr_i;
  logic signed [11:0]  tr_q;
  logic [9:0]          tr_index;
  logic                tr_first;
  logic                tr_last;
  logic                tr_bank;
  burst_params_t       tr_params;
  logic                tracker_busy;
  logic                build_req;
  logic                build_bank;
  burst_params_t       build_params;
  logic                build_done;
  logic                llr_valid;
  logic [2:0]          llr_count;
  logic [19:0]         llr_data;
  logic                llr_first;
  logic                llr_last;
  logic [3:0]          llr_modcod;
  logic [8:0]          llr_terminal;
  logic [9:0]          llr_words;
  logic                demapper_busy;
  logic                fifo_empty;

  // Counter events
  logic inc_bursts_in;
  logic inc_bursts_out;
  logic inc_drop_no_space;
  logic inc_drop_short;
  logic inc_abort_restart;
  logic inc_abort_long;
  logic inc_outside;
  logic inc_req_refused;
  logic inc_bursts_flushed;

  // Scan chains are stitched in layout.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Clocks, resets and register port
  // ---------------------------------------------------------------------------

  clock_reset u_clock_reset (
    .clk_a             (clk_a),
    .clk_b             (clk_b),
    .dec_clk           (dec_clk),
    .reg_clk           (reg_clk),
    .scan_clk          (scan_clk),
    .rst_core_n        (rst_core_n),
    .rst_dec_n         (rst_dec_n),
    .rst_reg_n         (rst_reg_n),
    .scan_mode         (scan_mode),
    .plan_select       (plan_select),
    .core_clk          (core_clk),
    .dec_clk_int       (dec_clk_int),
    .reg_clk_int       (reg_clk_int),
    .core_rst_n        (core_rst_n),
    .dec_rst_n         (dec_rst_n),
    .reg_rst_n         (reg_rst_n),
    .por_reg_n         (por_reg_n),
    .branch_a_on       (branch_a_on),
    .branch_b_on       (branch_b_on),
    .core_in_reset_reg (core_in_reset_reg),
    .core_running_reg  (core_running_reg),
    .core_in_reset_dec (core_in_reset_dec),
    .dec_in_reset_core (dec_in_reset_core),
    .reg_in_reset_core (reg_in_reset_core)
  );

  reg_port u_reg_port (
    .clk           (reg_clk_int),
    .rst_n         (reg_rst_n),
    .por_n         (por_reg_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .core_req      (core_req),
    .core_we       (core_we),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_in_reset (core_in_reset_reg),
    .irq_core      (irq_core),
    .branch_a_on   (branch_a_on),
    .branch_b_on   (branch_b_on),
    .plan_select   (plan_select)
  );

  csr #(
    .N_TAPS (N_TAPS)
  ) u_csr (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .core_req           (core_req),
    .core_we            (core_we),
    .core_addr          (core_addr),
    .core_wdata         (core_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .port_core_running  (core_running_reg),
    .port_in_reset      (reg_in_reset_core),
    .irq_core           (irq_core),
    .inc_bursts_in      (inc_bursts_in),
    .inc_bursts_out     (inc_bursts_out),
    .inc_drop_no_space  (inc_drop_no_space),
    .inc_drop_short     (inc_drop_short),
    .inc_abort_restart  (inc_abort_restart),
    .inc_abort_long     (inc_abort_long),
    .inc_outside        (inc_outside),
    .inc_req_refused    (inc_req_refused),
    .inc_bursts_flushed (inc_bursts_flushed),
    .ctx_ready          (ctx_ready),
    .burst_open         (burst_open),
    .buffer_empty       (buffer_empty),
    .estimator_busy     (estimator_busy),
    .back_end_busy      (equalizer_busy || tracker_busy || demapper_busy),
    .fifo_empty         (fifo_empty),
    .context_busy       (context_busy),
    .rate_busy          (rate_busy),
    .fin_valid          (fin_valid),
    .fin_terminal       (fin_terminal),
    .fin_carrier        (fin_carrier),
    .fin_modcod         (fin_modcod),
    .fin_snr_da         (fin_snr_da),
    .fin_snr_bl         (fin_snr_bl),
    .fin_f20            (fin_f20),
    .fin_rho0           (fin_rho0),
    .fin_rho1           (fin_rho1),
    .fin_rho2           (fin_rho2),
    .fin_length         (fin_length),
    .thr                (thr),
    .hyst               (hyst),
    .alpha              (alpha),
    .req_pop            (req_pop),
    .req_head           (req_head),
    .req_head_snr       (req_head_snr),
    .req_count          (req_count),
    .kp                 (kp),
    .ki                 (ki),
    .host_commit_req    (host_commit_req),
    .host_read_req      (host_read_req),
    .host_terminal      (host_terminal),
    .host_data          (host_data),
    .host_done          (host_done),
    .host_read_data     (host_read_data)
  );

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  burst_writer u_burst_writer (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .ch_valid            (ch_valid),
    .ch_data             (ch_data),
    .ch_sob              (ch_sob),
    .ch_eob              (ch_eob),
    .ch_terminal         (ch_terminal),
    .ch_carrier          (ch_carrier),
    .ctx_ready           (ctx_ready),
    .release_ptr         (release_ptr),
    .set_available       (set_available),
    .wr_en               (wr_en),
    .wr_addr             (wr_addr),
    .wr_data             (wr_data),
    .commit_ptr          (commit_ptr),
    .sym_valid           (sym_valid),
    .sym_data            (sym_data),
    .sym_index           (sym_index),
    .sym_first           (sym_first),
    .sym_last            (sym_last),
    .burst_start         (burst_start),
    .burst_terminal      (burst_terminal),
    .burst_carrier       (burst_carrier),
    .burst_base          (burst_base),
    .burst_cancel        (burst_cancel),
    .start_read_req      (start_read_req),
    .start_read_terminal (start_read_terminal),
    .inc_bursts_in       (inc_bursts_in),
    .inc_drop_no_space   (inc_drop_no_space),
    .inc_drop_short      (inc_drop_short),
    .inc_abort_restart   (inc_abort_restart),
    .inc_abort_long      (inc_abort_long),
    .inc_outside         (inc_outside),
    .burst_open          (burst_open)
  );

  burst_buffer u_burst_buffer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .commit_ptr  (commit_ptr),
    .release_ptr (release_ptr),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_pop      (rd_pop),
    .empty       (buffer_empty)
  );

  estimator u_estimator (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_index      (sym_index),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .burst_start    (burst_start),
    .burst_terminal (burst_terminal),
    .burst_carrier  (burst_carrier),
    .burst_base     (burst_base),
    .burst_cancel   (burst_cancel),
    .snap_valid     (snap_valid),
    .snap_modcod    (snap_modcod),
    .snap_answer    (snap_answer),
    .set_available  (set_available),
    .set_release    (set_release),
    .fin_valid      (fin_valid),
    .fin_terminal   (fin_terminal),
    .fin_carrier    (fin_carrier),
    .fin_modcod     (fin_modcod),
    .fin_answer     (fin_answer),
    .fin_snr_da     (fin_snr_da),
    .fin_snr_bl     (fin_snr_bl),
    .fin_f20        (fin_f20),
    .fin_rho0       (fin_rho0),
    .fin_rho1       (fin_rho1),
    .fin_rho2       (fin_rho2),
    .fin_length     (fin_length),
    .params_valid   (params_valid),
    .params         (params),
    .params_pop     (params_pop),
    .busy           (estimator_busy)
  );

  // ---------------------------------------------------------------------------
  // Context and rate control
  // ---------------------------------------------------------------------------

  context_ctrl #(
    .N_TAPS (N_TAPS)
  ) u_context_ctrl (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .ready               (ctx_ready),
    .start_read_req      (start_read_req),
    .start_read_terminal (start_read_terminal),
    .snap_valid          (snap_valid),
    .snap_modcod         (snap_modcod),
    .snap_answer         (snap_answer),
    .final_read_req      (final_read_req),
    .final_terminal      (final_terminal),
    .final_valid         (final_valid),
    .final_data          (final_data),
    .writeback_req       (writeback_req),
    .writeback_terminal  (writeback_terminal),
    .writeback_data      (writeback_data),
    .writeback_done      (writeback_done),
    .tap_read_req        (tap_read_req),
    .tap_terminal        (tap_terminal),
    .tap_valid           (tap_valid),
    .tap_data            (tap_data),
    .host_commit_req     (host_commit_req),
    .host_read_req       (host_read_req),
    .host_terminal       (host_terminal),
    .host_data           (host_data),
    .host_done           (host_done),
    .host_read_data      (host_read_data),
    .busy                (context_busy)
  );

  rate_ctrl u_rate_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .fin_valid          (fin_valid),
    .fin_terminal       (fin_terminal),
    .fin_carrier        (fin_carrier),
    .fin_modcod         (fin_modcod),
    .fin_answer         (fin_answer),
    .fin_snr_da         (fin_snr_da),
    .fin_f20            (fin_f20),
    .fin_rho0           (fin_rho0),
    .final_read_req     (final_read_req),
    .final_terminal     (final_terminal),
    .final_valid        (final_valid),
    .final_data         (final_data),
    .writeback_req      (writeback_req),
    .writeback_terminal (writeback_terminal),
    .writeback_data     (writeback_data),
    .writeback_done     (writeback_done),
    .thr                (thr),
    .hyst               (hyst),
    .alpha              (alpha),
    .req_pop            (req_pop),
    .req_head           (req_head),
    .req_head_snr       (req_head_snr),
    .req_count          (req_count),
    .inc_req_refused    (inc_req_refused),
    .busy               (rate_busy)
  );

  // ---------------------------------------------------------------------------
  // Back end
  // ---------------------------------------------------------------------------

  equalizer #(
    .N_TAPS (N_TAPS)
  ) u_equalizer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .params_valid (params_valid),
    .params       (params),
    .params_pop   (params_pop),
    .tap_read_req (tap_read_req),
    .tap_terminal (tap_terminal),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_pop       (rd_pop),
    .out_room     (out_room),
    .eq_valid     (eq_valid),
    .eq_i         (eq_i),
    .eq_q         (eq_q),
    .eq_index     (eq_index),
    .eq_first     (eq_first),
    .eq_last      (eq_last),
    .eq_params    (eq_params),
    .busy         (equalizer_busy)
  );

  phase_tracker u_phase_tracker (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .eq_valid     (eq_valid),
    .eq_i         (eq_i),
    .eq_q         (eq_q),
    .eq_index     (eq_index),
    .eq_first     (eq_first),
    .eq_last      (eq_last),
    .eq_params    (eq_params),
    .kp           (kp),
    .ki           (ki),
    .pt_ring      (pt_ring),
    .pt_sector    (pt_sector),
    .pt_bank      (pt_bank),
    .pt_di        (pt_di),
    .pt_dq        (pt_dq),
    .tr_valid     (tr_valid),
    .tr_i         (tr_i),
    .tr_q         (tr_q),
    .tr_index     (tr_index),
    .tr_first     (tr_first),
    .tr_last      (tr_last),
    .tr_bank      (tr_bank),
    .tr_params    (tr_params),
    .set_release  (set_release),
    .busy         (tracker_busy),
    .build_req    (build_req),
    .build_bank   (build_bank),
    .build_params (build_params),
    .build_done   (build_done)
  );

  demapper u_demapper (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .build_req    (build_req),
    .build_bank   (build_bank),
    .build_params (build_params),
    .build_done   (build_done),
    .pt_ring      (pt_ring),
    .pt_sector    (pt_sector),
    .pt_bank      (pt_bank),
    .pt_di        (pt_di),
    .pt_dq        (pt_dq),
    .tr_valid     (tr_valid),
    .tr_i         (tr_i),
    .tr_q         (tr_q),
    .tr_index     (tr_index),
    .tr_first     (tr_first),
    .tr_last      (tr_last),
    .tr_bank      (tr_bank),
    .tr_params    (tr_params),
    .llr_valid    (llr_valid),
    .llr_count    (llr_count),
    .llr_data     (llr_data),
    .llr_first    (llr_first),
    .llr_last     (llr_last),
    .llr_modcod   (llr_modcod),
    .llr_terminal (llr_terminal),
    .llr_words    (llr_words),
    .busy         (demapper_busy)
  );

  output_buffer u_output_buffer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .dec_clk            (dec_clk_int),
    .dec_rst_n          (dec_rst_n),
    .core_in_reset_dec  (core_in_reset_dec),
    .dec_in_reset_core  (dec_in_reset_core),
    .llr_valid          (llr_valid),
    .llr_count          (llr_count),
    .llr_data           (llr_data),
    .llr_first          (llr_first),
    .llr_last           (llr_last),
    .llr_modcod         (llr_modcod),
    .llr_terminal       (llr_terminal),
    .llr_words          (llr_words),
    .out_room           (out_room),
    .empty              (fifo_empty),
    .inc_bursts_out     (inc_bursts_out),
    .inc_bursts_flushed (inc_bursts_flushed),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_llr            (dec_llr),
    .dec_desc           (dec_desc)
  );

endmodule
