diff -ruN a/model/gc_model_pkg.sv b/model/gc_model_pkg.sv
--- a/model/gc_model_pkg.sv
+++ b/model/gc_model_pkg.sv
@@ -27,9 +27,10 @@
   localparam logic [11:0] REG_ERR_CPL = 12'h030;
   localparam logic [11:0] REG_ERR_RSP = 12'h034;
   localparam logic [11:0] REG_ERR_RANGE = 12'h038;
+  localparam logic [11:0] REG_ERR_FLAGS = 12'h03C;
   localparam logic [11:0] REG_SB_DONE0 = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = 32'h5347_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5347_4302;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -45,6 +46,12 @@
   localparam int CNT_SB_DONE = 7;
   localparam int COUNTERS = 11;
 
+  // ERR_FLAGS bits, in the order of the error counters
+  localparam int FLAG_BEAT = 0;
+  localparam int FLAG_CPL = 1;
+  localparam int FLAG_RSP = 2;
+  localparam int FLAG_RANGE = 3;
+
   // Events that happen inside the block (allocation, beat parsing, superblock
   // completion, commit transfer) are not visible at the ports. Reads of the
   // registers they drive are held to these windows instead of exact values.
@@ -255,6 +262,7 @@
     logic [31:0] window_base [$];
     logic [31:0] window_span [$];
     int          counter = -1;
+    logic [31:0] count_at = 0;
     longint      taken = 0;
 
     function void allow(logic [31:0] base, logic [31:0] span);
@@ -300,6 +308,22 @@
     logic [31:0]  count_before [COUNTERS];
     logic [31:0]  read_floor [COUNTERS];
 
+    // error flags as held after this edge and after the one before it
+    logic [3:0]   flags = 0;
+    logic [3:0]   flags_before = 0;
+    longint       raise_edge [$];
+    logic [3:0]   raise_bits [$];
+    longint       clear_edge = -1;
+    logic [3:0]   clear_bits = 0;
+
+    // Beat and range errors are counted at edges the ports do not show. Bits
+    // that a clear may or may not have caught are left open until a clear
+    // that cannot be close to such an event.
+    logic [3:0]   flags_open = 0;
+    longint       beat_uncounted [$];
+    longint       range_event_edge = -1000000;
+    bit           range_risk = 0;
+
     logic [31:0]  dst_next = 0;
     logic [31:0]  dst_left = 0;
     gc_range      commits [$];
@@ -352,6 +376,16 @@
         read_floor[i] = 0;
       end
       foreach (lanes[i]) lanes[i].done = 0;
+      flags = 0;
+      flags_before = 0;
+      raise_edge.delete();
+      raise_bits.delete();
+      clear_edge = -1;
+      clear_bits = 0;
+      flags_open = 0;
+      beat_uncounted.delete();
+      range_event_edge = -1000000;
+      range_risk = 0;
       dst_next = 0;
       dst_left = 0;
       commits.delete();
@@ -363,6 +397,7 @@
     function void begin_edge(longint now);
       this.now = now;
       foreach (count[i]) count_before[i] = count[i];
+      update_flags();
       expire_commits();
     endfunction
 
@@ -374,6 +409,87 @@
       return now - last_activity_edge >= QUIET_CYCLES;
     endfunction
 
+    // error flags
+
+    // a clear acts before the rises of the same edge, so a flag set there stays
+    local function void update_flags();
+      flags_before = flags;
+      if (clear_edge == now) flags &= ~clear_bits;
+      for (int i = raise_edge.size() - 1; i >= 0; i--) begin
+        if (raise_edge[i] <= now) begin
+          flags |= raise_bits[i];
+          raise_edge.delete(i);
+          raise_bits.delete(i);
+        end
+      end
+      if (quiet()) beat_uncounted.delete();
+    endfunction
+
+    local function void flag_event(int index, longint rise);
+      raise_edge.push_back(rise);
+      raise_bits.push_back(4'(1 << index));
+    endfunction
+
+    // Beat errors are counted two cycles after the transfer at the earliest,
+    // so the model raises BEAT as if counted then.
+    local function void beat_error(int amount);
+      if (amount == 0) return;
+      count[CNT_ERR_BEAT] += amount;
+      flag_event(FLAG_BEAT, now + 3);
+      beat_uncounted.push_back(now);
+    endfunction
+
+    // beats taken before the edge of an ERR_BEAT read that held them all
+    function void beats_counted(longint read_edge);
+      for (int i = beat_uncounted.size() - 1; i >= 0; i--) begin
+        if (beat_uncounted[i] < read_edge) beat_uncounted.delete(i);
+      end
+    endfunction
+
+    // The block counts a range error when it forms the move, up to
+    // ALLOC_SLACK destinations ahead of the transfer that the model counts.
+    local function void range_error();
+      count[CNT_ERR_RANGE]++;
+      flag_event(FLAG_RANGE, now + 1);
+      range_event_edge = now;
+      if (range_risk) flags_open[FLAG_RANGE] = 1;
+      range_risk = 0;
+    endfunction
+
+    function bit range_may_lead();
+      if (quiet()) return 0;
+      if (dst_left != 0 && dst_left <= ALLOC_SLACK) return 1;
+      foreach (commits[k]) begin
+        if (commits[k].count != 0 && commits[k].count <= ALLOC_SLACK) return 1;
+      end
+      return 0;
+    endfunction
+
+    // A clear accepted at this edge acts at the next one. It leaves BEAT open
+    // if a beat error not yet counted may be counted on either side of that
+    // edge, and RANGE if the move of a range error may have been formed before
+    // it and transferred after it.
+    local function void accept_clear(logic [3:0] bits);
+      clear_edge = now + 1;
+      clear_bits = bits;
+      if (bits[FLAG_BEAT]) begin
+        flags_open[FLAG_BEAT] = 0;
+        foreach (beat_uncounted[i]) if (beat_uncounted[i] + 2 <= now - 1) flags_open[FLAG_BEAT] = 1;
+      end
+      if (bits[FLAG_RANGE]) begin
+        flags_open[FLAG_RANGE] = range_event_edge == now;
+        range_risk = range_may_lead();
+      end
+    endfunction
+
+    function logic [3:0] flags_unsure();
+      logic [3:0] unsure;
+      unsure = flags_open;
+      if (beat_uncounted.size() > 0) unsure[FLAG_BEAT] = 1;
+      if (!flags_before[FLAG_RANGE] && (range_may_lead() || now <= range_event_edge + 1)) unsure[FLAG_RANGE] = 1;
+      return unsure;
+    endfunction
+
     // resets
 
     // a commit taken shortly before the clk side enters reset may have been
@@ -458,7 +574,7 @@
         header_waits.push_back(held);
       end
       beat_errors = lanes[lane].beat(kind, data, last);
-      count[CNT_ERR_BEAT] += beat_errors;
+      beat_error(beat_errors);
       settle_lane(lane);
       activity();
     endfunction
@@ -492,7 +608,7 @@
     local function void take_destination(logic [31:0] dst);
       dst_next = dst + 1;
       dst_left = dst_left - 1;
-      if (dst_left == 0) count[CNT_ERR_RANGE]++;
+      if (dst_left == 0) range_error();
     endfunction
 
     local function void apply_commit(int k);
@@ -597,6 +713,7 @@
       item = tag_unit[tag];
       if (item == null || item.move_edge == now) begin
         count[CNT_ERR_CPL]++;
+        flag_event(FLAG_CPL, now + 1);
         return null;
       end
       tag_unit[tag] = null;
@@ -661,6 +778,7 @@
       item = slot_unit[slot];
       if (item == null) begin
         count[CNT_ERR_RSP]++;
+        flag_event(FLAG_RSP, now + 1);
         return null;
       end
       slot_unit[slot] = null;
@@ -722,7 +840,7 @@
 
     function bit is_clk_register(logic [11:0] addr);
       return (addr >= REG_DST_NEXT && addr <= REG_DST_LEFT) || (addr >= REG_MOVES_ISSUED && addr <= REG_ERR_RANGE)
-             || (addr >= REG_SB_DONE0 && addr <= REG_SB_DONE0 + 12);
+             || addr == REG_ERR_FLAGS || (addr >= REG_SB_DONE0 && addr <= REG_SB_DONE0 + 12);
     endfunction
 
     function bit is_mapped(logic [11:0] addr);
@@ -804,10 +922,15 @@
         end
         REG_DST_NEXT: destination_windows(outcome, 1);
         REG_DST_LEFT: destination_windows(outcome, 0);
+        REG_ERR_FLAGS: begin
+          outcome.mask = ~{28'h0, flags_unsure()};
+          outcome.allow({28'h0, flags_before}, 0);
+        end
         default: begin
           int index;
           index = counter_of(addr);
           outcome.counter = index;
+          outcome.count_at = count_before[index];
           if (index == CNT_ERR_BEAT || index >= CNT_SB_DONE) begin
             if (quiet()) outcome.allow(count_before[index], 0);
             else outcome.allow(read_floor[index], count_before[index] - read_floor[index]);
@@ -830,6 +953,7 @@
                           outcome.addr, outcome.taken, data, outcome.describe()));
         else if (outcome.counter >= 0 && data > read_floor[outcome.counter])
           read_floor[outcome.counter] = data;
+        if (outcome.counter == CNT_ERR_BEAT && data == outcome.count_at) beats_counted(outcome.taken);
       end else if (resp == RESP_SLVERR && outcome.slverr_allowed) begin
         if (data != 0)
           error($sformatf("read of 0x%03h answered SLVERR with data 0x%08h", outcome.addr, data));
@@ -848,6 +972,17 @@
         slverr_allowed = 1;
         return;
       end
+      if (addr == REG_ERR_FLAGS && strb[0] && data[3:0] != 0) begin
+        if (!clk_reset_settled()) begin
+          okay_allowed = 1;
+          slverr_allowed = 1;
+        end else if (clk_reset) begin
+          slverr_allowed = 1;
+        end else begin
+          okay_allowed = 1;
+        end
+        return;
+      end
       if (addr != REG_COMMIT || !(strb[0] && data[0])) begin
         okay_allowed = 1;
         return;
@@ -880,6 +1015,10 @@
       bit okay_allowed, slverr_allowed;
       write_codes(addr, data, strb, okay_allowed, slverr_allowed);
       if (!okay_allowed) return 0;
+      if (addr == REG_ERR_FLAGS) begin
+        if (strb[0] && data[3:0] != 0) accept_clear(data[3:0]);
+        return 0;
+      end
       if (addr == REG_DST_BASE || addr == REG_DST_COUNT) begin
         logic [31:0] value;
         value = (addr == REG_DST_BASE) ? reg_dst_base : reg_dst_count;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -24,7 +24,8 @@
      - Content
    * - ``model/gc_model_pkg.sv``
      - reference model: lanes, tags, staging queue, swap slots, forward map,
-       destination range, counters, registers and their access outcomes
+       destination range, counters, error flags, registers and their access
+       outcomes
    * - ``tb/gc_tb_pkg.sv``
      - random source, LBA source, superblock plans and their beats, AXI4-Lite
        transactions
@@ -111,8 +112,10 @@
    * - Rule
      - Value
    * - destinations taken ahead of the move transfer (``DST_NEXT``,
-       ``DST_LEFT``, ``ERR_RANGE`` in traffic)
+       ``DST_LEFT``, ``ERR_RANGE`` and ``RANGE`` in traffic)
      - up to 4, and 1 for ``ERR_RANGE``
+   * - cycles after its transfer before a beat order error can be counted
+     - 2
    * - cycles in which the clk side must apply a commit, and
        ``COMMIT_PENDING`` may stay 1
      - 16
@@ -133,6 +136,26 @@
 and they never fall. A read is compared with the value the model held after
 the ``clk`` edge before the edge at which the read address was taken.
 
+The model holds ``ERR_FLAGS`` beside the counters. Each error it counts raises
+the error's flag one edge after the counting edge, and a clear accepted at
+edge t acts at edge t + 1, ahead of the flags raised at that edge. ``CPL`` and
+``RSP`` follow port transfers and are exact at every read. The block counts a
+beat order error two cycles after the beat at the earliest and with no upper
+bound, so ``BEAT`` is not checked while the model holds a beat error that no
+read of ``ERR_BEAT`` has yet shown, unless the block has been quiet for 1,000
+cycles. The block counts a range error when it forms the move, which can be
+before the transfer at which the model counts it. ``RANGE`` is therefore not
+checked at 0 in the edge after a range error, or while the current range or
+a commit not yet applied has one to four destinations left and the block is
+not quiet.
+
+A clear close to an uncounted beat or range error may catch it or not, as the
+specification allows. The model then accepts either value of that bit until
+a later clear of it that cannot be close to such an error. For ``BEAT`` that
+is a clear accepted at t while no beat error taken at t - 3 or earlier is
+uncounted, and for ``RANGE`` a clear accepted while no move can have taken the
+last destination unseen.
+
 The throughput runs print ``FIGURE retired_per_kcycle N``, the swap responses
 (applied or dropped) per thousand cycles between the edges at which 10% and
 90% of the run's units have been answered. A figure below 450 fails the run.
@@ -183,15 +206,16 @@
    * - ``reset_clk``
      - ``rst_n`` in traffic with accesses during the reset, a beat, a
        completion and a read offered through it, then traffic on a new range
-       and a short pulse
+       and a short pulse, then the ``rst_n`` cases of `Error flag cases`_
      - SLVERR in reset, no transfer in reset, first transfers taken, counters
-       cleared
+       and ``ERR_FLAGS`` cleared
    * - ``reset_cfg``
      - ``rst_cfg_n`` around four commits in traffic (asserted before, in and
        after the cycle that takes the commit) and once alone, with accesses
-       held through the reset
+       held through the reset, then the ``rst_cfg_n`` cases of `Error flag
+       cases`_
      - traffic goes on, the range taken is whole, accesses taken at the first
-       edge after the reset
+       edge after the reset, ``ERR_FLAGS`` kept
    * - ``stalls``
      - two all-live superblocks, ``move_ready`` low for 4,000 cycles, then
        completions held for 4,000 cycles, then random ``move_ready``
@@ -224,12 +248,13 @@
      - every register and access rule, strobes (none selected on
        ``DST_BASE`` and ``DST_COUNT``, bit 0 not selected on ``COMMIT``), a
        read and a write at one edge, held responses, address and data on
-       different edges, counters polled through back-to-back events
-     - access outcomes and exact counter values
+       different edges, counters and ``ERR_FLAGS`` polled through
+       back-to-back events, then the other `Error flag cases`_
+     - access outcomes, exact counter values and exact ``ERR_FLAGS``
    * - ``completion``
      - one superblock with 400 moves in flight when its last beat passes,
        then bursts of responses and errors
-     - ``SB_DONE_k`` never early, counters in bursts
+     - ``SB_DONE_k`` never early, counters and ``ERR_FLAGS`` in bursts
 
 In the rank patterns, word ``k`` of a block of 64 has bits ``k`` to 63 live,
 so that bit ``i`` of a word takes every rank from 0 to ``i``. Lane ``k`` uses
@@ -279,6 +304,96 @@
 before the previous move's swap request is allowed but not required, and the
 run prints whether it happened.
 
+Error flag cases
+~~~~~~~~~~~~~~~~
+
+These cases check ``ERR_FLAGS`` against values taken from the specification,
+in the test code as well as through the model. Below, t is the ``clk_cfg``
+edge that accepts the clear. Stray errors (a completion for a tag not in
+flight, a response for a free slot, a bitmap word for a lane that expects a
+header) are driven so that the port takes them at a chosen edge.
+``registers`` runs the cases up to the range near a clear, ``reset_clk`` the
+``rst_n`` cases and ``reset_cfg`` the ``rst_cfg_n`` cases.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Stimulus
+     - Expected
+   * - one kind
+     - after a clear of all flags, one of: a stray completion, a stray
+       response, a stray bitmap word, a header with ``load_tlast`` in the
+       bitmap words or in the pairs of an open superblock, a range of one
+       destination used up
+     - that flag alone, ``ERR_BEAT`` up by two for each header
+   * - one bit
+     - clears of one bit at a time from 0xF, and one of a bit already 0
+     - the other bits kept
+   * - no clear
+     - writes of 0, of 0xFFFF_FFFF with ``axil_wstrb`` 0b1110 and of
+       0xFFFF_FFF0, then of 0xFFFF_FFF5 with ``axil_wstrb`` 0b0001
+     - no change from the first three, ``BEAT`` and ``RSP`` cleared by the
+       fourth, bits 31:4 read 0
+   * - clear edge
+     - a clear of ``CPL`` or ``RSP`` with a stray error of that kind taken at
+       t - 1, t, t + 1 or t + 2, on both phases of ``clk_cfg``, and reads at
+       t and t + 4 or at t + 2 and t + 6
+     - the flags from before the clear at t, and at a read taken at r from
+       t + 2 on the bit only for an error taken from t to r - 2
+   * - beat near a clear
+     - a clear of ``BEAT`` with a stray bitmap word taken at t - 4 to t, then
+       ``ERR_BEAT`` read until it holds the error
+     - ``BEAT`` set from t - 2 on, either value at t - 3 and t - 4
+   * - range at the port
+     - moves held and a range of one destination, taken by the move waiting
+       at the port, then a clear of ``RANGE`` and the move released
+     - ``RANGE`` set while the move waits, 0 after the clear and after the
+       transfer, ``ERR_RANGE`` up by one
+   * - range near a clear
+     - moves held with a range of three destinations and four units, then
+       released together with a clear of ``RANGE``
+     - either value
+   * - ``rst_n`` in a clear
+     - a clear of all flags taken at t, with ``rst_n`` asserted after edge
+       t - 3, t - 2, t - 1, t (between the acceptance and the clear edge) or
+       t + 1. During one of the resets, reads and writes of ``ERR_FLAGS``.
+     - SLVERR after t - 3, since the reset takes effect at t - 1, and OKAY
+       otherwise. In the reset, SLVERR with data 0 for a read and for a write
+       of 1 to bits 3:0 with ``axil_wstrb[0]``, OKAY for the other writes.
+       After the reset, ``CPL`` alone, from a stray completion taken at the
+       first edge.
+   * - ``rst_n`` first cycle
+     - every offset from 0x000 to 0x04C, and ``ERR_FLAGS`` once more, read
+       and written at the first ``clk_cfg`` edge at which the clk ports
+       accept, with a stray completion taken at the first edge, on both
+       phases of ``clk_cfg``
+     - the model's values and codes, ``ID`` 0x5347_4302, ``ERR_FLAGS`` 0 at
+       the read, ``CPL`` kept by the clear only when the clear is taken at
+       the edge of the completion
+   * - ``rst_cfg_n`` in a clear
+     - a clear of all flags taken at t with ``rst_cfg_n`` asserted after
+       edge t - 4, t - 2 or t (between the acceptance and the clear edge), so
+       that it takes effect at t, t + 2 or t + 4
+     - no response and no change at t, cleared otherwise, OKAY at t + 4
+   * - ``rst_cfg_n`` first cycle
+     - every offset from 0x000 to 0x04C read and written at the first edge
+       after the release, from accesses held through the reset
+     - the model's values and codes, ``ID`` 0x5347_4302, ``ERR_FLAGS`` as
+       held through the reset
+
+The runs print the outcomes that are free, and those of the first-cycle
+clears. On the RTL, ``registers`` and ``reset_clk`` print these lines::
+
+  beat order error taken -4 cycles from a clear of BEAT: cleared
+  beat order error taken -3 cycles from a clear of BEAT: cleared
+  beat order error taken -2 cycles from a clear of BEAT: flagged
+  beat order error taken -1 cycles from a clear of BEAT: flagged
+  beat order error taken 0 cycles from a clear of BEAT: flagged
+  range used up by moves released with a clear of RANGE: cleared
+  ERR_FLAGS cleared 0 cycles after a completion taken at the first edge after the rst_n release: CPL flagged
+  ERR_FLAGS cleared 1 cycles after a completion taken at the first edge after the rst_n release: CPL cleared
+
 Running
 -------
 
@@ -326,6 +441,15 @@
 - A commit that the ``clk`` side has not applied when ``rst_n`` takes effect
   stays pending through the reset and is applied after the release, with
   the values written before the commit.
+- ``CLK_IN_RESET`` is held at 1 from the edge at which the ``rst_n``
+  assertion takes effect. An access taken at the next ``clk_cfg`` edge is
+  answered as in reset, one taken at that edge is not.
+- A beat order error is counted two cycles after its transfer at the
+  earliest, so one taken at t - 2 or t - 1 stays flagged after a clear
+  accepted at t, like one taken at t or later.
+- A move that waits at the port has been formed, so the range error of the
+  last destination it holds has been counted, and a clear accepted while it
+  waits catches it.
 
 Checks inside the block
 -----------------------
@@ -455,13 +579,19 @@
 Misses
 ------
 
-No run fails on the current RTL. The fifth-header case was first the second
-part of a thirteenth run, ``lane_full``, and failed there against the earlier
-wording of the specification, which said that such a header is not accepted
-and that ``load_tready`` is low, because the block took the header at once.
-The specification now states that the header and at most one beat behind it
-wait in the load router's input stage, the model and the source follow that
-rule, and the case runs at the end of ``boundaries``.
+No run fails on the RTL of release 1.1. On the release 1.0 RTL every run
+fails, eleven at their first read of ``ID`` (0x5347_4301) and ``completion``
+at its first read of ``ERR_FLAGS``, which release 1.0 answers with SLVERR as
+an offset outside its map. With the 1.0 value of ``ID`` in the model, every
+run fails at its first read of ``ERR_FLAGS``.
+
+The fifth-header case was first the second part of a thirteenth run,
+``lane_full``, and failed there against the earlier wording of the
+specification, which said that such a header is not accepted and that
+``load_tready`` is low, because the block took the header at once. The
+specification now states that the header and at most one beat behind it wait
+in the load router's input stage, the model and the source follow that rule,
+and the case runs at the end of ``boundaries``.
 
 Limits
 ------
@@ -482,7 +612,17 @@
   live bit into a slot's offset is missed when the earlier position adds no
   bit to the right one.
 - Counter wrap needs 2^32 events of one kind and is far beyond the run time.
-  Only ``DST_NEXT`` is taken across 2^32.
+  Only ``DST_NEXT`` is taken across 2^32, and no flag is set by a wrap.
+- In traffic, ``BEAT`` and ``RANGE`` are checked only within the windows of
+  `Reference model`_, and after a clear close to an uncounted beat or range
+  error their bit is not checked until the next clear that is not.
+- The clear edge is tested to the cycle with completions and responses only.
+  A clear that acts at the wrong edge for beat and range errors alone is seen
+  only through ``BEAT`` from t - 2 on and ``RANGE`` at the port.
+- That no clear acts after a ``rst_n`` reset is seen through a completion
+  taken at the first edge at which the ports accept, which comes only after
+  the lanes leave reset. A clear held through the reset and applied before
+  that edge cannot be told apart at the ports.
 - After a header for a full lane, only the low side of ``load_tready`` is
   checked. How soon it rises after the oldest superblock completes is only
   printed (4 cycles after the last swap response in ``boundaries``).
diff -ruN a/tb/sequim_gc_tb.sv b/tb/sequim_gc_tb.sv
--- a/tb/sequim_gc_tb.sv
+++ b/tb/sequim_gc_tb.sv
@@ -1328,6 +1328,7 @@
     for (int lane = 0; lane < LANES; lane++) queue_plan(spread_plan(lane, 1024));
     wait_drained();
     check_quiet();
+    flag_clk_reset_cases();
   endtask
 
   task automatic cfg_reset_around_commit(int variant, logic [31:0] base, logic [31:0] count);
@@ -1403,6 +1404,7 @@
     check_quiet();
     expect_read(REG_DST_NEXT, RESP_OKAY, data);
     if (data - 32'h5400_0000 > 32'h0010_0000) bench_fail("last range not in use at the end");
+    flag_cfg_reset_cases();
   endtask
 
   // stalls
@@ -2330,7 +2332,7 @@
     gc_axi_txn   read;
     gc_axi_txn   write;
     gc_axi_txn   held [$];
-    logic [11:0] unmapped [6] = '{12'h01C, 12'h03C, 12'h050, 12'h07C, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [6] = '{12'h01C, 12'h05C, 12'h050, 12'h07C, 12'h800, 12'hFFC};
 
     wait_quiet();
     read_all_registers();
@@ -2423,6 +2425,7 @@
     expect_write(REG_DST_BASE, 32'h4800_0000, RESP_OKAY);
     expect_write(REG_COMMIT, 32'h1, RESP_SLVERR);
     expect_write(REG_ERR_RANGE, 32'h1, RESP_OKAY);
+    expect_write(REG_ERR_FLAGS, 32'hF, RESP_SLVERR);
     read_all_registers();
     release_clk_reset();
     while (clk_in_reset) @(negedge clk);
@@ -2443,6 +2446,7 @@
     // counters read on both phases of clk_cfg around back-to-back events
     poll_list.push_back(REG_ERR_CPL);
     poll_list.push_back(REG_ERR_RSP);
+    poll_list.push_back(REG_ERR_FLAGS);
     for (int k = 0; k < 4; k++) begin
       cycles(k + 1);
       back_to_back_completions(7);
@@ -2461,6 +2465,495 @@
     read_all_registers();
     expect_write(REG_COMMIT, 32'h1, RESP_OKAY, 4'b0001);
     check_quiet();
+    error_flag_cases();
+  endtask
+
+  // error flags
+
+  task automatic expect_flags(logic [3:0] wanted, string name);
+    logic [31:0] data;
+    expect_read(REG_ERR_FLAGS, RESP_OKAY, data);
+    if (data != {28'h0, wanted})
+      bench_fail($sformatf("ERR_FLAGS 0x%08h %s, expected 0x%08h", data, name, {28'h0, wanted}));
+  endtask
+
+  task automatic clear_flags(logic [3:0] bits);
+    expect_write(REG_ERR_FLAGS, {28'h0, bits}, RESP_OKAY);
+  endtask
+
+  // stray completion or response, taken at the next edge
+  function automatic void offer_stray(int flag);
+    if (flag == FLAG_CPL) begin
+      int tag;
+      tag = free_tag();
+      if (tag < 0) bench_fail("no free tag for a stray completion");
+      cpl_valid = 1'b1;
+      cpl_tag = tag[8:0];
+      cpl_present = 1'b1;
+      cpl_now = tag;
+    end else begin
+      int slot;
+      slot = SLOTS - 1;
+      while (slot > 0 && model.slot_unit[slot] != null) slot--;
+      if (model.slot_unit[slot] != null) bench_fail("no free slot for a stray response");
+      swap_rsp_valid = 1'b1;
+      swap_rsp_slot = slot[2:0];
+      swap_rsp_applied = 1'b1;
+      rsp_present = 1'b1;
+      rsp_slot_now = slot[2:0];
+      rsp_applied_now = 1'b1;
+    end
+  endfunction
+
+  // stray bitmap word for a lane that expects a header
+  function automatic void offer_stray_beat(int lane);
+    gc_beat_t beat;
+    if (model.lanes[lane].is_open) bench_fail($sformatf("lane %0d has a superblock open", lane));
+    beat = '{lane: 2'(lane), kind: KIND_BITMAP, last: 1'b0, data: 64'h0};
+    beat_now = beat;
+    beat_valid = 1'b1;
+    load_tvalid = 1'b1;
+    load_tdest = beat.lane;
+    load_tuser = beat.kind;
+    load_tlast = beat.last;
+    load_tdata = beat.data;
+  endfunction
+
+  function automatic bit stray_waiting();
+    return cpl_present || rsp_present || beat_valid;
+  endfunction
+
+  // ERR_BEAT read until it holds every beat order error of the model
+  task automatic wait_beats_counted();
+    logic [31:0] data;
+    longint start;
+    start = edge_count;
+    data = ~model.count[CNT_ERR_BEAT];
+    while (data != model.count[CNT_ERR_BEAT]) begin
+      expect_read(REG_ERR_BEAT, RESP_OKAY, data);
+      if (edge_count - start > 2000) bench_fail($sformatf("ERR_BEAT stays at %0d", data));
+    end
+  endtask
+
+  // one stray error of the flag's kind
+  task automatic set_flag(int flag);
+    @(negedge clk);
+    if (flag == FLAG_BEAT) offer_stray_beat(0);
+    else offer_stray(flag);
+    @(negedge clk);
+    if (stray_waiting()) bench_fail("stray error not taken at the first edge");
+    if (flag == FLAG_BEAT) wait_beats_counted();
+  endtask
+
+  // A missing end and an early end at one header, in the bitmap words or in the pairs of an open
+  // superblock. Units of the pairs received before the header are moved.
+  task automatic double_beat_error(int lane, bit in_pairs);
+    gc_plan      plan;
+    logic [31:0] errors;
+    logic [31:0] data;
+    int          kept;
+    errors = model.count[CNT_ERR_BEAT];
+    plan = spread_plan(lane, 16);
+    kept = in_pairs ? 1 + WORDS + 2 : 1 + 3;
+    for (int i = 0; i < kept; i++) lane_beats[lane].push_back(plan.beats[i]);
+    plan = new_plan(lane);
+    lane_beats[lane].push_back(plan.make_beat(KIND_HEADER, {32'hA5A5_0000, plan.base}, 1'b1));
+    planned_superblocks[lane] += 2;
+    wait_beats_taken();
+    wait_drained();
+    wait_beats_counted();
+    expect_read(REG_ERR_BEAT, RESP_OKAY, data);
+    if (data != errors + 2)
+      bench_fail($sformatf("ERR_BEAT rose from %0d to %0d at a header with load_tlast in an open superblock", errors, data));
+  endtask
+
+  // a range of one destination for two units
+  task automatic use_up_range(logic [31:0] base, int lane, bit hold);
+    move_hold = hold;
+    commit_range(base, 32'd1);
+    queue_plan(span_plan(lane, 0, 1));
+    if (hold) begin
+      while (seen_move_valid !== 1'b1) @(negedge clk);
+      cycles(4);
+    end else begin
+      wait_quiet();
+    end
+  endtask
+
+  // clear of one flag at t, stray error at t + offset, reads at t and t + 4 or at t + 2 and t + 6
+  task automatic clear_around_event(int flag, int offset, bit read_with_write);
+    gc_axi_txn   clear;
+    gc_axi_txn   first;
+    gc_axi_txn   second;
+    logic [31:0] data;
+    logic [3:0]  bit_mask;
+    logic [3:0]  wanted [2];
+    longint      t;
+    longint      event_edge;
+    longint      read_edge [2];
+    set_flag(flag);
+    cycles(2);
+    expect_read(REG_ERR_FLAGS, RESP_OKAY, data);
+    bit_mask = 4'(1 << flag);
+    t = next_cfg_edge(edge_count + 4);
+    event_edge = t + offset;
+    read_edge[0] = read_with_write ? t : t + 2;
+    read_edge[1] = read_edge[0] + 4;
+    clear = new(1'b1, REG_ERR_FLAGS, {28'h0, bit_mask}, 4'hF);
+    first = new(1'b0, REG_ERR_FLAGS, 32'h0, 4'h0);
+    second = new(1'b0, REG_ERR_FLAGS, 32'h0, 4'h0);
+    while (edge_count < t + 2) begin
+      @(negedge clk);
+      if (edge_count == event_edge - 1) offer_stray(flag);
+      if (edge_count == event_edge && stray_waiting()) bench_fail($sformatf("stray error not taken at edge %0d", event_edge));
+      if (edge_count == t - 1) show_write(clear);
+      if (edge_count == read_edge[0] - 1) begin
+        show_read(first);
+        read_queue.push_back(second);
+      end
+    end
+    wait_txn(clear);
+    wait_txn(first);
+    wait_txn(second);
+    if (clear.accept_edge != t || first.accept_edge != read_edge[0] || second.accept_edge != read_edge[1])
+      bench_fail($sformatf("clear taken at edge %0d and reads at %0d and %0d, expected %0d, %0d and %0d", clear.accept_edge,
+                           first.accept_edge, second.accept_edge, t, read_edge[0], read_edge[1]));
+
+    // before the clear edge the old flags, after it the bit only for an event counted at t or later
+    foreach (read_edge[k]) begin
+      if (read_edge[k] <= t) wanted[k] = data[3:0];
+      else if (event_edge >= t && event_edge <= read_edge[k] - 2) wanted[k] = data[3:0];
+      else wanted[k] = data[3:0] & ~bit_mask;
+    end
+    if (first.rdata != {28'h0, wanted[0]} || second.rdata != {28'h0, wanted[1]})
+      bench_fail($sformatf("ERR_FLAGS 0x%08h at edge %0d and 0x%08h at %0d after a clear of 0x%0h at %0d and an error at %0d, expected 0x%0h and 0x%0h",
+                           first.rdata, read_edge[0], second.rdata, read_edge[1], bit_mask, t, event_edge, wanted[0], wanted[1]));
+  endtask
+
+  // A clear of BEAT accepted at edge t, with a beat order error taken at t + offset. The error is
+  // counted two cycles after its transfer at the earliest, so from t - 2 on it must stay flagged.
+  task automatic clear_around_beat(int offset);
+    gc_axi_txn   clear;
+    logic [31:0] data;
+    longint      t;
+    longint      beat_edge;
+    clear_flags(4'(1 << FLAG_BEAT));
+    t = next_cfg_edge(edge_count + 6);
+    beat_edge = t + offset;
+    clear = new(1'b1, REG_ERR_FLAGS, 32'(1 << FLAG_BEAT), 4'hF);
+    while (edge_count < t + 1) begin
+      @(negedge clk);
+      if (edge_count == beat_edge - 1) offer_stray_beat(0);
+      if (edge_count == beat_edge && beat_valid) bench_fail($sformatf("beat not taken at edge %0d", beat_edge));
+      if (edge_count == t - 1) show_write(clear);
+    end
+    wait_txn(clear);
+    if (clear.accept_edge != t) bench_fail($sformatf("clear taken at edge %0d, expected %0d", clear.accept_edge, t));
+    wait_beats_counted();
+    expect_read(REG_ERR_FLAGS, RESP_OKAY, data);
+    if (offset >= -2 && !data[FLAG_BEAT])
+      bench_fail($sformatf("BEAT cleared by a clear at edge %0d, with the beat taken at %0d", t, beat_edge));
+    $display("beat order error taken %0d cycles from a clear of BEAT: %s", offset, data[FLAG_BEAT] ? "flagged" : "cleared");
+  endtask
+
+  task automatic error_flag_cases();
+    logic [31:0] data;
+    logic [31:0] errors;
+    gc_axi_txn   clear;
+    wait_quiet();
+    clear_flags(4'hF);
+    expect_flags(4'h0, "after a clear in a quiet block");
+    expect_read(REG_ID, RESP_OKAY, data);
+    if (data != 32'h5347_4302) bench_fail($sformatf("ID 0x%08h", data));
+
+    // each error kind sets its own flag
+    set_flag(FLAG_CPL);
+    cycles(2);
+    expect_flags(4'h2, "after a completion for a tag not in flight");
+    clear_flags(4'h2);
+    expect_flags(4'h0, "after the clear of CPL");
+    set_flag(FLAG_RSP);
+    cycles(2);
+    expect_flags(4'h4, "after a response for a free slot");
+    clear_flags(4'h4);
+    expect_flags(4'h0, "after the clear of RSP");
+    set_flag(FLAG_BEAT);
+    expect_flags(4'h1, "after a bitmap word ahead of a header");
+    clear_flags(4'h1);
+    expect_flags(4'h0, "after the clear of BEAT");
+    commit_range(32'h73F0_0000, 32'd64);
+    double_beat_error(1, 1'b0);
+    expect_flags(4'h1, "after a header with load_tlast in the bitmap words of an open superblock");
+    clear_flags(4'h1);
+    double_beat_error(0, 1'b1);
+    expect_flags(4'h1, "after a header with load_tlast in the pairs of an open superblock");
+    clear_flags(4'h1);
+    errors = model.count[CNT_ERR_RANGE];
+    use_up_range(32'h7400_0000, 2, 1'b0);
+    expect_read(REG_ERR_RANGE, RESP_OKAY, data);
+    if (data != errors + 1) bench_fail($sformatf("ERR_RANGE %0d after a range of one destination was used up", data));
+    expect_flags(4'h8, "after a range was used up");
+
+    // one-bit clears, and writes that clear nothing
+    set_flag(FLAG_CPL);
+    set_flag(FLAG_RSP);
+    set_flag(FLAG_BEAT);
+    expect_flags(4'hF, "with every kind of error counted");
+    expect_write(REG_ERR_FLAGS, 32'h0, RESP_OKAY);
+    expect_flags(4'hF, "after a write of 0");
+    expect_write(REG_ERR_FLAGS, 32'hFFFF_FFFF, RESP_OKAY, 4'b1110);
+    expect_flags(4'hF, "after a write of ones without wstrb[0]");
+    expect_write(REG_ERR_FLAGS, 32'hFFFF_FFF0, RESP_OKAY);
+    expect_flags(4'hF, "after a write of ones to bits 31:4");
+    expect_write(REG_ERR_FLAGS, 32'hFFFF_FFF5, RESP_OKAY, 4'b0001);
+    expect_flags(4'hA, "after a clear of BEAT and RSP with wstrb[0] alone");
+    set_flag(FLAG_RSP);
+    set_flag(FLAG_BEAT);
+    clear_flags(4'h1);
+    expect_flags(4'hE, "after the clear of BEAT");
+    clear_flags(4'h4);
+    expect_flags(4'hA, "after the clear of RSP");
+    clear_flags(4'h1);
+    expect_flags(4'hA, "after a clear of BEAT, already 0");
+    clear_flags(4'h2);
+    expect_flags(4'h8, "after the clear of CPL");
+    set_flag(FLAG_BEAT);
+
+    // completions and responses taken in the cycles around the clear edge
+    for (int flag = FLAG_CPL; flag <= FLAG_RSP; flag++) begin
+      for (int offset = -1; offset <= 2; offset++) begin
+        clear_around_event(flag, offset, 1'b1);
+        clear_around_event(flag, offset, 1'b0);
+      end
+    end
+    expect_flags(4'hF, "after the clears around completions and responses");
+
+    // beat order errors around the clear edge, free at t - 3 and earlier
+    for (int offset = -4; offset <= 0; offset++) clear_around_beat(offset);
+
+    // A move that has taken the last destination and waits at the port has been counted, so a
+    // clear while it waits leaves RANGE at 0 after its transfer.
+    commit_range(32'h7410_0000, 32'd16);
+    wait_drained();
+    clear_flags(4'hF);
+    errors = model.count[CNT_ERR_RANGE];
+    use_up_range(32'h7420_0000, 3, 1'b1);
+    expect_read(REG_ERR_FLAGS, RESP_OKAY, data);
+    if (data != 32'h8) bench_fail($sformatf("ERR_FLAGS 0x%08h while the move that took the last destination waits", data));
+    clear_flags(4'h8);
+    expect_flags(4'h0, "after the clear of RANGE with the move still waiting");
+    move_hold = 1'b0;
+    wait_quiet();
+    expect_read(REG_ERR_RANGE, RESP_OKAY, data);
+    if (data != errors + 1) bench_fail($sformatf("ERR_RANGE %0d, expected %0d", data, errors + 1));
+    expect_flags(4'h0, "after the transfer of a move counted before the clear");
+
+    // last destinations taken with a clear on its way, either outcome
+    commit_range(32'h7430_0000, 32'd16);
+    wait_drained();
+    move_hold = 1'b1;
+    commit_range(32'h7440_0000, 32'd3);
+    queue_plan(span_plan(0, 0, 3));
+    while (seen_move_valid !== 1'b1) @(negedge clk);
+    clear = post_write(REG_ERR_FLAGS, 32'h8, 4'hF);
+    move_hold = 1'b0;
+    wait_txn(clear);
+    wait_quiet();
+    expect_read(REG_ERR_FLAGS, RESP_OKAY, data);
+    $display("range used up by moves released with a clear of RANGE: %s", data[FLAG_RANGE] ? "flagged" : "cleared");
+    commit_range(32'h7450_0000, 32'd16);
+    wait_drained();
+    clear_flags(4'hF);
+    check_quiet();
+  endtask
+
+  // flags and resets
+
+  function automatic logic [31:0] probe_data(logic [11:0] addr);
+    case (addr)
+      REG_DST_BASE: return 32'h7600_0000;
+      REG_DST_COUNT: return 32'd16;
+      REG_COMMIT: return 32'h1;
+      REG_ERR_FLAGS: return 32'hF;
+      default: return 32'hFFFF_FFFF;
+    endcase
+  endfunction
+
+  // rst_n released with a stray completion waiting, then a read and a write at the first clk_cfg edge
+  // at which the clk ports accept
+  task automatic first_cycle_after_clk_reset(gc_axi_txn read, gc_axi_txn write);
+    cpl_during_reset = 1'b1;
+    cpl_inject.push_back(TAGS - 1);
+    release_clk_reset();
+    while (load_tready !== 1'b1) @(negedge clk);
+    show_read(read);
+    show_write(write);
+    wait_txn(read);
+    wait_txn(write);
+    while (cpl_present) @(negedge clk);
+    cpl_during_reset = 1'b0;
+    if (read.accept_edge < clk_up_edge || read.accept_edge > clk_up_edge + 1 || write.accept_edge != read.accept_edge
+        || first_cpl_edge != clk_up_edge)
+      bench_fail($sformatf("after the rst_n release, ports ready at edge %0d, read and write taken at %0d and %0d, completion at %0d",
+                           clk_up_edge, read.accept_edge, write.accept_edge, first_cpl_edge));
+  endtask
+
+  // Clear of every flag at t, with rst_n asserted after edge t - lead. From lead 3 on, the reset takes
+  // effect by t - 1, and the write sees CLK_IN_RESET at 1.
+  task automatic clear_into_clk_reset(int lead);
+    gc_axi_txn   clear;
+    gc_axi_txn   read;
+    gc_axi_txn   write;
+    logic [31:0] data;
+    logic [1:0]  wanted;
+    longint      t;
+    set_flag(FLAG_CPL);
+    set_flag(FLAG_RSP);
+    t = next_cfg_edge(edge_count + 6);
+    clear = new(1'b1, REG_ERR_FLAGS, 32'hF, 4'hF);
+    while (edge_count < t + 1 || edge_count < t - lead) begin
+      @(negedge clk);
+      if (edge_count == t - lead) clk_reset_now();
+      if (edge_count == t - 1) show_write(clear);
+    end
+    wait_txn(clear);
+    wanted = lead >= 3 ? RESP_SLVERR : RESP_OKAY;
+    if (clear.accept_edge != t || clear.resp != wanted)
+      bench_fail($sformatf("clear taken at edge %0d with rst_n asserted after %0d answered 0x%0h, expected 0x%0h",
+                           clear.accept_edge, t - lead, clear.resp, wanted));
+    while (edge_count < clk_assert_edge + RESET_WINDOW + 4) @(negedge clk);
+
+    // accesses to ERR_FLAGS while CLK_IN_RESET is 1
+    if (lead == 0) begin
+      expect_read(REG_ERR_FLAGS, RESP_SLVERR, data);
+      if (data != 0) bench_fail($sformatf("ERR_FLAGS read in reset returned 0x%08h with SLVERR", data));
+      expect_write(REG_ERR_FLAGS, 32'h1, RESP_SLVERR);
+      expect_write(REG_ERR_FLAGS, 32'h8, RESP_SLVERR, 4'b0001);
+      expect_write(REG_ERR_FLAGS, 32'h0, RESP_OKAY);
+      expect_write(REG_ERR_FLAGS, 32'hFFFF_FFFF, RESP_OKAY, 4'b1110);
+      expect_write(REG_ERR_FLAGS, 32'hFFFF_FFF0, RESP_OKAY);
+      expect_read(REG_STATUS, RESP_OKAY, data);
+      if (data[3] !== 1'b1) bench_fail($sformatf("STATUS 0x%08h during the clk reset", data));
+    end
+
+    // the completion taken at the first edge after the reset is flagged, so no clear acts after it
+    read = new(1'b0, REG_ERR_FLAGS, 32'h0, 4'h0);
+    write = new(1'b1, REG_ID, 32'h0, 4'hF);
+    first_cycle_after_clk_reset(read, write);
+    if (read.resp != RESP_OKAY || read.rdata != 0)
+      bench_fail($sformatf("ERR_FLAGS read in the first cycle after the reset answered 0x%0h with 0x%08h", read.resp, read.rdata));
+    expect_flags(4'h2, "after the reset, with a completion taken at the first edge");
+  endtask
+
+  // Every offset up to 0x04C, read and written in the first cycle after a rst_n pulse, and ERR_FLAGS
+  // once more. The pulse length alternates, so that the first cycle falls on both phases of clk_cfg.
+  task automatic clk_reset_first_accesses();
+    gc_axi_txn   read;
+    gc_axi_txn   write;
+    logic [11:0] offsets [$];
+    for (int a = 0; a <= 12'h04C; a += 4) offsets.push_back(a[11:0]);
+    offsets.push_back(REG_ERR_FLAGS);
+    foreach (offsets[i]) begin
+      logic [11:0] addr;
+      logic [31:0] value;
+      addr = offsets[i];
+      value = probe_data(addr);
+      assert_clk_reset();
+      cycles(RESET_WINDOW + 4 + i % 2);
+      read = new(1'b0, addr, 32'h0, 4'h0);
+      write = new(1'b1, addr, value, 4'hF);
+      first_cycle_after_clk_reset(read, write);
+      if (addr == REG_ID && read.rdata != 32'h5347_4302)
+        bench_fail($sformatf("ID 0x%08h in the first cycle after the reset", read.rdata));
+      if (addr == REG_ERR_FLAGS) begin
+        bit kept;
+        kept = write.accept_edge == clk_up_edge;
+        $display("ERR_FLAGS cleared %0d cycles after a completion taken at the first edge after the rst_n release: CPL %s",
+                 write.accept_edge - clk_up_edge, kept ? "flagged" : "cleared");
+        expect_flags(kept ? 4'h2 : 4'h0, "after a clear in the first cycle after the reset");
+      end
+      cycles(4);
+    end
+    read_all_registers();
+  endtask
+
+  task automatic flag_clk_reset_cases();
+    for (int lead = 3; lead >= -1; lead--) clear_into_clk_reset(lead);
+    clk_reset_first_accesses();
+    check_quiet();
+  endtask
+
+  // Clear of every flag at t, with rst_cfg_n taking effect at t + 2 * step. At step 0 the clear is
+  // taken at the edge where the reset takes effect, and clears nothing.
+  task automatic clear_into_cfg_reset(int step);
+    gc_axi_txn   clear;
+    logic [31:0] data;
+    longint      t;
+    longint      effect;
+    set_flag(FLAG_CPL);
+    set_flag(FLAG_RSP);
+    cycles(2);
+    expect_read(REG_ERR_FLAGS, RESP_OKAY, data);
+    t = next_cfg_edge(edge_count + 8);
+    effect = t + 2 * step;
+    clear = new(1'b1, REG_ERR_FLAGS, 32'hF, 4'hF);
+    while (edge_count < t + 1) begin
+      @(negedge clk);
+      if (edge_count == effect - 4) assert_cfg_reset();
+      if (edge_count == t - 1) show_write(clear);
+    end
+    if (cfg_effect_edge != effect) bench_fail($sformatf("clk_cfg reset takes effect at edge %0d, expected %0d", cfg_effect_edge, effect));
+    while (edge_count <= cfg_effect_edge + 2) @(negedge clk);
+    if (step == 0 && clear.accepted) bench_fail("clear at the edge where the clk_cfg reset takes effect answered");
+    if (step > 0 && clear.accept_edge != t) bench_fail($sformatf("clear taken at edge %0d, expected %0d", clear.accept_edge, t));
+    if (step == 2 && clear.resp != RESP_OKAY) bench_fail("clear before the clk_cfg reset refused");
+    cycles(10);
+    release_cfg_reset();
+    wait_cfg_open();
+    expect_flags(step == 0 ? data[3:0] : 4'h0, $sformatf("after a clear %0d cycles before the clk_cfg reset took effect", 2 * step));
+  endtask
+
+  // every offset up to 0x04C, read and written at the first clk_cfg edge after a rst_cfg_n pulse
+  task automatic cfg_reset_first_accesses();
+    gc_axi_txn read;
+    gc_axi_txn write;
+    for (int a = 0; a <= 12'h04C; a += 4) begin
+      logic [11:0] addr;
+      logic [31:0] value;
+      addr = a[11:0];
+      if (addr == REG_ERR_FLAGS) begin
+        set_flag(FLAG_CPL);
+        set_flag(FLAG_RSP);
+      end
+      @(negedge clk);
+      assert_cfg_reset();
+      while (edge_count <= cfg_effect_edge + 2) @(negedge clk);
+      axi_probe = 1'b1;
+      value = probe_data(addr);
+      read = post_read(addr);
+      write = post_write(addr, value, 4'hF);
+      cycles(6);
+      release_cfg_reset();
+      wait_txn(read);
+      wait_txn(write);
+      axi_probe = 1'b0;
+      if (read.accept_edge != cfg_open_edge || write.accept_edge != cfg_open_edge)
+        bench_fail($sformatf("accesses to 0x%03h held over the clk_cfg reset taken at edges %0d and %0d, expected %0d",
+                             addr, read.accept_edge, write.accept_edge, cfg_open_edge));
+      if (addr == REG_ID && read.rdata != 32'h5347_4302)
+        bench_fail($sformatf("ID 0x%08h at the first edge after the clk_cfg reset", read.rdata));
+      if (addr == REG_ERR_FLAGS && read.rdata != 32'h6)
+        bench_fail($sformatf("ERR_FLAGS 0x%08h at the first edge after the clk_cfg reset, expected 0x00000006", read.rdata));
+      cycles(4);
+    end
+    expect_flags(4'h0, "after the clear at the first edge after the clk_cfg reset");
+    read_all_registers();
+  endtask
+
+  task automatic flag_cfg_reset_cases();
+    for (int step = 0; step <= 2; step++) clear_into_cfg_reset(step);
+    cfg_reset_first_accesses();
+    check_quiet();
   endtask
 
   // superblock completion
@@ -2505,6 +2998,7 @@
     poll_list.push_back(REG_UNITS_DROPPED);
     poll_list.push_back(REG_ERR_RSP);
     poll_list.push_back(REG_ERR_CPL);
+    poll_list.push_back(REG_ERR_FLAGS);
     poll_list.push_back(REG_SB_DONE0 + 8);
     host_permille = 30;
     queue_plan(spread_plan(1, 2048));
