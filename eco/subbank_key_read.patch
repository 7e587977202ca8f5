--- a/rtl/vba_subbank.sv
+++ b/rtl/vba_subbank.sv
@@ -848,8 +848,9 @@
 
   // An idle sub-bank reads the filter row one cycle after the slice input
   // register and has the row data in the next, cycles 4, 5 and 6 of the key path.
+  // A key that meets the last cycle of a reset is lost with it.
   a_key_read: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
-    (in_valid && idle && !start) |=> (is_go && filter_ce && !filter_we && (filter_addr == $past(in_hash[19:12]))));
+    (in_valid && idle && !start && rst_n) |=> (is_go && filter_ce && !filter_we && (filter_addr == $past(in_hash[19:12]))));
   // A key taken just before a reset is lost with it, so the reset must have
   // been off in both cycles behind the check.
   a_key_data: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
