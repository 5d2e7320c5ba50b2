// =============================================================================
// burst_buffer.sv : 2,048-symbol ring over four SRAMs
// =============================================================================

module burst_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        wr_en,
  input  logic [10:0] wr_addr,
  input  logic [23:0] wr_data,
  input  logic [11:0] commit_ptr,
  output logic [11:0] release_ptr,

  output logic        rd_valid,
  output logic [23:0] rd_data,
  input  logic        rd_pop,

  output logic        empty
);

  // A popped entry is replaced five cycles later, or six after a wait for a
  // write, which four entries cover at one pop every two cycles; the fifth
  // absorbs a second wait after a restart rewinds the writer.
  localparam int QUEUE_DEPTH = 5;

  localparam logic [2:0] QUEUE_FULL = 3'(QUEUE_DEPTH);

  // Fetch
  logic [11:0] fetch_ptr_q;
  logic [2:0]  reserved_q;
  logic        fetch;
  logic        pop;

  // SRAM inputs
  logic [3:0]  bank_enable_q;
  logic [3:0]  bank_write_q;
  logic [3:0]  bank_read_q;
  logic [8:0]  bank_address_q [4];
  logic [23:0] bank_write_data_q;

  // SRAM outputs
  logic [23:0] bank_read_data [4];
  logic [7:0]  unused_bank_high [4];
  logic [23:0] bank_capture_q [4];

  // Fetch pipeline
  logic        access_q;
  logic        data_q;
  logic        capture_q;
  logic [1:0]  access_bank_q;
  logic [1:0]  data_bank_q;
  logic [1:0]  capture_bank_q;

  // Prefetch queue, head in entry 0
  logic [23:0] queue_data_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] slot_clk;
  logic [2:0]  queue_count_q;
  logic [2:0]  push_slot;
  logic [23:0] push_data;
  logic [11:0] release_q;

  // ---------------------------------------------------------------------------
  // Fetch
  // ---------------------------------------------------------------------------

  // The writer has priority, so a fetch that meets a write in the same bank
  // waits a cycle.
  assign pop   = rd_pop && (queue_count_q != 3'd0);
  assign fetch = (fetch_ptr_q != commit_ptr)
              && (reserved_q != QUEUE_FULL)
              && !(wr_en && (wr_addr[1:0] == fetch_ptr_q[1:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr_q <= '0;
      reserved_q  <= '0;
    end else begin
      if (fetch) begin
        fetch_ptr_q <= fetch_ptr_q + 12'd1;
      end
      reserved_q <= reserved_q + {2'd0, fetch} - {2'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM inputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable_q <= '0;
      bank_write_q  <= '0;
      bank_read_q   <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_write_q[bank]  <= wr_en && (wr_addr[1:0] == 2'(bank));
        bank_read_q[bank]   <= fetch && (fetch_ptr_q[1:0] == 2'(bank));
        bank_enable_q[bank] <= (wr_en && (wr_addr[1:0] == 2'(bank)))
                            || (fetch && (fetch_ptr_q[1:0] == 2'(bank)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (wr_en && (wr_addr[1:0] == 2'(bank))) begin
        bank_address_q[bank] <= wr_addr[10:2];
      end else begin
        bank_address_q[bank] <= fetch_ptr_q[10:2];
      end
    end
    bank_write_data_q <= wr_data;
  end

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  sram_sp_512x32 u_bb0 (
    .clk        (clk),
    .enable     (bank_enable_q[0]),
    .write      (bank_write_q[0]),
    .read       (bank_read_q[0]),
    .address    (bank_address_q[0]),
    .write_data ({8'd0, bank_write_data_q}),
    .bit_mask   (32'hFFFF_FFFF),
    .read_data  ({unused_bank_high[0], bank_read_data[0]})
  );

  sram_sp_512x32 u_bb1 (
    .clk        (clk),
    .enable     (bank_enable_q[1]),
    .write      (bank_write_q[1]),
    .read       (bank_read_q[1]),
    .address    (bank_address_q[1]),
    .write_data ({8'd0, bank_write_data_q}),
    .bit_mask   (32'hFFFF_FFFF),
    .read_data  ({unused_bank_high[1], bank_read_data[1]})
  );

  sram_sp_512x32 u_bb2 (
    .clk        (clk),
    .enable     (bank_enable_q[2]),
    .write      (bank_write_q[2]),
    .read       (bank_read_q[2]),
    .address    (bank_address_q[2]),
    .write_data ({8'd0, bank_write_data_q}),
    .bit_mask   (32'hFFFF_FFFF),
    .read_data  ({unused_bank_high[2], bank_read_data[2]})
  );

  sram_sp_512x32 u_bb3 (
    .clk        (clk),
    .enable     (bank_enable_q[3]),
    .write      (bank_write_q[3]),
    .read       (bank_read_q[3]),
    .address    (bank_address_q[3]),
    .write_data ({8'd0, bank_write_data_q}),
    .bit_mask   (32'hFFFF_FFFF),
    .read_data  ({unused_bank_high[3], bank_read_data[3]})
  );

  // ---------------------------------------------------------------------------
  // Fetch pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q  <= 1'b0;
      data_q    <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      access_q  <= fetch;
      data_q    <= access_q;
      capture_q <= data_q;
    end
  end

  always_ff @(posedge clk) begin
    access_bank_q  <= fetch_ptr_q[1:0];
    data_bank_q    <= access_bank_q;
    capture_bank_q <= data_bank_q;
    for (int bank = 0; bank < 4; bank++) begin
      bank_capture_q[bank] <= bank_read_data[bank];
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch queue
  // ---------------------------------------------------------------------------

  assign push_data = bank_capture_q[capture_bank_q];
  assign push_slot = queue_count_q - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      release_q     <= '0;
    end else begin
      queue_count_q <= queue_count_q + {2'd0, capture_q} - {2'd0, pop};
      if (capture_q) begin
        release_q <= release_q + 12'd1;
      end
    end
  end

  // One clock gate per slot replaces the hold multiplexers.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic        push_here;
    logic [23:0] slot_q;

    assign push_here = capture_q && (push_slot == 3'(slot));

    if (slot < QUEUE_DEPTH - 1) begin : g_shift
      clock_gate u_gate (
        .clk         (clk),
        .enable      (push_here || pop),
        .test_enable (test_enable),
        .gated_clk   (slot_clk[slot])
      );

      always_ff @(posedge slot_clk[slot]) begin
        if (push_here) begin
          slot_q <= push_data;
        end else begin
          slot_q <= queue_data_q[slot + 1];
        end
      end
    end else begin : g_tail
      clock_gate u_gate (
        .clk         (clk),
        .enable      (push_here),
        .test_enable (test_enable),
        .gated_clk   (slot_clk[slot])
      );

      always_ff @(posedge slot_clk[slot]) begin
        slot_q <= push_data;
      end
    end

    assign queue_data_q[slot] = slot_q;
  end

  assign rd_valid    = queue_count_q != 3'd0;
  assign rd_data     = queue_data_q[0];
  assign release_ptr = release_q;
  assign empty       = (release_q == commit_ptr) && (queue_count_q == 3'd0);

endmodule
