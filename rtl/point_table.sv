// =============================================================================
// point_table.sv : rebuilt points, scaled points, tracker lookup
// =============================================================================

module point_table (
  input  logic            clk,
  input  logic            test_enable,

  input  logic            write_enable,
  input  logic            write_bank,
  input  logic [2:0]      write_entry,
  input  logic            write_component,
  input  logic [12:0]     write_point,
  input  logic            write_remainder,
  input  logic [1:0]      write_modulation,
  input  logic            scale_enable,
  input  logic [7:0]      write_scaled,
  input  logic            write_step,

  input  logic            read_half,
  output logic [3:0][7:0] read_point_i,
  output logic [3:0][7:0] read_point_q,
  output logic [3:0]      read_step_i,
  output logic [3:0]      read_step_q,

  input  logic [1:0]      lookup_ring,
  input  logic [3:0]      lookup_sector,
  input  logic            lookup_bank,
  output logic [12:0]     lookup_i,
  output logic [12:0]     lookup_q
);

  // Entry and quarter turn of each point, by {modulation, ring, sector}
  typedef logic [255:0][4:0] point_entry_t;

  function automatic point_entry_t point_entries();
    point_entry_t entries;
    logic [1:0]   modulation;
    logic [1:0]   ring;
    logic [3:0]   point;
    entries = '0;
    for (int m = 0; m < 4; m++) begin
      for (int e = 0; e < 8; e++) begin
        modulation = 2'(m);
        ring       = constellation_pkg::entry_ring(modulation, 3'(e));
        for (int q = 0; q < 4; q++) begin
          point = 4'(constellation_pkg::turned_point(modulation, 3'(e), 2'(q)));
          if (e < int'(constellation_pkg::entry_count(modulation))) begin
            entries[{modulation, ring, point}] = {3'(e), 2'(q)};
          end
        end
      end
    end
    return entries;
  endfunction

  localparam point_entry_t POINT_ENTRY = point_entries();

  // Each bank entry holds (rho C(n)) >>> 11 and (rho S(n)) >>> 11 with a
  // flag for nonzero dropped bits. The scaled bank holds the current burst's
  // entries at the demapper scale with a flag for a ceiling one above.
  logic [12:0] point_i     [2][8];
  logic [12:0] point_q     [2][8];
  logic        remainder_i [2][8];
  logic        remainder_q [2][8];
  logic [1:0]  modulation  [2];
  logic [7:0]  scaled_i    [8];
  logic [7:0]  scaled_q    [8];
  logic        step_i      [8];
  logic        step_q      [8];

  // Words by {bank, entry, component} and {entry, component}, Q odd
  logic [13:0] point_word  [32];
  logic [8:0]  scaled_word [16];
  logic [31:0] point_clk;
  logic [15:0] scaled_clk;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      modulation[write_bank] <= write_modulation;
    end
  end

  // One clock gate per written word replaces the hold multiplexers.
  for (genvar w = 0; w < 32; w++) begin : g_point
    logic [13:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && ({write_bank, write_entry, write_component} == 5'(w))),
      .test_enable (test_enable),
      .gated_clk   (point_clk[w])
    );

    always_ff @(posedge point_clk[w]) begin
      word_q <= {write_remainder, write_point};
    end

    assign point_word[w] = word_q;
  end

  for (genvar w = 0; w < 16; w++) begin : g_scaled
    logic [8:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (scale_enable && ({write_entry, write_component} == 4'(w))),
      .test_enable (test_enable),
      .gated_clk   (scaled_clk[w])
    );

    always_ff @(posedge scaled_clk[w]) begin
      word_q <= {write_step, write_scaled};
    end

    assign scaled_word[w] = word_q;
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < 8; entry++) begin
        {remainder_i[bank][entry], point_i[bank][entry]} = point_word[{1'(bank), 3'(entry), 1'b0}];
        {remainder_q[bank][entry], point_q[bank][entry]} = point_word[{1'(bank), 3'(entry), 1'b1}];
      end
    end
    for (int entry = 0; entry < 8; entry++) begin
      {step_i[entry], scaled_i[entry]} = scaled_word[{3'(entry), 1'b0}];
      {step_q[entry], scaled_q[entry]} = scaled_word[{3'(entry), 1'b1}];
    end
  end

  // Demapper read: entries 0 to 3 or 4 to 7
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      read_point_i[entry] = scaled_i[{read_half, 2'(entry)}];
      read_point_q[entry] = scaled_q[{read_half, 2'(entry)}];
      read_step_i[entry]  = step_i[{read_half, 2'(entry)}];
      read_step_q[entry]  = step_q[{read_half, 2'(entry)}];
    end
  end

  // Tracker lookup. A quarter turn maps (pI, pQ) to (-(pQ + eQ), pI), where
  // e marks a floor that was not exact.
  logic [4:0]  lookup_code;
  logic [2:0]  lookup_entry;
  logic [12:0] base_i;
  logic [12:0] base_q;
  logic [12:0] turned_i;
  logic [12:0] turned_q;

  assign lookup_code  = POINT_ENTRY[{modulation[lookup_bank], lookup_ring, lookup_sector}];
  assign lookup_entry = lookup_code[4:2];
  assign base_i       = point_i[lookup_bank][lookup_entry];
  assign base_q       = point_q[lookup_bank][lookup_entry];
  assign turned_i     = ~base_i + {12'd0, ~remainder_i[lookup_bank][lookup_entry]};
  assign turned_q     = ~base_q + {12'd0, ~remainder_q[lookup_bank][lookup_entry]};

  always_comb begin
    case (lookup_code[1:0])
      2'd0: begin
        lookup_i = base_i;
        lookup_q = base_q;
      end
      2'd1: begin
        lookup_i = turned_q;
        lookup_q = base_i;
      end
      2'd2: begin
        lookup_i = turned_i;
        lookup_q = turned_q;
      end
      default: begin
        lookup_i = base_q;
        lookup_q = turned_i;
      end
    endcase
  end

endmodule
