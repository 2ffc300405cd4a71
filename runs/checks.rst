Project checks on the routed design
===================================

Release 1.1
-----------

The project's own checks (``make eco-checks``) ran as the last step of
``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit
11a78ac (release 1.1), on the routed lane of sign-off run s14 and the ECO'd
top of sign-off run eco-s2, with the sign-off command's parasitics of those
runs. The top's scan check took the chain lengths 2,367 and 2,352, and the
four-state reset simulation the patched RTL. Every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - floorplan and scan targets, lane
     - pass
     - utilization 55.6%, two chains of 1,305 and 1,306 flops
   * - floorplan and scan targets, top
     - pass
     - utilization 56.1% (28,332 cells), ten chains, one lockup latch
   * - flat timing, func and shift at slow, typical and fast
     - pass
     - worst setup +0.206 ns (func, slow), worst hold +0.083 ns (fast)
   * - flat clock report
     - pass
     - ``clk`` insertion 2.064 ns and skew 0.366 ns at slow; ``clk_cfg``
       2.001 ns and 0.017 ns
   * - lane budgets in all four placements
     - pass
     - every group held its maximum and minimum
   * - hold-buffer area
     - pass
     - lane 411 cells, 1.61%; top 619 cells, 1.16% of cell area (limit 10%)
   * - scan shift
     - pass
     - top chains of 2,367 and 2,352 flops; every chain of both levels
       shifts its pattern through in order
   * - control outputs after reset
     - pass
     - none unknown from 8 cycles into reset to 32 cycles after it

Flat timing across both levels, worst slack in ns (release 1.0 in
brackets where it differs):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.206
     - +0.257
   * - func
     - typical
     - +1.842 (+1.831)
     - +0.168
   * - func
     - fast
     - +2.615 (+2.604)
     - +0.083 (+0.099)
   * - shift
     - slow
     - +17.733 (+18.261)
     - +0.257
   * - shift
     - typical
     - +18.835 (+18.834)
     - +0.168
   * - shift
     - fast
     - +19.153 (+19.152)
     - +0.083 (+0.099)

The worst hold path at fast is new: ``u_regfile.flag_clear_request`` into
``u_event_counters.clear_seen``, the ``clk_cfg`` to ``clk`` step of the
clear request. The worst setup path in ``shift`` at slow lost 0.528 ns and
keeps over 17 ns.

Flat clock report, ``clk`` at slow, typical and fast: insertion 2.064,
1.309 and 0.906 ns, skew 0.366, 0.220 and 0.160 ns over 14,982 pins;
``clk_cfg``: insertion 2.001, 1.266 and 0.856 ns, skew 0.017, 0.010 and
0.009 ns over 223 pins. The lane budgets moved by at most 0.002 ns against
release 1.0, except the scan pins (up to 0.053 ns of the minimum delay
outside ``scan_out*`` of ``u_lane0``), all still held.

Release 1.0
-----------

The project's own checks (``make checks``, see the project checks document)
ran as the last step of ``make signoff SIGNOFF_ARGS=--release`` from a clean
clone of commit 899685e (release 1.0), on the routed lane of sign-off run s13
and the routed top of sign-off run top-s7. The flat checks read both levels'
final netlists with the sign-off command's parasitics of those runs (nominal
capacitance times 1.12 at slow and 0.88 at fast, the LEF's cut resistances).
Every check passed. Every figure below is the same as in the run of the same
checks on the build of d42125e (``--record``, lane s12, top-s6).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - floorplan and scan targets, lane
     - pass
     - utilization 55.6%, two chains of 1,305 and 1,306 flops
   * - floorplan and scan targets, top
     - pass
     - utilization 55.9%, ten chains, one lockup latch
   * - flat timing, func and shift at slow, typical and fast
     - pass
     - worst setup +0.206 ns (func, slow), worst hold +0.099 ns (fast)
   * - flat clock report
     - pass
     - ``clk`` insertion 2.060 ns and skew 0.366 ns at slow
   * - lane budgets in all four placements
     - pass
     - every group held its maximum and minimum
   * - hold-buffer area
     - pass
     - lane 411 cells, 1.61%; top 619 cells, 1.16% of cell area (limit 10%)
   * - scan shift
     - pass
     - every chain of both levels shifts its pattern through in order
   * - control outputs after reset
     - pass
     - none unknown from 8 cycles into reset to 32 cycles after it

Flat timing across both levels, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.206
     - +0.257
   * - func
     - typical
     - +1.831
     - +0.168
   * - func
     - fast
     - +2.604
     - +0.099
   * - shift
     - slow
     - +18.261
     - +0.257
   * - shift
     - typical
     - +18.834
     - +0.168
   * - shift
     - fast
     - +19.152
     - +0.099

Flat clock report, from the clock port to every flop and SRAM clock pin of
both levels:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns, limit 5.1)
     - Skew (ns, limit 0.6)
   * - ``clk``
     - slow
     - 2.060
     - 0.366
   * - ``clk``
     - typical
     - 1.307
     - 0.220
   * - ``clk``
     - fast
     - 0.905
     - 0.160
   * - ``clk_cfg``
     - slow
     - 1.996
     - 0.014
   * - ``clk_cfg``
     - typical
     - 1.264
     - 0.011
   * - ``clk_cfg``
     - fast
     - 0.856
     - 0.010

The hand-off's copy of the report, which ``make handoff`` made on the same
build from the flow's own extraction, reads 2.094 ns of insertion and
0.398 ns of skew at slow, a little pessimistic as the clock balance record
explains. There the earliest pin is ``u_bitmap_lo`` of ``u_lane0``
(1.695 ns) and the latest are the registers of swap slot 3 (2.094 ns).

Lane budgets, the largest delay that the spine leaves outside each group of
lane pins in any of the four placements (setup at slow) and the smallest
(hold at fast), against the lane's budgets:

::

  maximum, slow   group                dir     budget  u_lane0  u_lane1  u_lane2  u_lane3
                  rst_n                input     1.00    0.474    0.591    0.433    0.501
                  fill_*               input     1.50    0.631    0.814    0.719    0.823
                  fill_*               output    6.50    4.047    4.840    5.159    3.743
                  desc_*               input     3.50    2.050    1.719    1.400    1.430
                  desc_*               output    4.00    2.812    2.922    2.253    2.493
                  scan_in* scan_out*   input     6.50    4.906    4.938    5.515    5.702
                  scan_in* scan_out*   output    6.50    4.595    4.677    5.385    5.448
  minimum, fast   rst_n                input    -0.10    0.033    0.053    0.018    0.024
                  fill_*               input    -0.10    0.057    0.084    0.040    0.058
                  fill_*               output    0.00    0.192    0.201    0.243    0.222
                  desc_*               input    -0.10    0.542    0.404    0.315    0.312
                  desc_*               output    0.00    0.147    0.183    0.165    0.195
                  scan_in* scan_out*   input    -0.10    0.048    0.029    0.219    0.204
                  scan_in* scan_out*   output    0.00    0.028    0.044    0.277    0.222

Earlier runs of these checks: top-r13 with lane s7 failed the flat clock
report (0.606 ns of ``clk`` skew at slow, the top runs table and the clock
balance record); the clean build of cfb89eb (top-s4) failed the lane budgets
on a minimum (``rst_n`` of ``u_lane2`` 0.004 ns before the lane's register
mean against 0.0 ns); the clean build of 2d10160 (top-s5) failed them on a
maximum (``fill_ready`` of ``u_lane2`` 5.454 ns against 5.0 ns). Each led to
the budgets now in the lane's constraints.
