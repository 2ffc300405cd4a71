Release 1.1 ECO: error flags (runs eco-t1 to eco-s2)
====================================================

Release 1.1 adds ``ERR_FLAGS`` and raises the ``ID`` revision by a
functional ECO on the routed release 1.0 top. The frozen ``rtl/``, ``tb/``
and ``model/`` are unchanged. ``eco/err_flags/rtl.patch`` changes three
files of the top (``gc_event_counters.sv``, ``gc_regfile.sv``,
``sequim_gc.sv``), and ``eco/err_flags/tb.patch`` the testbench, the
reference model and the design file's list of bench runs. ``make eco-copy``
applies them to ``build/eco_err_flags``.

How the ECO is made
-------------------

The patched top is synthesized by the same script as the 1.0 top. The
synthesis of an RTL with one changed register file still maps much of the
unchanged logic differently, so a structural comparison of the two netlists
marked 3,798 register inputs as changed. The ECO therefore compares the two
netlists by value instead: both are evaluated from their Liberty functions
on 131,072 random patterns of the same register outputs and ports, and a
register input is changed where its values differ. That found exactly the
six inputs that the patch changes (``axil_rdata[3:0]``, ``axil_rresp[1]``,
``axil_bresp[1]`` of the register file) and the 15 new registers. The
equivalence check of the final netlist against the new netlist proves the
rest.

For those registers the new netlist's cones are copied into the routed
database, down to registers, ports and tie cells. A cone net that already
exists in the 1.0 layout under its old name, with the same structure or the
same values on every pattern, is reused instead of copied. The synthesis
buffers are left out. This gave 156 cells. The cells of the old cones that
then drive nothing are swept (75 cells, repair buffers included).

The new cells start at the mean of the placed cells on their nets, and the
detailed placer moves only them, with every start cell locked. Each new flop
then joins the nearest leaf of its clock tree that is below the fanout limit
of 8, and the flops are stitched into chain 0: the 5 ``clk_cfg`` flops after
the nearest ``clk_cfg`` flop of the chain, ahead of the lockup latch, and
the 10 ``clk`` flops after the nearest ``clk`` flop. Reset and scan enable
pins take the nearest buffered copy of their net that has room. The
incremental router follows every change from before the first edit, so
only the 374 nets whose pins changed are routed again. Repair may resize
only new cells and buffer only nets on them.

Trial eco-t1
------------

The first ECO and a sign-off run of its layout without the bench
(``--only`` every layout, timing and logic check) failed ``electrical``::

  fail fanout/func/slow_1p08V_125C: 9 pins over; worst rebuffer5255/X 11 (at most 8), _26127_/Y 10 (at most 8)

The reset and scan enable pins of the new cells had been moved to the
nearest buffered copy without regard to its load, and three reused nets
gained new loads on top of eight. Repair could not act, because every start
net was held. The scan chain walk had also stopped after 739 of the 2,352
flops of chain 0, at a flop whose output drives an output buffer as well as
the next scan input; the flops were still stitched into chain 0, but chosen
from part of it.

The fix: a copy at the fanout limit takes no more loads, repair may buffer a
start net that gained a load on a new cell, and the chain walk passes
buffers, inverters and delay cells and prefers a scan input to a port. In
the same run ``frozen``, ``equiv``, ``rtl``, ``slack``, ``routing``,
``lvs`` and ``levels`` passed.

Trial eco-t2
------------

The ECO rebuilt with those fixes. Repair buffered the three nets that the
new loads had taken over the limit (3 buffers) and left two nets of 8 loads
and an antenna diode, which the 1.0 layout has too and which the sign-off
command counts at 8. ``frozen`` and ``electrical`` passed, and the figures
set the configuration's goals::

  figures: cells_added=174 cells_removed=75 cells_resized=0 cells_moved=0 nets_rerouted=525

The router rerouted 525 nets where the ECO cut 374 loose: the rest are
neighbours of the new cells.

Trial eco-t3
------------

A whole sign-off run of the eco-t2 layout before the bench patch: 24 checks
passed, DRC and LVS among them. ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``power``, ``ir`` and ``faults`` failed because the 1.0 bench
reads ``ID`` as 0x5347_4301, and ``record`` because ``runs/signoff.csv`` had
no row for the configuration yet.

Sign-off runs eco-s1 and eco-s2
-------------------------------

With the bench patch in, the ECO was rebuilt on the same 1.0 database (the
same cells, nets and figures as eco-t2) and ``signoff run --record`` passed
every check (run eco-s1): 32 passed, with ``record`` left to the next run.
Both faults failed the bench as planted: the 1.0 RTL at its first ``ID`` read
in ``workload``, and the clear at both edges in ``reset_clk``, where a
completion counted at the edge that accepts a clear must stay flagged::

  fault clear_at_both_edges: caught by bench:run/test=reset_clk,seed=1: ... read of 0x03c taken at edge 17165 returned 0x00000000, expected 0x00000002

The release 1.1 run from a clean clone of 11a78ac (eco-s2) rebuilt the lane,
the 1.0 top and the ECO, and passed with ``--release``, 33 checks, the
record of eco-s1 reproduced (the release record). Coverage and mutants ran
on the patched design: lines 99.75% and branches 99.71%, mutants 30 of 30
and 19 of 20 (the survivor is that of release 1.0 in ``gc_lane_fill.sv``,
argued unreachable in the testbench document).

Before and after
----------------

Sign-off figures of the top come from top-s7 (release 1.0) and eco-s2. The
flat figures and the clock report are the project's checks with the
sign-off command's parasitics (``make checks`` of the release 1.0 run, and
``make eco-checks`` of the release 1.1 run; eco-t3 gave the same).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (eco-s2)
   * - setup, top by the lane's views (``func``, slow)
     - +0.435 ns
     - +0.434 ns
   * - hold, top (fast)
     - +0.111 ns
     - +0.111 ns
   * - worst flat setup path (``func``, slow)
     - ``u_event_counters.err_cpl[8]`` D, +0.206 ns
     - ``u_event_counters.err_cpl[8]`` D, +0.206 ns
   * - worst flat hold (fast)
     - +0.099 ns
     - +0.083 ns, ``flag_clear_request`` into ``clear_seen``
   * - ``clk`` insertion and skew (slow, flat)
     - 2.060 ns, 0.366 ns over 14,972 pins
     - 2.064 ns, 0.366 ns over 14,982 pins
   * - ``clk_cfg`` insertion and skew (slow)
     - 1.996 ns, 0.014 ns over 218 pins
     - 2.001 ns, 0.017 ns over 223 pins
   * - standard-cell area
     - 513,388 um2
     - 515,074 um2
   * - hold cells
     - 619, 1.16%
     - 619, 1.16%
   * - top scan chains 0 and 1
     - 2,352 and 2,352 flops
     - 2,367 and 2,352 flops
   * - worst ``shift`` setup, flat (slow)
     - +18.261 ns
     - +17.733 ns
   * - placed cells of the top
     - 28,233
     - 28,332
   * - power (typ, ``workload``)
     - 83.27 mW
     - 83.36 mW
   * - DRC, LVS, antennas, router
     - clean
     - clean

The worst flat setup path is the same path with the same slack, so the set
terms stay off the completion tag select (review row E1). The new worst hold
path is the ``clk_cfg`` to ``clk`` step of the clear request, 0.083 ns at
the fast corner. The worst ``shift`` setup path lost 0.528 ns and keeps
over 17 ns. It was not traced for release 1.1; the record Shift setup after
the release 1.1 ECO traces it since to the ECO's new read cones on three
reused nets of the read address decode.

Not checked or left open
------------------------

- The second mutant draw with another seed, run while the bench patch was
  written, left three survivors outside the change (``gc_sb_tracker.sv``,
  ``gc_lane_fifo.sv``); they got no new test in release 1.1. The bench cases
  that answer them came with release 1.2 (record Second mutant draw of the
  release 1.1 top).
- Near a clear the bench accepts either value of ``BEAT`` and ``RANGE``, as
  the specification allows, and no counter wrap is simulated.
- The ECO's choice of changed registers rests on random values; the
  equivalence check of the final netlist (every register proved) is what
  shows that none was missed.
