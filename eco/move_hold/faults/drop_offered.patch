deliberate test bug: HOLD empties the move port register, so a move command offered on
the move port when HOLD is set is dropped with its tag and destination

--- a/rtl/top/sequim_gc.sv
+++ b/rtl/top/sequim_gc.sv
@@ -499,7 +499,7 @@
 
   gc_relay #(.WIDTH(73)) u_move_port (
     .clk(clk),
-    .rst_n(rst_clk_n),
+    .rst_n(rst_clk_n && !move_hold),
     .in_valid(spine_move_valid),
     .in_ready(spine_move_ready),
     .in_data(spine_move_data),
