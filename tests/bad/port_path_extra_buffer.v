// Bad input of the port path check: s_axis_tready through two buffers, m_axis_tvalid through logic
module charlock_cpe (clk, s_axis_tready, m_axis_tvalid, m_axis_tlast);
 input clk;
 output s_axis_tready;
 output m_axis_tvalid;
 output m_axis_tlast;
 wire ready_q;
 wire ready_1;
 wire valid_q;
 wire valid_1;
 wire last_q;
 sg13g2_dfrbpq_1 ready_reg (.CLK(clk), .D(ready_q), .RESET_B(1'b1), .Q(ready_q));
 sg13g2_buf_2 rebuffer1 (.A(ready_q), .X(ready_1));
 sg13g2_buf_1 output1 (.A(ready_1), .X(s_axis_tready));
 sg13g2_dfrbpq_1 valid_reg (.CLK(clk), .D(valid_q), .RESET_B(1'b1), .Q(valid_q));
 sg13g2_and2_1 gate1 (.A(valid_q), .B(ready_q), .X(valid_1));
 sg13g2_buf_1 output2 (.A(valid_1), .X(m_axis_tvalid));
 sg13g2_dfrbpq_1 last_reg (.CLK(clk), .D(last_q), .RESET_B(1'b1), .Q(last_q));
 sg13g2_buf_1 output3 (.A(last_q), .X(m_axis_tlast));
endmodule
