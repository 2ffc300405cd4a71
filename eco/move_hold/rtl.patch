diff -ruN a/rtl/top/gc_packer.sv b/rtl/top/gc_packer.sv
--- a/rtl/top/gc_packer.sv
+++ b/rtl/top/gc_packer.sv
@@ -24,7 +24,8 @@
   input  logic [31:0] dst_count,
   output logic [31:0] dst_next,
   output logic [31:0] dst_left,
-  output logic        range_used_up
+  output logic        range_used_up,
+  input  logic        hold
 );
 
   logic        move_possible;
@@ -32,7 +33,9 @@
   logic        commit_apply;
   logic [31:0] source;
 
-  assign move_possible = tag_valid && dst_left != 32'd0 && move_ready;
+  // while hold is 1 no destination is taken: a unit descriptor waits, and
+  // all behind it; an end marker at the head still passes
+  assign move_possible = tag_valid && dst_left != 32'd0 && move_ready && !hold;
   assign desc_take = desc_valid && (desc_end || move_possible);
   assign move_packed = desc_valid && !desc_end && move_possible;
   assign end_packed = desc_valid && desc_end;
diff -ruN a/rtl/top/gc_regfile.sv b/rtl/top/gc_regfile.sv
--- a/rtl/top/gc_regfile.sv
+++ b/rtl/top/gc_regfile.sv
@@ -35,10 +35,12 @@
   input  logic [3:0][31:0] sb_done_count,
   input  logic [3:0]       err_flags,
   output logic             flag_clear_request,
-  output logic [3:0]       flag_clear_bits
+  output logic [3:0]       flag_clear_bits,
+  output logic             hold,
+  input  logic             moves_formed
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5347_4302;
+  localparam logic [31:0] BLOCK_ID = 32'h5347_4303;
 
   localparam logic [9:0] REG_ID = 10'h000;
   localparam logic [9:0] REG_DST_BASE = 10'h001;
@@ -47,6 +49,7 @@
   localparam logic [9:0] REG_STATUS = 10'h004;
   localparam logic [9:0] REG_DST_NEXT = 10'h005;
   localparam logic [9:0] REG_DST_LEFT = 10'h006;
+  localparam logic [9:0] REG_CONTROL = 10'h007;
   localparam logic [9:0] REG_MOVES_ISSUED = 10'h008;
   localparam logic [9:0] REG_UNITS_RETIRED = 10'h009;
   localparam logic [9:0] REG_UNITS_DROPPED = 10'h00A;
@@ -84,6 +87,8 @@
   logic [31:0] range_count;
   logic        write_known;
   logic        write_flags;
+  logic        write_hold;
+  logic        holding;
 
   logic [1:0]  unused_write_byte;
   logic [1:0]  unused_read_byte;
@@ -112,11 +117,12 @@
   assign write_commit = write_word == REG_COMMIT && write_data[0] && write_strb[0];
   assign commit_refused = clk_in_reset || commit_request || !range_written;
   assign write_flags = write_word == REG_ERR_FLAGS && write_strb[0] && write_data[3:0] != 4'd0;
+  assign write_hold = write_go && write_word == REG_CONTROL && write_strb[0];
 
   always_comb begin
     case (write_word)
       REG_ID, REG_DST_BASE, REG_DST_COUNT, REG_COMMIT, REG_STATUS,
-      REG_DST_NEXT, REG_DST_LEFT,
+      REG_DST_NEXT, REG_DST_LEFT, REG_CONTROL,
       REG_MOVES_ISSUED, REG_UNITS_RETIRED, REG_UNITS_DROPPED,
       REG_ERR_BEAT, REG_ERR_CPL, REG_ERR_RSP, REG_ERR_RANGE, REG_ERR_FLAGS,
       REG_SB_DONE0, REG_SB_DONE1, REG_SB_DONE2, REG_SB_DONE3: write_known = 1'b1;
@@ -204,6 +210,21 @@
     end
   end
 
+  // move hold (release 1.3)
+  // HOLD has no asynchronous reset: it feeds the packer's allocation decision
+  // on clk, so it is cleared at the first clk_cfg edge at which the
+  // synchronized clk_cfg reset is asserted, and a clk reset alone keeps it.
+  always_ff @(posedge clk_cfg) begin
+    if (!rst_n) begin
+      hold <= 1'b0;
+    end else if (write_hold) begin
+      hold <= write_data[0];
+    end
+  end
+
+  // HOLDING: held, and no formed move command left in the move relays
+  assign holding = hold && !moves_formed;
+
   // error flag clear
   // The request lasts one clk_cfg period and the clk side takes it at one
   // edge. The bits are loaded at every edge, since only the request's own
@@ -247,7 +268,11 @@
       end
       REG_STATUS: begin
         read_clk_side = 1'b0;
-        read_value = {28'd0, clk_in_reset, range_empty, range_written, commit_request};
+        read_value = {27'd0, holding, clk_in_reset, range_empty, range_written, commit_request};
+      end
+      REG_CONTROL: begin
+        read_clk_side = 1'b0;
+        read_value = {31'd0, hold};
       end
       REG_DST_NEXT: read_value = dst_next;
       REG_DST_LEFT: read_value = dst_left;
diff -ruN a/rtl/top/sequim_gc.sv b/rtl/top/sequim_gc.sv
--- a/rtl/top/sequim_gc.sv
+++ b/rtl/top/sequim_gc.sv
@@ -140,6 +140,8 @@
 
   logic        commit_request;
   logic        commit_ack;
+  logic        move_hold;
+  logic        moves_formed;
   logic [31:0] dst_base;
   logic [31:0] dst_count;
   logic [31:0] dst_next;
@@ -424,7 +426,8 @@
     .dst_count(dst_count),
     .dst_next(dst_next),
     .dst_left(dst_left),
-    .range_used_up(range_used_up)
+    .range_used_up(range_used_up),
+    .hold(move_hold)
   );
 
   gc_tag_pool u_tag_pool (
@@ -628,7 +631,13 @@
     .sb_done_count(sb_done_count),
     .err_flags(err_flags),
     .flag_clear_request(flag_clear_request),
-    .flag_clear_bits(flag_clear_bits)
+    .flag_clear_bits(flag_clear_bits),
+    .hold(move_hold),
+    .moves_formed(moves_formed)
   );
 
+  // formed move commands not yet transferred; a relay's skid entry fills
+  // only behind a full output stage, so the output stages tell it all
+  assign moves_formed = spine_move_valid || move_valid;
+
 endmodule
