// =============================================================================
// demapper.sv : constellation rebuild and max-log 4-bit LLRs
// =============================================================================

module demapper (
  input  logic                   clk,
  input  logic                   rst_n,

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
  // Label routing
  // ===========================================================================

  // Distance unit 4j + q measures entry j of the half, turned by q quarters.
  // USES[position][unit] lists the {modulation, half} cases in which that
  // unit holds the point labelled position (label bits 3:0).
  typedef logic [15:0][15:0][7:0] unit_use_t;

  function automatic unit_use_t unit_uses();
    unit_use_t  uses;
    logic [1:0] modulation;
    logic [2:0] entry;
    logic [1:0] ring;
    logic [4:0] point;
    logic [3:0] label;
    uses = '0;
    for (int variant = 0; variant < 8; variant++) begin
      modulation = 2'(variant / 2);
      for (int unit = 0; unit < 16; unit++) begin
        entry = 3'(4 * (variant % 2) + unit / 4);
        if (4'(entry) < constellation_pkg::entry_count(modulation)) begin
          ring  = constellation_pkg::entry_ring(modulation, entry);
          point = {1'b0, constellation_pkg::entry_point(modulation, entry)}
                  + 5'(unit % 4) * {2'b00, constellation_pkg::quarter_points(modulation, ring)};
          label = axm_tables_pkg::POINT_LABEL[constellation_pkg::table_index(modulation, ring, point)][3:0];
          uses[label][unit][variant] = 1'b1;
        end
      end
    end
    return uses;
  endfunction

  localparam unit_use_t USES = unit_uses();

  function automatic logic position_present(input int position, input logic [2:0] variant);
    logic present;
    present = 1'b0;
    for (int unit = 0; unit < 16; unit++) begin
      present = present | USES[position][unit][variant];
    end
    return present;
  endfunction

  // ===========================================================================
  // Arithmetic
  // ===========================================================================

  function automatic logic [9:0] scale_symbol(input logic [11:0] component, input logic [2:0] shift);
    logic signed [11:0] value;
    logic signed [11:0] shifted;
    value   = component;
    shifted = value >>> shift;
    if (shifted > 12'sd511) begin
      return 10'd511;
    end
    if (shifted < -12'sd511) begin
      return -10'sd511;
    end
    return shifted[9:0];
  endfunction

  // |symbol - point| or |symbol + point|, at most 1022
  function automatic logic [9:0] span(input logic [9:0] symbol, input logic [9:0] point, input logic add);
    logic signed [10:0] left;
    logic signed [10:0] right;
    logic signed [10:0] difference;
    left       = {symbol[9], symbol};
    right      = {point[9], point};
    difference = add ? left + right : left - right;
    if (difference < 11'sd0) begin
      difference = -difference;
    end
    return difference[9:0];
  endfunction

  // sat((one - zero) >>> shift, -7, 7). Bits at and above shift + 3
  // (high_bits) that differ from the sign mean the shifted value needs more
  // than four bits.
  function automatic logic [3:0] bit_llr(input logic [20:0] one, input logic [20:0] zero,
                                         input logic [4:0] shift, input logic [21:0] high_bits);
    logic signed [21:0] difference;
    logic [3:0]         low;
    logic               beyond;
    difference = {1'b0, one} - {1'b0, zero};
    low        = 4'(difference >>> shift);
    beyond     = |((difference ^ {22{difference[21]}}) & high_bits);
    if (!difference[21] && beyond) begin
      return 4'd7;
    end
    if (difference[21] && (beyond || low == 4'b1000)) begin
      return -4'sd7;
    end
    return low;
  endfunction

  // ===========================================================================
  // Point table and rebuild
  // ===========================================================================

  logic             builder_busy;
  logic             write_enable;
  logic             write_bank;
  logic [2:0]       write_entry;
  logic             write_component;
  logic [12:0]      write_point;
  logic             write_remainder;
  logic [1:0]       write_modulation;
  logic             symbol_bank;
  logic             read_half;
  logic [3:0][12:0] read_point_i;
  logic [3:0][12:0] read_point_q;
  logic [3:0]       read_remainder_i;
  logic [3:0]       read_remainder_q;

  point_builder u_point_builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .build_req        (build_req),
    .build_bank       (build_bank),
    .build_params     (build_params),
    .build_done       (build_done),
    .busy             (builder_busy),
    .write_enable     (write_enable),
    .write_bank       (write_bank),
    .write_entry      (write_entry),
    .write_component  (write_component),
    .write_point      (write_point),
    .write_remainder  (write_remainder),
    .write_modulation (write_modulation)
  );

  point_table u_point_table (
    .clk              (clk),
    .write_enable     (write_enable),
    .write_bank       (write_bank),
    .write_entry      (write_entry),
    .write_component  (write_component),
    .write_point      (write_point),
    .write_remainder  (write_remainder),
    .write_modulation (write_modulation),
    .read_bank        (symbol_bank),
    .read_half        (read_half),
    .read_point_i     (read_point_i),
    .read_point_q     (read_point_q),
    .read_remainder_i (read_remainder_i),
    .read_remainder_q (read_remainder_q),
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
  logic [2:0]  amp_shift;
  logic [4:0]  llr_shift;
  logic [1:0]  modulation;
  logic [9:0]  data_count;
  logic [9:0]  symbol_i;
  logic [9:0]  symbol_q;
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
      amp_shift    <= tr_params.amp_shift;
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
      symbol_bank  <= tr_bank;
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
  // Point scaling (entries 0 to 3, then 4 to 7)
  // ===========================================================================

  logic [3:0][9:0] floor_i;
  logic [3:0][9:0] floor_q;
  logic [3:0][9:0] ceiling_i;
  logic [3:0][9:0] ceiling_q;
  logic [9:0]      held_symbol_i;
  logic [9:0]      held_symbol_q;

  assign read_half = !stage_valid[1];

  for (genvar entry = 0; entry < 4; entry++) begin : g_scaler
    point_scaler u_scaler_i (
      .clk            (clk),
      .point          (read_point_i[entry]),
      .remainder      (read_remainder_i[entry]),
      .shift          (amp_shift),
      .scaled_floor   (floor_i[entry]),
      .scaled_ceiling (ceiling_i[entry])
    );

    point_scaler u_scaler_q (
      .clk            (clk),
      .point          (read_point_q[entry]),
      .remainder      (read_remainder_q[entry]),
      .shift          (amp_shift),
      .scaled_floor   (floor_q[entry]),
      .scaled_ceiling (ceiling_q[entry])
    );
  end

  always_ff @(posedge clk) begin
    held_symbol_i <= symbol_i;
    held_symbol_q <= symbol_q;
  end

  // ===========================================================================
  // Differences, routed to label positions
  // ===========================================================================

  // Turning by q quarters gives (pI, pQ), (-cQ, pI), (-cI, -cQ), (pQ, -cI)
  // in scaled floors p and ceilings c.
  logic [15:0][9:0] unit_i;
  logic [15:0][9:0] unit_q;
  logic [2:0]       route_variant;
  logic [15:0][9:0] routed_i;
  logic [15:0][9:0] routed_q;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      unit_i[4 * entry]     = span(held_symbol_i, floor_i[entry], 1'b0);
      unit_q[4 * entry]     = span(held_symbol_q, floor_q[entry], 1'b0);
      unit_i[4 * entry + 1] = span(held_symbol_i, ceiling_q[entry], 1'b1);
      unit_q[4 * entry + 1] = span(held_symbol_q, floor_i[entry], 1'b0);
      unit_i[4 * entry + 2] = span(held_symbol_i, ceiling_i[entry], 1'b1);
      unit_q[4 * entry + 2] = span(held_symbol_q, ceiling_q[entry], 1'b1);
      unit_i[4 * entry + 3] = span(held_symbol_i, floor_q[entry], 1'b0);
      unit_q[4 * entry + 3] = span(held_symbol_q, ceiling_i[entry], 1'b1);
    end
  end

  assign route_variant = {modulation, !stage_valid[2]};

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      routed_i[position] = '0;
      routed_q[position] = '0;
      for (int unit = 0; unit < 16; unit++) begin
        if (USES[position][unit][route_variant]) begin
          routed_i[position] = routed_i[position] | unit_i[unit];
          routed_q[position] = routed_q[position] | unit_q[unit];
        end
      end
    end
  end

  logic [15:0][9:0] difference_i;
  logic [15:0][9:0] difference_q;

  always_ff @(posedge clk) begin
    difference_i <= routed_i;
    difference_q <= routed_q;
  end

  // ===========================================================================
  // Distances and minima
  // ===========================================================================

  logic [2:0]        distance_variant;
  logic [15:0][20:0] distance;
  logic [4:0][20:0]  minimum_zero;
  logic [4:0][20:0]  minimum_one;

  assign distance_variant = {modulation, !stage_valid[3]};

  for (genvar position = 0; position < 16; position++) begin : g_distance
    distance_unit u_distance_unit (
      .clk          (clk),
      .difference_i (difference_i[position]),
      .difference_q (difference_q[position]),
      .absent       (!position_present(position, distance_variant)),
      .distance     (distance[position])
    );
  end

  minimum_search u_minimum_search (
    .clk          (clk),
    .first_half   (stage_valid[5]),
    .distance     (distance),
    .minimum_zero (minimum_zero),
    .minimum_one  (minimum_one)
  );

  // ===========================================================================
  // LLRs
  // ===========================================================================

  logic [21:0]     high_bits;
  logic [4:0][3:0] bit_value;
  logic [19:0]     packed_value;
  logic [12:0]     label_total;
  logic [5:0][1:0] flag_delay;

  always_comb begin
    for (int k = 0; k < 22; k++) begin
      high_bits[k] = 6'(k) >= {1'b0, llr_shift} + 6'd3;
    end
    for (int b = 0; b < 5; b++) begin
      bit_value[b] = bit_llr(minimum_one[b], minimum_zero[b], llr_shift, high_bits);
    end
    case (modulation)
      axm_pkg::MOD_QPSK:  packed_value = {12'd0, bit_value[0], bit_value[1]};
      axm_pkg::MOD_8PSK:  packed_value = {8'd0, bit_value[0], bit_value[1], bit_value[2]};
      axm_pkg::MOD_16APSK: packed_value = {4'd0, bit_value[0], bit_value[1], bit_value[2], bit_value[3]};
      default:            packed_value = {bit_value[0], bit_value[1], bit_value[2], bit_value[3], bit_value[4]};
    endcase
  end

  // Words of the burst: ceil(nd B / 8)
  assign label_total = ({3'd0, data_count} << (modulation[1] ? 2 : 1)) + (modulation[0] ? {3'd0, data_count} : 13'd0);
  assign llr_count   = {1'b0, modulation} + 3'd2;

  always_ff @(posedge clk) begin
    flag_delay <= {flag_delay[4:0], {symbol_first, symbol_last}};
  end

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      llr_data  <= packed_value;
      llr_first <= flag_delay[5][1];
      llr_last  <= flag_delay[5][0];
      llr_words <= 10'((label_total + 13'd7) >> 3);
    end
  end

  // Tracker order
  assert property (@(posedge clk) data_symbol |=> !data_symbol);
  assert property (@(posedge clk) tr_valid && tr_first |-> tr_index == 10'd0);
  assert property (@(posedge clk) tr_valid && tr_last |-> {1'b0, tr_index} == tr_params.length - 11'd1);

endmodule
