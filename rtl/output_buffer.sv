// =============================================================================
// output_buffer.sv : LLR packer, output FIFO and decoder port
// =============================================================================

module output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  input  logic        core_in_reset_dec,
  input  logic        dec_in_reset_core,
  input  logic        llr_valid,
  input  logic [2:0]  llr_count,
  input  logic [19:0] llr_data,
  input  logic        llr_first,
  input  logic        llr_last,
  input  logic [3:0]  llr_modcod,
  input  logic [8:0]  llr_terminal,
  input  logic [9:0]  llr_words,
  output logic        out_room,
  output logic        empty,
  output logic        inc_bursts_out,
  output logic        inc_bursts_flushed,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_llr,
  output logic [15:0] dec_desc
);

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;
  logic        desc_push;
  logic [22:0] desc_write_data;
  logic        open;
  logic        cut;
  logic [2:0]  desc_write_index;
  logic [2:0]  desc_read_index;
  logic [22:0] desc_read_data;
  logic [1:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [1:0]  read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data_0;
  logic [31:0] read_data_1;
  logic [10:0] write_gray;
  logic [3:0]  desc_write_gray;
  logic [10:0] read_gray;
  logic [3:0]  desc_read_gray;
  logic        flush_request;
  logic        flush_ack;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  llr_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .llr_valid    (llr_valid),
    .llr_count    (llr_count),
    .llr_data     (llr_data),
    .llr_first    (llr_first),
    .llr_last     (llr_last),
    .llr_modcod   (llr_modcod),
    .llr_terminal (llr_terminal),
    .llr_words    (llr_words),
    .cut          (cut),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_last    (word_last),
    .desc_push    (desc_push),
    .desc_data    (desc_write_data),
    .open         (open),
    .cut_burst    (inc_bursts_flushed)
  );

  output_fifo_write u_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .dec_in_reset    (dec_in_reset_core),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .desc_push       (desc_push),
    .open            (open),
    .cut             (cut),
    .desc_index      (desc_write_index),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_gray       (read_gray),
    .desc_read_gray  (desc_read_gray),
    .flush_ack       (flush_ack),
    .write_gray      (write_gray),
    .desc_write_gray (desc_write_gray),
    .flush_request   (flush_request),
    .out_room        (out_room),
    .empty           (empty),
    .inc_bursts_out  (inc_bursts_out)
  );

  descriptor_fifo u_desc_fifo (
    .write_clk    (clk),
    .test_enable  (test_enable),
    .write_enable (desc_push),
    .write_index  (desc_write_index),
    .write_data   (desc_write_data),
    .read_index   (desc_read_index),
    .read_data    (desc_read_data)
  );

  // ---------------------------------------------------------------------------
  // FIFO memories, even words in OB0 and odd words in OB1
  // ---------------------------------------------------------------------------

  sram_tp_512x32 u_ob0 (
    .write_clk     (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .bit_mask      ('1),
    .read_clk      (dec_clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data_0)
  );

  sram_tp_512x32 u_ob1 (
    .write_clk     (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .bit_mask      ('1),
    .read_clk      (dec_clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data_1)
  );

  // ---------------------------------------------------------------------------
  // Decoder side
  // ---------------------------------------------------------------------------

  output_fifo_read u_read (
    .clk             (dec_clk),
    .rst_n           (dec_rst_n),
    .core_in_reset   (core_in_reset_dec),
    .write_gray      (write_gray),
    .desc_write_gray (desc_write_gray),
    .flush_request   (flush_request),
    .read_gray       (read_gray),
    .desc_read_gray  (desc_read_gray),
    .flush_ack       (flush_ack),
    .desc_index      (desc_read_index),
    .desc_data       (desc_read_data),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data_0     (read_data_0),
    .read_data_1     (read_data_1),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_llr         (dec_llr),
    .dec_desc        (dec_desc)
  );

endmodule
