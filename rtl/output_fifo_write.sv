// =============================================================================
// output_fifo_write.sv : output FIFO write side and flush handshake
// =============================================================================

module output_fifo_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dec_in_reset,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic        desc_push,
  input  logic        open,
  output logic        cut,
  output logic [2:0]  desc_index,
  output logic [1:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  input  logic [10:0] read_gray,
  input  logic [3:0]  desc_read_gray,
  input  logic        flush_ack,
  output logic [10:0] write_gray,
  output logic [3:0]  desc_write_gray,
  output logic        flush_request,
  output logic        out_room,
  output logic        empty,
  output logic        inc_bursts_out
);

  localparam int FIFO_WORDS = 1024;

  // Words that can still reach the packer after out_room falls. out_room is
  // registered and the equalizer stops issuing in the following cycle; up to
  // 36 data symbols can then be in the equalizer, tracker and demapper
  // pipelines. At five LLRs a symbol that is 22.5 words, and the padded last
  // word of a burst rounds it to 24.
  localparam int IN_FLIGHT_WORDS = 24;

  typedef enum logic [1:0] {
    ST_CLEAR   = 2'd0,
    ST_REQUEST = 2'd1,
    ST_DONE    = 2'd2,
    ST_RUN     = 2'd3
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [10:0] read_gray_sync;
  logic [3:0]  desc_read_gray_sync;
  logic        ack_sync;
  logic [10:0] read_binary;
  logic [3:0]  desc_read_binary;
  logic [10:0] allocated;
  logic [10:0] allocated_base;
  logic [10:0] written;
  logic [10:0] published;
  logic [10:0] published_next;
  logic [3:0]  desc_allocated;
  logic [3:0]  desc_allocated_base;
  logic [3:0]  desc_published;
  logic [3:0]  desc_published_next;
  logic [10:0] used;
  logic [3:0]  desc_used;
  logic        desc_full;
  logic        write_last;
  logic        running;

  // ---------------------------------------------------------------------------
  // Crossings from the read side
  // ---------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (15)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({desc_read_gray, read_gray}),
    .q     ({desc_read_gray_sync, read_gray_sync})
  );

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_ack),
    .q     (ack_sync)
  );

  // Gray to binary, registered for the room arithmetic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
    end else begin
      for (int i = 0; i < 11; i++) begin
        read_binary[i] <= ^(read_gray_sync >> i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      desc_read_binary[i] = ^(desc_read_gray_sync >> i);
    end
  end

  // ---------------------------------------------------------------------------
  // Flush handshake
  // ---------------------------------------------------------------------------

  // Both sides hold their pointers at zero until the request and acknowledge
  // have gone through one full four-phase cycle.
  always_comb begin
    state_next = state;
    case (state)
      ST_CLEAR: begin
        if (!dec_in_reset && !ack_sync) begin
          state_next = ST_REQUEST;
        end
      end
      ST_REQUEST: begin
        if (dec_in_reset) begin
          state_next = ST_CLEAR;
        end else if (ack_sync) begin
          state_next = ST_DONE;
        end
      end
      ST_DONE: begin
        if (dec_in_reset) begin
          state_next = ST_CLEAR;
        end else if (!ack_sync) begin
          state_next = ST_RUN;
        end
      end
      default: begin
        if (dec_in_reset) begin
          state_next = ST_CLEAR;
        end
      end
    endcase
  end

  assign running = (state == ST_RUN);
  assign cut     = running && dec_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= ST_CLEAR;
      flush_request <= 1'b0;
    end else begin
      state         <= state_next;
      flush_request <= (state_next == ST_REQUEST);
    end
  end

  // ---------------------------------------------------------------------------
  // Word and descriptor pointers
  // ---------------------------------------------------------------------------

  // Words written during a flush stay unpublished, and the published pointer
  // then catches up one step a cycle so that its Gray code moves one bit.
  assign allocated_base      = cut ? 11'd0 : allocated;
  assign desc_allocated_base = cut ? 4'd0 : desc_allocated;
  assign desc_index          = desc_allocated_base[2:0];

  always_comb begin
    published_next = published;
    if (cut) begin
      published_next = 11'd0;
    end else if (running && (published != written)) begin
      published_next = published + 11'd1;
    end
    desc_published_next = desc_published;
    if (cut) begin
      desc_published_next = 4'd0;
    end else if (running && (desc_published != desc_allocated)) begin
      desc_published_next = desc_published + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated       <= '0;
      written         <= '0;
      published       <= '0;
      write_gray      <= '0;
      desc_allocated  <= '0;
      desc_published  <= '0;
      desc_write_gray <= '0;
      write_enable    <= '0;
      write_address   <= '0;
      write_last      <= 1'b0;
    end else begin
      allocated       <= allocated_base + {10'd0, word_valid};
      written         <= cut ? 11'd0 : written + {10'd0, |write_enable};
      published       <= published_next;
      write_gray      <= published_next ^ (published_next >> 1);
      desc_allocated  <= desc_allocated_base + {3'd0, desc_push};
      desc_published  <= desc_published_next;
      desc_write_gray <= desc_published_next ^ (desc_published_next >> 1);
      write_enable    <= {word_valid && allocated_base[0], word_valid && !allocated_base[0]};
      write_last      <= word_valid && word_last;
      if (word_valid) begin
        write_address <= allocated_base[9:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      write_data <= word_data;
    end
  end

  assign inc_bursts_out = write_last;

  // ---------------------------------------------------------------------------
  // Room and status
  // ---------------------------------------------------------------------------

  assign used      = allocated - read_binary;
  assign desc_used = desc_allocated - desc_read_binary;
  assign desc_full = (desc_used == 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_room <= 1'b0;
    end else begin
      out_room <= running && !dec_in_reset && !desc_full
                  && (used <= 11'(FIFO_WORDS - IN_FLIGHT_WORDS));
    end
  end

  assign empty = !open && (running ? (allocated == read_binary) : (allocated == 11'd0));

endmodule
