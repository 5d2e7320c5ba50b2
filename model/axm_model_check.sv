// =============================================================================
// axm_model_check.sv : self-consistency check of the reference model
// =============================================================================

module axm_model_check;

  import axm_pkg::*;
  import axm_model_pkg::*;
  import axm_tb_pkg::*;

  int    errors = 0;
  int    seed = 1;
  int    dump = 0;
  string inject = "";
  string first_miss = "";

  function automatic void miss(string text);
    $display("model check: %s", text);
    if (errors == 0) first_miss = text;
    errors++;
  endfunction

  function automatic real absolute(real value);
    return (value < 0.0) ? -value : value;
  endfunction


  // Burst and results as text, for an outside cross-check
  function automatic void print_burst(axm_burst burst, axm_estimate est, axm_output out, int taps,
                                      logic [255:0] word, int kp, int ki);
    $display("BURST %0d %0d %0d %0d %0d %h", burst.modcod, burst.length, taps, kp, ki, word);
    for (int k = 0; k < burst.length; k++) $display("S %0d %0d", burst.sym_i[k], burst.sym_q[k]);
    $display("EST %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", est.f20, est.theta0,
             est.rho[0], est.rho[1], est.rho[2], est.phi[1], est.phi[2], est.snr_da, est.snr_bl,
             est.amp_shift, est.llr_shift, est.pd_shift, est.noise_power, est.blind_root);
    foreach (out.llr[w]) $display("W %08h %04h", out.llr[w], out.desc[w]);
    $display("END");
  endfunction

  // A frequency or SNR given replaces the channel's random one. At the
  // lowest SNR a 64-symbol APSK burst can decide a ring phase from a single
  // product some degrees off, so those bursts are held to the estimates'
  // tolerances and not to the LLR error count.
  task automatic check_one(axm_burst_generator generator, int modcod, int length, bit noiseless,
                           int taps, bit echo = 0, real frequency = 1.0, real snr_db = 0.0);
    axm_burst    burst;
    axm_estimate est;
    axm_output   out;
    int          modulation = (modcod >> 2) & 3;
    int          bits = bits_per_symbol(modulation);
    int          llr_index = 0, wrong = 0, uncertain = 0, words;
    real         true_f20;
    string       misses [$];
    logic [255:0] word;
    int          kp, ki;

    generator.randomize_channel(modulation);
    if (frequency < 1.0) generator.frequency = frequency;
    if (snr_db > 0.0) generator.snr_db = snr_db;
    generator.noiseless = noiseless;
    for (int r = 1; r < 3; r++) generator.ring_turn[r] = 4.0 * generator.random.uniform() - 2.0;
    burst = generator.make(5, 2, modcod, length);
    est = estimate_burst(burst);

    // The bad case: the outer radius an eighth low
    if (inject == "radius") est.rho[est.rings - 1] -= est.rho[est.rings - 1] / 8;

    word = default_context(taps);
    kp = 3;
    ki = 8;
    if (echo) begin
      for (int t = 0; t < 7; t++) begin
        word[24 * t +: 12] = 12'(generator.random.range(-60, 60));
        word[24 * t + 12 +: 12] = 12'(generator.random.range(-60, 60));
      end
      word[24 * ((taps - 1) / 2) +: 12] = 12'(generator.random.range(900, 1100));
      kp = generator.random.range(1, 6);
      ki = generator.random.range(kp + 2, 12);
    end
    out = demodulate(burst, est, word, taps, kp, ki);

    // frequency, phase, radii, ring phases and data-aided SNR against the channel
    true_f20 = generator.frequency * 1048576.0;
    if (!echo && (noiseless || length >= 200) && absolute(real'(est.f20) - true_f20) > (noiseless ? 40.0 : 400.0)) begin
      miss($sformatf("f20 %0d, channel %0.1f (modcod %0d length %0d)", est.f20, true_f20, modcod, length));
    end
    misses.delete();
    generator.estimate_misses(est, modcod, length, misses);
    foreach (misses[m]) miss(misses[m]);

    // LLR signs against the transmitted labels
    for (int k = 0; k < length; k++) begin
      if (symbol_role(k) != 2) continue;
      for (int b = bits - 1; b >= 0; b--) begin
        int llr = out.llr_values[llr_index++];
        int label_bit = (burst.label[k] >> b) & 1;
        if ((label_bit == 0 && llr <= 0) || (label_bit == 1 && llr >= 0)) wrong++;
        if (llr > -7 && llr < 7) uncertain++;
      end
    end
    words = (est.data_symbols * bits + 7) / 8;
    if (out.llr.size() != words) begin
      miss($sformatf("%0d words, expected %0d", out.llr.size(), words));
    end
    if (noiseless && (wrong != 0 || uncertain != 0)) begin
      miss($sformatf("noiseless modcod %0d length %0d: %0d wrong, %0d uncertain LLRs", modcod, length,
                     wrong, uncertain));
    end
    if (!noiseless && !echo && snr_db == 0.0 && wrong * 50 > llr_index) begin
      miss($sformatf("modcod %0d length %0d snr %0.1f: %0d of %0d LLRs wrong", modcod, length,
                     generator.snr_db, wrong, llr_index));
    end
    if (dump) print_burst(burst, est, out, taps, word, kp, ki);
  endtask

  initial begin
    axm_random random;
    axm_burst_generator generator;
    static int lengths [4] = '{64, 1024, 1023, 200};
    static real lowest_snr [4] = '{12.0, 17.0, 21.0, 25.0};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("dump=%d", dump));
    void'($value$plusargs("inject=%s", inject));
    random = new(seed);
    generator = new(random);

    // primitive spot values
    if (decibel(1) != 0 || decibel(2) != 48 || decibel(0) != 0) begin
      miss($sformatf("decibel 1, 2 give %0d, %0d", decibel(1), decibel(2)));
    end
    if (isqrt(99) != 9 || isqrt(100) != 10 || isqrt(64'd1 << 40) != (64'd1 << 20)) begin
      miss("isqrt");
    end
    if (cosine(0) != 2047 || sine(128) != 2047 || cosine(256) != -2047 || sine(384) != -2047) begin
      miss("sine and cosine");
    end
    begin
      longint magnitude;
      int angle;
      angle = vectoring(1000, 1000, magnitude);
      if (angle < 8180 || angle > 8204 || magnitude < 2320 || magnitude > 2340) begin
        miss($sformatf("vectoring(1000, 1000) gives %0d, %0d", angle, magnitude));
      end
    end

    for (int modcod = 0; modcod < 16; modcod += 1) begin
      foreach (lengths[i]) begin
        check_one(generator, modcod, lengths[i], 1, 7);
        check_one(generator, modcod, lengths[i], 0, 7);
      end
      check_one(generator, modcod, 512, 0, 5);
      check_one(generator, modcod, 300, 0, 1);
      check_one(generator, modcod, 400, 0, 7, 1);
      check_one(generator, modcod, 128, 0, 3, 1);
    end

    // Both edges of the specified offset at the lowest SNR of each modulation
    for (int modulation = 0; modulation < 4; modulation++) begin
      for (int trial = 0; trial < 3; trial++) begin
        for (int sign = -1; sign <= 1; sign += 2) begin
          check_one(generator, 4 * modulation + 1, 64, 0, 7, 0, 0.012 * sign, lowest_snr[modulation]);
          check_one(generator, 4 * modulation + 2, 1024, 0, 7, 0, 0.012 * sign, lowest_snr[modulation]);
        end
      end
    end
    if (errors == 0) begin
      $display("PASS model_check");
    end else begin
      $error("%0d misses", errors);
      $display("FAIL model_check: %s (%0d misses)", first_miss, errors);
    end
    $finish;
  end

endmodule
