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

    function new(axm_random source);
      random = source;
    endfunction

    // Random channel within the generator's limits
    function void randomize_channel(int modulation);
      outer_radius = 600.0 + 800.0 * random.uniform();
      frequency    = (random.uniform() - 0.5) * 0.0001;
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
  endclass

endpackage
