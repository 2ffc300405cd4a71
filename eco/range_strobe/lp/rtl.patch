diff -ru a/rtl/top/gc_regfile.sv b/rtl/top/gc_regfile.sv
--- a/rtl/top/gc_regfile.sv
+++ b/rtl/top/gc_regfile.sv
@@ -201,7 +201,7 @@
       if (commit_ack) begin
         commit_request <= 1'b0;
       end
-      if (write_go && (write_word == REG_DST_BASE || write_word == REG_DST_COUNT)) begin
+      if (write_go && (write_word == REG_DST_BASE || write_word == REG_DST_COUNT) && write_strb != 4'd0) begin
         range_written <= 1'b1;
       end
       if (write_go && write_commit && !commit_refused) begin
