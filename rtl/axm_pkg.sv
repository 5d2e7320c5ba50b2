// =============================================================================
// axm_pkg.sv : shared constants and types
// =============================================================================

package axm_pkg;

  // Burst format
  localparam int          MIN_LENGTH   = 64;
  localparam int          MAX_LENGTH   = 1024;
  localparam int          UW_LENGTH    = 16;
  localparam logic [31:0] UW_PATTERN   = 32'h6C8E_B517;
  localparam int          RING_ENTRIES = 2048;
  localparam int          PARAM_SETS   = 16;

  // Modulations (MODCOD bits 3:2)
  localparam logic [1:0] MOD_QPSK   = 2'd0;
  localparam logic [1:0] MOD_8PSK   = 2'd1;
  localparam logic [1:0] MOD_16APSK = 2'd2;
  localparam logic [1:0] MOD_32APSK = 2'd3;

  // Blind SNR kurtosis factors, round(2^16 / (2 - kappa))
  localparam logic [16:0] QK_PSK    = 17'd65536;
  localparam logic [16:0] QK_16APSK = 17'd85141;
  localparam logic [16:0] QK_32APSK = 17'd111709;

  // Ring power scale, round(2^16 / (2 * 1.6468))
  localparam logic [15:0] RADIUS_SCALE = 16'd19898;

  // Register defaults
  localparam logic [4:0]  DEFAULT_KP    = 5'd3;
  localparam logic [4:0]  DEFAULT_KI    = 5'd8;
  localparam logic [3:0]  DEFAULT_ALPHA = 4'd3;
  localparam logic [15:0] DEFAULT_HYST  = 16'd8;

  // Context word fields
  localparam int CTX_MODCOD_LSB  = 168;
  localparam int CTX_ANSWER      = 172;
  localparam int CTX_REQUEST     = 176;
  localparam int CTX_SNR_OK      = 177;
  localparam int CTX_SNR_LSB     = 192;
  localparam int CTX_FREQ_LSB    = 208;
  localparam int CTX_AMPL_LSB    = 224;
  localparam int CTX_COUNT_LSB   = 240;
  localparam int CTX_HOST_BITS   = 176;

  // Per-burst parameters
  typedef struct packed {
    logic [8:0]         terminal;
    logic [2:0]         carrier;
    logic [3:0]         modcod;
    logic               answer;
    logic [10:0]        length;
    logic [10:0]        base;
    logic signed [19:0] f20;
    logic [19:0]        theta0;
    logic [12:0]        rho0;
    logic [12:0]        rho1;
    logic [12:0]        rho2;
    logic [15:0]        phi1;
    logic [15:0]        phi2;
    logic [4:0]         llr_shift;
    logic [2:0]         amp_shift;
    logic [4:0]         pd_shift;
  } burst_params_t;

  // Symbol role within a burst
  function automatic logic is_pilot(input logic [9:0] index);
    return (index >= 10'd16) && (index[2:0] == 3'd7);
  endfunction

  function automatic logic is_data(input logic [9:0] index);
    return (index >= 10'd16) && (index[2:0] != 3'd7);
  endfunction

endpackage
