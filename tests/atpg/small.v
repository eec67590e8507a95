// Small scan circuit with known faults for the test generator's own test. n2 = n1 | a with n1 = a & b is a, so
// n1 stuck at 0 on its way into n2 is redundant; spare drives nothing, and tied is held by a tie cell.
module atpg_small (clk, pclk, rst_n, presetn, scan_en, test_mode, a, b, c, y, scan_in, scan_out);
  input clk, pclk, rst_n, presetn, scan_en, test_mode, a, b, c;
  output y;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire n1, n2, n3, n4, q0, q1, q2, high, spare, tied;

  sg13g2_and2_1 g1 (.A(a), .B(b), .X(n1));
  sg13g2_or2_1 g2 (.A(n1), .B(a), .X(n2));
  sg13g2_xor2_1 g3 (.A(q0), .B(c), .X(n3));
  sg13g2_tiehi t1 (.L_HI(high));
  sg13g2_and2_1 g4 (.A(q1), .B(high), .X(tied));
  sg13g2_nand2_1 g5 (.A(tied), .B(q2), .Y(n4));
  sg13g2_buf_1 g6 (.A(n3), .X(spare));
  sg13g2_buf_1 g7 (.A(n4), .X(y));
  sg13g2_sdfrbpq_1 f0 (.CLK(clk), .RESET_B(rst_n), .D(n2), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 f1 (.CLK(clk), .RESET_B(rst_n), .D(n3), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_sdfrbpq_1 f2 (.CLK(clk), .RESET_B(rst_n), .D(n4), .SCD(q1), .SCE(scan_en), .Q(q2));
  sg13g2_buf_1 g8 (.A(q2), .X(scan_out[0]));
endmodule
