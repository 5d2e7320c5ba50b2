// =============================================================================
// scan_chains_case.v : eight short scan chains of kit cells
// =============================================================================

module axm_demod (
  input         clk_a, clk_b, dec_clk, reg_clk, scan_clk,
  input         rst_core_n, rst_dec_n, rst_reg_n,
  input         ch_valid,
  input  [23:0] ch_data,
  input         ch_sob, ch_eob,
  input  [8:0]  ch_terminal,
  input  [2:0]  ch_carrier,
  output        dec_valid,
  input         dec_ready,
  output [31:0] dec_llr,
  output [15:0] dec_desc,
  input         reg_req, reg_we,
  input  [11:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  output        reg_irq,
  input         scan_mode, scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  wire core_clk, dec_clk_int, reg_clk_int, gated_clk;
  wire tree_1, tree_2, tree_3, tree_leaf;
  wire q_0_0, q_0_1, q_0_2, q_1_0, q_2_0, q_2_1, q_2_2, q_2_3, q_3_0, q_3_1;
  wire q_4_0, q_4_1, q_4_2, q_4_3, q_4_4, q_5_0, q_5_1, q_6_0, q_6_1, q_6_2, q_7_0, q_7_1;

  // Clock roots
  sg13g2_mux2_2 \u_clock_reset/u_core_test_mux/u_mux  (.A0(clk_a), .A1(scan_clk), .S(scan_mode), .X(core_clk));
  sg13g2_mux2_2 \u_clock_reset/u_dec_test_mux/u_mux  (.A0(dec_clk), .A1(scan_clk), .S(scan_mode), .X(dec_clk_int));
  sg13g2_mux2_2 \u_clock_reset/u_reg_test_mux/u_mux  (.A0(reg_clk), .A1(scan_clk), .S(scan_mode), .X(reg_clk_int));
  sg13g2_slgcp_1 \u_csr/u_gate/u_cell  (.GATE(ch_valid), .SCE(scan_en), .CLK(core_clk), .GCLK(gated_clk));

  // A leaf four cells below its neighbours, as after clock tree synthesis
  sg13g2_buf_1 clock_tree_1 (.A(core_clk), .X(tree_1));
  sg13g2_buf_1 clock_tree_2 (.A(tree_1), .X(tree_2));
  sg13g2_inv_1 clock_tree_3 (.A(tree_2), .Y(tree_3));
  sg13g2_inv_1 clock_tree_4 (.A(tree_3), .Y(tree_leaf));

  // Chains
  sg13g2_sdfrbpq_1 chain0_bit0 (.CLK(core_clk), .D(ch_data[0]), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q_0_0));
  sg13g2_sdfrbpq_1 chain0_bit1 (.CLK(tree_leaf), .D(ch_data[1]), .RESET_B(rst_core_n), .SCD(q_0_0), .SCE(scan_en), .Q(q_0_1));
  sg13g2_sdfrbpq_1 chain0_bit2 (.CLK(core_clk), .D(ch_data[2]), .RESET_B(rst_core_n), .SCD(q_0_1), .SCE(scan_en), .Q(q_0_2));

  sg13g2_sdfrbpq_1 chain1_bit0 (.CLK(core_clk), .D(ch_data[3]), .RESET_B(rst_core_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q_1_0));

  sg13g2_sdfrbpq_1 \u_burst_writer/port_data_q[0]$_DFF_PN0_  (.CLK(core_clk), .D(ch_data[6]), .RESET_B(rst_core_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(q_2_0));
  sg13g2_sdfrbpq_1 \u_burst_writer/port_data_q[1]$_DFF_PN0_  (.CLK(core_clk), .D(ch_data[7]), .RESET_B(rst_core_n), .SCD(q_2_0), .SCE(scan_en), .Q(q_2_1));
  sg13g2_sdfrbpq_1 \u_burst_writer/port_data_q[2]$_DFF_PN0_  (.CLK(core_clk), .D(ch_data[8]), .RESET_B(rst_core_n), .SCD(q_2_1), .SCE(scan_en), .Q(q_2_2));
  sg13g2_sdfrbpq_1 \u_burst_writer/port_data_q[3]$_DFF_PN0_  (.CLK(core_clk), .D(ch_data[9]), .RESET_B(rst_core_n), .SCD(q_2_2), .SCE(scan_en), .Q(q_2_3));

  sg13g2_sdfrbpq_1 chain3_bit0 (.CLK(gated_clk), .D(ch_data[9]), .RESET_B(rst_core_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(q_3_0));
  sg13g2_sdfrbpq_1 chain3_bit1 (.CLK(gated_clk), .D(ch_data[10]), .RESET_B(rst_core_n), .SCD(q_3_0), .SCE(scan_en), .Q(q_3_1));

  sg13g2_sdfrbpq_1 \u_csr/threshold_q[0]  (.CLK(core_clk), .D(ch_data[12]), .RESET_B(rst_core_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(q_4_0));
  sg13g2_sdfrbpq_1 \u_csr/threshold_q[1]  (.CLK(core_clk), .D(ch_data[13]), .RESET_B(rst_core_n), .SCD(q_4_0), .SCE(scan_en), .Q(q_4_1));
  sg13g2_sdfrbpq_1 \u_csr/threshold_q[2]  (.CLK(core_clk), .D(ch_data[14]), .RESET_B(rst_core_n), .SCD(q_4_1), .SCE(scan_en), .Q(q_4_2));
  sg13g2_sdfrbpq_1 \u_csr/threshold_q[3]  (.CLK(core_clk), .D(ch_data[15]), .RESET_B(rst_core_n), .SCD(q_4_2), .SCE(scan_en), .Q(q_4_3));
  sg13g2_sdfrbpq_1 \u_csr/threshold_q[4]  (.CLK(core_clk), .D(ch_data[16]), .RESET_B(rst_core_n), .SCD(q_4_3), .SCE(scan_en), .Q(q_4_4));

  sg13g2_sdfrbp_1 chain5_bit0 (.CLK(core_clk), .D(ch_data[15]), .RESET_B(rst_core_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(q_5_0), .Q_N());
  sg13g2_sdfrbp_1 chain5_bit1 (.CLK(core_clk), .D(ch_data[16]), .RESET_B(rst_core_n), .SCD(q_5_0), .SCE(scan_en), .Q(q_5_1), .Q_N());

  sg13g2_sdfrbpq_1 chain6_bit0 (.CLK(dec_clk_int), .D(ch_data[18]), .RESET_B(rst_dec_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(q_6_0));
  sg13g2_sdfrbpq_1 chain6_bit1 (.CLK(dec_clk_int), .D(ch_data[19]), .RESET_B(rst_dec_n), .SCD(q_6_0), .SCE(scan_en), .Q(q_6_1));
  sg13g2_sdfrbpq_1 chain6_bit2 (.CLK(dec_clk_int), .D(ch_data[20]), .RESET_B(rst_dec_n), .SCD(q_6_1), .SCE(scan_en), .Q(q_6_2));

  sg13g2_sdfrbpq_1 chain7_bit0 (.CLK(reg_clk_int), .D(ch_data[21]), .RESET_B(rst_reg_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(q_7_0));
  sg13g2_sdfrbpq_1 chain7_bit1 (.CLK(reg_clk_int), .D(ch_data[22]), .RESET_B(rst_reg_n), .SCD(q_7_0), .SCE(scan_en), .Q(q_7_1));

  // Chain outputs
  sg13g2_buf_1 scan_out_buffer (.A(q_0_2), .X(scan_out[0]));
  assign scan_out[7:1] = {q_7_1, q_6_2, q_5_1, q_4_4, q_3_1, q_2_3, q_1_0};

  assign dec_valid = 1'b0;
  assign dec_llr   = 32'd0;
  assign dec_desc  = 16'd0;
  assign reg_ack   = 1'b0;
  assign reg_rdata = 32'd0;
  assign reg_irq   = 1'b0;

endmodule
