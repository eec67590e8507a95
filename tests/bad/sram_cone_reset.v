// Template SRAM with flops on the core reset: an address pin register, a flop behind the data pin register and
// the self-test enable's pin register
module sram_cone_reset (clk, rst_n, address, data, enable);
 input clk;
 input rst_n;
 input [1:0] address;
 input data;
 input enable;

 wire address_q0;
 wire address_q1;
 wire address_gated;
 wire data_q;
 wire data_source_q;
 wire bist_enable_q;
 wire enable_q;
 wire tie_high;
 wire tie_high_buffered;
 wire tie_low;
 wire [63:0] read_data;

 sg13g2_tiehi tie_cell_high (.L_HI(tie_high));
 sg13g2_tielo tie_cell_low (.L_LO(tie_low));
 sg13g2_buf_1 tie_buffer (.A(tie_high),
    .X(tie_high_buffered));

 // Cleared by the reset port, which the check must report
 sg13g2_dfrbpq_1 address_reg_0 (.Q(address_q0),
    .CLK(clk),
    .D(address[0]),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 address_reg_1 (.Q(address_q1),
    .CLK(clk),
    .D(address[1]),
    .RESET_B(tie_high_buffered));
 sg13g2_nand2_1 address_gate (.Y(address_gated),
    .A(address_q0),
    .B(address_q1));
 sg13g2_dfrbpq_1 data_source_reg (.Q(data_source_q),
    .CLK(clk),
    .D(data),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 data_reg (.Q(data_q),
    .CLK(clk),
    .D(data_source_q),
    .RESET_B(tie_high));
 sg13g2_dfrbpq_1 bist_enable_reg (.Q(bist_enable_q),
    .CLK(clk),
    .D(enable),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 enable_reg (.Q(enable_q),
    .CLK(clk),
    .D(enable),
    .RESET_B(tie_high));

 RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (.A_CLK(clk),
    .A_MEN(enable_q),
    .A_WEN(enable_q),
    .A_REN(tie_low),
    .A_ADDR({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, address_q1, address_gated}),
    .A_DIN({64{data_q}}),
    .A_DOUT(read_data),
    .A_DLY(tie_high),
    .A_BM({64{tie_high}}),
    .A_BIST_CLK(tie_low),
    .A_BIST_EN(bist_enable_q),
    .A_BIST_MEN(tie_low),
    .A_BIST_WEN(tie_low),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0));
endmodule
