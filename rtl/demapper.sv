// =============================================================================
// demapper.sv : constellation rebuild and max-log 4-bit LLRs
// =============================================================================

module demapper (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   build_req,
  input  logic                   build_bank,
  input  axm_pkg::burst_params_t build_params,
  output logic                   build_done,

  input  logic [1:0]             pt_ring,
  input  logic [3:0]             pt_sector,
  input  logic                   pt_bank,
  output logic [12:0]            pt_di,
  output logic [12:0]            pt_dq,

  input  logic                   tr_valid,
  input  logic [11:0]            tr_i,
  input  logic [11:0]            tr_q,
  input  logic [9:0]             tr_index,
  input  logic                   tr_first,
  input  logic                   tr_last,
  input  logic                   tr_bank,
  input  axm_pkg::burst_params_t tr_params,

  output logic                   llr_valid,
  output logic [2:0]             llr_count,
  output logic [19:0]            llr_data,
  output logic                   llr_first,
  output logic                   llr_last,
  output logic [3:0]             llr_modcod,
  output logic [8:0]             llr_terminal,
  output logic [9:0]             llr_words,

  output logic                   busy
);

  // ===========================================================================
  // Search positions
  // ===========================================================================

  // Distance unit 4j + q measures entry j of the half, turned by q quarters.
  // USES[position][unit][variant] lists the {modulation, half} cases in
  // which that unit holds the point searched in that position.
  typedef logic [15:0][15:0][7:0] unit_use_t;

  function automatic unit_use_t unit_uses();
    unit_use_t  uses;
    logic [1:0] modulation;
    logic [2:0] entry;
    logic [3:0] position;
    uses = '0;
    for (int variant = 0; variant < 8; variant++) begin
      modulation = 2'(variant / 2);
      for (int unit = 0; unit < 16; unit++) begin
        entry = 3'(4 * (variant % 2) + unit / 4);
        if (4'(entry) < constellation_pkg::entry_count(modulation)) begin
          position = constellation_pkg::search_position(
                       constellation_pkg::point_label(modulation, entry, 2'(unit % 4)));
          uses[position][unit][variant] = 1'b1;
        end
      end
    end
    return uses;
  endfunction

  localparam unit_use_t USES = unit_uses();

  // ===========================================================================
  // Arithmetic
  // ===========================================================================

  function automatic logic [7:0] scale_symbol(input logic [11:0] component, input logic [2:0] shift);
    logic signed [11:0] value;
    logic signed [11:0] shifted;
    value   = component;
    shifted = value >>> shift;
    if (shifted > 12'sd127) begin
      return 8'd127;
    end
    if (shifted < -12'sd127) begin
      return -8'sd127;
    end
    return shifted[7:0];
  endfunction

  // sat((one - zero) >>> shift, -7, 7). Bits at and above shift + 3
  // (high_bits) that differ from the sign mean the shifted value needs more
  // than four bits.
  function automatic logic [3:0] bit_llr(input logic [16:0] one, input logic [16:0] zero,
                                         input logic [4:0] shift, input logic [17:0] high_bits);
    logic signed [17:0] difference;
    logic [3:0]         low;
    logic               beyond;
    difference = {1'b0, one} - {1'b0, zero};
    low        = 4'(difference >>> shift);
    beyond     = |((difference ^ {18{difference[17]}}) & high_bits);
    if (!difference[17] && beyond) begin
      return 4'd7;
    end
    if (difference[17] && (beyond || low == 4'b1000)) begin
      return -4'sd7;
    end
    return low;
  endfunction

  // ===========================================================================
  // Point table and rebuild
  // ===========================================================================

  logic            builder_busy;
  logic            write_enable;
  logic            write_bank;
  logic [2:0]      write_entry;
  logic            write_component;
  logic [12:0]     write_point;
  logic            write_remainder;
  logic [7:0]      write_scaled;
  logic            write_step;
  logic [1:0]      write_modulation;
  logic            scale_enable;
  logic            read_half;
  logic [3:0][7:0] read_point_i;
  logic [3:0][7:0] read_point_q;
  logic [3:0]      read_step_i;
  logic [3:0]      read_step_q;

  point_builder u_point_builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .build_req        (build_req),
    .build_bank       (build_bank),
    .build_params     (build_params),
    .build_done       (build_done),
    .rescale          (tr_valid && tr_first),
    .rescale_params   (tr_params),
    .busy             (builder_busy),
    .write_enable     (write_enable),
    .write_bank       (write_bank),
    .write_entry      (write_entry),
    .write_component  (write_component),
    .write_point      (write_point),
    .write_remainder  (write_remainder),
    .write_modulation (write_modulation),
    .scale_enable     (scale_enable),
    .write_scaled     (write_scaled),
    .write_step       (write_step)
  );

  point_table u_point_table (
    .clk              (clk),
    .test_enable      (test_enable),
    .write_enable     (write_enable),
    .write_bank       (write_bank),
    .write_entry      (write_entry),
    .write_component  (write_component),
    .write_point      (write_point),
    .write_remainder  (write_remainder),
    .write_modulation (write_modulation),
    .scale_enable     (scale_enable),
    .write_scaled     (write_scaled),
    .write_step       (write_step),
    .read_half        (read_half),
    .read_point_i     (read_point_i),
    .read_point_q     (read_point_q),
    .read_step_i      (read_step_i),
    .read_step_q      (read_step_q),
    .lookup_ring      (pt_ring),
    .lookup_sector    (pt_sector),
    .lookup_bank      (pt_bank),
    .lookup_i         (pt_di),
    .lookup_q         (pt_dq)
  );

  // ===========================================================================
  // Symbol intake
  // ===========================================================================

  logic        data_symbol;
  logic [10:0] last_index;
  logic [9:0]  after_unique_word;
  logic [4:0]  llr_shift;
  logic [1:0]  modulation;
  logic [9:0]  data_count;
  logic [7:0]  symbol_i;
  logic [7:0]  symbol_q;
  logic        symbol_first;
  logic        symbol_last;
  logic [7:1]  stage_valid;

  assign data_symbol       = tr_valid && axm_pkg::is_data(tr_index);
  assign last_index        = tr_params.length - ((tr_params.length[2:0] == 3'd0) ? 11'd2 : 11'd1);
  assign after_unique_word = 10'(tr_params.length - 11'd16);

  // Burst fields are taken with every data symbol. The unique word keeps a
  // new burst's first data symbol 32 cycles behind the previous burst's
  // last one, which has left the pipeline by then.
  always_ff @(posedge clk) begin
    if (data_symbol) begin
      llr_shift    <= tr_params.llr_shift;
      modulation   <= tr_params.modcod[3:2];
      llr_modcod   <= tr_params.modcod;
      llr_terminal <= tr_params.terminal;
      data_count   <= after_unique_word - {3'd0, after_unique_word[9:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (data_symbol) begin
      symbol_i     <= scale_symbol(tr_i, tr_params.amp_shift);
      symbol_q     <= scale_symbol(tr_q, tr_params.amp_shift);
      symbol_first <= tr_index == 10'd16;
      symbol_last  <= {1'b0, tr_index} == last_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      llr_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[6:1], data_symbol};
      llr_valid   <= stage_valid[7];
    end
  end

  assign busy = builder_busy || (|stage_valid);

  // ===========================================================================
  // Distances (entries 0 to 3, then 4 to 7)
  // ===========================================================================

  logic [15:0][16:0] unit_distance;
  logic [2:0]        route_variant;
  logic [15:0][16:0] routed;
  logic [15:0][16:0] distance;

  assign read_half = stage_valid[2];

  for (genvar unit = 0; unit < 16; unit++) begin : g_distance
    distance_unit #(
      .TURN (unit % 4)
    ) u_distance_unit (
      .symbol_i (symbol_i),
      .symbol_q (symbol_q),
      .point_i  (read_point_i[unit / 4]),
      .point_q  (read_point_q[unit / 4]),
      .step_i   (read_step_i[unit / 4]),
      .step_q   (read_step_q[unit / 4]),
      .distance (unit_distance[unit])
    );
  end

  // An absent point reads as all ones, above any real distance (at most
  // 2 * 254^2), so it never wins a minimum. The positions gather inverted
  // distances, in which an absent point is simply none.
  assign route_variant = {modulation, stage_valid[2]};

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      routed[position] = '0;
      for (int unit = 0; unit < 16; unit++) begin
        if (USES[position][unit][route_variant]) begin
          routed[position] = routed[position] | ~unit_distance[unit];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    distance <= ~routed;
  end

  // ===========================================================================
  // Minima
  // ===========================================================================

  logic [4:3][16:0] merged_zero;
  logic [4:3][16:0] merged_one;
  logic [2:0][16:0] minimum_zero;
  logic [2:0][16:0] minimum_one;

  minimum_search u_minimum_search (
    .clk          (clk),
    .merge        (stage_valid[4]),
    .distance     (distance),
    .merged_zero  (merged_zero),
    .merged_one   (merged_one),
    .minimum_zero (minimum_zero),
    .minimum_one  (minimum_one)
  );

  // ===========================================================================
  // LLRs over two cycles: bits 4 and 3 while the halves merge, bits 2 to 0
  // from the merged minima
  // ===========================================================================

  logic [17:0]      high_bits;
  logic [2:0][16:0] llr_one;
  logic [2:0][16:0] llr_zero;
  logic [2:0][3:0]  unit_value;
  logic [1:0][3:0]  early_value;
  logic [4:0][3:0]  bit_value;
  logic [19:0]      packed_value;
  logic [19:0]      word;
  logic [12:0]      label_total;
  logic [5:0][1:0]  flag_delay;

  always_comb begin
    for (int k = 0; k < 18; k++) begin
      high_bits[k] = 6'(k) >= {1'b0, llr_shift} + 6'd3;
    end
    llr_one[0]  = stage_valid[4] ? merged_one[4] : minimum_one[0];
    llr_zero[0] = stage_valid[4] ? merged_zero[4] : minimum_zero[0];
    llr_one[1]  = stage_valid[4] ? merged_one[3] : minimum_one[1];
    llr_zero[1] = stage_valid[4] ? merged_zero[3] : minimum_zero[1];
    llr_one[2]  = minimum_one[2];
    llr_zero[2] = minimum_zero[2];
    for (int k = 0; k < 3; k++) begin
      unit_value[k] = bit_llr(llr_one[k], llr_zero[k], llr_shift, high_bits);
    end
  end

  always_ff @(posedge clk) begin
    early_value <= unit_value[1:0];
  end

  assign bit_value = {early_value[0], early_value[1], unit_value[2], unit_value[1], unit_value[0]};

  always_comb begin
    case (modulation)
      axm_pkg::MOD_QPSK:   packed_value = {12'd0, bit_value[0], bit_value[1]};
      axm_pkg::MOD_8PSK:   packed_value = {8'd0, bit_value[0], bit_value[1], bit_value[2]};
      axm_pkg::MOD_16APSK: packed_value = {4'd0, bit_value[0], bit_value[1], bit_value[2], bit_value[3]};
      default:             packed_value = {bit_value[0], bit_value[1], bit_value[2], bit_value[3], bit_value[4]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      word <= packed_value;
    end
  end

  // Words of the burst: ceil(nd B / 8)
  assign label_total = ({3'd0, data_count} << (modulation[1] ? 2 : 1)) + (modulation[0] ? {3'd0, data_count} : 13'd0);
  assign llr_count   = {1'b0, modulation} + 3'd2;

  always_ff @(posedge clk) begin
    flag_delay <= {flag_delay[4:0], {symbol_first, symbol_last}};
  end

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      llr_data  <= word;
      llr_first <= flag_delay[5][1];
      llr_last  <= flag_delay[5][0];
      llr_words <= 10'((label_total + 13'd7) >> 3);
    end
  end

  // Tracker order
  assert property (@(posedge clk) disable iff (!rst_n) data_symbol |=> !data_symbol);
  assert property (@(posedge clk) disable iff (!rst_n) tr_valid && tr_first |-> tr_index == 10'd0);
  assert property (@(posedge clk) disable iff (!rst_n) tr_valid && tr_last |-> {1'b0, tr_index} == tr_params.length - 11'd1);

endmodule
