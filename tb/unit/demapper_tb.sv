// =============================================================================
// demapper_tb.sv : unit testbench of the demapper against its model
// =============================================================================

`timescale 1ns/1ps

module demapper_tb;

  localparam int BURSTS       = 240;
  localparam int BUILD_LIMIT  = 64;

  typedef struct {
    int count;
    int bits;
    int ring   [32];
    int sector [32];
    int pi     [32];
    int pq     [32];
    int label  [32];
  } constellation_t;

  typedef struct {
    logic [19:0] data;
    logic [2:0]  count;
    logic        first;
    logic        last;
    logic [3:0]  modcod;
    logic [8:0]  terminal;
    logic [9:0]  words;
    int          symbol_i;
    int          symbol_q;
    int          best [5][2];
  } expected_t;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   test_enable = 1'b0;
  logic                   build_req;
  logic                   build_bank;
  axm_pkg::burst_params_t build_params;
  logic                   build_done;
  logic [1:0]             pt_ring;
  logic [3:0]             pt_sector;
  logic                   pt_bank;
  logic [12:0]            pt_di;
  logic [12:0]            pt_dq;
  logic                   tr_valid;
  logic [11:0]            tr_i;
  logic [11:0]            tr_q;
  logic [9:0]             tr_index;
  logic                   tr_first;
  logic                   tr_last;
  logic                   tr_bank;
  axm_pkg::burst_params_t tr_params;
  logic                   llr_valid;
  logic [2:0]             llr_count;
  logic [19:0]            llr_data;
  logic                   llr_first;
  logic                   llr_last;
  logic [3:0]             llr_modcod;
  logic [8:0]             llr_terminal;
  logic [9:0]             llr_words;
  logic                   busy;

  demapper dut (.*);

  always #4.2553 clk = ~clk;

  int             errors       = 0;
  int             outputs      = 0;
  int             lookups      = 0;
  int             unsaturated  = 0;
  int             longest_build = 0;
  expected_t      expected [$];
  constellation_t bank_model [2];
  logic           bank_ready [2];

  // ===========================================================================
  // Model of the rebuild and of the demapper arithmetic
  // ===========================================================================

  function automatic int round_away(real value);
    if (value >= 0.0) begin
      return $rtoi($floor(value + 0.5));
    end
    return -$rtoi($floor(-value + 0.5));
  endfunction

  function automatic int cosine(int n);
    return round_away(2047.0 * $cos(2.0 * 3.14159265358979323846 * n / 512.0));
  endfunction

  function automatic int sine(int n);
    return round_away(2047.0 * $sin(2.0 * 3.14159265358979323846 * n / 512.0));
  endfunction

  function automatic int gray(int value);
    return value ^ (value >> 1);
  endfunction

  function automatic int limit(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic constellation_t rebuild(axm_pkg::burst_params_t params);
    constellation_t model;
    int             modulation;
    int             rings;
    int             points;
    real            first;
    real            step;
    int             rho;
    int             phi;
    int             a16;
    int             n;
    modulation  = int'(params.modcod[3:2]);
    rings       = (modulation <= 1) ? 1 : modulation;
    model.count = 0;
    model.bits  = modulation + 2;
    for (int ring = 0; ring < rings; ring++) begin
      if (modulation == 1) begin
        points = 8;
        first  = 0.0;
        step   = 45.0;
      end else if (ring == 0) begin
        points = 4;
        first  = 45.0;
        step   = 90.0;
      end else if (ring == 1) begin
        points = 12;
        first  = 15.0;
        step   = 30.0;
      end else begin
        points = 16;
        first  = 0.0;
        step   = 22.5;
      end
      rho = (ring == 0) ? int'(params.rho0) : (ring == 1) ? int'(params.rho1) : int'(params.rho2);
      phi = (ring == 0) ? 0 : (ring == 1) ? int'(params.phi1) : int'(params.phi2);
      for (int m = 0; m < points; m++) begin
        a16 = round_away(65536.0 * (first + step * m) / 360.0) % 65536;
        n   = ((a16 + phi) % 65536) >> 7;
        model.ring[model.count]   = ring;
        model.sector[model.count] = m;
        model.pi[model.count]     = (rho * cosine(n)) >>> 11;
        model.pq[model.count]     = (rho * sine(n)) >>> 11;
        if (modulation == 0) begin
          model.label[model.count] = gray(m);
        end else if (modulation == 1) begin
          model.label[model.count] = gray(m);
        end else if (ring == 0) begin
          model.label[model.count] = gray(m);
        end else if (ring == 1) begin
          model.label[model.count] = (((m / 4) + 1) << 2) | gray(m % 4);
        end else begin
          model.label[model.count] = (((m / 4) + 4) << 2) | gray(m % 4);
        end
        model.count++;
      end
    end
    return model;
  endfunction

  function automatic int scaled(int value, int amp);
    return limit(value >>> amp, -127, 127);
  endfunction

  // Points are scaled with the same limits as the symbol
  function automatic logic [19:0] demap(constellation_t model, axm_pkg::burst_params_t params,
                                        int symbol_i, int symbol_q, output int saturated,
                                        output int best [5][2]);
    int          amp;
    int          yi;
    int          yq;
    int          di;
    int          dq;
    int          distance;
    int          llr  [5];
    logic [19:0] word;
    amp       = int'(params.amp_shift);
    yi        = scaled(symbol_i, amp);
    yq        = scaled(symbol_q, amp);
    saturated = 1;
    for (int b = 0; b < 5; b++) begin
      best[b][0] = 32'h7FFF_FFFF;
      best[b][1] = 32'h7FFF_FFFF;
    end
    for (int p = 0; p < model.count; p++) begin
      di       = yi - scaled(model.pi[p], amp);
      dq       = yq - scaled(model.pq[p], amp);
      distance = di * di + dq * dq;
      for (int b = 0; b < model.bits; b++) begin
        if (distance < best[b][(model.label[p] >> b) & 1]) begin
          best[b][(model.label[p] >> b) & 1] = distance;
        end
      end
    end
    word = '0;
    for (int b = 0; b < model.bits; b++) begin
      llr[b] = limit((best[b][1] - best[b][0]) >>> int'(params.llr_shift), -7, 7);
      if (llr[b] > -7 && llr[b] < 7) begin
        saturated = 0;
      end
      word[4 * (model.bits - 1 - b) +: 4] = 4'(llr[b]);
    end
    return word;
  endfunction

  function automatic int data_symbols(int length);
    return length - 16 - (length - 16) / 8;
  endfunction

  function automatic int last_data(int length);
    return ((length - 1) % 8 == 7) ? length - 2 : length - 1;
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  function automatic int bit_length(int value);
    int bits;
    bits = 0;
    while (value > 0) begin
      bits++;
      value = value >> 1;
    end
    return bits;
  endfunction

  // Any offset, or one within a step of an index edge, which puts the
  // 45-degree points of every ring on an index edge as well
  function automatic logic [15:0] pick_phase();
    if ($urandom_range(1) == 0) begin
      return 16'($urandom);
    end
    return 16'(128 * $urandom_range(511) + $urandom_range(2) - 1);
  endfunction

  // Directed bursts first, then random ones. A third of the random bursts
  // take unrelated radii and scales, the rest follow the estimator's rules.
  // Radii stay below 4096, as 12-bit symbols ensure.
  function automatic axm_pkg::burst_params_t make_params(int burst);
    axm_pkg::burst_params_t params;
    int                     outer;
    int                     modulation;
    int                     rings;
    params           = '0;
    params.terminal  = 9'($urandom);
    params.carrier   = 3'($urandom);
    params.modcod    = 4'($urandom);
    params.answer    = 1'($urandom);
    params.base      = 11'($urandom);
    params.f20       = 20'($urandom);
    params.theta0    = 20'($urandom);
    params.pd_shift  = 5'($urandom);
    params.phi1      = pick_phase();
    params.phi2      = pick_phase();
    case ($urandom_range(9))
      0:       params.length = 11'($urandom_range(1024, 300));
      1, 2:    params.length = 11'(64 + 8 * $urandom_range(12));
      default: params.length = 11'($urandom_range(160, 64));
    endcase
    modulation = int'(params.modcod[3:2]);
    rings      = (modulation <= 1) ? 1 : modulation;
    if ($urandom_range(2) == 0) begin
      params.rho0      = 13'($urandom_range(4095));
      params.rho1      = 13'($urandom_range(4095));
      params.rho2      = 13'($urandom_range(4095));
      params.amp_shift = 3'($urandom);
      params.llr_shift = 5'($urandom);
    end else begin
      outer       = $urandom_range(1800, 40);
      params.rho0 = 13'((rings == 1) ? outer : (rings == 2) ? outer * 100 / 275 : outer * 100 / 527);
      params.rho1 = 13'((rings == 2) ? outer : (rings == 3) ? outer * 284 / 527 : 0);
      params.rho2 = 13'((rings == 3) ? outer : 0);
      params.amp_shift = 3'((bit_length(outer) > 6) ? bit_length(outer) - 6 : 0);
      params.llr_shift = 5'($urandom_range(16, 4));
    end
    case (burst)
      0: begin
        params.modcod    = 4'hF;
        params.length    = 11'd64;
        params.rho0      = 13'd4095;
        params.rho1      = 13'd4095;
        params.rho2      = 13'd4095;
        params.phi1      = 16'hFFFF;
        params.phi2      = 16'h8000;
        params.amp_shift = 3'd0;
        params.llr_shift = 5'd0;
      end
      1: begin
        params.modcod    = 4'h5;
        params.length    = 11'd72;
        params.rho0      = 13'd0;
        params.amp_shift = 3'd7;
        params.llr_shift = 5'd31;
      end
      2: begin
        params.modcod    = 4'h1;
        params.length    = 11'd1024;
        params.rho0      = 13'd255;
        params.amp_shift = 3'd0;
        params.llr_shift = 5'd8;
      end
      3: begin
        params.modcod    = 4'hA;
        params.length    = 11'd65;
        params.rho0      = 13'd4095;
        params.rho1      = 13'd1;
        params.amp_shift = 3'd5;
        params.llr_shift = 5'd3;
      end
      4: begin
        params.modcod    = 4'hE;
        params.length    = 11'd1024;
      end
      // Scaled points on either side of the limit of 127
      5: begin
        params.modcod    = 4'hD;
        params.rho0      = 13'd1020;
        params.rho1      = 13'd1023;
        params.rho2      = 13'd1030;
        params.amp_shift = 3'd3;
        params.llr_shift = 5'd2;
      end
      6: begin
        params.modcod    = 4'h9;
        params.rho0      = 13'd4095;
        params.rho1      = 13'd4095;
        params.amp_shift = 3'd7;
        params.llr_shift = 5'd0;
      end
      7: begin
        params.modcod    = 4'h6;
        params.rho0      = 13'd256;
        params.amp_shift = 3'd1;
        params.llr_shift = 5'd1;
      end
      8: begin
        params.modcod    = 4'h3;
        params.rho0      = 13'd720;
        params.amp_shift = 3'd2;
        params.llr_shift = 5'd4;
      end
      9: begin
        params.modcod    = 4'hC;
        params.rho0      = 13'd40;
        params.rho1      = 13'd90;
        params.rho2      = 13'd127;
        params.amp_shift = 3'd0;
        params.llr_shift = 5'd0;
      end
      default: begin
      end
    endcase
    return params;
  endfunction

  // Symbol anywhere in the square, at or near a scaled point, on the
  // boundary between two scaled points, or a point with wide noise
  task automatic pick_symbol(constellation_t model, axm_pkg::burst_params_t params,
                             output logic [11:0] symbol_i, output logic [11:0] symbol_q);
    int amp;
    int point;
    int other;
    int spread;
    int value_i;
    int value_q;
    amp   = int'(params.amp_shift);
    point = $urandom_range(model.count - 1);
    other = $urandom_range(model.count - 1);
    case ($urandom_range(9))
      0, 1: begin
        value_i = int'($urandom_range(4095)) - 2048;
        value_q = int'($urandom_range(4095)) - 2048;
      end
      2: begin
        value_i = ($urandom_range(1) == 0) ? -2048 : 2047;
        value_q = int'($urandom_range(4095)) - 2048;
        if ($urandom_range(1) == 0) begin
          {value_i, value_q} = {value_q, value_i};
        end
      end
      3, 4, 5: begin
        value_i = (scaled(model.pi[point], amp) + int'($urandom_range(6)) - 3) <<< amp;
        value_q = (scaled(model.pq[point], amp) + int'($urandom_range(6)) - 3) <<< amp;
        value_i = value_i + int'($urandom_range((1 << amp) - 1));
        value_q = value_q + int'($urandom_range((1 << amp) - 1));
      end
      6, 7, 8: begin
        value_i = ((scaled(model.pi[point], amp) + scaled(model.pi[other], amp)) <<< amp) >>> 1;
        value_q = ((scaled(model.pq[point], amp) + scaled(model.pq[other], amp)) <<< amp) >>> 1;
        value_i = value_i + int'($urandom_range(2 << amp)) - (1 << amp);
        value_q = value_q + int'($urandom_range(2 << amp)) - (1 << amp);
      end
      default: begin
        spread  = 1 + $urandom_range(200);
        value_i = model.pi[point] + int'($urandom_range(2 * spread)) - spread;
        value_q = model.pq[point] + int'($urandom_range(2 * spread)) - spread;
      end
    endcase
    symbol_i = 12'(limit(value_i, -2048, 2047));
    symbol_q = 12'(limit(value_q, -2048, 2047));
  endtask

  task automatic idle_inputs();
    tr_valid  = 1'b0;
    tr_i      = 12'($urandom);
    tr_q      = 12'($urandom);
    tr_index  = 10'($urandom);
    tr_first  = 1'b0;
    tr_last   = 1'b0;
  endtask

  task automatic build(int bank, axm_pkg::burst_params_t params);
    int cycles;
    bank_ready[bank] = 1'b0;
    @(negedge clk);
    build_req    = 1'b1;
    build_bank   = 1'(bank);
    build_params = params;
    cycles       = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!build_done);
    @(negedge clk);
    build_req    = 1'b0;
    build_bank   = 1'($urandom);
    build_params = axm_pkg::burst_params_t'({$urandom, $urandom, $urandom, $urandom, $urandom});
    if (cycles > longest_build) begin
      longest_build = cycles;
    end
    if (cycles > BUILD_LIMIT) begin
      $display("ERROR build took %0d cycles", cycles);
      errors++;
    end
    bank_model[bank] = rebuild(params);
    bank_ready[bank] = 1'b1;
  endtask

  task automatic send_burst(int bank, axm_pkg::burst_params_t params);
    constellation_t model;
    expected_t      item;
    int             saturated;
    int             length;
    model  = rebuild(params);
    length = int'(params.length);
    for (int k = 0; k < length; k++) begin
      @(negedge clk);
      tr_valid  = 1'b1;
      tr_index  = 10'(k);
      tr_first  = (k == 0);
      tr_last   = (k == length - 1);
      tr_bank   = 1'(bank);
      tr_params = params;
      pick_symbol(model, params, tr_i, tr_q);
      if (k >= 16 && k % 8 != 7) begin
        item.data     = demap(model, params, int'($signed(tr_i)), int'($signed(tr_q)), saturated, item.best);
        item.symbol_i = int'($signed(tr_i));
        item.symbol_q = int'($signed(tr_q));
        item.count    = 3'(model.bits);
        item.first    = (k == 16);
        item.last     = (k == last_data(length));
        item.modcod   = params.modcod;
        item.terminal = params.terminal;
        item.words    = 10'((data_symbols(length) * model.bits + 7) / 8);
        expected.push_back(item);
        if (!saturated) begin
          unsaturated++;
        end
      end
      @(negedge clk);
      idle_inputs();
      if ($urandom_range(24) == 0) begin
        repeat ($urandom_range(6, 1)) @(negedge clk);
      end
    end
  endtask

  // ===========================================================================
  // Checks
  // ===========================================================================

  always @(negedge clk) begin
    expected_t item;
    if (rst_n && llr_valid) begin
      outputs++;
      if (expected.size() == 0) begin
        $display("ERROR %0t: unexpected LLR word %h", $time, llr_data);
        errors++;
      end else begin
        item = expected.pop_front();
        if (llr_data !== item.data || llr_count !== item.count || llr_first !== item.first
            || llr_last !== item.last || llr_modcod !== item.modcod || llr_terminal !== item.terminal
            || (item.first && llr_words !== item.words)) begin
          $display("ERROR %0t: got data %h count %0d first %b last %b modcod %h terminal %0d words %0d",
                   $time, llr_data, llr_count, llr_first, llr_last, llr_modcod, llr_terminal, llr_words);
          $display("      expected data %h count %0d first %b last %b modcod %h terminal %0d words %0d",
                   item.data, item.count, item.first, item.last, item.modcod, item.terminal, item.words);
          $display("      symbol %0d,%0d", item.symbol_i, item.symbol_q);
          for (int b = int'(item.count) - 1; b >= 0; b--) begin
            $display("      bit %0d: minimum distance %0d over ones, %0d over zeros", b, item.best[b][1],
                     item.best[b][0]);
          end
          errors++;
        end
      end
    end
  end

  // Tracker lookups into banks that are not being rebuilt
  always @(negedge clk) begin
    int bank;
    int point;
    if (rst_n) begin
      bank = $urandom_range(1);
      if (bank_ready[bank]) begin
        point     = $urandom_range(bank_model[bank].count - 1);
        pt_bank   = 1'(bank);
        pt_ring   = 2'(bank_model[bank].ring[point]);
        pt_sector = 4'(bank_model[bank].sector[point]);
        #1;
        lookups++;
        if (pt_di !== 13'(bank_model[bank].pi[point]) || pt_dq !== 13'(bank_model[bank].pq[point])) begin
          $display("ERROR %0t: bank %0d ring %0d sector %0d point %0d,%0d, expected %0d,%0d", $time, bank,
                   pt_ring, pt_sector, $signed(pt_di), $signed(pt_dq), bank_model[bank].pi[point],
                   bank_model[bank].pq[point]);
          errors++;
        end
      end else begin
        pt_bank   = 1'($urandom);
        pt_ring   = 2'($urandom);
        pt_sector = 4'($urandom);
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  axm_pkg::burst_params_t params [BURSTS];

  initial begin
    rst_n         = 1'b0;
    build_req     = 1'b0;
    build_bank    = 1'b0;
    build_params  = '0;
    pt_ring       = 2'd0;
    pt_sector     = 4'd0;
    pt_bank       = 1'b0;
    tr_bank       = 1'b0;
    tr_params     = '0;
    bank_ready[0] = 1'b0;
    bank_ready[1] = 1'b0;
    idle_inputs();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy !== 1'b0 || llr_valid !== 1'b0 || build_done !== 1'b0) begin
      $display("ERROR outputs not idle after reset");
      errors++;
    end

    // Each burst starts two cycles after the last symbol of the one before.
    // The next burst's bank, which the burst before last used, is rebuilt
    // while this one runs.
    for (int burst = 0; burst < BURSTS; burst++) begin
      params[burst] = make_params(burst);
    end
    build(0, params[0]);
    for (int burst = 0; burst < BURSTS; burst++) begin
      fork
        send_burst(burst % 2, params[burst]);
        begin
          if (burst + 1 < BURSTS) begin
            repeat ($urandom_range(4)) @(negedge clk);
            build((burst + 1) % 2, params[burst + 1]);
          end
        end
      join
    end

    repeat (20) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d LLR words missing", expected.size());
      errors++;
    end
    if (busy !== 1'b0) begin
      $display("ERROR busy after the last burst");
      errors++;
    end
    $display("%0d LLR words (%0d not saturated), %0d lookups, longest build %0d cycles",
             outputs, unsaturated, lookups, longest_build);
    if (errors == 0 && outputs > 0 && unsaturated > 0) begin
      $display("UNIT PASS demapper");
    end else begin
      $display("UNIT FAIL demapper: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("UNIT FAIL demapper: watchdog");
    $finish;
  end

endmodule
