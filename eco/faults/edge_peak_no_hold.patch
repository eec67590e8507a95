deliberate test bug: EDGE_PEAK does not hold, so it reads set for one cycle only

--- a/build/eco2/src/rtl/cpe_regs.sv
+++ b/build/eco2/src/rtl/cpe_regs.sv
@@ -291,7 +291,7 @@
 
   // EDGE_PEAK follows the same rules. Its register is a spare flop outside this unit, with the core reset, so
   // only its set, clear and hold terms are here.
-  assign edge_peak_next = (edge_peak_flag & ~(write_status & access_wdata[3])) | st_edge_peak;
+  assign edge_peak_next = st_edge_peak;
 
   // Template address and read-back
   logic template_address_clk;
