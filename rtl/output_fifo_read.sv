// =============================================================================
// output_fifo_read.sv : output FIFO read side and decoder port
// =============================================================================

module output_fifo_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic [10:0] write_gray,
  input  logic [3:0]  desc_write_gray,
  input  logic        flush_request,
  output logic [10:0] read_gray,
  output logic [3:0]  desc_read_gray,
  output logic        flush_ack,
  output logic [2:0]  desc_index,
  input  logic [22:0] desc_data,
  output logic [1:0]  read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data_0,
  input  logic [31:0] read_data_1,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_llr,
  output logic [15:0] dec_desc
);

  // Words between the read issue and the decoder: three pipeline stages
  // (address, SRAM, capture), the queue and the output register. Four
  // credits cover the four-cycle loop from an issue to its word's transfer.
  localparam logic [2:0] CREDITS = 3'd4;

  typedef enum logic [1:0] {
    ST_CLEAR = 2'd0,
    ST_ACK   = 2'd1,
    ST_RUN   = 2'd2
  } state_t;

  // Word tag: first, last, MODCOD, terminal
  typedef struct packed {
    logic       first;
    logic       last;
    logic [3:0] modcod;
    logic [8:0] terminal;
  } tag_t;

  state_t      state;
  state_t      state_next;
  logic [10:0] write_gray_sync;
  logic [3:0]  desc_write_gray_sync;
  logic        request_sync;
  logic        running;
  logic        leave_run;
  logic        hold;

  logic [10:0] read_pointer;
  logic [10:0] read_pointer_next;
  logic [3:0]  desc_pointer;
  logic [3:0]  desc_pointer_next;
  logic [9:0]  words_left;
  logic        first_word;
  logic [3:0]  burst_modcod;
  logic [8:0]  burst_terminal;
  logic        word_available;
  logic        desc_available;
  logic        start_burst;
  logic        issue;
  logic        pop;
  logic [2:0]  occupancy;

  logic        stage1_valid;
  logic        stage1_select;
  tag_t        stage1_tag;
  logic        stage2_valid;
  logic        stage2_select;
  tag_t        stage2_tag;
  logic        stage3_valid;
  logic        stage3_select;
  tag_t        stage3_tag;
  logic [31:0] capture_0;
  logic [31:0] capture_1;

  logic [31:0] queue_data [3];
  tag_t        queue_tag [3];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count;
  logic        arrival_valid;
  logic [31:0] arrival_data;
  logic        load;
  logic        take_queue;
  logic        take_arrival;
  logic        push;
  logic        burst_open;
  logic        abort_pending;

  // ---------------------------------------------------------------------------
  // Crossings from the write side
  // ---------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (15)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({desc_write_gray, write_gray}),
    .q     ({desc_write_gray_sync, write_gray_sync})
  );

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_request),
    .q     (request_sync)
  );

  // ---------------------------------------------------------------------------
  // Flush handshake
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      ST_CLEAR: begin
        if (!core_in_reset && request_sync) begin
          state_next = ST_ACK;
        end
      end
      ST_ACK: begin
        if (core_in_reset) begin
          state_next = ST_CLEAR;
        end else if (!request_sync) begin
          state_next = ST_RUN;
        end
      end
      default: begin
        if (core_in_reset || request_sync) begin
          state_next = ST_CLEAR;
        end
      end
    endcase
  end

  assign running   = (state == ST_RUN);
  assign leave_run = running && (core_in_reset || request_sync);
  assign hold      = !running || leave_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= ST_CLEAR;
      flush_ack <= 1'b0;
    end else begin
      state     <= state_next;
      flush_ack <= (state_next == ST_ACK);
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  assign word_available = (write_gray_sync != read_gray);
  assign desc_available = (desc_write_gray_sync != desc_read_gray);
  assign desc_index     = desc_pointer[2:0];

  assign occupancy = {2'd0, stage1_valid} + {2'd0, stage2_valid} + {2'd0, stage3_valid}
                     + {1'd0, queue_count} + {2'd0, dec_valid};
  assign pop       = dec_valid && dec_ready;

  // A pending abort word takes the output register ahead of the queue, so
  // reads wait for it.
  assign start_burst = !hold && (words_left == 10'd0) && desc_available;
  assign issue       = !hold && (words_left != 10'd0) && word_available && !abort_pending
                       && ((occupancy != CREDITS) || pop);

  assign read_pointer_next = read_pointer + 11'd1;
  assign desc_pointer_next = desc_pointer + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer   <= '0;
      read_gray      <= '0;
      desc_pointer   <= '0;
      desc_read_gray <= '0;
      words_left     <= '0;
      first_word     <= 1'b0;
      burst_modcod   <= '0;
      burst_terminal <= '0;
    end else if (hold) begin
      read_pointer   <= '0;
      read_gray      <= '0;
      desc_pointer   <= '0;
      desc_read_gray <= '0;
      words_left     <= '0;
      first_word     <= 1'b0;
    end else if (start_burst) begin
      {burst_modcod, burst_terminal, words_left} <= desc_data;
      first_word     <= 1'b1;
      desc_pointer   <= desc_pointer_next;
      desc_read_gray <= desc_pointer_next ^ (desc_pointer_next >> 1);
    end else if (issue) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      words_left   <= words_left - 10'd1;
      first_word   <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM read pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable   <= '0;
      read_address  <= '0;
      stage1_valid  <= 1'b0;
      stage1_select <= 1'b0;
      stage1_tag    <= '0;
      stage2_valid  <= 1'b0;
      stage2_select <= 1'b0;
      stage2_tag    <= '0;
      stage3_valid  <= 1'b0;
      stage3_select <= 1'b0;
      stage3_tag    <= '0;
    end else begin
      read_enable  <= {issue && read_pointer[0], issue && !read_pointer[0]};
      stage1_valid <= issue;
      stage2_valid <= stage1_valid && !hold;
      stage3_valid <= stage2_valid && !hold;
      if (issue) begin
        read_address  <= read_pointer[9:1];
        stage1_select <= read_pointer[0];
        stage1_tag    <= '{first: first_word, last: (words_left == 10'd1),
                           modcod: burst_modcod, terminal: burst_terminal};
      end
      stage2_select <= stage1_select;
      stage2_tag    <= stage1_tag;
      stage3_select <= stage2_select;
      stage3_tag    <= stage2_tag;
    end
  end

  // SRAM outputs go straight into these flip-flops.
  always_ff @(posedge clk) begin
    capture_0 <= read_data_0;
    capture_1 <= read_data_1;
  end

  // ---------------------------------------------------------------------------
  // Prefetch queue and output register
  // ---------------------------------------------------------------------------

  assign arrival_valid = stage3_valid && !hold;
  assign arrival_data  = stage3_select ? capture_1 : capture_0;

  assign load         = !dec_valid || dec_ready;
  assign take_queue   = load && !abort_pending && !hold && (queue_count != 2'd0);
  assign take_arrival = load && !abort_pending && !hold && (queue_count == 2'd0) && arrival_valid;
  assign push         = arrival_valid && !take_arrival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else if (hold) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (take_queue) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, take_queue};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[queue_write] <= arrival_data;
      queue_tag[queue_write]  <= stage3_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid     <= 1'b0;
      dec_llr       <= '0;
      dec_desc      <= '0;
      burst_open    <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      abort_pending <= abort_pending ? !load : (leave_run && burst_open);
      if (load) begin
        if (abort_pending) begin
          dec_valid  <= 1'b1;
          dec_llr    <= '0;
          dec_desc   <= {3'b011, dec_desc[12:0]};
          burst_open <= 1'b0;
        end else if (take_queue) begin
          dec_valid  <= 1'b1;
          dec_llr    <= queue_data[queue_read];
          dec_desc   <= {queue_tag[queue_read].first, queue_tag[queue_read].last, 1'b0,
                         queue_tag[queue_read].modcod, queue_tag[queue_read].terminal};
          burst_open <= !queue_tag[queue_read].last;
        end else if (take_arrival) begin
          dec_valid  <= 1'b1;
          dec_llr    <= arrival_data;
          dec_desc   <= {stage3_tag.first, stage3_tag.last, 1'b0,
                         stage3_tag.modcod, stage3_tag.terminal};
          burst_open <= !stage3_tag.last;
        end else begin
          dec_valid <= 1'b0;
        end
      end
    end
  end

endmodule
