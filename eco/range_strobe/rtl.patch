diff -ruN a/rtl/top/gc_regfile.sv b/rtl/top/gc_regfile.sv
--- a/rtl/top/gc_regfile.sv
+++ b/rtl/top/gc_regfile.sv
@@ -186,7 +186,9 @@
         commit_request <= 1'b0;
       end
       if (write_go && write_word == REG_DST_BASE) begin
-        range_written <= 1'b1;
+        if (write_strb != 4'd0) begin
+          range_written <= 1'b1;
+        end
         for (int b = 0; b < 4; b++) begin
           if (write_strb[b]) begin
             range_base[8*b+:8] <= write_data[8*b+:8];
@@ -194,7 +196,9 @@
         end
       end
       if (write_go && write_word == REG_DST_COUNT) begin
-        range_written <= 1'b1;
+        if (write_strb != 4'd0) begin
+          range_written <= 1'b1;
+        end
         for (int b = 0; b < 4; b++) begin
           if (write_strb[b]) begin
             range_count[8*b+:8] <= write_data[8*b+:8];
