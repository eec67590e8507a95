#!/usr/bin/env python3
"""Writes a small flat netlist with one register group gated and one left on its enable multiplexers."""

import sys

lines = ["module clock_gating_bad (clk, scan_en, load, data, gated_q, held_q);",
         "  input clk;", "  input scan_en;", "  input load;", "  input [7:0] data;",
         "  output [7:0] gated_q;", "  output [7:0] held_q;", "  wire gated_clk;", "  wire clk_buffered;",
         "  wire load_n;"]
lines += [f"  wire held_d_{bit};" for bit in range(8)]
lines += [f"  wire held_y_{bit};" for bit in range(8)]

# Gated group, with a buffer between the gate and its flops
lines += ["  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(load), .SCE(scan_en), .GCLK(gated_clk));",
          "  sg13g2_buf_2 u_gate_buffer (.A(gated_clk), .X(clk_buffered));"]
for bit in range(8):
    lines.append(f"  sg13g2_dfrbpq_1 \\gated_q_reg[{bit}]  (.CLK(clk_buffered), .D(data[{bit}]), .RESET_B(1'b1), "
                 f".Q(gated_q[{bit}]));")

# Held group on the raw clock, its multiplexer built as synthesis builds it, of an AOI and an inverter
lines.append("  sg13g2_inv_1 u_load_n (.A(load), .Y(load_n));")
for bit in range(8):
    lines += [f"  sg13g2_a22oi_1 u_hold_{bit} (.A1(load_n), .A2(held_q[{bit}]), .B1(data[{bit}]), .B2(load), "
              f".Y(held_y_{bit}));",
              f"  sg13g2_inv_1 u_hold_inv_{bit} (.A(held_y_{bit}), .Y(held_d_{bit}));",
              f"  sg13g2_dfrbpq_1 \\held_q_reg[{bit}]  (.CLK(clk), .D(held_d_{bit}), .RESET_B(1'b1), "
              f".Q(held_q[{bit}]));"]
lines.append("endmodule")

with open(sys.argv[1], "w") as out:
    out.write("\n".join(lines) + "\n")
