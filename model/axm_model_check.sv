// =============================================================================
// axm_model_check.sv : self-consistency check of the reference model
// =============================================================================

module axm_model_check;

  import axm_pkg::*;
  import axm_model_pkg::*;
  import axm_tb_pkg::*;

  int errors = 0;
  int seed = 1;
  int dump = 0;

  function automatic real absolute(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic real wrap_turn(real value);
    while (value >= 0.5) value -= 1.0;
    while (value < -0.5) value += 1.0;
    return value;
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

  task automatic check_one(axm_burst_generator generator, int modcod, int length, bit noiseless,
                           int taps, bit echo = 0);
    axm_burst    burst;
    axm_estimate est;
    axm_output   out;
    int          modulation = (modcod >> 2) & 3;
    int          bits = bits_per_symbol(modulation);
    int          llr_index = 0, wrong = 0, uncertain = 0, words;
    real         true_f20, true_theta, error_theta, inner;
    logic [255:0] word;
    int          kp, ki;

    generator.randomize_channel(modulation);
    generator.noiseless = noiseless;
    burst = generator.make(5, 2, modcod, length);
    est = estimate_burst(burst);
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

    // frequency, phase and radius against the channel
    true_f20 = generator.frequency * 1048576.0;
    true_theta = generator.phase / 6.283185307179586;
    error_theta = wrap_turn(real'(est.theta0) / 1048576.0 - true_theta);
    inner = generator.outer_radius / generator.ring_ratio(modulation, ring_count(modulation) - 1);
    if (!echo && (noiseless || length >= 200) && absolute(real'(est.f20) - true_f20) > (noiseless ? 40.0 : 400.0)) begin
      $display("model check: f20 %0d, channel %0.1f (modcod %0d length %0d)", est.f20, true_f20,
               modcod, length);
      errors++;
    end
    if ((noiseless || length >= 200) && absolute(error_theta) > (noiseless ? 0.003 : 0.02)) begin
      $display("model check: theta0 %0d, channel phase %0.4f turn", est.theta0, true_theta);
      errors++;
    end
    if ((noiseless || length >= 200) && absolute(real'(est.rho[0]) - inner) > (noiseless ? 0.02 : 0.1) * inner + 2.0) begin
      $display("model check: rho0 %0d, channel %0.1f", est.rho[0], inner);
      errors++;
    end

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
      $display("model check: %0d words, expected %0d", out.llr.size(), words);
      errors++;
    end
    if (noiseless && (wrong != 0 || uncertain != 0)) begin
      $display("model check: noiseless modcod %0d length %0d: %0d wrong, %0d uncertain LLRs",
               modcod, length, wrong, uncertain);
      errors++;
    end
    if (!noiseless && !echo && wrong * 50 > llr_index) begin
      $display("model check: modcod %0d length %0d snr %0.1f: %0d of %0d LLRs wrong", modcod, length,
               generator.snr_db, wrong, llr_index);
      errors++;
    end
    if (!noiseless && length == 1024
        && absolute(real'(est.snr_da) / 16.0 - generator.snr_db - 3.0 * (modulation == 3)
                - 2.3 * (modulation == 2)) > 4.0) begin
      $display("model check: snr_da %0.1f dB, channel %0.1f dB (modcod %0d)", est.snr_da / 16.0,
               generator.snr_db, modcod);
    end
    if (dump) print_burst(burst, est, out, taps, word, kp, ki);
  endtask

  initial begin
    axm_random random;
    axm_burst_generator generator;
    static int lengths [4] = '{64, 1024, 1023, 200};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("dump=%d", dump));
    random = new(seed);
    generator = new(random);

    // primitive spot values
    if (decibel(1) != 0 || decibel(2) != 48 || decibel(0) != 0) begin
      $display("model check: decibel 1, 2 give %0d, %0d", decibel(1), decibel(2));
      errors++;
    end
    if (isqrt(99) != 9 || isqrt(100) != 10 || isqrt(64'd1 << 40) != (64'd1 << 20)) begin
      $display("model check: isqrt");
      errors++;
    end
    if (cosine(0) != 2047 || sine(128) != 2047 || cosine(256) != -2047 || sine(384) != -2047) begin
      $display("model check: sine and cosine");
      errors++;
    end
    begin
      longint magnitude;
      int angle;
      angle = vectoring(1000, 1000, magnitude);
      if (angle < 8180 || angle > 8204 || magnitude < 2320 || magnitude > 2340) begin
        $display("model check: vectoring(1000, 1000) gives %0d, %0d", angle, magnitude);
        errors++;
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
    if (errors == 0) $display("MODEL CHECK PASS");
    else $display("MODEL CHECK FAIL (%0d)", errors);
    $finish;
  end

endmodule
