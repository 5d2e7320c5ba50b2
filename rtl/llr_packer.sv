// =============================================================================
// llr_packer.sv : packs 4-bit LLRs into 32-bit FIFO words
// =============================================================================

module llr_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        llr_valid,
  input  logic [2:0]  llr_count,
  input  logic [19:0] llr_data,
  input  logic        llr_first,
  input  logic        llr_last,
  input  logic [3:0]  llr_modcod,
  input  logic [8:0]  llr_terminal,
  input  logic [9:0]  llr_words,
  input  logic        cut,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic        desc_push,
  output logic [22:0] desc_data,
  output logic        open,
  output logic        cut_burst
);

  logic [27:0] held;
  logic [2:0]  fill;
  logic        tail;

  logic        accept;
  logic [27:0] base_held;
  logic [2:0]  base_fill;
  logic [19:0] masked;
  logic [47:0] placed;
  logic [47:0] combined;
  logic [3:0]  total;
  logic        full;
  logic        emit;

  // Symbol acceptance
  assign accept = llr_valid && !tail && (llr_first || (open && !cut));

  // Nibble placement
  always_comb begin
    for (int n = 0; n < 5; n++) begin
      masked[4*n +: 4] = (3'(n) < llr_count) ? llr_data[4*n +: 4] : 4'd0;
    end
  end

  assign base_held = llr_first ? 28'd0 : held;
  assign base_fill = llr_first ? 3'd0 : fill;
  assign placed    = {28'd0, masked} << {base_fill, 2'b00};
  assign combined  = {20'd0, base_held} | placed;
  assign total     = {1'b0, base_fill} + {1'b0, llr_count};
  assign full      = total[3];

  // Word output
  assign emit      = tail || (accept && (full || llr_last));
  assign word_valid = emit && !cut;
  assign word_data = tail ? {4'd0, held} : combined[31:0];
  assign word_last = tail || (llr_last && !(full && (total[2:0] != 3'd0)));

  // Descriptor at the first symbol
  assign desc_push = accept && llr_first;
  assign desc_data = {llr_modcod, llr_terminal, llr_words};

  assign cut_burst = cut && open;

  // Packer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      fill <= '0;
      tail <= 1'b0;
      open <= 1'b0;
    end else begin
      if (cut && open) begin
        tail <= 1'b0;
        open <= 1'b0;
      end else if (tail) begin
        tail <= 1'b0;
        open <= 1'b0;
      end else if (accept) begin
        open <= !(llr_last && word_last);
        tail <= llr_last && !word_last;
        fill <= total[2:0];
        held <= full ? {12'd0, combined[47:32]} : combined[27:0];
      end
    end
  end

endmodule
