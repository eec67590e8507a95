// Small scan circuit with known transition-fault classes for the at-speed generator's own test.
// f0 toggles at every clk pulse through i0, so the transition at q0 launches and f1 captures it through g1: launchable.
// f2 holds its value through g2 (its D is its own Q), so nothing on that loop changes at the launch edge: not
// launchable. p0 is clocked by pclk, and its transition reaches f3 of clk only across the clocks: not launchable.
// cb buffers clk ahead of f0 to f3: clock. g5 drives nothing: unused; t1 is a tie cell: tied. a and b drive g3 alone, which reaches only the output y: undetected, as no
// output is strobed. Each flip-flop's reset is rst_n, held inactive: held. The chain runs f0, f1, f2, f3, p0.
module atpg_small_atspeed (clk, pclk, rst_n, presetn, scan_en, test_mode, a, b, y, scan_in, scan_out);
  input clk, pclk, rst_n, presetn, scan_en, test_mode, a, b;
  output y;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire cclk, q0, q1, q2, q3, p, n0, n1, n2, n3, np, high, tied;

  sg13g2_buf_1 cb (.A(clk), .X(cclk));
  sg13g2_inv_1 i0 (.A(q0), .Y(n0));
  sg13g2_buf_1 g1 (.A(q0), .X(n1));
  sg13g2_buf_1 g2 (.A(q2), .X(n2));
  sg13g2_xor2_1 g4 (.A(p), .B(q3), .X(n3));
  sg13g2_and2_1 g3 (.A(a), .B(b), .X(y));
  sg13g2_tiehi t1 (.L_HI(high));
  sg13g2_and2_1 g5 (.A(q1), .B(high), .X(tied));
  sg13g2_inv_1 i1 (.A(p), .Y(np));
  sg13g2_sdfrbpq_1 f0 (.CLK(cclk), .RESET_B(rst_n), .D(n0), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 f1 (.CLK(cclk), .RESET_B(rst_n), .D(n1), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_sdfrbpq_1 f2 (.CLK(cclk), .RESET_B(rst_n), .D(n2), .SCD(q1), .SCE(scan_en), .Q(q2));
  sg13g2_sdfrbpq_1 f3 (.CLK(cclk), .RESET_B(rst_n), .D(n3), .SCD(q2), .SCE(scan_en), .Q(q3));
  sg13g2_sdfrbpq_1 p0 (.CLK(pclk), .RESET_B(presetn), .D(np), .SCD(q3), .SCE(scan_en), .Q(p));
  sg13g2_buf_1 g8 (.A(p), .X(scan_out[0]));
endmodule
