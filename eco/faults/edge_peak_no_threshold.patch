deliberate test bug: the edge event ignores the threshold, so a dark point or one below the threshold sets EDGE_PEAK

--- a/build/eco2/src/rtl/cpe_peak.sv
+++ b/build/eco2/src/rtl/cpe_peak.sv
@@ -374,7 +374,7 @@
   // Edge peak event: the point now formed reaches the threshold, but its largest lag lies at an edge of the lag
   // window, so it leaves with the valid bit clear. The register behind it is a spare flop in the top, so that it
   // comes with result_valid as the saturation pulse does.
-  assign result_edge_peak = quotient_valid & window_edge & above_threshold;
+  assign result_edge_peak = quotient_valid & window_edge;
 
   // Rules
   // The scan reads the lane sums for four cycles, and the peak, its neighbours and the
