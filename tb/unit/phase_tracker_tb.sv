// =============================================================================
// phase_tracker_tb.sv : equalizer and phase tracker against a bit-exact model
// =============================================================================

`timescale 1ns/1ps

module phase_tracker_tb;

  import axm_pkg::*;
  import axm_tables_pkg::POINT_ANGLE;

  parameter int N_TAPS = 5;

  localparam int CENTRE     = (N_TAPS - 1) / 2;
  localparam int MAX_BURSTS = 40;
  localparam int MAX_LENGTH_TB = 1024;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 test_enable = 1'b0;

  logic                 params_valid;
  burst_params_t        params;
  logic                 params_pop;
  logic                 tap_read_req;
  logic [8:0]           tap_terminal;
  logic                 tap_valid;
  logic [167:0]         tap_data;
  logic                 rd_valid;
  logic [23:0]          rd_data;
  logic                 rd_pop;
  logic                 out_room;

  logic                 eq_valid;
  logic signed [11:0]   eq_i;
  logic signed [11:0]   eq_q;
  logic [9:0]           eq_index;
  logic                 eq_first;
  logic                 eq_last;
  burst_params_t        eq_params;
  logic                 eq_busy;

  logic [4:0]           kp;
  logic [4:0]           ki;
  logic [1:0]           pt_ring;
  logic [3:0]           pt_sector;
  logic                 pt_bank;
  logic signed [12:0]   pt_di;
  logic signed [12:0]   pt_dq;
  logic                 tr_valid;
  logic signed [11:0]   tr_i;
  logic signed [11:0]   tr_q;
  logic [9:0]           tr_index;
  logic                 tr_first;
  logic                 tr_last;
  logic                 tr_bank;
  burst_params_t        tr_params;
  logic                 set_release;
  logic                 tr_busy;
  logic                 build_req;
  logic                 build_bank;
  burst_params_t        build_params;
  logic                 build_done;

  always #4.2553 clk = ~clk;

  equalizer #(.N_TAPS(N_TAPS)) u_equalizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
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
    .busy         (eq_busy)
  );

  phase_tracker u_phase_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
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
    .busy         (tr_busy),
    .build_req    (build_req),
    .build_bank   (build_bank),
    .build_params (build_params),
    .build_done   (build_done)
  );

  // ---------------------------------------------------------------------------
  // Model arithmetic
  // ---------------------------------------------------------------------------

  int cos_table [512];
  int sin_table [512];

  function automatic int round_away(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int sat(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int signed_field(longint unsigned value, int width);
    longint unsigned mask;
    mask = (64'd1 << width) - 64'd1;
    value = value & mask;
    if (value >> (width - 1)) begin
      return int'(longint'(value) - (longint'(1) << width));
    end
    return int'(value);
  endfunction

  function automatic int rings_of(int modulation);
    return (modulation == 3) ? 3 : (modulation == 2) ? 2 : 1;
  endfunction

  function automatic int points_of(int modulation, int ring);
    if (ring == 0) begin
      return (modulation == 1) ? 8 : 4;
    end
    return (ring == 1) ? 12 : 16;
  endfunction

  // ---------------------------------------------------------------------------
  // Bursts
  // ---------------------------------------------------------------------------

  burst_params_t burst_params [MAX_BURSTS];
  logic [167:0]  burst_taps   [MAX_BURSTS];
  int            burst_ready  [MAX_BURSTS];
  int            symbol_i     [MAX_BURSTS][MAX_LENGTH_TB];
  int            symbol_q     [MAX_BURSTS][MAX_LENGTH_TB];
  int            expect_eq_i  [MAX_BURSTS][MAX_LENGTH_TB];
  int            expect_eq_q  [MAX_BURSTS][MAX_LENGTH_TB];
  int            expect_tr_i  [MAX_BURSTS][MAX_LENGTH_TB];
  int            expect_tr_q  [MAX_BURSTS][MAX_LENGTH_TB];
  int            expect_ring  [MAX_BURSTS][MAX_LENGTH_TB];
  int            expect_sector [MAX_BURSTS][MAX_LENGTH_TB];
  int            point_i      [MAX_BURSTS][3][16];
  int            point_q      [MAX_BURSTS][3][16];
  int            bursts;
  int            test_kp;
  int            test_ki;
  int            room_percent;
  int            errors;
  bit            directed_back_to_back;

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  task automatic make_burst(int burst, int style);
    int    modulation;
    int    length;
    int    rho [3];
    int    phi [3];
    int    terminal;
    real   phase;
    real   step;
    real   noise;
    real   scale;
    int    ring;
    int    point;
    int    angle;
    int    f20;
    logic [167:0] taps;

    modulation = (style == 4) ? random_range(2, 3) : random_range(0, 3);
    length     = ($urandom_range(3) == 0) ? random_range(64, 1024) : random_range(64, 200);
    if (directed_back_to_back) begin
      length = 64;
    end else if (burst == 1) begin
      length = 1024;
    end
    terminal = random_range(0, 511);
    rho[0]   = random_range(150, 1300);
    rho[1]   = (modulation >= 2) ? sat(rho[0] * random_range(250, 300) / 100, 1, 3600) : 0;
    rho[2]   = (modulation == 3) ? sat(rho[0] * random_range(480, 560) / 100, 1, 4000) : 0;
    phi[0]   = 0;
    phi[1]   = (modulation >= 2) ? random_range(-3000, 3000) : 0;
    phi[2]   = (modulation == 3) ? random_range(-3000, 3000) : 0;
    if (style == 4) begin
      phi[1] = random_range(-4600, 4600);
      phi[2] = (modulation == 3) ? random_range(-4600, 4600) : 0;
    end
    phase    = $itor(random_range(0, 65535)) * 2.0 * 3.14159265358979 / 65536.0;
    f20      = random_range(-8000, 8000);
    step     = $itor(f20) * 2.0 * 3.14159265358979 / 1048576.0;
    noise    = $itor(random_range(0, (style == 4) ? 40 : 120));
    scale    = (style == 2) ? 3.0 : 1.0;

    burst_params[burst]           = '0;
    burst_params[burst].terminal  = 9'(terminal);
    burst_params[burst].carrier   = 3'($urandom_range(7));
    burst_params[burst].modcod    = 4'((modulation << 2) | int'($urandom_range(3)));
    burst_params[burst].answer    = 1'($urandom_range(1));
    burst_params[burst].length    = 11'(length);
    burst_params[burst].base      = (burst == 0) ? 11'($urandom_range(2047))
                                  : burst_params[burst-1].base + burst_params[burst-1].length;
    burst_params[burst].f20       = 20'(f20 + random_range(-200, 200));
    burst_params[burst].theta0    = 20'(int'(phase * 1048576.0 / (2.0 * 3.14159265358979))
                                       + random_range(-9000, 9000));
    burst_params[burst].rho0      = 13'(rho[0]);
    burst_params[burst].rho1      = 13'(rho[1]);
    burst_params[burst].rho2      = 13'(rho[2]);
    burst_params[burst].phi1      = 16'(phi[1]);
    burst_params[burst].phi2      = 16'(phi[2]);
    burst_params[burst].llr_shift = 5'($urandom_range(31));
    burst_params[burst].amp_shift = 3'($urandom_range(7));
    burst_params[burst].pd_shift  = (style == 3) ? 5'($urandom_range(31))
                                                 : 5'(sat(2 * $clog2(rho[0] + 1) - 13, 0, 31));

    // Taps near identity, or anything at all
    taps = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int tap = 0; tap < 7; tap++) begin
      if (style != 2) begin
        taps[24*tap +: 12]    = 12'(random_range(-90, 90));
        taps[24*tap+12 +: 12] = 12'(random_range(-90, 90));
      end
    end
    if (style != 2) begin
      taps[24*CENTRE +: 12] = 12'(random_range(900, 1100));
    end
    burst_taps[burst] = taps;

    for (int k = 0; k < length; k++) begin
      if (style == 1) begin
        symbol_i[burst][k] = random_range(-2048, 2047);
        symbol_q[burst][k] = random_range(-2048, 2047);
      end else begin
        ring  = random_range(0, rings_of(modulation) - 1);
        point = random_range(0, points_of(modulation, ring) - 1);
        angle = int'(POINT_ANGLE[modulation * 96 + ring * 32 + point]) + phi[ring];
        symbol_i[burst][k] = sat(int'(scale * $itor(rho[ring])
                                      * $cos($itor(angle) * 2.0 * 3.14159265358979 / 65536.0 + phase)
                                      + noise * ($itor(random_range(-1000, 1000)) / 1000.0)),
                                 -2048, 2047);
        symbol_q[burst][k] = sat(int'(scale * $itor(rho[ring])
                                      * $sin($itor(angle) * 2.0 * 3.14159265358979 / 65536.0 + phase)
                                      + noise * ($itor(random_range(-1000, 1000)) / 1000.0)),
                                 -2048, 2047);
      end
      phase = phase + step;
    end
  endtask

  // Section 5.2
  task automatic model_equalizer(int burst);
    int length;
    int sum_i;
    int sum_q;
    int tap_i;
    int tap_q;
    int k;
    length = int'(burst_params[burst].length);
    for (int m = 0; m < length; m++) begin
      sum_i = 0;
      sum_q = 0;
      for (int tap = 0; tap < N_TAPS; tap++) begin
        k = m + CENTRE - tap;
        if (k >= 0 && k < length) begin
          tap_i = signed_field(longint'(burst_taps[burst] >> (24 * tap)), 12);
          tap_q = signed_field(longint'(burst_taps[burst] >> (24 * tap + 12)), 12);
          sum_i = sum_i + tap_i * symbol_i[burst][k] - tap_q * symbol_q[burst][k];
          sum_q = sum_q + tap_i * symbol_q[burst][k] + tap_q * symbol_i[burst][k];
        end
      end
      expect_eq_i[burst][m] = sat(sum_i >>> 10, -2048, 2047);
      expect_eq_q[burst][m] = sat(sum_q >>> 10, -2048, 2047);
    end
  endtask

  // Section 5.5
  task automatic model_points(int burst);
    int modulation;
    int rho;
    int phi;
    int index;
    modulation = int'(burst_params[burst].modcod[3:2]);
    for (int ring = 0; ring < 3; ring++) begin
      rho = (ring == 0) ? int'(burst_params[burst].rho0)
          : (ring == 1) ? int'(burst_params[burst].rho1) : int'(burst_params[burst].rho2);
      phi = (ring == 0) ? 0 : (ring == 1) ? int'(burst_params[burst].phi1)
                                          : int'(burst_params[burst].phi2);
      for (int point = 0; point < 16; point++) begin
        index = ((int'(POINT_ANGLE[modulation * 96 + ring * 32 + point]) + phi) & 16'hFFFF) >> 7;
        point_i[burst][ring][point] = (rho * cos_table[index]) >>> 11;
        point_q[burst][ring][point] = (rho * sin_table[index]) >>> 11;
      end
    end
  endtask

  // Section 5.4
  function automatic int sector_of(int modulation, int ring, int y_i, int y_q);
    int u;
    int v;
    int quadrant;
    int band;
    int count;
    u = absolute(y_i);
    v = absolute(y_q);
    quadrant = (y_q < 0) ? ((y_i < 0) ? 2 : 3) : ((y_i < 0) ? 1 : 0);
    if (ring == 0 && modulation != 1) begin
      return quadrant;
    end
    if (ring == 0) begin
      band  = int'(128 * v >= 53 * u) + int'(53 * v >= 128 * u);
      count = 8;
    end else if (ring == 1) begin
      band  = int'(128 * v >= 74 * u) + int'(74 * v >= 128 * u);
      count = 12;
    end else begin
      band  = int'(128 * v >= 25 * u) + int'(128 * v >= 86 * u)
            + int'(86 * v >= 128 * u) + int'(25 * v >= 128 * u);
      count = 16;
    end
    if (count == 12) begin
      case (quadrant)
        0: return band;
        1: return 5 - band;
        2: return 6 + band;
        default: return 11 - band;
      endcase
    end
    case (quadrant)
      0: return band;
      1: return count / 2 - band;
      2: return count / 2 + band;
      default: return (count - band) % count;
    endcase
  endfunction

  // Section 5.3
  task automatic model_tracker(int burst);
    int length;
    int modulation;
    int theta;
    int integral;
    int correction [MAX_LENGTH_TB];
    int index;
    int y_i;
    int y_q;
    int u;
    int v;
    int amplitude;
    int threshold [2];
    int ring;
    int phi;
    int z_i;
    int z_q;
    int sector;
    int error;
    int scaled;
    length     = int'(burst_params[burst].length);
    modulation = int'(burst_params[burst].modcod[3:2]);
    threshold[0] = ((int'(burst_params[burst].rho0) + int'(burst_params[burst].rho1)) * 17) >> 5;
    threshold[1] = ((int'(burst_params[burst].rho1) + int'(burst_params[burst].rho2)) * 17) >> 5;
    theta    = int'(burst_params[burst].theta0);
    integral = 0;
    for (int m = 0; m < length; m++) begin
      index = theta >> 11;
      y_i = sat((expect_eq_i[burst][m] * cos_table[index] + expect_eq_q[burst][m] * sin_table[index]) >>> 11,
                -2048, 2047);
      y_q = sat((expect_eq_q[burst][m] * cos_table[index] - expect_eq_i[burst][m] * sin_table[index]) >>> 11,
                -2048, 2047);
      expect_tr_i[burst][m] = y_i;
      expect_tr_q[burst][m] = y_q;
      u = absolute(y_i);
      v = absolute(y_q);
      amplitude = ((u > v) ? u : v) + (((u > v) ? v : u) >> 1);
      ring = 0;
      for (int boundary = 0; boundary < rings_of(modulation) - 1; boundary++) begin
        ring = ring + int'(amplitude >= threshold[boundary]);
      end
      phi = (ring == 0) ? 0 : (ring == 1) ? int'(burst_params[burst].phi1)
                                          : int'(burst_params[burst].phi2);
      index = ((theta + 16 * phi) & 32'hFFFFF) >> 11;
      z_i = sat((expect_eq_i[burst][m] * cos_table[index] + expect_eq_q[burst][m] * sin_table[index]) >>> 11,
                -2048, 2047);
      z_q = sat((expect_eq_q[burst][m] * cos_table[index] - expect_eq_i[burst][m] * sin_table[index]) >>> 11,
                -2048, 2047);
      sector = sector_of(modulation, ring, z_i, z_q);
      expect_ring[burst][m]   = ring;
      expect_sector[burst][m] = sector;
      error  = sat((y_q * point_i[burst][ring][sector] - y_i * point_q[burst][ring][sector])
                   >>> int'(burst_params[burst].pd_shift), -2048, 2047);
      scaled = 16 * error;
      integral = integral + (scaled >>> test_ki);
      correction[m] = (scaled >>> test_kp) + integral;
      theta = (theta + int'(burst_params[burst].f20) + ((m >= 3) ? correction[m-3] : 0)) & 32'hFFFFF;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sources
  // ---------------------------------------------------------------------------

  int cycle;
  int next_param;
  int read_burst;
  int read_symbol;
  int tap_burst;
  int tap_wait;
  int build_wait;
  int room_hold;
  bit read_stall;

  logic signed [12:0] table_i [2][3][16];
  logic signed [12:0] table_q [2][3][16];

  assign params_valid = (next_param < bursts) && (cycle >= burst_ready[next_param]);
  assign params       = burst_params[(next_param < bursts) ? next_param : 0];
  assign rd_valid     = (read_burst < bursts) && !read_stall;
  assign rd_data      = (read_burst < bursts)
                      ? {12'(symbol_i[read_burst][read_symbol]), 12'(symbol_q[read_burst][read_symbol])}
                      : '0;
  assign pt_di        = table_i[pt_bank][pt_ring][pt_sector];
  assign pt_dq        = table_q[pt_bank][pt_ring][pt_sector];
  assign kp           = 5'(test_kp);
  assign ki           = 5'(test_ki);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (params_pop) begin
        if (!params_valid) begin
          $display("ERROR: parameter pop with none valid");
          errors++;
        end
        next_param <= next_param + 1;
      end
      if (rd_pop) begin
        if (!rd_valid || !out_room) begin
          $display("ERROR: buffer pop without data or room");
          errors++;
        end
        if (read_symbol + 1 == int'(burst_params[read_burst].length)) begin
          read_burst  <= read_burst + 1;
          read_symbol <= 0;
        end else begin
          read_symbol <= read_symbol + 1;
        end
      end
      read_stall <= !directed_back_to_back && ($urandom_range(99) < 3);

      // Output room
      if (room_hold > 0) begin
        room_hold <= room_hold - 1;
      end else begin
        out_room  <= directed_back_to_back || ($urandom_range(99) < room_percent);
        room_hold <= random_range(0, 12);
      end

      // Context tap reads
      tap_valid <= 1'b0;
      if (tap_read_req && !tap_valid) begin
        if (tap_wait == 0) begin
          if (tap_terminal != burst_params[tap_burst].terminal) begin
            $display("ERROR: tap read for terminal %0d, expected %0d", tap_terminal,
                     burst_params[tap_burst].terminal);
            errors++;
          end
          tap_valid <= 1'b1;
          tap_data  <= burst_taps[tap_burst];
          tap_burst <= tap_burst + 1;
          tap_wait  <= directed_back_to_back ? 1 : random_range(1, 30);
        end else begin
          tap_wait <= tap_wait - 1;
        end
      end

      // Point table builds, written at the end of the build
      build_done <= 1'b0;
      if (build_req && !build_done) begin
        if (build_wait == 0) begin
          for (int burst = 0; burst < bursts; burst++) begin
            if (burst_params[burst] == build_params) begin
              for (int ring = 0; ring < 3; ring++) begin
                for (int point = 0; point < 16; point++) begin
                  table_i[build_bank][ring][point] <= 13'(point_i[burst][ring][point]);
                  table_q[build_bank][ring][point] <= 13'(point_q[burst][ring][point]);
                end
              end
            end
          end
          build_done <= 1'b1;
          build_wait <= random_range(1, 100);
        end else begin
          build_wait <= build_wait - 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int eq_burst;
  int eq_symbol;
  int tr_burst;
  int tr_symbol;
  int releases;
  int last_eq_cycle;
  int eq_gap_worst;

  always @(posedge clk) begin
    if (rst_n && eq_valid) begin
      if (eq_burst >= bursts) begin
        $display("ERROR: equalizer output beyond the last burst");
        errors++;
      end else begin
        if ((int'(eq_i) != expect_eq_i[eq_burst][eq_symbol])
            || (int'(eq_q) != expect_eq_q[eq_burst][eq_symbol])
            || (int'(eq_index) != eq_symbol)
            || (eq_first != (eq_symbol == 0))
            || (eq_last != (eq_symbol + 1 == int'(burst_params[eq_burst].length)))
            || (eq_first && (eq_params != burst_params[eq_burst]))) begin
          $display("ERROR: burst %0d equalizer symbol %0d: (%0d, %0d) index %0d first %0d last %0d, expected (%0d, %0d)",
                   eq_burst, eq_symbol, eq_i, eq_q, eq_index, eq_first, eq_last,
                   expect_eq_i[eq_burst][eq_symbol], expect_eq_q[eq_burst][eq_symbol]);
          errors++;
        end
        if (cycle - last_eq_cycle < 2) begin
          $display("ERROR: equalizer outputs one cycle apart");
          errors++;
        end
        if (directed_back_to_back && (eq_burst > 0) && (cycle - last_eq_cycle > eq_gap_worst)) begin
          eq_gap_worst <= cycle - last_eq_cycle;
        end
        last_eq_cycle <= cycle;
        if (eq_symbol + 1 == int'(burst_params[eq_burst].length)) begin
          eq_burst  <= eq_burst + 1;
          eq_symbol <= 0;
        end else begin
          eq_symbol <= eq_symbol + 1;
        end
      end
    end

    if (rst_n && tr_valid) begin
      if (tr_burst >= bursts) begin
        $display("ERROR: tracker output beyond the last burst");
        errors++;
      end else begin
        if ((int'(tr_i) != expect_tr_i[tr_burst][tr_symbol])
            || (int'(tr_q) != expect_tr_q[tr_burst][tr_symbol])
            || (int'(tr_index) != tr_symbol)
            || (tr_first != (tr_symbol == 0))
            || (tr_last != (tr_symbol + 1 == int'(burst_params[tr_burst].length)))
            || (tr_bank != 1'(tr_burst + 1))
            || (tr_params != burst_params[tr_burst])) begin
          $display("ERROR: burst %0d tracker symbol %0d: (%0d, %0d) index %0d first %0d last %0d bank %0d, expected (%0d, %0d)",
                   tr_burst, tr_symbol, tr_i, tr_q, tr_index, tr_first, tr_last, tr_bank,
                   expect_tr_i[tr_burst][tr_symbol], expect_tr_q[tr_burst][tr_symbol]);
          errors++;
        end
        // Point lookup as the symbol leaves
        if ((int'(pt_ring) != expect_ring[tr_burst][tr_symbol])
            || (int'(pt_sector) != expect_sector[tr_burst][tr_symbol])) begin
          $display("ERROR: burst %0d tracker symbol %0d: ring %0d sector %0d, expected ring %0d sector %0d",
                   tr_burst, tr_symbol, pt_ring, pt_sector, expect_ring[tr_burst][tr_symbol],
                   expect_sector[tr_burst][tr_symbol]);
          errors++;
        end
        if (set_release != tr_last) begin
          $display("ERROR: release does not follow the last symbol");
          errors++;
        end
        if (tr_symbol + 1 == int'(burst_params[tr_burst].length)) begin
          tr_burst  <= tr_burst + 1;
          tr_symbol <= 0;
        end else begin
          tr_symbol <= tr_symbol + 1;
        end
      end
    end
    if (rst_n && set_release) begin
      releases <= releases + 1;
    end
    if (errors > 20) begin
      $display("UNIT FAIL: too many errors");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  task automatic run_test(int count, int style_mix, bit back_to_back, int room);
    int start;
    directed_back_to_back = back_to_back;
    room_percent = room;
    bursts = count;
    start  = cycle + 20;
    for (int burst = 0; burst < count; burst++) begin
      make_burst(burst, (style_mix < 0) ? random_range(0, 3) : style_mix);
      model_equalizer(burst);
      model_points(burst);
      model_tracker(burst);
      if (back_to_back) begin
        burst_ready[burst] = start;
      end else begin
        burst_ready[burst] = start + random_range(0, 400) * burst;
      end
    end

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    next_param  = 0;
    read_burst  = 0;
    read_symbol = 0;
    tap_burst   = 0;
    tap_wait    = 2;
    build_wait  = back_to_back ? 60 : random_range(1, 100);
    eq_burst    = 0;
    eq_symbol   = 0;
    tr_burst    = 0;
    tr_symbol   = 0;
    releases    = 0;
    eq_gap_worst = 0;
    last_eq_cycle = 0;
    read_stall  = 1'b0;
    out_room    = 1'b1;
    room_hold   = 0;
    tap_valid   = 1'b0;
    build_done  = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;

    while ((tr_burst < bursts) && (cycle < start + 400000)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (tr_burst != bursts) begin
      $display("ERROR: %0d of %0d bursts left the tracker", tr_burst, bursts);
      errors++;
    end
    if (releases != bursts) begin
      $display("ERROR: %0d releases for %0d bursts", releases, bursts);
      errors++;
    end
    if (eq_busy || tr_busy) begin
      $display("ERROR: busy after the last burst");
      errors++;
    end
    if (back_to_back && (eq_gap_worst != 2)) begin
      $display("ERROR: back-to-back bursts %0d cycles apart", eq_gap_worst);
      errors++;
    end
    $display("test: %0d bursts, style %0d, room %0d%%, kp %0d, ki %0d, cycle %0d, errors %0d",
             count, style_mix, room, test_kp, test_ki, cycle, errors);
  endtask

  initial begin
    errors = 0;
    cycle  = 0;
    rst_n  = 1'b0;
    for (int n = 0; n < 512; n++) begin
      cos_table[n] = round_away(2047.0 * $cos(2.0 * 3.14159265358979323846 * $itor(n) / 512.0));
      sin_table[n] = round_away(2047.0 * $sin(2.0 * 3.14159265358979323846 * $itor(n) / 512.0));
    end

    // Back to back at full rate, shortest bursts
    test_kp = 3;
    test_ki = 8;
    run_test(12, 0, 1'b1, 100);

    // Random bursts, pauses and gaps
    test_kp = random_range(0, 6);
    test_ki = random_range(4, 12);
    run_test(MAX_BURSTS, -1, 1'b0, 75);

    // Rings 1 and 2 turned by up to 25 degrees against ring 0
    test_kp = 6;
    test_ki = 12;
    run_test(16, 4, 1'b0, 80);

    // Saturating taps and symbols, extreme gains
    test_kp = 0;
    test_ki = 31;
    run_test(10, 2, 1'b0, 50);
    test_kp = 31;
    test_ki = 0;
    run_test(10, 3, 1'b0, 90);
    test_kp = random_range(0, 31);
    test_ki = random_range(0, 31);
    run_test(10, 1, 1'b0, 60);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
