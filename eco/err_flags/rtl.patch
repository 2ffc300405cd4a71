diff -ru a/rtl/top/gc_event_counters.sv b/rtl/top/gc_event_counters.sv
--- a/rtl/top/gc_event_counters.sv
+++ b/rtl/top/gc_event_counters.sv
@@ -9,6 +9,8 @@
   input  logic             response_error,
   input  logic             range_used_up,
   input  logic [3:0]       sb_done,
+  input  logic             flag_clear_request,
+  input  logic [3:0]       flag_clear_bits,
   output logic [31:0]      moves_issued,
   output logic [31:0]      units_retired,
   output logic [31:0]      units_dropped,
@@ -16,9 +18,18 @@
   output logic [31:0]      err_cpl,
   output logic [31:0]      err_rsp,
   output logic [31:0]      err_range,
-  output logic [3:0][31:0] sb_done_count
+  output logic [3:0][31:0] sb_done_count,
+  output logic [3:0]       err_flags
 );
 
+  logic [1:0] beat_seen;
+  logic       cpl_seen;
+  logic       rsp_seen;
+  logic       range_seen;
+  logic [3:0] flag_set;
+  logic       clear_seen;
+  logic [3:0] flag_clear;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       moves_issued <= 32'd0;
@@ -59,4 +70,37 @@
     end
   end
 
+  // error flags
+  // A flag is set from its counter's low bits, one cycle after the count, to
+  // keep the set terms off the completion tag select. ERR_BEAT adds at most 3
+  // in a cycle and the others at most 1, so every count changes the bits compared.
+  assign flag_set[0] = err_beat[1:0] != beat_seen;
+  assign flag_set[1] = err_cpl[0] != cpl_seen;
+  assign flag_set[2] = err_rsp[0] != rsp_seen;
+  assign flag_set[3] = err_range[0] != range_seen;
+
+  // The clear request from clk_cfg is held for two clk edges and acts at the
+  // first only. clear_seen has no reset, so that no request outlives a reset.
+  assign flag_clear = (flag_clear_request && !clear_seen) ? flag_clear_bits : 4'd0;
+
+  always_ff @(posedge clk) begin
+    clear_seen <= flag_clear_request;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      beat_seen <= 2'd0;
+      cpl_seen <= 1'b0;
+      rsp_seen <= 1'b0;
+      range_seen <= 1'b0;
+      err_flags <= 4'd0;
+    end else begin
+      beat_seen <= err_beat[1:0];
+      cpl_seen <= err_cpl[0];
+      rsp_seen <= err_rsp[0];
+      range_seen <= err_range[0];
+      err_flags <= flag_set | (err_flags & ~flag_clear);
+    end
+  end
+
 endmodule
diff -ru a/rtl/top/gc_regfile.sv b/rtl/top/gc_regfile.sv
--- a/rtl/top/gc_regfile.sv
+++ b/rtl/top/gc_regfile.sv
@@ -32,10 +32,13 @@
   input  logic [31:0]      err_cpl,
   input  logic [31:0]      err_rsp,
   input  logic [31:0]      err_range,
-  input  logic [3:0][31:0] sb_done_count
+  input  logic [3:0][31:0] sb_done_count,
+  input  logic [3:0]       err_flags,
+  output logic             flag_clear_request,
+  output logic [3:0]       flag_clear_bits
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5347_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h5347_4302;
 
   localparam logic [9:0] REG_ID = 10'h000;
   localparam logic [9:0] REG_DST_BASE = 10'h001;
@@ -51,6 +54,7 @@
   localparam logic [9:0] REG_ERR_CPL = 10'h00C;
   localparam logic [9:0] REG_ERR_RSP = 10'h00D;
   localparam logic [9:0] REG_ERR_RANGE = 10'h00E;
+  localparam logic [9:0] REG_ERR_FLAGS = 10'h00F;
   localparam logic [9:0] REG_SB_DONE0 = 10'h010;
   localparam logic [9:0] REG_SB_DONE1 = 10'h011;
   localparam logic [9:0] REG_SB_DONE2 = 10'h012;
@@ -79,6 +83,7 @@
   logic [31:0] range_base;
   logic [31:0] range_count;
   logic        write_known;
+  logic        write_flags;
 
   logic [1:0]  unused_write_byte;
   logic [1:0]  unused_read_byte;
@@ -106,13 +111,14 @@
 
   assign write_commit = write_word == REG_COMMIT && write_data[0] && write_strb[0];
   assign commit_refused = clk_in_reset || commit_request || !range_written;
+  assign write_flags = write_word == REG_ERR_FLAGS && write_strb[0] && write_data[3:0] != 4'd0;
 
   always_comb begin
     case (write_word)
       REG_ID, REG_DST_BASE, REG_DST_COUNT, REG_COMMIT, REG_STATUS,
       REG_DST_NEXT, REG_DST_LEFT,
       REG_MOVES_ISSUED, REG_UNITS_RETIRED, REG_UNITS_DROPPED,
-      REG_ERR_BEAT, REG_ERR_CPL, REG_ERR_RSP, REG_ERR_RANGE,
+      REG_ERR_BEAT, REG_ERR_CPL, REG_ERR_RSP, REG_ERR_RANGE, REG_ERR_FLAGS,
       REG_SB_DONE0, REG_SB_DONE1, REG_SB_DONE2, REG_SB_DONE3: write_known = 1'b1;
       default: write_known = 1'b0;
     endcase
@@ -129,7 +135,7 @@
         aw_held <= 1'b0;
         w_held <= 1'b0;
         axil_bvalid <= 1'b1;
-        if (!write_known || (write_commit && commit_refused)) begin
+        if (!write_known || (write_commit && commit_refused) || (write_flags && clk_in_reset)) begin
           axil_bresp <= RESP_SLVERR;
         end else begin
           axil_bresp <= RESP_OKAY;
@@ -198,6 +204,22 @@
     end
   end
 
+  // error flag clear
+  // The request lasts one clk_cfg period and the clk side takes it at one
+  // edge. The bits are loaded at every edge, since only the request's own
+  // edge is read.
+  always_ff @(posedge clk_cfg or negedge rst_n) begin
+    if (!rst_n) begin
+      flag_clear_request <= 1'b0;
+    end else begin
+      flag_clear_request <= write_go && write_flags && !clk_in_reset;
+    end
+  end
+
+  always_ff @(posedge clk_cfg) begin
+    flag_clear_bits <= write_data[3:0];
+  end
+
   // read channel, sampling clk side registers directly
   assign axil_arready = rst_n && !axil_rvalid;
   assign read_taken = axil_arvalid && axil_arready;
@@ -236,6 +258,7 @@
       REG_ERR_CPL: read_value = err_cpl;
       REG_ERR_RSP: read_value = err_rsp;
       REG_ERR_RANGE: read_value = err_range;
+      REG_ERR_FLAGS: read_value = {28'd0, err_flags};
       REG_SB_DONE0: read_value = sb_done_count[0];
       REG_SB_DONE1: read_value = sb_done_count[1];
       REG_SB_DONE2: read_value = sb_done_count[2];
diff -ru a/rtl/top/sequim_gc.sv b/rtl/top/sequim_gc.sv
--- a/rtl/top/sequim_gc.sv
+++ b/rtl/top/sequim_gc.sv
@@ -153,6 +153,9 @@
   logic [31:0]      err_rsp;
   logic [31:0]      err_range;
   logic [3:0][31:0] sb_done_count;
+  logic [3:0]       err_flags;
+  logic             flag_clear_request;
+  logic [3:0]       flag_clear_bits;
 
   // resets
   gc_reset_sync u_reset_sync_clk (
@@ -575,6 +578,8 @@
     .response_error(response_error),
     .range_used_up(range_used_up),
     .sb_done(sb_done),
+    .flag_clear_request(flag_clear_request),
+    .flag_clear_bits(flag_clear_bits),
     .moves_issued(moves_issued),
     .units_retired(units_retired),
     .units_dropped(units_dropped),
@@ -582,7 +587,8 @@
     .err_cpl(err_cpl),
     .err_rsp(err_rsp),
     .err_range(err_range),
-    .sb_done_count(sb_done_count)
+    .sb_done_count(sb_done_count),
+    .err_flags(err_flags)
   );
 
   gc_regfile u_regfile (
@@ -619,7 +625,10 @@
     .err_cpl(err_cpl),
     .err_rsp(err_rsp),
     .err_range(err_range),
-    .sb_done_count(sb_done_count)
+    .sb_done_count(sb_done_count),
+    .err_flags(err_flags),
+    .flag_clear_request(flag_clear_request),
+    .flag_clear_bits(flag_clear_bits)
   );
 
 endmodule
