Release 1.4: the 125 MHz grade
==============================

The grade is a new implementation of both levels of release 1.3 with
``clk`` at 8.00 ns and ``clk_cfg`` at 16.00 ns. Its RTL is release 1.3's
patched copy with no patch of its own (``make g125-copy`` builds it in
``build/g125``), synthesized again against the grade's constraints, and laid
out by the release 1.0 flow with the grade's settings (``flow/g125/lane.tcl``,
``flow/g125/top.tcl``). The spare clusters of release 1.2 follow by the same
stages. Builds are ``build/gc_lane_g125`` and ``build/sequim_gc_g125`` for the
flow, and ``build/gc_lane_g125_spares`` and ``build/sequim_gc_g125_spares``
for the spared levels that ``signoff/gc_lane_g125.toml`` and
``signoff/sequim_gc_g125.toml`` judge. Every layout figure below is the
flow's own, with its extraction, unless it names a sign-off run.

First placed run
----------------

Run g125-p1 (``make g125-first-run``) places the grade's top netlist with
release 1.3's settings, release 1.2's outline and pins, and the grade's
spared lane. With ideal clocks and placement parasitics at the slow corner,
one group fails. The flat check on the placed views of both levels (``make
check-flat-timing CHECK_DATA=placed``) gives the same worst setup slack,
-0.130 ns, since no clock tree is built yet. Release 1.3's figures are those
of its sign-off, timed with the lane's Liberty views (flat where stated).

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack at 8.70 ns, release 1.3
     - Slack at 8.00 ns, g125-p1
     - Cause
     - Fix
   * - ``cpl_tag[7]``
     - ``u_event_counters.err_cpl[29]`` (24 of 32 bits below zero)
     - +0.432 ns
     - -0.130 ns, flat -0.130 ns
     - the register file's read mux pulls the counter 2 mm north of the
       completion logic, and the wire between takes about 0.7 ns in four
       repeaters
     - fence the counter beside the completion logic (layout)
   * - ``swap_rsp_valid``
     - ``u_event_counters.units_retired[19]``
     - +0.558 ns
     - +0.030 ns
     - wire from the west edge across the lane channel
     - none needed, met at every later stage
   * - ``u_stage_src.u_macro/B_DOUT[12]``
     - ``u_stage_capture.stage_origin[12]``
     - +0.642 to +0.704 ns for the three staging reads
     - +0.133 ns (``u_stage_dst`` +0.193, ``u_stage_lba`` +0.253)
     - the read's own 6.70 ns, here with no lead
     - SRAM clock leads of 0.30 ns (clock tree)
   * - ``u_stage_capture.stage_origin[15]``
     - ``u_swap_engine.fifo[152]``
     - +0.639 ns
     - +0.574 ns
     - none at 8.00 ns
     - none
   * - ``u_sb_tracker.pack_ptr[0]``
     - ``u_move_relay.out_data[63]``
     - +0.696 ns
     - +0.573 ns
     - none at 8.00 ns
     - none
   * - ``u_packer.dst_left[25]``
     - ``u_event_counters.err_range[31]``
     - +0.409 ns, flat +0.123 ns (through the spare OR)
     - +0.751 ns
     - the hold term is now synthesized from the RTL, not mapped onto a
       spare OR 64 um away
     - none

No RTL change was needed, so ``g125/`` holds only the fault patches.

Lane
----

The lane's netlist at 8.00 ns is as large as release 1.0's (14,171 cells
against 14,165) but places differently, and the lower bitmap nearly spans the
lane, so every net between the bands passes the 63 um strip east of it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global route
     - Register spread, routed
     - Setup, routed
   * - release 1.0 settings
     - leads 0.15 ns
     - not reached: ``u_bitmap_hi`` led by 0.079 ns on a leaf tap, spread
       0.152 ns at the tree
     -
     -
   * - trunk taps
     - memory chains on trunk nets only
     - 297 nets across 276 tracks at the strip, 188 edges over
     -
     -
   * - density 0.55
     - placement density 0.60 to 0.55
     - no overflow
     - 0.356 ns
     - +0.064 ns
   * - count stage fenced
     - 105 registers of the scanner's count stage fenced north of the lower
       bitmap
     - no overflow
     - 0.094 ns
     - +0.203 ns
   * - reset tree (as signed off)
     - planned reset tree
     - no overflow
     - 0.134 ns
     - +0.301 ns

At density 0.55 a quarter of the count stage went south of the lower bitmap.
The stage's clock gate then fed a subtree whose root net ran 2.3 mm round the
bitmap, and its 105 registers arrived 0.3 ns after the rest. The fence
(``scanner_counts`` in ``flow/g125/lane.tcl``) keeps them beside their
capture registers. A chain of a memory clock pin taken from a leaf net
delayed that leaf's registers, so the chains hang on trunk nets within
450 um. Spares by release 1.2's derivation gave 21 clusters (release 1.2's
lane had 20), 504 cells.

Sign-off run g125-lane-s1 (``signoff run signoff/gc_lane_g125.toml -j 8
--record``): **SIGNOFF PASS**, setup +0.247 ns (slow), hold +0.101 ns (fast),
register spread 0.130 ns, lines and branches 100%, mutants 100% and 100%,
static drop 0.063%, 17,898 placed cells, both faults caught.

Top
---

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed, slow setup
     - Global route overflow
     - Utilization
   * - g125-p1
     - release 1.3's settings
     - -0.130 ns
     -
     - 53.5% placed
   * - counters pulled
     - four counters pulled into the parts of their ports
     - -0.321 ns (``swap_rsp_valid`` into the swap engine)
     - 208
     -
   * - counters fenced
     - ``ERR_CPL`` and ``MOVES_ISSUED`` fenced beside the tag pool
     - +0.231 ns
     - 216 with the spared lane's views, south edge beside the tag pool
     -
   * - fences moved
     - both fences 100 um north, out of the tag pool's rows
     - +0.18 ns
     - 10
     - 57.4% routed
   * - release 1.2 pins
     - every signal pin from release 1.2's abstract
     -
     - 32, at the mouth of the west channel
     -
   * - mouth at 25%
     - the channel mouth's density limit 40% to 25%
     -
     - 20 (the flow starts detailed routing at 20 or fewer)
     - 57.6% routed
   * - reset trees, port buffers and slew in the ECO (run g125-top-s2)
     - planned reset trees; the routed ECO puts back the buffers of two
       ports that repair took out and repairs slew with 10% in hand
     -
     - 20
     - 57.7% routed

The pin placer of release 1.0 placed 367 of the grade's pins elsewhere than
release 1.2 had them, which the drop-in check caught, so the floorplan takes
every signal pin from a table generated from release 1.2's abstract
(``flow/g125/pins.py``) and checks that each lands exactly there. With those
pins the map cache wires crowd the west channel's mouth, which the sparser
mouth relieves.

Sign-off run g125-top-s2 of that layout passed (setup +0.448 ns, hold
+0.109 ns, with the lane's Liberty views), but three of the project's own
checks failed on it:

- The flat ``clk`` skew at the slow corner was 0.788 ns against 0.6 ns. The
  82 staging capture registers sit behind one clock gate whose subtree spans
  the SRAM column, five buffers deep, and arrived 0.45 ns after the register
  mean.
- The lanes' ``fill_*`` inputs arrived up to 2.157 ns after ``u_lane3``'s
  register mean against a budget of 1.5 ns. The two relays that feed the
  south lanes had drifted 600 um north of those lanes' pins.
- ``desc_ready`` reached ``u_lane0`` 3.657 ns after its mean, against 3.5 ns.

Each was fixed in the layout. Cutting the lane budgets instead would have
meant synthesizing the lane again, and that netlist overflowed the lane's
strip at global route.

.. list-table::
   :header-rows: 1

   * - Change
     - Global route overflow
     - Flat ``clk`` skew, slow
     - Lane budgets
     - Spared utilization
   * - run g125-top-s2
     - 20
     - 0.788 ns
     - ``fill_*`` and ``desc_*`` inputs over
     - 57.7%
   * - south relays fenced beside their lanes' pins, staging capture gate
       hung on its branch's drive buffer in the routed clock ECO
     - 8
     - 0.421 ns
     - ``desc_ready`` into ``u_lane3`` 0.07 ns over
     - 58.0%
   * - ``desc_ready`` budget as a target of the ECO round's repair
     - 8
     - 0.421 ns
     - held, worst ``desc_ready`` 2.640 ns against 3.5 ns
     - 58.0% (hold repair added 73 cells)
   * - area recovered in the ECO round, 0.15 ns of slack kept (as released)
     - 8
     - 0.421 ns
     - held
     - 57.6%

The figures in this table are the flow's, with its own extraction. The
relays' fences block free sites that the spare clusters beside them would
take, and four functions of the top's spares now reach 203.5 to 217.6 um from
the nearest logic cell against the 200 um rule (listed below). Two ways to
close it were tried and both broke the spare stages. Taking the fences out
before the spares go in let a tie route short a held wire, and treating the
fences as keep-outs in the plan's derivation made the spares' placement fail
to legalize. Area recovery with 0.1 ns of slack kept also let a tie route
short a held wire. In both cases the router's rule check caught the short.

Sign-off run g125-top-s3, on the layout released, ran in a clean clone of
commit 294f105 with ``--record``, after the grade lane had passed its whole
run there (``signoff run signoff/gc_lane_g125.toml``, the lane's recorded
figures reproduced). Its figures: setup +0.235 ns (func, slow), hold
+0.113 ns (fast), shift setup +16.844 ns, lines 99.75% and branches 99.72%,
mutants 100% and 95.0%, static drop 0.064%, 29,295 placed cells,
529,337 um2 of cells. The top's power is 90.44 mW once each lane counts with
its own run; before the lane's run in that clone the command counted the
lanes by their Liberty alone and read 47.40 mW, so the power figure was
recorded again after it (``--only power,lvs,levels``).

Reset distribution
------------------

Each synchronizer's buffers from synthesis and placement are taken out, and
a tree is built by place at a fanout of 8 (``flow/common/reset.tcl``), its
cells and nets kept from the repairs. ``make g125-reset-report`` gives the
figures below with the flow's extraction for release 1.3.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Loads
     - Release 1.3: buffers, depth, recovery / removal (slow / fast)
     - Grade: buffers, depth, recovery / removal (slow / fast)
   * - ``u_reset_sync_clk.stage2_n``
     - 1,395
     - 295, 24, +2.533 / +0.241 ns
     - 200, 3, +4.219 / +0.417 ns
   * - ``u_reset_sync_cfg.stage2_n``
     - 140
     - 25, 4, +15.316 / +0.248 ns
     - 21, 2, +12.990 / +0.604 ns
   * - ``lane_rst_n`` (lane)
     - 187
     - 43, 6, +5.927 / +0.174 ns
     - 27, 2, +5.492 / +0.381 ns

Hand-off
--------

``make g125-handoff`` on the released layouts built the grade's views in
``build/handoff_g125`` (both levels' GDS, LEF, Liberty and SPEF at three
corners, netlists, constraints by mode, the flat clock report and the lane
budget table) and the hand-off check opened them at every corner and mode.
The flat clock report of the hand-off views gives ``clk`` 2.468 ns of
insertion and 0.421 ns of skew at the slow corner, and the lane budgets hold
in all four placements, both with the flow's extraction.
