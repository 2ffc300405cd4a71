deliberate test bug: the clear of ERR_FLAGS acts at both clk edges of the clk_cfg period
that holds the request, so an event counted at the accepting edge is lost

--- a/rtl/top/gc_event_counters.sv
+++ b/rtl/top/gc_event_counters.sv
@@ -81,7 +81,7 @@
 
   // The clear request from clk_cfg is held for two clk edges and acts at the
   // first only. clear_seen has no reset, so that no request outlives a reset.
-  assign flag_clear = (flag_clear_request && !clear_seen) ? flag_clear_bits : 4'd0;
+  assign flag_clear = flag_clear_request ? flag_clear_bits : 4'd0;
 
   always_ff @(posedge clk) begin
     clear_seen <= flag_clear_request;
