// =============================================================================
// axm_tb_pkg.sv : random source and burst generator for the testbench
// =============================================================================

package axm_tb_pkg;

  import axm_pkg::*;
  import axm_tables_pkg::*;
  import axm_model_pkg::*;

  // ===========================================================================
  // Random source (splitmix64), identical in every simulator
  // ===========================================================================

  class axm_random;
    longint unsigned state;

    function new(longint unsigned seed = 1);
      state = seed;
    endfunction

    function longint unsigned next();
      longint unsigned z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    // Uniform integer in [low, high]
    function int range(int low, int high);
      longint unsigned span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // Uniform in [0, 1)
    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real gaussian();
      real u1 = uniform();
      real u2 = uniform();
      if (u1 < 1.0e-12) u1 = 1.0e-12;
      return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    endfunction
  endclass

  // ===========================================================================
  // Burst generator
  // ===========================================================================

  class axm_burst_generator;
    axm_random random;

    // Channel of the next burst
    real outer_radius   = 1000.0;
    real snr_db         = 20.0;
    real frequency      = 0.0;      // cycles a symbol
    real phase          = 0.0;      // radians
    bit  noiseless      = 0;
    bit  clean_known    = 0;        // noise on data symbols only
    real ring_turn [3]  = '{0.0, 0.0, 0.0};   // degrees added to each ring
    real max_frequency  = 0.012;    // specified carrier offset

    function new(axm_random source);
      random = source;
    endfunction

    // Random channel within the generator's limits
    function void randomize_channel(int modulation);
      outer_radius = 600.0 + 800.0 * random.uniform();
      frequency    = (2.0 * random.uniform() - 1.0) * max_frequency;
      phase        = (random.uniform() - 0.5) * 0.6;
      case (modulation)
        0:       snr_db = 12.0 + 10.0 * random.uniform();
        1:       snr_db = 17.0 + 8.0 * random.uniform();
        2:       snr_db = 21.0 + 7.0 * random.uniform();
        default: snr_db = 25.0 + 7.0 * random.uniform();
      endcase
    endfunction

    function real ring_ratio(int modulation, int ring);
      if (modulation == 2 && ring == 1) return 2.75;
      if (modulation == 3 && ring == 1) return 2.84;
      if (modulation == 3 && ring == 2) return 5.27;
      return 1.0;
    endfunction

    function real point_degrees(int modulation, int ring, int point);
      case (ring_points(modulation, ring))
        8:       return 45.0 * point;
        12:      return 15.0 + 30.0 * point;
        16:      return 22.5 * point;
        default: return 45.0 + 90.0 * point;
      endcase
    endfunction

    function int clamp12(real value);
      int rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
      if (rounded > 2047)  return 2047;
      if (rounded < -2047) return -2047;
      return rounded;
    endfunction

    // Symbols of one burst; the label array holds each data symbol's label
    function axm_burst make(int terminal, int carrier, int modcod, int length);
      axm_burst burst = new(length);
      int  modulation = (modcod >> 2) & 3;
      int  rings = ring_count(modulation);
      int  points = 1 << bits_per_symbol(modulation);
      real inner = outer_radius / ring_ratio(modulation, rings - 1);
      real sigma = noiseless ? 0.0 : outer_radius / ring_ratio(modulation, rings - 1)
                                     * $pow(10.0, -snr_db / 20.0) / $sqrt(2.0);
      int  ring, point, pick;
      real radius, angle, noise;

      burst.terminal = terminal;
      burst.carrier = carrier;
      burst.modcod = modcod;
      for (int k = 0; k < length; k++) begin
        case (symbol_role(k))
          0: begin
            ring = 0;
            angle = 45.0 + 90.0 * uw_quadrant(k);
            burst.label[k] = -1;
          end
          1: begin
            ring = pilot_ring(modulation, (k - 23) / 8);
            angle = 45.0;
            burst.label[k] = -1;
          end
          default: begin
            pick = random.range(0, points - 1);
            ring = 0;
            while (pick >= ring_points(modulation, ring)) begin
              pick -= ring_points(modulation, ring);
              ring++;
            end
            point = pick;
            angle = point_degrees(modulation, ring, point);
            burst.label[k] = point_label(modulation, ring, point);
          end
        endcase
        radius = inner * ring_ratio(modulation, ring);
        angle = (angle + ring_turn[ring]) * 3.141592653589793 / 180.0 + phase
                + 6.283185307179586 * frequency * k;
        noise = (clean_known && burst.label[k] < 0) ? 0.0 : sigma;
        burst.sym_i[k] = clamp12(radius * $cos(angle) + noise * random.gaussian());
        burst.sym_q[k] = clamp12(radius * $sin(angle) + noise * random.gaussian());
      end
      return burst;
    endfunction

    // =========================================================================
    // Estimates against the channel
    // =========================================================================

    // A ring's radius comes from m products of expected value 2 rho^2. Each
    // pilot adds a term of rho times its noise to every product that it is
    // in, and the in-phase parts of a pilot's terms add, so the in-phase noise
    // of the sum is (sigma^2 / 2) rho^2 times the sum of each pilot's squared
    // count of products, plus m sigma^4 / 2 of noise times noise. The relative
    // spread of rho is half that of rho^2. Terms of a pilot in two lag
    // products cancel in quadrature, so only pilots in one product turn D.
    function void ring_statistics(int modulation, int length, int ring, output int products,
                                  output int squared_uses);
      int pilots = (length - 16) / 8;
      int uses [] = new[pilots];
      products = 0;
      squared_uses = 0;
      for (int j = 0; j < pilots; j++) begin
        if (ring < 2 && j >= 4 && pilot_ring(modulation, j) == ring) begin
          products++;
          uses[j]++;
          uses[j - 4]++;
        end
        if (ring == 2 && modulation == 3 && j % 4 == 3) begin
          products++;
          uses[j]++;
          uses[j - 1]++;
        end
      end
      foreach (uses[j]) squared_uses += uses[j] * uses[j];
    endfunction

    // Variance in rad^2 of the angle of D, for a linear SNR of ring 0
    function real frequency_variance(int modulation, int length, real linear);
      int  pilots = (length - 16) / 8;
      int  uses [] = new[pilots];
      real noise = 0.0, power = 0.0;
      for (int j = 4; j < pilots; j++) begin
        uses[j]++;
        uses[j - 4]++;
        power += ring_ratio(modulation, pilot_ring(modulation, j)) ** 2;
        noise += 1.0 / (2.0 * linear * linear);
      end
      foreach (uses[j])
        if (uses[j] == 1) noise += ring_ratio(modulation, pilot_ring(modulation, j)) ** 2 / (2.0 * linear);
      return noise / (power * power);
    endfunction

    // Every estimate outside five standard deviations of its channel value,
    // plus the allowances for bias and rounding, adds one line to misses.
    // The noise includes the symbols' rounding to integers (1/6 a sample).
    function void estimate_misses(axm_estimate est, int modcod, int length, ref string misses [$]);
      int  modulation = (modcod >> 2) & 3;
      int  rings = ring_count(modulation);
      int  pilots = (length - 16) / 8;
      real inner = outer_radius / ring_ratio(modulation, rings - 1);
      real noise = ((noiseless || clean_known) ? 0.0 : $pow(10.0, -snr_db / 10.0))
                 + 1.0 / (6.0 * inner * inner);
      real linear = 1.0 / noise;
      real snr [3];
      real truth, spread, limit, error, gain, angle_d, crossing, turn, low, high;
      int  products, squared_uses, crossings;
      string where = $sformatf("modcod %0d length %0d snr %0.1f dB offset %0.5f", modcod, length,
                               10.0 * $log10(linear), frequency);

      for (int r = 0; r < 3; r++) snr[r] = linear * ring_ratio(modulation, r) ** 2;
      for (int r = 0; r < rings; r++) begin
        ring_statistics(modulation, length, r, products, squared_uses);
        truth = inner * ring_ratio(modulation, r);
        spread = 0.5 * $sqrt(real'(squared_uses) / (2.0 * products * products * snr[r])
                             + 1.0 / (2.0 * products * snr[r] * snr[r]));
        limit = (5.0 * spread + 0.01) * truth + 2.0;
        if (est.rho[r] < truth - limit || est.rho[r] > truth + limit)
          misses.push_back($sformatf("rho%0d %0d, channel %0.1f, tolerance %0.1f (%s)", r, est.rho[r],
                                     truth, limit, where));
      end

      // f20 is half the angle of D in units of 2^-16 turn
      angle_d = frequency_variance(modulation, length, linear);
      truth = frequency * 1048576.0;
      spread = $sqrt(angle_d) * 65536.0 / (4.0 * 3.141592653589793);
      limit = 5.0 * spread + 8.0;
      if (real'(est.f20) < truth - limit || real'(est.f20) > truth + limit)
        misses.push_back($sformatf("f20 %0d, channel %0.1f, tolerance %0.1f (%s)", est.f20, truth, limit,
                                   where));

      // The UW phase at k = 7.5 has the noise of 16 symbols, lowered by the
      // turn within each pair, and theta0 carries it back by 7.5 f20
      spread = $sqrt(1.0 / (32.0 * snr[0] * $cos(3.141592653589793 * frequency) ** 2)
                     + (7.5 / 32.0) ** 2 * angle_d) / 6.283185307179586;
      limit = 5.0 * spread + 0.0015;
      error = real'(est.theta0) / 1048576.0 - phase / 6.283185307179586;
      error -= $floor(error + 0.5);
      if (error < -limit || error > limit)
        misses.push_back($sformatf("theta0 %0d, channel %0.4f turn, error %0.4f, tolerance %0.4f (%s)",
                                   est.theta0, phase / 6.283185307179586, error, limit, where));

      // A cross product's angle has the quadrature noise of both rings over
      // its magnitude; the frequency error adds d_i / 32 of the angle of D
      for (int r = 1; r < rings; r++) begin
        crossings = 0;
        for (int j = 0; j < pilots; j++)
          if ((r == 1 && pilot_ring(modulation, j) == 1) || (r == 2 && j % 4 == 3)) crossings++;
        if (r == 1) begin
          crossing = (1.0 / snr[0] + 1.0 / snr[1] + 1.0 / (snr[0] * snr[1])) / (2.0 * crossings);
          turn = 8.0;
        end else begin
          gain = $cos(3.141592653589793 * frequency * 8.0);
          crossing = (2.0 / snr[0] + 1.0 / snr[2] + 1.0 / (snr[0] * snr[2])) / (4.0 * crossings * gain * gain);
          turn = 20.0;
        end
        spread = $sqrt(crossing + (turn / 32.0) ** 2 * angle_d) * 180.0 / 3.141592653589793;
        limit = 5.0 * spread + 0.1;
        truth = ring_turn[r] - ring_turn[0];
        error = real'(signed16(est.phi[r])) * 360.0 / 65536.0 - truth;
        while (error >= 180.0) error -= 360.0;
        while (error < -180.0) error += 360.0;
        if (error < -limit || error > limit)
          misses.push_back($sformatf("phi%0d %0.2f deg, channel %0.2f, tolerance %0.2f (%s)", r,
                                     truth + error, truth, limit, where));
      end

      // |P|^2 keeps the square of the tables' gain (2047 +- 0.71 in 2048) and
      // of cos(pi f) for the turn within each UW pair. 32 T - |P|^2 holds 15
      // complex degrees of freedom of noise, so L(noise) spreads by 1.12 dB
      // and L(sig) by 1.54 / sqrt(snr) dB. The logarithm of so few degrees
      // of freedom is skewed, with the longer tail toward low noise, so the
      // tolerance above the channel is 6 spreads and below it 4. Each decibel
      // value is low by at most 0.26 dB.
      low = 100.0;
      high = -100.0;
      for (int g = -1; g <= 1; g += 2) begin
        gain = ((2047.0 + 0.71 * g) / 2048.0 * $cos(3.141592653589793 * frequency)) ** 2;
        truth = 10.0 * $log10((512.0 * gain * linear + 32.0 * gain)
                              / (512.0 * (1.0 - gain) * linear + 512.0 - 32.0 * gain));
        if (truth < low) low = truth;
        if (truth > high) high = truth;
      end
      spread = $sqrt(1.25 + 2.4 / linear);
      error = real'(est.snr_da) / 16.0;
      if (error < low - 4.0 * spread - 0.3 || error > high + 6.0 * spread + 0.3)
        misses.push_back($sformatf("snr_da %0.2f dB, channel %0.2f to %0.2f, tolerance -%0.2f/+%0.2f (%s)",
                                   error, low, high, 4.0 * spread + 0.3, 6.0 * spread + 0.3, where));
    endfunction
  endclass

endpackage
