// =============================================================================
// axm_model_pkg.sv : bit-exact burst-level reference model
// =============================================================================

package axm_model_pkg;

  import axm_pkg::*;
  import axm_tables_pkg::*;

  // ===========================================================================
  // Arithmetic primitives
  // ===========================================================================

  function automatic longint sat(longint value, longint low, longint high);
    if (value < low)  return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint abs64(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int bitlen(longint value);
    int count = 0;
    while (value != 0) begin
      value = value >> 1;
      count++;
    end
    return count;
  endfunction

  function automatic int floor_log2(longint value);
    return bitlen(value) - 1;
  endfunction

  function automatic int cosine(int index);
    int n = index & 511;
    if (n <= 128) return  int'(COS_QUARTER[n]);
    if (n <= 256) return -int'(COS_QUARTER[256 - n]);
    if (n <= 384) return -int'(COS_QUARTER[n - 256]);
    return int'(COS_QUARTER[512 - n]);
  endfunction

  function automatic int sine(int index);
    return cosine(index - 128);
  endfunction

  // Vectoring: returns the 16-bit angle, magnitude through the argument
  function automatic int vectoring(longint x_in, longint y_in, output longint magnitude);
    longint largest = (abs64(x_in) > abs64(y_in)) ? abs64(x_in) : abs64(y_in);
    int     shift   = 0;
    longint x, y, x_step, y_step;
    int     z = 0;
    while ((largest >> shift) >= 64'sd16384) shift++;
    x = x_in >>> shift;
    y = y_in >>> shift;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      x_step = x >>> i;
      y_step = y >>> i;
      if (y >= 0) begin
        x = x + y_step;
        y = y - x_step;
        z = z + int'(ATAN[i]);
      end else begin
        x = x - y_step;
        y = y + x_step;
        z = z - int'(ATAN[i]);
      end
    end
    magnitude = x << shift;
    return z & 65535;
  endfunction

  // Decibels in 1/16 dB
  function automatic int decibel(longint value);
    int     exponent;
    longint mantissa;
    if (value <= 0) return 0;
    exponent = floor_log2(value);
    mantissa = ((value << 8) >> exponent) & 255;
    return int'(((256 * longint'(exponent) + mantissa) * 771) >> 12);
  endfunction

  function automatic longint isqrt(longint value);
    longint root = 0;
    longint bit_value = 64'sd1 << 62;
    longint rest = value;
    if (value <= 0) return 0;
    while (bit_value > rest) bit_value = bit_value >> 2;
    while (bit_value != 0) begin
      if (rest >= root + bit_value) begin
        rest = rest - (root + bit_value);
        root = (root >> 1) + bit_value;
      end else begin
        root = root >> 1;
      end
      bit_value = bit_value >> 2;
    end
    return root;
  endfunction

  function automatic int wrap16(longint value);
    return int'(value & 64'sh0000_0000_0000_FFFF);
  endfunction

  function automatic int wrap20(longint value);
    return int'(value & 64'sh0000_0000_000F_FFFF);
  endfunction

  function automatic int signed16(longint value);
    return int'(shortint'(value[15:0]));
  endfunction

  // ===========================================================================
  // Constellations
  // ===========================================================================

  function automatic int ring_count(int modulation);
    case (modulation)
      2:       return 2;
      3:       return 3;
      default: return 1;
    endcase
  endfunction

  function automatic int bits_per_symbol(int modulation);
    return modulation + 2;
  endfunction

  function automatic int ring_points(int modulation, int ring);
    if (modulation == 1) return 8;
    case (ring)
      0:       return 4;
      1:       return 12;
      default: return 16;
    endcase
  endfunction

  function automatic int pilot_ring(int modulation, int pilot);
    case (modulation)
      2:       return (pilot % 2 == 1) ? 1 : 0;
      3:       return (pilot % 4 == 0) ? 0 : (pilot % 4 == 1) ? 1 : 2;
      default: return 0;
    endcase
  endfunction

  function automatic int point_angle(int modulation, int ring, int point);
    return int'(POINT_ANGLE[modulation * 96 + ring * 32 + point]);
  endfunction

  function automatic int point_label(int modulation, int ring, int point);
    return int'(POINT_LABEL[modulation * 96 + ring * 32 + point]);
  endfunction

  function automatic longint kurtosis_factor(int modulation);
    case (modulation)
      2:       return longint'(QK_16APSK);
      3:       return longint'(QK_32APSK);
      default: return longint'(QK_PSK);
    endcase
  endfunction

  // Role of symbol k: 0 unique word, 1 pilot, 2 data
  function automatic int symbol_role(int index);
    if (index < UW_LENGTH) return 0;
    if (index % 8 == 7)    return 1;
    return 2;
  endfunction

  function automatic int uw_quadrant(int index);
    return int'(UW_PATTERN[2 * index +: 2]);
  endfunction

  // ===========================================================================
  // Burst and results
  // ===========================================================================

  class axm_burst;
    int terminal;
    int carrier;
    int modcod;
    int answer;
    int length;
    int sym_i [];
    int sym_q [];
    int label [];

    function new(int size = 0);
      length = size;
      sym_i  = new[size];
      sym_q  = new[size];
      label  = new[size];
    endfunction

    function int modulation();
      return (modcod >> 2) & 3;
    endfunction
  endclass

  class axm_estimate;
    int     modulation;
    int     rings;
    int     pilots;
    int     data_symbols;

    // accumulators; index 2 of the lag sums is G, index 0 of the cross sums unused
    longint pair_i [8], pair_q [8];
    longint t_sum;
    longint d_i, d_q;
    longint lag_i [3], lag_q [3];
    int     lag_count [3];
    longint cross_i [3], cross_q [3];
    longint m2, m4;

    // results
    int     f20;
    longint p_i, p_q;
    int     uw_phase;
    int     theta0;
    longint ring_magnitude [3];
    longint ring_power [3];
    int     cross_angle [3];
    int     rho [3];
    int     phi [3];
    longint signal_power;
    longint noise_power;
    longint blind_root;
    int     snr_da;
    int     snr_bl;
    int     amp_shift;
    int     llr_shift;
    int     pd_shift;
  endclass

  class axm_output;
    logic [31:0] llr  [$];
    logic [15:0] desc [$];
    int          llr_values [$];
    int          llr_symbol [$];
    longint      llr_best_one [$];
    longint      llr_best_zero [$];
    int          rot_i [];
    int          rot_q [];
    int          theta [];
    int          decided_ring [];
    int          decided_point [];
  endclass

  // ===========================================================================
  // Estimator
  // ===========================================================================

  // Parts of a * conj(b)
  function automatic longint conjugate_re(longint a_i, longint a_q, longint b_i, longint b_q);
    return a_i * b_i + a_q * b_q;
  endfunction

  function automatic longint conjugate_im(longint a_i, longint a_q, longint b_i, longint b_q);
    return a_q * b_i - a_i * b_q;
  endfunction

  function automatic axm_estimate estimate_burst(axm_burst burst);
    axm_estimate est = new();
    longint pilot_i [$];
    longint pilot_q [$];
    longint i_value, q_value, zi, zq, power, magnitude;
    longint x_moment, y_moment, d_offset, lag_re, lag_im;
    int     sign_i, sign_q, quadrant, ring, pilot, index;

    est.modulation   = burst.modulation();
    est.rings        = ring_count(est.modulation);
    est.pilots       = (burst.length - 16) / 8;
    est.data_symbols = burst.length - 16 - est.pilots;
    est.t_sum = 0;
    est.d_i = 0; est.d_q = 0; est.m2 = 0; est.m4 = 0;
    for (int b = 0; b < 8; b++) begin
      est.pair_i[b] = 0; est.pair_q[b] = 0;
    end
    for (int r = 0; r < 3; r++) begin
      est.lag_i[r] = 0; est.lag_q[r] = 0; est.lag_count[r] = 0;
      est.cross_i[r] = 0; est.cross_q[r] = 0; est.cross_angle[r] = 0;
      est.rho[r] = 0; est.phi[r] = 0; est.ring_magnitude[r] = 0; est.ring_power[r] = 0;
    end

    // accumulation
    for (int k = 0; k < burst.length; k++) begin
      i_value = burst.sym_i[k];
      q_value = burst.sym_q[k];
      case (symbol_role(k))
        0: begin
          quadrant = uw_quadrant(k);
          sign_i = (quadrant == 1 || quadrant == 2) ? -1 : 1;
          sign_q = (quadrant >= 2) ? -1 : 1;
          est.pair_i[k / 2] += i_value * sign_i + q_value * sign_q;
          est.pair_q[k / 2] += q_value * sign_i - i_value * sign_q;
          est.t_sum += i_value * i_value + q_value * q_value;
        end
        1: begin
          pilot = (k - 23) / 8;
          ring  = pilot_ring(est.modulation, pilot);
          zi = i_value + q_value;
          zq = q_value - i_value;
          pilot_i.push_back(zi);
          pilot_q.push_back(zq);
          if (pilot >= 4) begin
            lag_re = conjugate_re(zi, zq, pilot_i[pilot - 4], pilot_q[pilot - 4]);
            lag_im = conjugate_im(zi, zq, pilot_i[pilot - 4], pilot_q[pilot - 4]);
            est.d_i += lag_re;
            est.d_q += lag_im;
            if (ring < 2) begin
              est.lag_i[ring] += lag_re;
              est.lag_q[ring] += lag_im;
              est.lag_count[ring]++;
            end
          end
          if (est.modulation >= 2 && ring == 1) begin
            est.cross_i[1] += conjugate_re(zi, zq, pilot_i[pilot - 1], pilot_q[pilot - 1]);
            est.cross_q[1] += conjugate_im(zi, zq, pilot_i[pilot - 1], pilot_q[pilot - 1]);
          end
          if (est.modulation == 3 && pilot % 4 == 3) begin
            est.lag_i[2] += conjugate_re(zi, zq, pilot_i[pilot - 1], pilot_q[pilot - 1]);
            est.lag_q[2] += conjugate_im(zi, zq, pilot_i[pilot - 1], pilot_q[pilot - 1]);
            est.lag_count[2]++;
            zi += pilot_i[pilot - 1];
            zq += pilot_q[pilot - 1];
            est.cross_i[2] += conjugate_re(zi, zq, pilot_i[pilot - 3], pilot_q[pilot - 3]);
            est.cross_q[2] += conjugate_im(zi, zq, pilot_i[pilot - 3], pilot_q[pilot - 3]);
          end
        end
        default: begin
          power = (i_value * i_value + q_value * q_value) >> 8;
          est.m2 += power;
          est.m4 += power * power;
        end
      endcase
    end

    // frequency, UW turned back to k = 7.5, phase
    est.f20 = signed16(vectoring(est.d_i, est.d_q, magnitude)) >>> 1;
    est.p_i = 0;
    est.p_q = 0;
    for (int b = 0; b < 8; b++) begin
      index = wrap20(-longint'(est.f20) * (2 * b - 7)) >> 11;
      est.p_i += est.pair_i[b] * cosine(index) - est.pair_q[b] * sine(index);
      est.p_q += est.pair_i[b] * sine(index) + est.pair_q[b] * cosine(index);
    end
    est.p_i = est.p_i >>> 11;
    est.p_q = est.p_q >>> 11;
    est.uw_phase = vectoring(est.p_i, est.p_q, magnitude);
    d_offset     = (15 * longint'(est.f20)) >>> 1;
    est.theta0   = wrap20((longint'(est.uw_phase) << 4) - d_offset);

    // rings
    for (int r = 0; r < est.rings; r++) begin
      void'(vectoring(est.lag_i[r], est.lag_q[r], est.ring_magnitude[r]));
      est.ring_power[r] = ((est.ring_magnitude[r] * longint'(RADIUS_SCALE)) >> 16) / est.lag_count[r];
      est.rho[r] = int'(isqrt(est.ring_power[r]));
    end
    for (int r = 1; r < est.rings; r++) begin
      est.cross_angle[r] = vectoring(est.cross_i[r], est.cross_q[r], magnitude);
      d_offset = (r == 2) ? 20 : 8;
      d_offset = (longint'(est.f20) * d_offset) >>> 4;
      est.phi[r] = wrap16(longint'(est.cross_angle[r]) - d_offset);
    end

    // data-aided SNR
    est.signal_power = est.p_i * est.p_i + est.p_q * est.p_q;
    est.noise_power  = 32 * est.t_sum - est.signal_power;
    if (est.noise_power < 1) est.noise_power = 1;
    est.snr_da = decibel(est.signal_power) - decibel(est.noise_power);

    // blind SNR
    x_moment = 2 * est.m2 * est.m2 - longint'(est.data_symbols) * est.m4;
    y_moment = (x_moment <= 0) ? 0 : ((x_moment >>> 12) * kurtosis_factor(est.modulation)) >> 4;
    est.blind_root = isqrt(y_moment);
    est.snr_bl = decibel(est.blind_root)
               - decibel((est.m2 - est.blind_root < 1) ? 1 : est.m2 - est.blind_root);

    // scales
    est.amp_shift = bitlen(est.rho[est.rings - 1]) - 6;
    if (est.amp_shift < 0) est.amp_shift = 0;
    est.llr_shift = int'(sat(floor_log2(est.noise_power) - 10 - 2 * est.amp_shift, 0, 31));
    est.pd_shift  = 2 * bitlen(est.rho[0]) - 13;
    if (est.pd_shift < 0) est.pd_shift = 0;
    return est;
  endfunction

  // ===========================================================================
  // Back end: equalizer, tracker, demapper, packer
  // ===========================================================================

  function automatic int tap_real(logic [255:0] word, int tap);
    return int'($signed(word[24 * tap +: 12]));
  endfunction

  function automatic int tap_imag(logic [255:0] word, int tap);
    return int'($signed(word[24 * tap + 12 +: 12]));
  endfunction

  // Folded band of z on a ring, in half degrees of nominal angle
  function automatic int nearest_point(int modulation, int ring, longint yi, longint yq);
    longint u = abs64(yi);
    longint v = abs64(yq);
    int points = ring_points(modulation, ring);
    int band = 0;
    int beta, angle, first, step;
    case (points)
      8: begin
        band = int'(128 * v >= 53 * u) + int'(53 * v >= 128 * u);
        beta = 90 * band;
        first = 0; step = 90;
      end
      12: begin
        band = int'(128 * v >= 74 * u) + int'(74 * v >= 128 * u);
        beta = 30 + 60 * band;
        first = 30; step = 60;
      end
      16: begin
        band = int'(128 * v >= 25 * u) + int'(128 * v >= 86 * u)
             + int'(86 * v >= 128 * u) + int'(25 * v >= 128 * u);
        beta = 45 * band;
        first = 0; step = 45;
      end
      default: begin
        beta = 90;
        first = 90; step = 180;
      end
    endcase
    if (yi >= 0 && yq >= 0)     angle = beta;
    else if (yi < 0 && yq >= 0) angle = 360 - beta;
    else if (yi < 0)            angle = 360 + beta;
    else                        angle = 720 - beta;
    angle = (angle - first + 1440) % 720;
    return (angle / step) % points;
  endfunction

  function automatic axm_output demodulate(axm_burst burst, axm_estimate est, logic [255:0] word,
                                           int n_taps, int kp, int ki);
    axm_output out = new();
    int     modulation = burst.modulation();
    int     rings = ring_count(modulation);
    int     bits = bits_per_symbol(modulation);
    int     center = (n_taps - 1) / 2;
    int     length = burst.length;
    int     point_i [3][16];
    int     point_q [3][16];
    int     label [3][16];
    int     eq_i [], eq_q [];
    longint loop_c [];
    longint acc_i, acc_q, xi, xq, hr, hi;
    longint correction;
    longint rot_i, rot_q, amplitude, larger, smaller, error, error_scaled, integrator;
    longint turn_i, turn_q;
    int     theta, index, ring, point, angle, threshold;
    int     llr_count;
    logic [31:0] llr_word;
    longint yn_i, yn_q, pn_i, pn_q, distance, best_one, best_zero, llr;
    longint dist_table [3][16];

    // constellation rebuild
    for (int r = 0; r < rings; r++) begin
      for (int m = 0; m < ring_points(modulation, r); m++) begin
        index = wrap16(point_angle(modulation, r, m) + est.phi[r]) >> 7;
        point_i[r][m] = int'((longint'(est.rho[r]) * cosine(index)) >>> 11);
        point_q[r][m] = int'((longint'(est.rho[r]) * sine(index)) >>> 11);
        label[r][m]   = point_label(modulation, r, m);
      end
    end

    // equalizer
    eq_i = new[length];
    eq_q = new[length];
    for (int m = 0; m < length; m++) begin
      acc_i = 0;
      acc_q = 0;
      for (int t = 0; t < n_taps; t++) begin
        int k = m + center - t;
        if (k < 0 || k >= length) continue;
        xi = burst.sym_i[k];
        xq = burst.sym_q[k];
        hr = tap_real(word, t);
        hi = tap_imag(word, t);
        acc_i += hr * xi - hi * xq;
        acc_q += hr * xq + hi * xi;
      end
      eq_i[m] = int'(sat(acc_i >>> 10, -2048, 2047));
      eq_q[m] = int'(sat(acc_q >>> 10, -2048, 2047));
    end

    // tracker and demapper
    loop_c = new[length];
    out.theta = new[length];
    out.rot_i = new[length];
    out.rot_q = new[length];
    out.decided_ring = new[length];
    out.decided_point = new[length];
    theta = est.theta0;
    integrator = 0;
    llr_count = 0;
    llr_word = '0;
    for (int m = 0; m < length; m++) begin
      out.theta[m] = theta;
      index = theta >> 11;
      rot_i = sat((longint'(eq_i[m]) * cosine(index) + longint'(eq_q[m]) * sine(index)) >>> 11,
                  -2048, 2047);
      rot_q = sat((longint'(eq_q[m]) * cosine(index) - longint'(eq_i[m]) * sine(index)) >>> 11,
                  -2048, 2047);

      // ring and sector decision
      larger  = (abs64(rot_i) > abs64(rot_q)) ? abs64(rot_i) : abs64(rot_q);
      smaller = (abs64(rot_i) > abs64(rot_q)) ? abs64(rot_q) : abs64(rot_i);
      amplitude = larger + (smaller >> 1);
      ring = 0;
      for (int r = 0; r < rings - 1; r++) begin
        threshold = ((est.rho[r] + est.rho[r + 1]) * 17) >> 5;
        if (amplitude >= threshold) ring++;
      end
      index = wrap20(longint'(theta) + 16 * longint'(est.phi[ring])) >> 11;
      turn_i = sat((longint'(eq_i[m]) * cosine(index) + longint'(eq_q[m]) * sine(index)) >>> 11,
                   -2048, 2047);
      turn_q = sat((longint'(eq_q[m]) * cosine(index) - longint'(eq_i[m]) * sine(index)) >>> 11,
                   -2048, 2047);
      point = nearest_point(modulation, ring, turn_i, turn_q);
      out.rot_i[m] = int'(rot_i);
      out.rot_q[m] = int'(rot_q);
      out.decided_ring[m] = ring;
      out.decided_point[m] = point;

      // phase error, loop filter, NCO
      error = sat((rot_q * point_i[ring][point] - rot_i * point_q[ring][point]) >>> est.pd_shift,
                  -2048, 2047);
      error_scaled = 16 * error;
      integrator = integrator + (error_scaled >>> ki);
      loop_c[m] = (error_scaled >>> kp) + integrator;
      correction = (m >= 3) ? loop_c[m - 3] : 64'sd0;
      theta = wrap20(longint'(theta) + est.f20 + correction);

      // demapper
      if (symbol_role(m) != 2) continue;
      yn_i = sat(rot_i >>> est.amp_shift, -127, 127);
      yn_q = sat(rot_q >>> est.amp_shift, -127, 127);
      for (int r = 0; r < rings; r++) begin
        for (int p = 0; p < ring_points(modulation, r); p++) begin
          pn_i = sat(longint'(point_i[r][p]) >>> est.amp_shift, -127, 127);
          pn_q = sat(longint'(point_q[r][p]) >>> est.amp_shift, -127, 127);
          dist_table[r][p] = (yn_i - pn_i) * (yn_i - pn_i) + (yn_q - pn_q) * (yn_q - pn_q);
        end
      end
      for (int b = bits - 1; b >= 0; b--) begin
        best_one  = 64'sh7FFF_FFFF_FFFF;
        best_zero = 64'sh7FFF_FFFF_FFFF;
        for (int r = 0; r < rings; r++) begin
          for (int p = 0; p < ring_points(modulation, r); p++) begin
            distance = dist_table[r][p];
            if ((label[r][p] >> b) & 1) begin
              if (distance < best_one) best_one = distance;
            end else begin
              if (distance < best_zero) best_zero = distance;
            end
          end
        end
        llr = sat((best_one - best_zero) >>> est.llr_shift, -7, 7);
        out.llr_values.push_back(int'(llr));
        out.llr_symbol.push_back(m);
        out.llr_best_one.push_back(best_one);
        out.llr_best_zero.push_back(best_zero);
        llr_word[4 * llr_count +: 4] = llr[3:0];
        llr_count++;
        if (llr_count == 8) begin
          out.llr.push_back(llr_word);
          llr_word = '0;
          llr_count = 0;
        end
      end
    end
    if (llr_count != 0) out.llr.push_back(llr_word);

    // descriptors
    for (int w = 0; w < out.llr.size(); w++) begin
      logic [15:0] desc;
      desc[15]   = (w == 0);
      desc[14]   = (w == out.llr.size() - 1);
      desc[13]   = 1'b0;
      desc[12:9] = burst.modcod[3:0];
      desc[8:0]  = burst.terminal[8:0];
      out.desc.push_back(desc);
    end
    return out;
  endfunction

  // ===========================================================================
  // Context defaults and rate controller
  // ===========================================================================

  function automatic logic [255:0] default_context(int n_taps);
    logic [255:0] word = '0;
    word[24 * ((n_taps - 1) / 2) +: 12] = 12'd1024;
    return word;
  endfunction

  class axm_rate_model;
    logic [255:0] context_word [512];
    logic [31:0]  queue_entry [$];
    int           queue_snr [$];
    int           refused;
    int           threshold [16];
    int           hysteresis;
    int           alpha;
    int           n_taps;
    int           last_popped_snr;

    function new(int taps = 7);
      n_taps = taps;
      reset();
    endfunction

    // Core reset: registers, queue and the context sweep
    function void reset();
      for (int t = 0; t < 512; t++) context_word[t] = default_context(n_taps);
      queue_entry.delete();
      queue_snr.delete();
      refused = 0;
      for (int m = 0; m < 16; m++) threshold[m] = -32 + 24 * m;
      hysteresis = int'(DEFAULT_HYST);
      alpha = int'(DEFAULT_ALPHA);
      last_popped_snr = 0;
    endfunction

    function void commit(int terminal, logic [175:0] host);
      context_word[terminal][175:0] = host;
    endfunction

    function logic [175:0] host_fields(int terminal);
      return context_word[terminal][175:0];
    endfunction

    // Final read, target, request and write-back of one burst
    function void final_read(axm_burst burst, axm_estimate est);
      logic [255:0] word = context_word[burst.terminal];
      int snr_f, target, mc;
      logic request;
      bit   have_target;

      if (!word[CTX_SNR_OK]) snr_f = est.snr_da;
      else begin
        snr_f = signed16(word[CTX_SNR_LSB +: 16]);
        snr_f = snr_f + ((est.snr_da - snr_f) >>> alpha);
      end
      snr_f = signed16(snr_f);

      mc = burst.modcod;
      have_target = 0;
      target = 0;
      if (mc < 15 && snr_f >= threshold[mc + 1] + hysteresis) begin
        have_target = 1;
        for (int m = 0; m < 16; m++)
          if (threshold[m] + hysteresis <= snr_f) target = m;
      end else if (mc > 0 && snr_f < threshold[mc] - hysteresis) begin
        have_target = 1;
        for (int m = 0; m < mc; m++)
          if (threshold[m] <= snr_f) target = m;
      end

      // no request towards the MODCOD the terminal already has (MODCOD 0, falling)
      if (have_target && target == mc) have_target = 0;

      request = word[CTX_REQUEST];
      if (have_target && request == logic'(burst.answer)) begin
        if (queue_entry.size() < 16) begin
          logic [31:0] entry = '0;
          entry[31]    = 1'b1;
          entry[19:16] = target[3:0];
          entry[15:12] = mc[3:0];
          entry[11:9]  = burst.carrier[2:0];
          entry[8:0]   = burst.terminal[8:0];
          queue_entry.push_back(entry);
          queue_snr.push_back(snr_f);
          request = ~logic'(burst.answer);
        end else begin
          refused++;
        end
      end

      word[CTX_REQUEST]          = request;
      word[CTX_SNR_OK]           = 1'b1;
      word[CTX_SNR_LSB +: 16]    = snr_f[15:0];
      word[CTX_FREQ_LSB +: 16]   = 16'(est.f20 >>> 4);
      word[CTX_AMPL_LSB +: 13]   = est.rho[0][12:0];
      word[CTX_COUNT_LSB +: 16]  = word[CTX_COUNT_LSB +: 16] + 16'd1;
      context_word[burst.terminal] = word;
    endfunction

    // REQ_POP read; returns VALID 0 on an empty queue
    function logic [31:0] pop();
      logic [31:0] entry;
      if (queue_entry.size() == 0) return '0;
      entry = queue_entry.pop_front();
      last_popped_snr = queue_snr.pop_front();
      return entry;
    endfunction
  endclass

  // ===========================================================================
  // Channelizer framing
  // ===========================================================================

  class axm_framing_model;
    int         bursts_complete;
    int         bursts_started;
    int         drop_short;
    int         drop_no_space;
    int         abort_restart;
    int         abort_long;
    int         outside;
    int         outside_long_trigger;
    bit         open_burst;
    bit         dropping;
    bit         after_long;
    int         count;
    axm_burst   current;

    function new();
      clear();
    endfunction

    function void clear();
      bursts_complete = 0;
      bursts_started = 0;
      drop_short = 0;
      drop_no_space = 0;
      abort_restart = 0;
      abort_long = 0;
      outside = 0;
      outside_long_trigger = 0;
      open_burst = 0;
      dropping = 0;
      after_long = 0;
      count = 0;
    endfunction

    // The open burst found no buffer space or parameter set at its start
    // flag, so its symbols up to the end flag are ignored and counted nowhere
    function void drop_open();
      if (!open_burst) return;
      open_burst = 0;
      dropping = 1;
      bursts_started--;
      drop_no_space++;
    endfunction

    // One accepted symbol; returns the burst when its end flag completes it
    function axm_burst transfer(bit sob, bit eob, logic [23:0] data, int terminal, int carrier);
      axm_burst done = null;
      if (sob) begin
        if (open_burst) abort_restart++;
        open_burst = 1;
        dropping = 0;
        after_long = 0;
        count = 0;
        bursts_started++;
        current = new(MAX_LENGTH);
        current.terminal = terminal;
        current.carrier = carrier;
      end
      if (dropping) begin
        if (eob) dropping = 0;
        return null;
      end
      if (!open_burst) begin
        outside++;
        return null;
      end
      if (count == MAX_LENGTH) begin
        // the 1,025th symbol itself may or may not count as outside
        abort_long++;
        outside_long_trigger++;
        open_burst = 0;
        after_long = 1;
        return null;
      end
      current.sym_i[count] = int'($signed(data[23:12]));
      current.sym_q[count] = int'($signed(data[11:0]));
      count++;
      if (eob) begin
        open_burst = 0;
        if (count < MIN_LENGTH) begin
          drop_short++;
        end else begin
          current.length = count;
          current.sym_i = new[count](current.sym_i);
          current.sym_q = new[count](current.sym_q);
          current.label = new[count](current.label);
          bursts_complete++;
          done = current;
        end
      end
      return done;
    endfunction
  endclass

endpackage
