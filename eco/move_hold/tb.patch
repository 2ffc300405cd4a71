diff -ruN a/model/gc_model_pkg.sv b/model/gc_model_pkg.sv
--- a/model/gc_model_pkg.sv
+++ b/model/gc_model_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] REG_STATUS = 12'h010;
   localparam logic [11:0] REG_DST_NEXT = 12'h014;
   localparam logic [11:0] REG_DST_LEFT = 12'h018;
+  localparam logic [11:0] REG_CONTROL = 12'h01C;
   localparam logic [11:0] REG_MOVES_ISSUED = 12'h020;
   localparam logic [11:0] REG_UNITS_RETIRED = 12'h024;
   localparam logic [11:0] REG_UNITS_DROPPED = 12'h028;
@@ -30,7 +31,7 @@
   localparam logic [11:0] REG_ERR_FLAGS = 12'h03C;
   localparam logic [11:0] REG_SB_DONE0 = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = 32'h5347_4302;
+  localparam logic [31:0] ID_VALUE = 32'h5347_4303;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -52,6 +53,11 @@
   localparam int FLAG_RSP = 2;
   localparam int FLAG_RANGE = 3;
 
+  localparam int STATUS_HOLDING = 4;
+
+  // formed move commands: two places in each of the two relays ahead of the move port
+  localparam int FORMED_MAX = 4;
+
   // Events that happen inside the block (allocation, beat parsing, superblock
   // completion, commit transfer) are not visible at the ports. Reads of the
   // registers they drive are held to these windows instead of exact values.
@@ -264,6 +270,8 @@
     int          counter = -1;
     logic [31:0] count_at = 0;
     longint      taken = 0;
+    bit          holding_check = 0;
+    bit          hold_seen = 0;
 
     function void allow(logic [31:0] base, logic [31:0] span);
       window_base.push_back(base);
@@ -344,6 +352,20 @@
 
     logic [31:0]  forward_map [logic [31:0]];
 
+    // Move hold. HOLD is held on the cfg side and kept over a clk reset. The
+    // packer takes no destination after hold_edge until the edge after
+    // release_edge. The relays ahead of the move port hold a formed command
+    // after edge k exactly when move_valid is 1 after edge k or after edge
+    // k + 1, so move_valid is kept for the last edges.
+    bit           hold = 0;
+    bit           held = 0;
+    longint       hold_edge = -1000000;
+    longint       release_edge = -1000000;
+    int           moves_after_hold = 0;
+    bit           drained = 0;
+    longint       drained_edge = -1;
+    bit           move_valid_after [1024];
+
     gc_header_wait header_waits [$];
 
     longint       now = 0;
@@ -401,6 +423,70 @@
       expire_commits();
     endfunction
 
+    // move hold
+
+    // move_valid as sampled before this edge, so as it stood after the edge before
+    function void sample_move_valid(bit value);
+      move_valid_after[(now - 1) % 1024] = value;
+      if (held && !drained && now - 2 >= hold_edge
+          && !move_valid_after[(now - 2) % 1024] && !move_valid_after[(now - 1) % 1024]) begin
+        drained = 1;
+        drained_edge = now - 2;
+      end
+    endfunction
+
+    function bit formed_after(longint at);
+      return move_valid_after[at % 1024] || move_valid_after[(at + 1) % 1024];
+    endfunction
+
+    // a transfer at this edge can only carry a command formed by hold_edge
+    function bit hold_applies(longint at);
+      return at > hold_edge && (held || at <= release_edge + 2);
+    endfunction
+
+    local function void set_hold(bit value);
+      if (value && !hold) begin
+        held = 1;
+        hold_edge = now;
+        moves_after_hold = 0;
+        drained = 0;
+        drained_edge = -1;
+        activity();
+      end else if (!value && hold) begin
+        held = 0;
+        release_edge = now;
+        activity();
+      end
+      hold = value;
+    endfunction
+
+    // A clk_cfg reset clears HOLD one clk_cfg cycle after the edge at which it
+    // takes effect. A write of CONTROL shown at that edge may have been taken.
+    function void hold_cfg_reset(bit control_shown);
+      if (held) begin
+        held = 0;
+        release_edge = control_shown ? now : now + 2;
+        activity();
+      end
+      hold = 0;
+    endfunction
+
+    // At most four commands are formed when HOLD is set, and none is formed
+    // once the relays have been empty.
+    local function void check_hold_move();
+      if (!hold_applies(now)) return;
+      moves_after_hold++;
+      if (moves_after_hold > FORMED_MAX)
+        error($sformatf("move %0d transferred after HOLD was set at edge %0d", moves_after_hold, hold_edge));
+      if (drained && now > drained_edge)
+        error($sformatf("move transferred while HOLD is 1, with no move command left since edge %0d", drained_edge));
+    endfunction
+
+    // no command formed after the edge before a read taken at this edge
+    function bit hold_drained();
+      return held && drained && drained_edge <= now - 2;
+    endfunction
+
     function void activity();
       last_activity_edge = now;
     endfunction
@@ -680,6 +766,7 @@
       activity();
       last_move_seen_edge = now;
       count[CNT_MOVES]++;
+      check_hold_move();
       found = -1;
       for (int l = 0; l < LANES; l++) begin
         if (lanes[l].waiting.size() > 0 && lanes[l].waiting[0].src == src) found = l;
@@ -819,7 +906,7 @@
 
     function logic [31:0] status_known_mask();
       logic [31:0] mask;
-      mask = 32'hFFFF_FFF0;
+      mask = 32'hFFFF_FFE0;
       if (!commit_unsure) begin
         mask[1] = 1;
         if (!commit_maybe_pending()) mask[0] = 1;
@@ -845,7 +932,7 @@
 
     function bit is_mapped(logic [11:0] addr);
       if (addr[1:0] != 0) return 0;
-      return addr <= REG_STATUS || is_clk_register(addr);
+      return addr <= REG_STATUS || addr == REG_CONTROL || is_clk_register(addr);
     endfunction
 
     local function int counter_of(logic [11:0] addr);
@@ -864,7 +951,7 @@
     local function void destination_windows(gc_read_expect outcome, bit want_next);
       int slack;
       bit old_possible;
-      slack = quiet() ? 0 : ALLOC_SLACK;
+      slack = (quiet() || hold_drained()) ? 0 : ALLOC_SLACK;
       old_possible = 1;
       foreach (commits[k]) begin
         if (!commits[k].uncertain && now > commits[k].taken + APPLY_BOUND) old_possible = 0;
@@ -919,7 +1006,10 @@
         REG_STATUS: begin
           outcome.mask = status_known_mask();
           outcome.allow(status_value(), 0);
+          outcome.holding_check = 1;
+          outcome.hold_seen = hold;
         end
+        REG_CONTROL: outcome.allow({31'h0, hold}, 0);
         REG_DST_NEXT: destination_windows(outcome, 1);
         REG_DST_LEFT: destination_windows(outcome, 0);
         REG_ERR_FLAGS: begin
@@ -932,7 +1022,7 @@
           outcome.counter = index;
           outcome.count_at = count_before[index];
           if (index == CNT_ERR_BEAT || index >= CNT_SB_DONE) begin
-            if (quiet()) outcome.allow(count_before[index], 0);
+            if (quiet() && !(index >= CNT_SB_DONE && held)) outcome.allow(count_before[index], 0);
             else outcome.allow(read_floor[index], count_before[index] - read_floor[index]);
           end else if (index == CNT_ERR_RANGE) begin
             if (quiet()) outcome.allow(count_before[index], 0);
@@ -954,6 +1044,11 @@
         else if (outcome.counter >= 0 && data > read_floor[outcome.counter])
           read_floor[outcome.counter] = data;
         if (outcome.counter == CNT_ERR_BEAT && data == outcome.count_at) beats_counted(outcome.taken);
+        if (outcome.holding_check && data[STATUS_HOLDING] != (outcome.hold_seen && !formed_after(outcome.taken - 1)))
+          error($sformatf("STATUS read taken at edge %0d returned HOLDING %0d, expected %0d with HOLD %0d and move_valid %0d, %0d after edges %0d, %0d",
+                          outcome.taken, data[STATUS_HOLDING], outcome.hold_seen && !formed_after(outcome.taken - 1),
+                          outcome.hold_seen, move_valid_after[(outcome.taken - 1) % 1024], move_valid_after[outcome.taken % 1024],
+                          outcome.taken - 1, outcome.taken));
       end else if (resp == RESP_SLVERR && outcome.slverr_allowed) begin
         if (data != 0)
           error($sformatf("read of 0x%03h answered SLVERR with data 0x%08h", outcome.addr, data));
@@ -1019,6 +1114,10 @@
         if (strb[0] && data[3:0] != 0) accept_clear(data[3:0]);
         return 0;
       end
+      if (addr == REG_CONTROL) begin
+        if (strb[0]) set_hold(data[0]);
+        return 0;
+      end
       if (addr == REG_DST_BASE || addr == REG_DST_COUNT) begin
         logic [31:0] value;
         value = (addr == REG_DST_BASE) ? reg_dst_base : reg_dst_count;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -24,8 +24,8 @@
      - Content
    * - ``model/gc_model_pkg.sv``
      - reference model: lanes, tags, staging queue, swap slots, forward map,
-       destination range, counters, error flags, registers and their access
-       outcomes
+       destination range, move hold, counters, error flags, registers and
+       their access outcomes
    * - ``tb/gc_tb_pkg.sv``
      - random source, LBA source, superblock plans and their beats, AXI4-Lite
        transactions
@@ -156,6 +156,22 @@
 uncounted, and for ``RANGE`` a clear accepted while no move can have taken the
 last destination unseen.
 
+The model holds ``HOLD`` as written and the edge of the write. A move
+transferred after the edge t that took a write of 1 must have been formed by
+t, so at most four follow the write, and none once the relays ahead of the
+port have been empty at an edge from t on. The relays hold a formed command
+after edge k exactly when ``move_valid`` is 1 after edge k or after edge
+k + 1, so the model keeps ``move_valid`` for the last 1,024 edges and checks
+``HOLDING`` in every ``STATUS`` read taken at r against ``HOLD`` and
+``move_valid`` after edges r - 1 and r. A write of 0 taken at t' lifts the
+rule for transfers from t' + 3 on, and a ``rst_cfg_n`` reset for transfers
+from two edges after the one at which it clears ``HOLD``. Once the relays are
+empty under ``HOLD``, ``DST_NEXT`` and ``DST_LEFT`` are read without the
+4-destination window. ``SB_DONE_k`` is held to its lag window while ``HOLD``
+is 1, quiet or not, since a superblock whose end marker waits at the packer
+does not complete. Setting and clearing ``HOLD`` count as activity for the
+1,000-cycle rule.
+
 The throughput runs print ``FIGURE retired_per_kcycle N``, the swap responses
 (applied or dropped) per thousand cycles between the edges at which 10% and
 90% of the run's units have been answered. A figure below 450 fails the run.
@@ -195,8 +211,9 @@
      - Main checks
    * - ``workload``
      - one superblock a lane at a quarter live, interleaved, map cache at 12
-       cycles, host writes
-     - every transfer, ``FIGURE retired_per_kcycle`` of at least 450
+       cycles, host writes, a hold of 1,500 cycles after 800 responses
+     - every transfer, ``FIGURE retired_per_kcycle`` of at least 450, with
+       the window opening after the hold
    * - ``serial``
      - the same sent one superblock at a time, lanes in turn
      - as ``workload``
@@ -206,24 +223,27 @@
    * - ``reset_clk``
      - ``rst_n`` in traffic with accesses during the reset, a beat, a
        completion and a read offered through it, then traffic on a new range
-       and a short pulse, then the ``rst_n`` cases of `Error flag cases`_
+       and a short pulse, then the ``rst_n`` cases of `Error flag cases`_,
+       then ``rst_n`` while held (`Move hold cases`_)
      - SLVERR in reset, no transfer in reset, first transfers taken, counters
        and ``ERR_FLAGS`` cleared
    * - ``reset_cfg``
      - ``rst_cfg_n`` around four commits in traffic (asserted before, in and
        after the cycle that takes the commit) and once alone, with accesses
        held through the reset, then the ``rst_cfg_n`` cases of `Error flag
-       cases`_
+       cases`_, then ``rst_cfg_n`` while held
      - traffic goes on, the range taken is whole, accesses taken at the first
        edge after the reset, ``ERR_FLAGS`` kept
    * - ``stalls``
      - two all-live superblocks, ``move_ready`` low for 4,000 cycles, then
-       completions held for 4,000 cycles, then random ``move_ready``
+       completions held for 4,000 cycles, then random ``move_ready``, then a
+       hold behind a stalled move port
      - every unit and LBA in order through the full ring
    * - ``boundaries``
      - four superblocks back to back on each lane: all-dead tail, all dead,
        one live unit, units in words 0 and 255, a base that wraps, then one
-       superblock a lane of rank patterns, then the full-lane cases
+       superblock a lane of rank patterns, then the full-lane cases, then
+       end markers behind a held unit
      - moves and ``SB_DONE_k``, the full-lane cases as below
    * - ``errors``
      - early ends, a missing end, missing ``load_tlast``, wrong kinds and
@@ -235,7 +255,8 @@
    * - ``range``
      - a range that runs out and resumes, commits in traffic (one across
        2^32), refused and overlapping commits, a commit after ``rst_n``, a
-       range of count 0, two commits held over a ``rst_n`` pulse
+       range of count 0, two commits held over a ``rst_n`` pulse, then a new
+       range under a hold
      - destinations, the commit rules, ``COMMIT_PENDING`` through the reset
        and the refusal of a commit while one is pending
    * - ``hazards``
@@ -249,7 +270,8 @@
        ``DST_BASE`` and ``DST_COUNT``, bit 0 not selected on ``COMMIT``), a
        read and a write at one edge, held responses, address and data on
        different edges, counters and ``ERR_FLAGS`` polled through
-       back-to-back events, then the other `Error flag cases`_
+       back-to-back events, then the other `Error flag cases`_, then
+       ``CONTROL`` with strobes and the stop and resume edges
      - access outcomes, exact counter values and exact ``ERR_FLAGS``
    * - ``completion``
      - one superblock with 400 moves in flight when its last beat passes,
@@ -416,6 +438,77 @@
   ERR_FLAGS cleared 0 cycles after a completion taken at the first edge after the rst_n release: CPL flagged
   ERR_FLAGS cleared 1 cycles after a completion taken at the first edge after the rst_n release: CPL cleared
 
+Move hold cases
+~~~~~~~~~~~~~~~
+
+These cases check the move hold of release 1.3 against the edges and rules of
+the specification, in the test code as well as through the model. Below, t is
+the ``clk_cfg`` edge that takes a write of 1 to ``CONTROL`` and t' the one
+that takes a write of 0. The 1.3 cases run at the end of existing runs,
+because sign-off takes twelve runs at most and ``tb/runs.txt`` already lists
+twelve.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case (run)
+     - Stimulus
+     - Expected
+   * - strobes (``registers``)
+     - writes of 1 with ``axil_wstrb`` 0b1110, of 0xFFFF_FFFF with 0b0001,
+       of 0 with 0b1110 and of 0xFFFF_FFFE with 0xF, ``CONTROL`` and
+       ``STATUS`` written and read while ``CLK_IN_RESET`` is 1
+     - ``HOLD`` changed by the second and fourth writes only, bits 31:1 read
+       0, every access OKAY, ``HOLDING`` 1 in a quiet block
+   * - stop and resume edges (``registers``)
+     - two all-live superblocks with ``move_ready`` at 1 and a map cache
+       taking a request every cycle, then six holds of about 50 cycles,
+       ``STATUS`` read at t and t + 4 or at t + 2 and t + 6
+     - no move after t + 2, ``HOLDING`` 0 before t + 4 and 1 from it when
+       moves were transferred at t + 1 and t + 2, first move at t' + 3
+   * - stalled port (``stalls``)
+     - ``move_ready`` low until four commands are formed, a hold, 3,000
+       cycles with ``STATUS``, ``DST_NEXT`` and ``MOVES_ISSUED`` polled, then
+       ``move_ready`` at 1
+     - ``DST_NEXT`` four ahead, ``HOLDING`` 0 until the four moves have been
+       transferred, with the first four destinations, then ``MOVES_ISSUED``
+       unchanged
+   * - end markers (``boundaries``)
+     - a range of count 0, one live unit on lane 1, then on lane 3, then
+       2,048 on lane 0, a range of two destinations, a hold, a new range
+       committed while held, a superblock for lane 2
+     - ``SB_DONE_1`` and ``SB_DONE_3`` not counted with both units answered,
+       ``load_tready`` low and lane 2 waiting for 1,500 cycles, both
+       superblocks complete after t'
+   * - new range (``range``)
+     - a hold after 1,000 moves of a range of 5,000, the software sequence of
+       the specification, a new range, then t'
+     - ``DST_NEXT`` and ``DST_LEFT`` exact, the old range used from its base
+       up to ``DST_NEXT`` once each, the new one from its base
+   * - ``rst_n`` while held (``reset_clk``)
+     - a hold with units waiting in traffic, ``rst_n``, ``CONTROL`` and
+       ``STATUS`` in the reset, ``STATUS`` read and ``CONTROL`` written at
+       the first edge at which the clk ports accept, a new range and
+       traffic for 1,000 cycles, then t'
+     - ``HOLD`` kept, ``HOLDING`` 1, no move until t', then the new base
+   * - ``rst_cfg_n`` while held (``reset_cfg``)
+     - a hold with units waiting in traffic, ``rst_cfg_n`` asserted, and
+       ``STATUS`` and ``CONTROL`` read and ``CONTROL`` written from accesses
+       held through the reset
+     - first move at the edge at which the reset takes effect + 5, to the
+       ``DST_NEXT`` read before the reset, accesses taken at the first edge
+       after the release, ``HOLD`` and ``HOLDING`` 0
+   * - workload (``workload``)
+     - a hold of 1,500 cycles after 800 responses
+     - ``load_tready`` low in the hold, the figure window opening after it
+
+The cases print the edges they measured. On the RTL of release 1.3,
+``registers``, ``stalls`` and ``reset_cfg`` print lines such as these::
+
+  HOLD set at edge 18915: moves at t + 1 1 and t + 2 1, none later, HOLDING 0 at 18915 and 1 at 18919; cleared at 18973: first move at 18976
+  HOLD set at edge 74855 with move_ready low, 4 moves transferred from edge 77865 to 77868, HOLDING read at 77873
+  rst_cfg_n asserted after edge 22004 with HOLD set: reset in effect at 22007, first move at 22012 to 0x7d0001d0
+
 Running
 -------
 
@@ -463,6 +556,9 @@
 - A commit that the ``clk`` side has not applied when ``rst_n`` takes effect
   stays pending through the reset and is applied after the release, with
   the values written before the commit.
+- ``HOLD`` is cleared by ``rst_cfg_n`` one ``clk_cfg`` cycle after the other
+  registers, so moves go on from two ``clk`` edges after the one at which the
+  reset takes effect.
 - ``CLK_IN_RESET`` is held at 1 from the edge at which the ``rst_n``
   assertion takes effect. An access taken at the next ``clk_cfg`` edge is
   answered as in reset, one taken at that edge is not.
@@ -603,8 +699,20 @@
 Misses
 ------
 
-No run fails on the RTL of release 1.1. On the release 1.0 RTL every run
-fails, eleven at their first read of ``ID`` (0x5347_4301) and ``completion``
+No run fails on the RTL of release 1.3. On the RTL of release 1.1 every run
+fails, ``workload`` at its first write of ``CONTROL``, which release 1.1
+answers with SLVERR as an offset outside its map, and the other eleven at
+their first read of ``ID`` (0x5347_4302). With a hold that empties the move
+port register, and so drops a move command offered there, five runs fail::
+
+  BENCH FAIL test=workload seed=1 edge 4444: edge 4444: move to 0x40000529, expected 0x40000528
+  BENCH FAIL test=reset_cfg seed=1 edge 22003: edge 22003: read of 0x014 taken at edge 22001 returned 0x7d0001d0, expected 0x7d0001ce
+  BENCH FAIL test=stalls seed=1 edge 74856: move_valid dropped before move_ready
+  BENCH FAIL test=range seed=1 edge 31169: edge 31169: read of 0x014 taken at edge 31167 returned 0x790003eb, expected 0x790003e9
+  BENCH FAIL test=registers seed=1 edge 18976: edge 18976: move from 0x110900d1 tag 437 is not the next unit of any lane (next: lane 0 0x110900cf lane 1 none lane 2 none lane 3 none)
+
+Before release 1.3, no run failed on the RTL of release 1.1. On the release
+1.0 RTL every run fails, eleven at their first read of ``ID`` (0x5347_4301) and ``completion``
 at its first read of ``ERR_FLAGS``, which release 1.0 answers with SLVERR as
 an offset outside its map. With the 1.0 value of ``ID`` in the model, every
 run fails at its first read of ``ERR_FLAGS``.
@@ -647,6 +755,14 @@
   taken at the first edge at which the ports accept, which comes only after
   the lanes leave reset. A clear held through the reset and applied before
   that edge cannot be told apart at the ports.
+- While ``HOLD`` is 1, ``SB_DONE_k`` is checked only against its lag window,
+  since the model does not know the order of the descriptor merge. That a
+  held end marker keeps its superblock from completing is checked in the
+  end-marker case alone, where the order is fixed by the stimulus.
+- A write of ``CONTROL`` taken at the edge at which a ``rst_cfg_n`` reset takes
+  effect is not driven. The model then only relaxes its rule for moves.
+- The stop and resume edges are measured with ``move_ready`` at 1 only. The
+  formed commands after a stall are counted, not timed.
 - After a header for a full lane, only the low side of ``load_tready`` is
   checked. How soon it rises after the oldest superblock completes is only
   printed (4 cycles after the last swap response in ``boundaries``).
diff -ruN a/tb/sequim_gc_tb.sv b/tb/sequim_gc_tb.sv
--- a/tb/sequim_gc_tb.sv
+++ b/tb/sequim_gc_tb.sv
@@ -576,6 +576,8 @@
   endfunction
 
   function automatic void axi_reset_effect();
+    bit hold_write_shown;
+    hold_write_shown = write_shown_valid && write_shown.addr == REG_CONTROL && write_shown.strb[0];
     // a commit shown at the edge where the reset takes hold may still have been taken
     if (write_shown_valid && axil_awvalid && seen_awready && write_shown.addr == REG_COMMIT
         && write_shown.strb[0] && write_shown.data[0] && model.range_written) begin
@@ -596,6 +598,7 @@
     read_queue.delete();
     write_queue.delete();
     poll_list.delete();
+    model.hold_cfg_reset(hold_write_shown);
     model.cfg_reset_effect();
   endfunction
 
@@ -695,6 +698,11 @@
   bit          b_waiting = 1'b0;
   logic [1:0]  b_payload = '0;
 
+  // moves recorded for the move hold cases
+  bit          move_log_on = 1'b0;
+  longint      move_edge_log [$];
+  logic [31:0] move_dst_log [$];
+
   // completion to request bound
   gc_unit probe_unit;
   bit     probe_active = 1'b0;
@@ -730,6 +738,7 @@
 
   function automatic void check_clk_protocol();
     bit blocked;
+    model.sample_move_valid(seen_move_valid);
     // no transfer while the clk side is in reset
     blocked = edge_count >= clk_assert_edge + 3 && (clk_release_edge < 0 || edge_count <= clk_release_edge + 2);
     if (blocked) begin
@@ -815,6 +824,10 @@
     end
     move_waiting = 1'b0;
     if (seen_move_valid && move_ready) begin
+      if (move_log_on) begin
+        move_edge_log.push_back(edge_count);
+        move_dst_log.push_back(seen_move_dst);
+      end
       model.move(seen_move_tag, seen_move_src, seen_move_dst, move_valid_edge);
       flash_accept(seen_move_tag);
       last_progress_edge = edge_count;
@@ -1238,6 +1251,7 @@
       for (int lane = 0; lane < LANES; lane++) queue_plan(spread_plan(lane, 4096));
     end
     start_figure();
+    hold_in_workload();
     wait_drained();
     report_figure();
     check_quiet();
@@ -1358,6 +1372,7 @@
     wait_drained();
     check_quiet();
     flag_clk_reset_cases();
+    hold_through_clk_reset();
   endtask
 
   task automatic cfg_reset_around_commit(int variant, logic [31:0] base, logic [31:0] count);
@@ -1434,6 +1449,7 @@
     expect_read(REG_DST_NEXT, RESP_OKAY, data);
     if (data - 32'h5400_0000 > 32'h0010_0000) bench_fail("last range not in use at the end");
     flag_cfg_reset_cases();
+    hold_through_cfg_reset();
   endtask
 
   // stalls
@@ -1467,6 +1483,7 @@
     move_ready_permille = 1000;
     wait_drained();
     check_quiet();
+    hold_behind_stalled_port();
   endtask
 
   // superblock boundaries
@@ -1518,6 +1535,7 @@
     wait_drained();
     check_quiet();
     full_lane_cases();
+    end_behind_held_unit();
   endtask
 
   // protocol errors
@@ -1858,6 +1876,7 @@
     expect_read(REG_DST_NEXT, RESP_OKAY, data);
     if (data != 32'h4A00_0000) bench_fail($sformatf("DST_NEXT 0x%08h after the commit of 0x4a000000", data));
     check_quiet();
+    hold_and_new_range();
   endtask
 
   // compare-and-swap hazards
@@ -2361,7 +2380,7 @@
     gc_axi_txn   read;
     gc_axi_txn   write;
     gc_axi_txn   held [$];
-    logic [11:0] unmapped [6] = '{12'h01C, 12'h05C, 12'h050, 12'h07C, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [6] = '{12'h054, 12'h05C, 12'h050, 12'h07C, 12'h800, 12'hFFC};
 
     wait_quiet();
     read_all_registers();
@@ -2455,6 +2474,11 @@
     expect_write(REG_COMMIT, 32'h1, RESP_SLVERR);
     expect_write(REG_ERR_RANGE, 32'h1, RESP_OKAY);
     expect_write(REG_ERR_FLAGS, 32'hF, RESP_SLVERR);
+    expect_write(REG_CONTROL, 32'h1, RESP_OKAY);
+    expect_control(1'b1, "written while the clk side is in reset");
+    expect_read(REG_STATUS, RESP_OKAY, data);
+    if (data[4:3] != 2'b11) bench_fail($sformatf("STATUS 0x%08h with HOLD set while the clk side is in reset", data));
+    expect_write(REG_CONTROL, 32'h0, RESP_OKAY);
     read_all_registers();
     release_clk_reset();
     while (clk_in_reset) @(negedge clk);
@@ -2495,6 +2519,7 @@
     expect_write(REG_COMMIT, 32'h1, RESP_OKAY, 4'b0001);
     check_quiet();
     error_flag_cases();
+    hold_register_cases();
   endtask
 
   // error flags
@@ -2693,7 +2718,7 @@
     clear_flags(4'hF);
     expect_flags(4'h0, "after a clear in a quiet block");
     expect_read(REG_ID, RESP_OKAY, data);
-    if (data != 32'h5347_4302) bench_fail($sformatf("ID 0x%08h", data));
+    if (data != 32'h5347_4303) bench_fail($sformatf("ID 0x%08h", data));
 
     // each error kind sets its own flag
     set_flag(FLAG_CPL);
@@ -2804,6 +2829,7 @@
       REG_DST_COUNT: return 32'd16;
       REG_COMMIT: return 32'h1;
       REG_ERR_FLAGS: return 32'hF;
+      REG_CONTROL: return 32'h0;
       default: return 32'hFFFF_FFFF;
     endcase
   endfunction
@@ -2892,7 +2918,7 @@
       read = new(1'b0, addr, 32'h0, 4'h0);
       write = new(1'b1, addr, value, 4'hF);
       first_cycle_after_clk_reset(read, write);
-      if (addr == REG_ID && read.rdata != 32'h5347_4302)
+      if (addr == REG_ID && read.rdata != 32'h5347_4303)
         bench_fail($sformatf("ID 0x%08h in the first cycle after the reset", read.rdata));
       if (addr == REG_ERR_FLAGS) begin
         bit kept;
@@ -2969,7 +2995,7 @@
       if (read.accept_edge != cfg_open_edge || write.accept_edge != cfg_open_edge)
         bench_fail($sformatf("accesses to 0x%03h held over the clk_cfg reset taken at edges %0d and %0d, expected %0d",
                              addr, read.accept_edge, write.accept_edge, cfg_open_edge));
-      if (addr == REG_ID && read.rdata != 32'h5347_4302)
+      if (addr == REG_ID && read.rdata != 32'h5347_4303)
         bench_fail($sformatf("ID 0x%08h at the first edge after the clk_cfg reset", read.rdata));
       if (addr == REG_ERR_FLAGS && read.rdata != 32'h6)
         bench_fail($sformatf("ERR_FLAGS 0x%08h at the first edge after the clk_cfg reset, expected 0x00000006", read.rdata));
@@ -2985,6 +3011,454 @@
     check_quiet();
   endtask
 
+  // move hold
+
+  task automatic expect_control(bit wanted, string name);
+    logic [31:0] data;
+    expect_read(REG_CONTROL, RESP_OKAY, data);
+    if (data != {31'h0, wanted}) bench_fail($sformatf("CONTROL 0x%08h %s, expected 0x%08h", data, name, {31'h0, wanted}));
+  endtask
+
+  task automatic write_hold(bit value, output longint accept_edge);
+    gc_axi_txn write;
+    write = post_write(REG_CONTROL, {31'h0, value}, 4'hF);
+    wait_txn(write);
+    if (write.resp != RESP_OKAY) bench_fail($sformatf("write of %0d to CONTROL answered 0x%0h", value, write.resp));
+    accept_edge = write.accept_edge;
+  endtask
+
+  // a write of CONTROL shown so that the clk_cfg edge t takes it
+  task automatic write_hold_at(longint t, bit value);
+    gc_axi_txn write;
+    write = new(1'b1, REG_CONTROL, {31'h0, value}, 4'hF);
+    while (edge_count < t - 1) @(negedge clk);
+    show_write(write);
+    wait_txn(write);
+    if (write.accept_edge != t || write.resp != RESP_OKAY)
+      bench_fail($sformatf("write of %0d to CONTROL taken at edge %0d with 0x%0h, expected edge %0d", value, write.accept_edge,
+                           write.resp, t));
+  endtask
+
+  // a hold taken at t, with STATUS read at r and r + 4
+  task automatic hold_with_reads(longint t, longint r, output gc_axi_txn reads [2]);
+    gc_axi_txn write;
+    write = new(1'b1, REG_CONTROL, 32'h1, 4'hF);
+    reads[0] = new(1'b0, REG_STATUS, 32'h0, 4'h0);
+    reads[1] = new(1'b0, REG_STATUS, 32'h0, 4'h0);
+    while (edge_count < t + 1 || edge_count < r + 1) begin
+      @(negedge clk);
+      if (edge_count == t - 1) show_write(write);
+      if (edge_count == r - 1) begin
+        show_read(reads[0]);
+        read_queue.push_back(reads[1]);
+      end
+    end
+    wait_txn(write);
+    wait_txn(reads[0]);
+    wait_txn(reads[1]);
+    if (write.accept_edge != t || reads[0].accept_edge != r || reads[1].accept_edge != r + 4)
+      bench_fail($sformatf("hold taken at edge %0d and reads at %0d and %0d, expected %0d, %0d and %0d", write.accept_edge,
+                           reads[0].accept_edge, reads[1].accept_edge, t, r, r + 4));
+  endtask
+
+  task automatic wait_holding(output longint read_edge, input int limit = 20000);
+    gc_axi_txn read;
+    longint    start;
+    start = edge_count;
+    read_edge = -1;
+    while (read_edge < 0) begin
+      read = post_read(REG_STATUS);
+      wait_txn(read);
+      if (read.resp == RESP_OKAY && read.rdata[STATUS_HOLDING]) read_edge = read.accept_edge;
+      if (edge_count - start > limit) bench_fail($sformatf("HOLDING still 0 %0d cycles after HOLD was set", limit));
+    end
+  endtask
+
+  function automatic int moves_logged_after(longint at);
+    int total;
+    total = 0;
+    foreach (move_edge_log[i]) if (move_edge_log[i] > at) total++;
+    return total;
+  endfunction
+
+  function automatic longint first_move_after(longint at);
+    foreach (move_edge_log[i]) if (move_edge_log[i] > at) return move_edge_log[i];
+    return -1;
+  endfunction
+
+  function automatic bit move_logged_at(longint at);
+    foreach (move_edge_log[i]) if (move_edge_log[i] == at) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // With move_ready at 1 a command formed at edge k is transferred at k + 2. A hold taken at t
+  // lets the commands formed up to t through, so with a transfer at every edge the last one is at
+  // t + 2. A clear taken at t' lets the packer take a destination at t' + 1, transferred at t' + 3.
+  task automatic hold_edge_cases();
+    longint t;
+    longint cleared;
+    longint holding_edge;
+    longint first;
+    int     steady;
+    logic [31:0] moves_before;
+    gc_axi_txn   reads [2];
+    map_every_cycle = 1'b1;
+    flash_latency_min = 20;
+    flash_latency_max = 100;
+    commit_range(32'h7600_0000, 32'h0001_0000);
+    queue_plan(span_plan(0, 0, 4095));
+    queue_plan(span_plan(1, 0, 4095));
+    moves_before = model.count[CNT_MOVES];
+    while (model.count[CNT_MOVES] < moves_before + 200) @(negedge clk);
+    steady = 0;
+    for (int k = 0; k < 6; k++) begin
+      move_log_on = 1'b1;
+      move_edge_log.delete();
+      move_dst_log.delete();
+      t = next_cfg_edge(edge_count + 6);
+      hold_with_reads(t, t + 2 * (k % 2), reads);
+      wait_holding(holding_edge);
+      cycles(40);
+      if (moves_logged_after(t + 2) > 0)
+        bench_fail($sformatf("move transferred at edge %0d after a hold taken at edge %0d", first_move_after(t + 2), t));
+      if (move_logged_at(t + 1) && move_logged_at(t + 2)) begin
+        steady++;
+        foreach (reads[i]) begin
+          if (reads[i].rdata[STATUS_HOLDING] != (reads[i].accept_edge >= t + 4))
+            bench_fail($sformatf("HOLDING %0d at edge %0d after a hold taken at edge %0d", reads[i].rdata[STATUS_HOLDING],
+                                 reads[i].accept_edge, t));
+        end
+      end
+      cleared = next_cfg_edge(edge_count + 4);
+      write_hold_at(cleared, 1'b0);
+      cycles(20);
+      first = first_move_after(cleared);
+      $display("HOLD set at edge %0d: moves at t + 1 %0d and t + 2 %0d, none later, HOLDING %0d at %0d and %0d at %0d; cleared at %0d: first move at %0d",
+               t, move_logged_at(t + 1), move_logged_at(t + 2), reads[0].rdata[STATUS_HOLDING], reads[0].accept_edge,
+               reads[1].rdata[STATUS_HOLDING], reads[1].accept_edge, cleared, first);
+      if (first != cleared + 3)
+        bench_fail($sformatf("first move after HOLD was cleared at edge %0d transferred at %0d, expected %0d", cleared, first, cleared + 3));
+      if (holding_edge <= t + 2) bench_fail($sformatf("HOLDING read at edge %0d, before the last formed move", holding_edge));
+      cycles(40);
+    end
+    move_log_on = 1'b0;
+    if (steady == 0) bench_fail("no hold taken with a move formed at its edge");
+    wait_drained();
+    map_every_cycle = 1'b0;
+    flash_latency_max = 900;
+    check_quiet();
+  endtask
+
+  // CONTROL bit 0 with byte strobes, bits 31:1, and STATUS with HOLD set in a quiet block
+  task automatic hold_register_cases();
+    logic [31:0] data;
+    wait_quiet();
+    expect_read(REG_ID, RESP_OKAY, data);
+    if (data != 32'h5347_4303) bench_fail($sformatf("ID 0x%08h", data));
+    expect_control(1'b0, "after reset");
+    expect_write(REG_CONTROL, 32'h1, RESP_OKAY, 4'b1110);
+    expect_control(1'b0, "after a write of 1 without wstrb[0]");
+    expect_write(REG_CONTROL, 32'hFFFF_FFFF, RESP_OKAY, 4'b0001);
+    expect_control(1'b1, "after a write of ones with wstrb[0] alone");
+    expect_read(REG_STATUS, RESP_OKAY, data);
+    if (!data[STATUS_HOLDING] || data[31:5] != 0) bench_fail($sformatf("STATUS 0x%08h with HOLD set in a quiet block", data));
+    expect_write(REG_CONTROL, 32'h0, RESP_OKAY, 4'b1110);
+    expect_control(1'b1, "after a write of 0 without wstrb[0]");
+    expect_write(REG_CONTROL, 32'hFFFF_FFFE, RESP_OKAY);
+    expect_control(1'b0, "after a write of 0xFFFFFFFE");
+    expect_read(REG_STATUS, RESP_OKAY, data);
+    if (data[STATUS_HOLDING]) bench_fail($sformatf("STATUS 0x%08h with HOLD cleared", data));
+    read_all_registers();
+    hold_edge_cases();
+  endtask
+
+  // Moves held at the port fill both relays, so four commands are formed when HOLD is set. They
+  // are transferred when move_ready returns, thousands of cycles later, and HOLDING rises only then.
+  task automatic hold_behind_stalled_port();
+    logic [31:0] data;
+    longint      t;
+    longint      holding_edge;
+    longint      last;
+    logic [31:0] issued;
+    commit_range(32'h7700_0000, 32'h0001_0000);
+    move_hold = 1'b1;
+    queue_plan(spread_plan(0, 512));
+    queue_plan(spread_plan(1, 512));
+    while (seen_move_valid !== 1'b1) @(negedge clk);
+    cycles(200);
+    expect_read(REG_DST_NEXT, RESP_OKAY, data);
+    if (data != 32'h7700_0000 + FORMED_MAX) bench_fail($sformatf("DST_NEXT 0x%08h with the move port held", data));
+    write_hold(1'b1, t);
+    poll_list.push_back(REG_STATUS);
+    poll_list.push_back(REG_DST_NEXT);
+    poll_list.push_back(REG_MOVES_ISSUED);
+    cycles(3000);
+    poll_list.delete();
+    expect_read(REG_STATUS, RESP_OKAY, data);
+    if (data[STATUS_HOLDING]) bench_fail($sformatf("STATUS 0x%08h with four formed moves waiting", data));
+    move_log_on = 1'b1;
+    move_edge_log.delete();
+    move_dst_log.delete();
+    move_hold = 1'b0;
+    wait_holding(holding_edge);
+    cycles(100);
+    last = move_edge_log.size() > 0 ? move_edge_log[move_edge_log.size() - 1] : -1;
+    $display("HOLD set at edge %0d with move_ready low, %0d moves transferred from edge %0d to %0d, HOLDING read at %0d",
+             t, move_edge_log.size(), move_edge_log.size() > 0 ? move_edge_log[0] : -1, last, holding_edge);
+    if (move_edge_log.size() != FORMED_MAX) bench_fail($sformatf("%0d moves transferred after the hold", move_edge_log.size()));
+    foreach (move_dst_log[i]) begin
+      if (move_dst_log[i] != 32'h7700_0000 + i) bench_fail($sformatf("move %0d after the hold to 0x%08h", i, move_dst_log[i]));
+    end
+    if (holding_edge <= last) bench_fail($sformatf("HOLDING read at edge %0d, before the last formed move at %0d", holding_edge, last));
+    move_log_on = 1'b0;
+    expect_read(REG_DST_NEXT, RESP_OKAY, data);
+    if (data != 32'h7700_0000 + FORMED_MAX) bench_fail($sformatf("DST_NEXT 0x%08h after the formed moves", data));
+    expect_read(REG_MOVES_ISSUED, RESP_OKAY, issued);
+    cycles(1000);
+    expect_read(REG_MOVES_ISSUED, RESP_OKAY, data);
+    if (data != issued) bench_fail($sformatf("MOVES_ISSUED from %0d to %0d while HOLDING", issued, data));
+    write_hold(1'b0, t);
+    wait_drained();
+    check_quiet();
+  endtask
+
+  // Lanes 1 and 3 each send one live unit, which is formed, and lane 0 a unit descriptor that
+  // then waits at the packer with the end markers of lanes 1 and 3 behind it. The range is empty
+  // until then, so that the merge order is fixed: lane 1 alone, then lane 3, then lane 0.
+  task automatic end_behind_held_unit();
+    logic [31:0] data;
+    logic [31:0] done_before [LANES];
+    longint      t;
+    longint      start;
+    int          lane_two_headers;
+    source_serial = 1'b0;
+    commit_range(32'h7800_0000, 32'd0);
+    queue_plan(span_plan(1, 0, 0));
+    wait_beats_taken();
+    cycles(300);
+    queue_plan(span_plan(3, 0, 0));
+    wait_beats_taken();
+    cycles(300);
+    foreach (done_before[l]) done_before[l] = model.lanes[l].done;
+    queue_plan(spread_plan(0, 2048));
+    cycles(300);
+    commit_range(32'h7810_0000, 32'd2);
+    start = edge_count;
+    while (model.count[CNT_MOVES] < 2) begin
+      @(negedge clk);
+      if (edge_count - start > 1000) bench_fail("units of lanes 1 and 3 not moved");
+    end
+    write_hold(1'b1, t);
+    commit_range(32'h7820_0000, 32'h0001_0000);
+    cycles(2 * APPLY_BOUND);
+    expect_read(REG_DST_NEXT, RESP_OKAY, data);
+    if (data != 32'h7820_0000) bench_fail($sformatf("DST_NEXT 0x%08h after a commit while held", data));
+
+    // both units answered, and the lane 0 ring full
+    start = edge_count;
+    while (model.lanes[1].done == done_before[1] || model.lanes[3].done == done_before[3]) begin
+      @(negedge clk);
+      if (edge_count - start > 5000) bench_fail("units of lanes 1 and 3 not answered while held");
+    end
+    start = edge_count;
+    while (seen_load_tready !== 1'b0) begin
+      @(negedge clk);
+      if (edge_count - start > 5000) bench_fail("load_tready high with the ring of lane 0 held");
+    end
+    lane_two_headers = headers_taken[2];
+    queue_plan(spread_plan(2, 64));
+    cycles(1500);
+    if (headers_taken[2] != lane_two_headers || seen_load_tready !== 1'b0)
+      bench_fail("load stream taken for lane 2 with the ring of lane 0 full and HOLD set");
+    for (int l = 1; l < LANES; l += 2) begin
+      expect_read(REG_SB_DONE0 + 12'(4 * l), RESP_OKAY, data);
+      if (data != done_before[l])
+        bench_fail($sformatf("SB_DONE_%0d %0d while its end marker waits behind a held unit, expected %0d", l, data, done_before[l]));
+    end
+    $display("HOLD set at edge %0d: lanes 1 and 3 answered and not complete, load_tready low, lane 2 waiting", t);
+
+    write_hold(1'b0, t);
+    wait_sb_done(1);
+    wait_sb_done(3);
+    wait_drained();
+    check_quiet();
+  endtask
+
+  // stop, drain, new range, resume: the old range is used up to DST_NEXT and the new one from its base
+  task automatic hold_and_new_range();
+    logic [31:0] issued;
+    logic [31:0] retired;
+    logic [31:0] dropped;
+    logic [31:0] next;
+    logic [31:0] left;
+    logic [31:0] data;
+    longint      t;
+    longint      holding_edge;
+    longint      start;
+    int          used;
+    move_log_on = 1'b1;
+    move_edge_log.delete();
+    move_dst_log.delete();
+    commit_range(32'h7900_0000, 32'd5000);
+    queue_plan(spread_plan(0, 2048));
+    queue_plan(spread_plan(1, 2048));
+    while (model.count[CNT_MOVES] < 1000) @(negedge clk);
+    write_hold(1'b1, t);
+    wait_holding(holding_edge);
+    start = edge_count;
+    do begin
+      expect_read(REG_MOVES_ISSUED, RESP_OKAY, issued);
+      expect_read(REG_UNITS_RETIRED, RESP_OKAY, retired);
+      expect_read(REG_UNITS_DROPPED, RESP_OKAY, dropped);
+      if (edge_count - start > 10000) bench_fail("moves not answered while held");
+    end while (retired + dropped != issued);
+    expect_read(REG_DST_NEXT, RESP_OKAY, next);
+    expect_read(REG_DST_LEFT, RESP_OKAY, left);
+    if (next != 32'h7900_0000 + issued || left != 32'd5000 - issued)
+      bench_fail($sformatf("DST_NEXT 0x%08h and DST_LEFT %0d after %0d moves", next, left, issued));
+    commit_range(32'h7A00_0000, 32'h0001_0000);
+    data = 32'h1;
+    while (data[0]) expect_read(REG_STATUS, RESP_OKAY, data);
+    expect_read(REG_DST_NEXT, RESP_OKAY, data);
+    if (data != 32'h7A00_0000) bench_fail($sformatf("DST_NEXT 0x%08h after the commit while held", data));
+    expect_read(REG_MOVES_ISSUED, RESP_OKAY, data);
+    if (data != issued) bench_fail($sformatf("MOVES_ISSUED from %0d to %0d while held", issued, data));
+    write_hold(1'b0, t);
+    wait_drained();
+    move_log_on = 1'b0;
+    used = int'(issued);
+    foreach (move_dst_log[i]) begin
+      logic [31:0] wanted;
+      wanted = (i < used) ? 32'h7900_0000 + i : 32'h7A00_0000 + (i - used);
+      if (move_dst_log[i] != wanted) bench_fail($sformatf("move %0d to 0x%08h, expected 0x%08h", i, move_dst_log[i], wanted));
+    end
+    $display("held after %0d moves, %0d of the old range left from 0x%08h, %0d moves on the new range",
+             used, left, next, move_dst_log.size() - used);
+    check_quiet();
+  endtask
+
+  // a clk reset alone while HOLD is 1 and descriptors wait
+  task automatic hold_through_clk_reset();
+    gc_axi_txn   status;
+    gc_axi_txn   write;
+    logic [31:0] data;
+    longint      t;
+    longint      holding_edge;
+    commit_range(32'h7B00_0000, 32'h0001_0000);
+    for (int lane = 0; lane < LANES; lane++) queue_plan(spread_plan(lane, 1024));
+    cycles(1500);
+    write_hold(1'b1, t);
+    wait_holding(holding_edge);
+    if (model.units_waiting() == 0) bench_fail("no unit waiting at the clk reset");
+    assert_clk_reset();
+    cycles(RESET_WINDOW + 4);
+    expect_control(1'b1, "during the clk reset");
+    expect_write(REG_CONTROL, 32'h1, RESP_OKAY);
+    expect_read(REG_STATUS, RESP_OKAY, data);
+    if (data[4:3] != 2'b11) bench_fail($sformatf("STATUS 0x%08h during the clk reset with HOLD set", data));
+
+    // STATUS read and CONTROL written at the first clk_cfg edge at which the clk ports accept
+    release_clk_reset();
+    while (load_tready !== 1'b1) @(negedge clk);
+    status = new(1'b0, REG_STATUS, 32'h0, 4'h0);
+    write = new(1'b1, REG_CONTROL, 32'h1, 4'hF);
+    show_read(status);
+    show_write(write);
+    wait_txn(status);
+    wait_txn(write);
+    if (status.accept_edge < clk_up_edge || status.accept_edge > clk_up_edge + 1 || write.accept_edge != status.accept_edge)
+      bench_fail($sformatf("STATUS and CONTROL taken at edges %0d and %0d, ports ready at %0d", status.accept_edge,
+                           write.accept_edge, clk_up_edge));
+    if (status.resp != RESP_OKAY || status.rdata[4:3] != 2'b10 || write.resp != RESP_OKAY)
+      bench_fail($sformatf("STATUS 0x%08h (0x%0h) and CONTROL write 0x%0h at the first edge after the clk reset",
+                           status.rdata, status.resp, write.resp));
+    expect_control(1'b1, "after the clk reset");
+
+    // nothing moves on a new range until HOLD is cleared, which takes its base first
+    move_log_on = 1'b1;
+    move_edge_log.delete();
+    move_dst_log.delete();
+    commit_range(32'h7C00_0000, 32'h0001_0000);
+    for (int lane = 0; lane < LANES; lane++) queue_plan(spread_plan(lane, 256));
+    cycles(1000);
+    if (move_dst_log.size() != 0) bench_fail("move transferred after the clk reset with HOLD set");
+    write_hold(1'b0, t);
+    wait_drained();
+    move_log_on = 1'b0;
+    if (move_dst_log.size() == 0 || move_dst_log[0] != 32'h7C00_0000)
+      bench_fail("first move after the clk reset not at the base of the new range");
+    $display("clk reset with HOLD set: HOLDING read at %0d, STATUS 0x%08h at edge %0d, ports ready at %0d, first move at %0d",
+             holding_edge, status.rdata, status.accept_edge, clk_up_edge, move_edge_log[0]);
+    check_quiet();
+  endtask
+
+  // A clk_cfg reset alone while HOLD is 1 and descriptors wait. HOLD is cleared one clk_cfg cycle
+  // after the reset takes effect, and the move then formed takes the next destination.
+  task automatic hold_through_cfg_reset();
+    gc_axi_txn   status;
+    gc_axi_txn   write;
+    gc_axi_txn   control;
+    logic [31:0] next;
+    longint      t;
+    longint      holding_edge;
+    longint      asserted;
+    longint      first;
+    commit_range(32'h7D00_0000, 32'h0001_0000);
+    for (int lane = 0; lane < LANES; lane++) queue_plan(spread_plan(lane, 1024));
+    cycles(1500);
+    write_hold(1'b1, t);
+    wait_holding(holding_edge);
+    if (model.units_waiting() == 0) bench_fail("no unit waiting at the clk_cfg reset");
+    expect_read(REG_DST_NEXT, RESP_OKAY, next);
+    if (next != model.dst_next) bench_fail($sformatf("DST_NEXT 0x%08h while HOLDING, expected 0x%08h", next, model.dst_next));
+    move_log_on = 1'b1;
+    move_edge_log.delete();
+    move_dst_log.delete();
+    @(negedge clk);
+    asserted = edge_count;
+    assert_cfg_reset();
+    while (edge_count <= cfg_effect_edge + 2) @(negedge clk);
+    axi_probe = 1'b1;
+    status = post_read(REG_STATUS);
+    control = post_read(REG_CONTROL);
+    write = post_write(REG_CONTROL, 32'h0, 4'hF);
+    cycles(30);
+    release_cfg_reset();
+    wait_txn(status);
+    wait_txn(write);
+    wait_txn(control);
+    axi_probe = 1'b0;
+    first = first_move_after(asserted);
+    $display("rst_cfg_n asserted after edge %0d with HOLD set: reset in effect at %0d, first move at %0d to 0x%08h",
+             asserted, cfg_effect_edge, first, move_dst_log.size() > 0 ? move_dst_log[0] : 0);
+    if (first != cfg_effect_edge + 5)
+      bench_fail($sformatf("first move after the clk_cfg reset at edge %0d, expected %0d", first, cfg_effect_edge + 5));
+    if (move_dst_log[0] != next) bench_fail($sformatf("first move after the clk_cfg reset to 0x%08h, expected 0x%08h", move_dst_log[0], next));
+    if (status.accept_edge != cfg_open_edge || write.accept_edge != cfg_open_edge)
+      bench_fail($sformatf("STATUS and CONTROL taken at edges %0d and %0d after the clk_cfg reset, expected %0d", status.accept_edge,
+                           write.accept_edge, cfg_open_edge));
+    if (status.rdata[STATUS_HOLDING] || control.rdata != 0)
+      bench_fail($sformatf("STATUS 0x%08h and CONTROL 0x%08h after the clk_cfg reset", status.rdata, control.rdata));
+    move_log_on = 1'b0;
+    wait_drained();
+    check_quiet();
+  endtask
+
+  // a hold early in the sustained workload, over before the figure's window opens
+  task automatic hold_in_workload();
+    longint t;
+    longint cleared;
+    longint holding_edge;
+    wait_responses(800);
+    write_hold(1'b1, t);
+    wait_holding(holding_edge);
+    cycles(1500);
+    if (seen_load_tready !== 1'b0) bench_fail("load stream still taken 1,500 cycles into the hold");
+    write_hold(1'b0, cleared);
+    if (figure_low_edge >= 0) bench_fail("figure window opened during the hold");
+    $display("HOLD set at edge %0d after %0d responses, HOLDING read at %0d, cleared at %0d", t, 800, holding_edge, cleared);
+  endtask
+
   // superblock completion
 
   task automatic run_completion();
