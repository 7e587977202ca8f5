--- a/rtl/vba_xbar.sv
+++ b/rtl/vba_xbar.sv
@@ -172,9 +172,11 @@
     return bits & ~below;
   endfunction
 
+  // An invalid head has no home. The select keeps a head whose data is still
+  // unknown after reset from making every request unknown in simulation.
   always_comb begin
     for (int source = 0; source < SOURCES; source++) begin
-      head_home[source] = DESTINATIONS'(head_valid[source]) << head_data[source][KOUT_W-1:KEY_W];
+      head_home[source] = head_valid[source] ? (DESTINATIONS'(1) << head_data[source][KOUT_W-1:KEY_W]) : '0;
     end
   end
 
