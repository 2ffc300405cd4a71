diff -ruN a/model/gc_model_pkg.sv b/model/gc_model_pkg.sv
--- a/model/gc_model_pkg.sv
+++ b/model/gc_model_pkg.sv
@@ -1124,7 +1124,7 @@
         for (int b = 0; b < 4; b++) if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
         if (addr == REG_DST_BASE) reg_dst_base = value;
         else reg_dst_count = value;
-        range_written = 1;
+        if (strb != 4'b0000) range_written = 1;
         return 0;
       end
       if (addr == REG_COMMIT && strb[0] && data[0]) begin
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -309,12 +309,12 @@
 The two commits in ``range`` are taken at the ``clk_cfg`` edge at which the
 ``rst_n`` assertion takes effect, so they can only be applied after the
 release. ``COMMIT_PENDING`` must read 1 during the reset. After the first, a
-strobe-less write sets ``RANGE_WRITTEN``, and a ``STATUS`` read and a second
-commit are taken at the first ``clk_cfg`` edge after the release takes
-effect: the commit must be refused because ``COMMIT_PENDING`` is 1, and the
-held range must then be in use. After the second, ``DST_BASE`` is rewritten
-during the reset, and the range in use after the release must still be the
-one that was committed.
+write of ``DST_BASE`` with the value it holds sets ``RANGE_WRITTEN``, and a
+``STATUS`` read and a second commit are taken at the first ``clk_cfg`` edge
+after the release takes effect: the commit must be refused because
+``COMMIT_PENDING`` is 1, and the held range must then be in use. After the
+second, ``DST_BASE`` is rewritten during the reset, and the range in use after
+the release must still be the one that was committed.
 
 ``reset_clk`` begins with a case for the queue of superblock records in each
 lane, which the lane reads from the entry after the last record taken. Each
@@ -537,7 +537,6 @@
   one edge later.
 - A beat that carries ``load_tlast`` early is part of the superblock, and the
   LBAs of a pair beat that ends a superblock early are used.
-- ``STATUS`` bits 31:4 read 0.
 - A commit takes effect on the clk side within 16 cycles, and ``DST_NEXT``
   wraps at 2^32.
 - A register read taken in the first cycle in which the clk ports accept after
@@ -547,12 +546,8 @@
 - A header waits in the input stage while its lane holds four incomplete
   superblocks, counting an open one that the header would close.
 - ``RANGE_EMPTY`` is 0 while a commit may still be on its way to the clk side.
-- After ``rst_cfg_n`` is released, held AXI4-Lite accesses are taken at the
-  second ``clk_cfg`` edge after the one at which the release takes effect.
 - The slave may take the address and the data of a write at different edges.
   The write takes effect at the edge that takes the second of them.
-- A write to ``DST_BASE`` or ``DST_COUNT`` sets ``RANGE_WRITTEN`` even when
-  ``axil_wstrb`` selects no byte.
 - A commit that the ``clk`` side has not applied when ``rst_n`` takes effect
   stays pending through the reset and is applied after the release, with
   the values written before the commit.
diff -ruN a/tb/sequim_gc_tb.sv b/tb/sequim_gc_tb.sv
--- a/tb/sequim_gc_tb.sv
+++ b/tb/sequim_gc_tb.sv
@@ -1832,7 +1832,7 @@
 
     // a second commit at the first clk_cfg edge after the release finds the first one pending
     commit_into_clk_reset(32'h4800_0000, 32'd3000);
-    expect_write(REG_DST_BASE, 32'h0, RESP_OKAY, 4'b0000);
+    expect_write(REG_DST_BASE, 32'h4800_0000, RESP_OKAY);
 
     // released after an even edge, so that the clk side applies the held commit at a clk_cfg edge
     while (edge_count % 2 == 0) @(negedge clk);
@@ -2510,13 +2510,14 @@
     poll_list.delete();
     check_quiet();
 
-    // writes that select no byte, and a commit whose bit 0 is not selected
+    // writes that select no byte, a commit whose bit 0 is not selected, and a commit refused, since
+    // no byte of the range has been written
     expect_write(REG_DST_BASE, 32'h5555_5555, RESP_OKAY, 4'b0000);
     expect_write(REG_DST_COUNT, 32'h6666_6666, RESP_OKAY, 4'b0000);
     read_all_registers();
     expect_write(REG_COMMIT, 32'h1, RESP_OKAY, 4'b1110);
     read_all_registers();
-    expect_write(REG_COMMIT, 32'h1, RESP_OKAY, 4'b0001);
+    expect_write(REG_COMMIT, 32'h1, RESP_SLVERR, 4'b0001);
     check_quiet();
     error_flag_cases();
     hold_register_cases();
