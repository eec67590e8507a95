deliberate test bug: the spare flops taken for EDGE_PEAK get no core reset

--- a/build/eco2/src/rtl/charlock_cpe.sv
+++ b/build/eco2/src/rtl/charlock_cpe.sv
@@ -471,7 +471,7 @@
       .TAKE_FLOP_0 (g == EDGE_EVENT_GROUP || g == EDGE_FLAG_GROUP)
     ) u_group (
       .clk    (clk),
-      .rst_n  (core_rst_n),
+      .rst_n  (1'b1),
       .flop_d (spare_d[g]),
       .flop_q (spare_q[g])
     );
