// =============================================================================
// estimator_tb.sv : estimator unit testbench against a bit-exact model
// =============================================================================

module estimator_tb;

  import axm_pkg::*;

  localparam real PERIOD = 8.5106;

  // ---------------------------------------------------------------------------
  // DUT
  // ---------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          test_enable = 1'b0;
  logic          sym_valid = 1'b0;
  logic [23:0]   sym_data = '0;
  logic [9:0]    sym_index = '0;
  logic          sym_first = 1'b0;
  logic          sym_last = 1'b0;
  logic          burst_start = 1'b0;
  logic [8:0]    burst_terminal = '0;
  logic [2:0]    burst_carrier = '0;
  logic [10:0]   burst_base = '0;
  logic          burst_cancel = 1'b0;
  logic          snap_valid = 1'b0;
  logic [3:0]    snap_modcod = '0;
  logic          snap_answer = 1'b0;
  logic          set_available;
  logic          set_release = 1'b0;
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
  logic          params_pop = 1'b0;
  logic          busy;

  always #(PERIOD / 2.0) clk = !clk;

  estimator dut (.*);

  // ---------------------------------------------------------------------------
  // Bit-exact model
  // ---------------------------------------------------------------------------

  typedef struct {
    burst_params_t params;
    logic [15:0]   snr_da;
    logic [15:0]   snr_bl;
  } expected_t;

  localparam int ATAN_TABLE [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  function automatic longint magnitude_of(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int bit_length(longint value);
    int length = 0;
    while ((value >> length) != 0) begin
      length++;
    end
    return length;
  endfunction

  function automatic void vec(input longint x_in, input longint y_in, output int angle, output longint magnitude);
    longint span;
    longint x;
    longint y;
    longint next_x;
    int     shift;
    int     z;
    span  = (magnitude_of(x_in) > magnitude_of(y_in)) ? magnitude_of(x_in) : magnitude_of(y_in);
    shift = 0;
    while ((span >> shift) >= 16384) begin
      shift++;
    end
    x = x_in >>> shift;
    y = y_in >>> shift;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y      = y - (x >>> i);
        z      = z + ATAN_TABLE[i];
      end else begin
        next_x = x - (y >>> i);
        y      = y + (x >>> i);
        z      = z - ATAN_TABLE[i];
      end
      x = next_x;
    end
    angle     = z & 16'hFFFF;
    magnitude = x << shift;
  endfunction

  function automatic longint decibel(longint value);
    longint exponent;
    longint mantissa;
    if (value == 0) begin
      return 0;
    end
    exponent = bit_length(value) - 1;
    mantissa = ((value << 8) >> exponent) % 256;
    return ((256 * exponent + mantissa) * 771) >> 12;
  endfunction

  function automatic longint isqrt(longint value);
    longint root = 0;
    for (int b = 31; b >= 0; b--) begin
      longint trial = root | (64'sd1 <<< b);
      if (trial * trial <= value) begin
        root = trial;
      end
    end
    return root;
  endfunction

  function automatic int ring_count_of(logic [3:0] modcod);
    case (modcod[3:2])
      2'd2:    return 2;
      2'd3:    return 3;
      default: return 1;
    endcase
  endfunction

  function automatic int pilot_ring(logic [3:0] modcod, int slot);
    case (modcod[3:2])
      2'd2:    return slot % 2;
      2'd3:    return (slot == 3) ? 2 : slot;
      default: return 0;
    endcase
  endfunction

  // C(n) and S(n), rounded half away from zero
  function automatic longint table_value(input real value);
    real scaled = 2047.0 * value;
    return (scaled >= 0.0) ? longint'($floor(scaled + 0.5)) : -longint'($floor(-scaled + 0.5));
  endfunction

  function automatic longint table_cosine(input longint index);
    return table_value($cos(2.0 * 3.14159265358979323846 * real'(index) / 512.0));
  endfunction

  function automatic longint table_sine(input longint index);
    return table_value($sin(2.0 * 3.14159265358979323846 * real'(index) / 512.0));
  endfunction

  function automatic expected_t model(input int length, input logic [3:0] modcod, input logic [23:0] symbols [1024]);
    expected_t result;
    longint    i_value;
    longint    q_value;
    longint    pair_re [8] = '{default: 0};
    longint    pair_im [8] = '{default: 0};
    longint    energy = 0;
    longint    lag_re [3] = '{0, 0, 0};
    longint    lag_im [3] = '{0, 0, 0};
    longint    lag_n [3] = '{0, 0, 0};
    longint    cross_re [3] = '{0, 0, 0};
    longint    cross_im [3] = '{0, 0, 0};
    longint    pilot_re [$];
    longint    pilot_im [$];
    longint    delta_re = 0;
    longint    delta_im = 0;
    longint    moment2 = 0;
    longint    moment4 = 0;
    longint    sign_i;
    longint    sign_q;
    longint    power;
    longint    f20;
    longint    uw_re = 0;
    longint    uw_im = 0;
    longint    index;
    longint    sum_re;
    longint    sum_im;
    longint    x_value;
    longint    y_value;
    longint    root;
    longint    signal;
    longint    noise;
    longint    magnitude;
    longint    kurtosis;
    longint    rho [3];
    longint    phase [3];
    longint    pilots;
    longint    data_count;
    int        angle;
    int        u_angle;
    int        rings;
    int        quadrant;
    int        amp_shift;
    longint    llr_shift;
    longint    pd_shift;

    for (int k = 0; k < length; k++) begin
      i_value = longint'($signed(symbols[k][23:12]));
      q_value = longint'($signed(symbols[k][11:0]));
      if (k < 16) begin
        quadrant = (32'h6C8E_B517 >> (2 * k)) & 3;
        sign_i   = (quadrant == 0 || quadrant == 3) ? 1 : -1;
        sign_q   = (quadrant == 0 || quadrant == 1) ? 1 : -1;
        pair_re[k / 2] += i_value * sign_i + q_value * sign_q;
        pair_im[k / 2] += q_value * sign_i - i_value * sign_q;
        energy += i_value * i_value + q_value * q_value;
      end else if (k % 8 == 7) begin
        int j = (k - 23) / 8;
        int r = pilot_ring(modcod, j % 4);
        longint re;
        longint im;
        pilot_re.push_back(i_value + q_value);
        pilot_im.push_back(q_value - i_value);
        if (j >= 4) begin
          re = pilot_re[j] * pilot_re[j-4] + pilot_im[j] * pilot_im[j-4];
          im = pilot_im[j] * pilot_re[j-4] - pilot_re[j] * pilot_im[j-4];
          delta_re += re;
          delta_im += im;
          if (r < 2) begin
            lag_re[r] += re;
            lag_im[r] += im;
            lag_n[r]  += 1;
          end
        end
        if (modcod[3] && r == 1) begin
          cross_re[1] += pilot_re[j] * pilot_re[j-1] + pilot_im[j] * pilot_im[j-1];
          cross_im[1] += pilot_im[j] * pilot_re[j-1] - pilot_re[j] * pilot_im[j-1];
        end
        if (modcod[3:2] == 2'd3 && j % 4 == 3) begin
          lag_re[2]   += pilot_re[j] * pilot_re[j-1] + pilot_im[j] * pilot_im[j-1];
          lag_im[2]   += pilot_im[j] * pilot_re[j-1] - pilot_re[j] * pilot_im[j-1];
          lag_n[2]    += 1;
          sum_re       = pilot_re[j] + pilot_re[j-1];
          sum_im       = pilot_im[j] + pilot_im[j-1];
          cross_re[2] += sum_re * pilot_re[j-3] + sum_im * pilot_im[j-3];
          cross_im[2] += sum_im * pilot_re[j-3] - sum_re * pilot_im[j-3];
        end
      end else begin
        power    = (i_value * i_value + q_value * q_value) >> 8;
        moment2 += power;
        moment4 += power * power;
      end
    end

    rings = ring_count_of(modcod);

    vec(delta_re, delta_im, angle, magnitude);
    f20 = ((angle >= 32768) ? angle - 65536 : angle) >>> 1;

    // UW pairs turned back to k = 7.5
    for (int b = 0; b < 8; b++) begin
      index  = ((-(f20 * (2 * b - 7))) & 64'hF_FFFF) >> 11;
      uw_re += pair_re[b] * table_cosine(index) - pair_im[b] * table_sine(index);
      uw_im += pair_re[b] * table_sine(index) + pair_im[b] * table_cosine(index);
    end
    uw_re = uw_re >>> 11;
    uw_im = uw_im >>> 11;
    vec(uw_re, uw_im, u_angle, magnitude);

    for (int r = 0; r < 3; r++) begin
      rho[r]   = 0;
      phase[r] = 0;
      if (r < rings) begin
        vec(lag_re[r], lag_im[r], angle, magnitude);
        rho[r] = isqrt(((magnitude * 19898) >> 16) / lag_n[r]);
      end
      if (r > 0 && r < rings) begin
        vec(cross_re[r], cross_im[r], angle, magnitude);
        phase[r] = angle - ((f20 * ((r == 1) ? 8 : 20)) >>> 4);
      end
    end

    signal = uw_re * uw_re + uw_im * uw_im;
    noise  = 32 * energy - signal;
    noise  = (noise < 1) ? 1 : noise;

    pilots     = (length - 16) / 8;
    data_count = length - 16 - pilots;
    case (modcod[3:2])
      2'd2:    kurtosis = 85141;
      2'd3:    kurtosis = 111709;
      default: kurtosis = 65536;
    endcase
    x_value = 2 * moment2 * moment2 - data_count * moment4;
    y_value = (x_value <= 0) ? 0 : ((x_value >>> 12) * kurtosis) >> 4;
    root    = isqrt(y_value);

    amp_shift = bit_length(rho[rings-1]) - 6;
    amp_shift = (amp_shift < 0) ? 0 : amp_shift;
    llr_shift = (bit_length(noise) - 1) - 10 - 2 * amp_shift;
    llr_shift = (llr_shift < 0) ? 0 : ((llr_shift > 31) ? 31 : llr_shift);
    pd_shift  = 2 * bit_length(rho[0]) - 13;
    pd_shift  = (pd_shift < 0) ? 0 : pd_shift;

    result.params.modcod    = modcod;
    result.params.length    = 11'(length);
    result.params.f20       = 20'(f20);
    result.params.theta0    = 20'((longint'(u_angle) << 4) - ((15 * f20) >>> 1));
    result.params.rho0      = 13'(rho[0]);
    result.params.rho1      = 13'(rho[1]);
    result.params.rho2      = 13'(rho[2]);
    result.params.phi1      = 16'(phase[1]);
    result.params.phi2      = 16'(phase[2]);
    result.params.llr_shift = 5'(llr_shift);
    result.params.amp_shift = 3'(amp_shift);
    result.params.pd_shift  = 5'(pd_shift);
    result.snr_da           = 16'(decibel(signal) - decibel(noise));
    result.snr_bl           = 16'(decibel(root) - decibel(((moment2 - root) < 1) ? 1 : moment2 - root));
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Symbol source
  // ---------------------------------------------------------------------------

  localparam real PI = 3.14159265358979;

  function automatic real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  function automatic real gaussian();
    real u1 = uniform() + 1.0e-12;
    real u2 = uniform();
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  function automatic logic [11:0] clamp12(real value);
    int rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 2047) rounded = 2047;
    if (rounded < -2048) rounded = -2048;
    return 12'(rounded);
  endfunction

  // Nominal point m of ring r: radius ratio and angle in degrees
  function automatic void data_point(input logic [3:0] modcod, output real ratio, output real degrees);
    int pick;
    case (modcod[3:2])
      2'd0: begin
        ratio   = 1.0;
        degrees = 45.0 + 90.0 * ($urandom % 4);
      end
      2'd1: begin
        ratio   = 1.0;
        degrees = 45.0 * ($urandom % 8);
      end
      2'd2: begin
        pick = $urandom % 16;
        ratio   = (pick < 4) ? 1.0 : 2.75;
        degrees = (pick < 4) ? 45.0 + 90.0 * pick : 15.0 + 30.0 * (pick - 4);
      end
      default: begin
        pick = $urandom % 32;
        if (pick < 4) begin
          ratio   = 1.0;
          degrees = 45.0 + 90.0 * pick;
        end else if (pick < 16) begin
          ratio   = 2.84;
          degrees = 15.0 + 30.0 * (pick - 4);
        end else begin
          ratio   = 5.27;
          degrees = 22.5 * (pick - 16);
        end
      end
    endcase
  endfunction

  function automatic real pilot_ratio(logic [3:0] modcod, int ring);
    if (ring == 0) return 1.0;
    if (modcod[3:2] == 2'd2) return 2.75;
    return (ring == 1) ? 2.84 : 5.27;
  endfunction

  function automatic real outer_ratio(logic [3:0] modcod);
    case (modcod[3:2])
      2'd2:    return 2.75;
      2'd3:    return 5.27;
      default: return 1.0;
    endcase
  endfunction

  bit  force_frequency = 1'b0;
  real forced_frequency = 0.0;

  // kind: 0 random channel, 1 all zero, 2 full-scale negative, 3 saturating
  task automatic make_burst(input int length, input logic [3:0] modcod, input int kind,
                            output logic [23:0] symbols [1024]);
    real amplitude;
    real frequency;
    real phase;
    real sigma;
    real ratio;
    real degrees;
    real angle;
    amplitude = (600.0 + 800.0 * uniform()) / outer_ratio(modcod);
    if (kind == 3) begin
      amplitude = (1500.0 + 1500.0 * uniform()) / outer_ratio(modcod) * 2.0;
    end else if ($urandom % 8 == 0) begin
      amplitude = 5.0 + 200.0 * uniform();
    end
    frequency = force_frequency ? forced_frequency : (uniform() - 0.5) * 2.0 / 64.0;
    phase     = 2.0 * PI * uniform();
    sigma     = amplitude * (0.01 + 0.4 * uniform());
    if ($urandom % 6 == 0) begin
      sigma = 0.0;
    end
    for (int k = 0; k < length; k++) begin
      if (k < 16) begin
        ratio   = 1.0;
        degrees = 45.0 + 90.0 * ((32'h6C8E_B517 >> (2 * k)) & 3);
      end else if (k % 8 == 7) begin
        ratio   = pilot_ratio(modcod, pilot_ring(modcod, ((k - 23) / 8) % 4));
        degrees = 45.0;
      end else begin
        data_point(modcod, ratio, degrees);
      end
      angle = degrees * PI / 180.0 + phase + 2.0 * PI * frequency * k;
      symbols[k] = {clamp12(amplitude * ratio * $cos(angle) + sigma * gaussian()),
                    clamp12(amplitude * ratio * $sin(angle) + sigma * gaussian())};
      if (kind == 1) begin
        symbols[k] = '0;
      end else if (kind == 2) begin
        symbols[k] = {12'h800, 12'h800};
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  int        cycle = 0;
  int        errors = 0;
  int        finals = 0;
  int        pops = 0;
  int        reserved = 0;
  int        worst_latency = 0;
  expected_t fin_queue [$];
  expected_t pop_queue [$];
  int        last_cycles [$];
  int        release_times [$];
  bit        consumer_enabled = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic string describe(burst_params_t value, logic [15:0] da, logic [15:0] bl);
    return $sformatf("term %0d car %0d mc %0d ans %0d L %0d base %0d f20 %0d th %0d rho %0d/%0d/%0d phi %0d/%0d sh %0d/%0d/%0d snr %0d/%0d",
                     value.terminal, value.carrier, value.modcod, value.answer, value.length, value.base,
                     $signed(value.f20), value.theta0, value.rho0, value.rho1, value.rho2, value.phi1, value.phi2,
                     value.llr_shift, value.amp_shift, value.pd_shift, $signed(da), $signed(bl));
  endfunction

  // Final estimates
  always @(posedge clk) begin
    if (rst_n && fin_valid) begin
      expected_t expected;
      burst_params_t got;
      int latency;
      finals++;
      if (fin_queue.size() == 0) begin
        fail("fin_valid with no burst outstanding");
      end else begin
        expected = fin_queue.pop_front();
        latency  = cycle - last_cycles.pop_front();
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > 120) begin
          fail($sformatf("final estimates %0d cycles after the last symbol", latency));
        end
        got          = expected.params;
        got.terminal = fin_terminal;
        got.carrier  = fin_carrier;
        got.modcod   = fin_modcod;
        got.answer   = fin_answer;
        got.f20      = fin_f20;
        got.rho0     = fin_rho0;
        got.rho1     = fin_rho1;
        got.rho2     = fin_rho2;
        got.length   = fin_length;
        if (got !== expected.params || fin_snr_da !== expected.snr_da || fin_snr_bl !== expected.snr_bl) begin
          fail($sformatf("fin mismatch\n  got      %s\n  expected %s", describe(got, fin_snr_da, fin_snr_bl),
                         describe(expected.params, expected.snr_da, expected.snr_bl)));
        end
      end
    end
  end

  // Back end: pops parameter sets and releases them later
  always @(negedge clk) begin
    params_pop  <= 1'b0;
    set_release <= 1'b0;
    if (rst_n) begin
      if (release_times.size() > 0 && release_times[0] <= cycle) begin
        void'(release_times.pop_front());
        set_release <= 1'b1;
      end
      if (consumer_enabled && params_valid && ($urandom % 3 == 0)) begin
        params_pop <= 1'b1;
        release_times.push_back(((release_times.size() > 0) ? release_times[$] : cycle) + 1 + ($urandom % 150));
      end
    end
  end

  expected_t popped;

  always @(posedge clk) begin
    if (rst_n) begin
      if (params_pop) begin
        pops++;
        if (!params_valid) begin
          fail("pop with params_valid low");
        end else if (pop_queue.size() == 0) begin
          fail("parameter set with no burst outstanding");
        end else begin
          popped = pop_queue.pop_front();
          if (params !== popped.params) begin
            fail($sformatf("params mismatch\n  got      %s\n  expected %s", describe(params, 0, 0),
                           describe(popped.params, popped.snr_da, popped.snr_bl)));
          end
        end
      end
      reserved <= reserved + int'(burst_start) - int'(burst_cancel) - int'(set_release);
      if (set_available !== (reserved < 16)) begin
        fail($sformatf("set_available %0b with %0d sets reserved", set_available, reserved));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Burst driver
  // ---------------------------------------------------------------------------

  logic [23:0] symbols [1024];

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      sym_valid    = 1'b0;
      sym_first    = 1'b0;
      sym_last     = 1'b0;
      burst_start  = 1'b0;
      burst_cancel = 1'b0;
      snap_valid   = 1'b0;
    end
  endtask

  // Sends one burst; cancel_at >= 0 stops it before that symbol, with a
  // cancel pulse unless held_open, and then the next burst must restart.
  task automatic send_burst(input int length, input logic [3:0] modcod, input int kind, input int gap_rate,
                            input int snap_delay, input int cancel_at, input bit held_open, input bit restart_pending);
    expected_t   expected;
    logic [8:0]  terminal = 9'($urandom);
    logic [2:0]  carrier = 3'($urandom);
    logic [10:0] base = 11'($urandom);
    logic        answer = 1'($urandom);
    int          since_start = 0;
    int          k = 0;

    make_burst(length, modcod, kind, symbols);
    while (!set_available) begin
      idle(1);
    end

    while (k < length) begin
      @(negedge clk);
      burst_cancel = (k == 0) && restart_pending;
      burst_start  = 1'b0;
      sym_first    = 1'b0;
      sym_last     = 1'b0;
      snap_valid   = (since_start == snap_delay);
      snap_modcod  = modcod;
      snap_answer  = answer;
      if (cancel_at >= 0 && k == cancel_at) begin
        sym_valid    = 1'b0;
        burst_cancel = !held_open;
        return;
      end
      if (k > 0 && gap_rate > 0 && ($urandom % gap_rate == 0)) begin
        sym_valid = 1'b0;
      end else begin
        sym_valid      = 1'b1;
        sym_data       = symbols[k];
        sym_index      = 10'(k);
        sym_first      = (k == 0);
        sym_last       = (k == length - 1);
        burst_start    = (k == 0);
        burst_terminal = (k == 0) ? terminal : 9'($urandom);
        burst_carrier  = (k == 0) ? carrier : 3'($urandom);
        burst_base     = (k == 0) ? base : 11'($urandom);
        k++;
      end
      since_start++;
    end

    expected = model(length, modcod, symbols);
    expected.params.terminal = terminal;
    expected.params.carrier  = carrier;
    expected.params.answer   = answer;
    expected.params.base     = base;
    fin_queue.push_back(expected);
    pop_queue.push_back(expected);
    last_cycles.push_back(cycle);
  endtask

  function automatic int random_length();
    case ($urandom % 4)
      0:       return 64 + ($urandom % 16);
      1:       return 64 + ($urandom % 961);
      2:       return 1024 - ($urandom % 16);
      default: return 64 + ($urandom % 200);
    endcase
  endfunction

  localparam real OFFSETS [6] = '{-0.012, -0.0061, -0.002, 0.002, 0.0078, 0.012};
  localparam int  PILOT_LENGTHS [5] = '{64, 72, 80, 70, 1024};

  initial begin
    int cancel_at;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Corner bursts of each modulation
    for (int m = 0; m < 16; m++) begin
      send_burst(64, 4'(m), 0, 0, 1 + m, -1, 1'b0, 1'b0);
      send_burst(1024, 4'(m), m % 4, 0, 20, -1, 1'b0, 1'b0);
      idle($urandom % 3);
    end
    for (int kind = 1; kind < 4; kind++) begin
      for (int m = 0; m < 4; m++) begin
        send_burst(71 + m, 4'(4 * m), kind, 0, 5, -1, 1'b0, 1'b0);
      end
    end
    send_burst(72, 4'd12, 0, 0, 2, -1, 1'b0, 1'b0);
    send_burst(79, 4'd13, 0, 0, 3, -1, 1'b0, 1'b0);
    send_burst(80, 4'd14, 0, 0, 4, -1, 1'b0, 1'b0);

    // Offsets of both signs up to the specified 0.012 cycles a symbol.
    // Lengths 64 and 1,024 end on a pilot, 72 on a 32APSK ring-2 pilot whose
    // pair is left open, 80 on the pilot that closes it, 70 on data.
    force_frequency = 1'b1;
    foreach (OFFSETS[f]) begin
      forced_frequency = OFFSETS[f];
      for (int m = 0; m < 4; m++) begin
        foreach (PILOT_LENGTHS[n]) begin
          send_burst(PILOT_LENGTHS[n], 4'(4 * m + f % 4), 0, 0, 1 + n, -1, 1'b0, 1'b0);
        end
      end
    end

    // Back-to-back 32APSK bursts at the shortest length, two in
    // finalization at once
    forced_frequency = -0.007;
    for (int b = 0; b < 6; b++) begin
      send_burst(64, 4'(12 + b % 4), 0, 0, 1, -1, 1'b0, 1'b0);
    end
    force_frequency = 1'b0;

    // Back-to-back shortest bursts
    for (int b = 0; b < 24; b++) begin
      send_burst(64, 4'($urandom), (b % 7 == 3) ? 3 : 0, 0, 1 + ($urandom % 20), -1, 1'b0, 1'b0);
    end
    idle(200);

    // Cancels: plain abort and restart
    send_burst(300, 4'd9, 0, 0, 7, 120, 1'b0, 1'b0);
    idle(1);
    send_burst(64, 4'd3, 0, 0, 1, -1, 1'b0, 1'b0);
    send_burst(500, 4'd14, 0, 0, 10, 40, 1'b1, 1'b0);
    send_burst(64, 4'd15, 0, 0, 6, -1, 1'b0, 1'b1);
    send_burst(64, 4'd6, 0, 0, 1, -1, 1'b0, 1'b0);
    send_burst(64, 4'd11, 0, 0, 3, 63, 1'b1, 1'b0);
    send_burst(100, 4'd0, 0, 0, 2, -1, 1'b0, 1'b1);
    send_burst(64, 4'd10, 0, 0, 2, 30, 1'b0, 1'b0);
    send_burst(64, 4'd5, 0, 0, 2, -1, 1'b0, 1'b0);

    // Full parameter store
    consumer_enabled = 1'b0;
    idle(300);
    for (int b = 0; b < 18; b++) begin
      if (!set_available) begin
        break;
      end
      send_burst(64, 4'($urandom), 0, 0, 1, -1, 1'b0, 1'b0);
    end
    idle(400);
    if (set_available || !params_valid) begin
      fail("parameter store should be full");
    end
    consumer_enabled = 1'b1;

    // Random traffic
    for (int b = 0; b < 160; b++) begin
      cancel_at = ($urandom % 12 == 0) ? 23 + ($urandom % 41) : -1;
      send_burst(random_length(), 4'($urandom), ($urandom % 20 == 0) ? 3 : 0, ($urandom % 3 == 0) ? 2 + ($urandom % 6) : 0,
                 1 + ($urandom % 20), cancel_at, 1'b0, 1'b0);
      if ($urandom % 2 == 0) begin
        idle($urandom % 40);
      end
    end

    idle(300);
    while (fin_queue.size() > 0 || pop_queue.size() > 0) begin
      idle(10);
    end
    idle(200);
    if (busy) begin
      fail("busy after the last burst");
    end
    if (reserved != 0 || !set_available) begin
      fail($sformatf("%0d sets still reserved", reserved));
    end

    $display("bursts finalized %0d, sets popped %0d, worst latency %0d cycles", finals, pops, worst_latency);
    if (errors == 0 && finals > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 2000000);
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
