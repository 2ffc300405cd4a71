Flat clock skew and hold margin (runs top-r14 and top-r15)
==========================================================

Cause
-----

The project's flat clock report on top-r13 with the sign-off parasitics read
0.606 ns of ``clk`` skew at the slow corner against 0.6 ns::

  top registers                        4494    1.758    1.835    1.911
  top u_stage_dst.u_macro                 2    1.544    1.544    1.545
  u_lane1 registers                    2612    2.031    2.070    2.150
  clk: insertion 2.150 ns (limit 5.10), skew 0.606 ns (limit 0.60) over 14972 pins

Three causes stood behind it. The tree stage put each lane pin ahead of the
reference by the mean of the lane view's ``min_clock_tree_path`` and
``max_clock_tree_path`` (0.925 ns), which are the lane's earliest SRAM pin and
its latest register, while the lane's registers sit 1.11 ns behind its pin on
average, so every lane came about 0.17 ns late. The branches were balanced on
placement estimates, which put the top's own tree 0.1 to 0.2 ns later than the
extracted wires. And every SRAM led its level's register mean by about 0.3 ns,
so the earliest pin (``u_stage_dst``) was 0.29 ns ahead of the top's mean.

The same estimates hid the ``clk_cfg`` tree's lateness (up to 0.21 ns after
the ``clk`` registers once extracted), which made the ECO stage repair hold to
0.2 ns at every end and took the hold cells to 4,703.

Fix
---

- The flow extracts once with the kit's nominal rules and reads a copy for
  each corner with the capacitance scaled by 1.12 and 0.88, as sign-off does,
  in every stage that times routed wires.
- The tree stage takes the lane's register mean behind its pin from the
  lane's own clock report at each corner.
- Each SRAM leads by what its read path lacks of 0.6 ns of slack with no lead
  (the plan's clock lead table): 0.25 ns for ``u_bitmap_lo``, 0.20 ns for
  ``u_stage_src`` and ``u_stage_dst``, 0.15 ns for the others. The lane was
  hardened again (lane run s8).
- A clock ECO stage (``14_clock_eco``) measures every branch on the routed
  wires at the slow corner and adds, removes or resizes the cells ahead of
  each branch's drive buffer, in two rounds, against the latest lane.
- With the flow timing sign-off's parasitics, the ECO repairs hold to 0.05 ns.

top-r14 kept the outline fixed at RTL freeze. Its hold cells fell to 514 and
the top's utilization to 52.4%, so the spine was derived again from the
measured growth of 1.12 (the plan's floorplan section): top-r15 has a die of
2,099.04 x 2,351.16 um, 27.84 um narrower.

The clock ECO of top-r15 left every branch within 0.04 ns of the reference
of 1.985 ns at the slow corner::

  round 1, routed, slow corner, reference 2.012 ns
    clk_cfg_tap              2.135 ns  +0.124 ns
    clk_tap_north_gates      1.923 ns  -0.089 ns
  after the clock ECO, routed, slow corner, reference 1.985 ns
    clk_cfg_tap              1.984 ns  -0.001 ns
    clk_tap_north_gates      1.994 ns  +0.009 ns
    clk_tap_stage_dst        2.025 ns  +0.040 ns

Results
-------

Flat figures across both levels with the sign-off scaling of the parasitics
(``make check-clock-report``, ``check-flat-timing``, ``check-hold-area``,
``check-floorplan``), slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r13
     - top-r14
     - top-r15
   * - ``clk`` skew
     - 0.606 ns
     - 0.351 ns
     - 0.453 ns
   * - ``clk`` skew, typical and fast
     - 0.389, 0.274 ns
     - 0.210, 0.144 ns
     - 0.274, 0.170 ns
   * - flat insertion
     - 2.150 ns
     - 2.036 ns
     - 2.158 ns
   * - ``clk_cfg`` skew
     - 0.019 ns
     - 0.031 ns
     - 0.011 ns
   * - flat setup, worst (func)
     - +0.029 ns
     - +0.254 ns
     - +0.243 ns
   * - flat hold, worst (fast)
     - +0.087 ns
     - +0.088 ns
     - +0.085 ns
   * - top hold cells
     - 4,703, 8.0%
     - 514, 1.0%
     - 556, 1.1%
   * - top utilization
     - 56.2%
     - 52.4%
     - 55.7%
   * - die
     - 2,126.88 x 2,351.16 um
     - 2,126.88 x 2,351.16 um
     - 2,099.04 x 2,351.16 um

In top-r15 the earliest pin is ``u_bitmap_lo`` of ``u_lane1`` (1.705 ns) and
the latest are the 36 registers behind the clock gate of swap slot 4
(2.158 ns), whose own tree is 0.16 ns later than the top's mean of 2.001 ns.
The narrower spine moved the swap engine, which took the skew from 0.351 to
0.453 ns. The clock ECO balances branches, not the trees below single clock
gates, so that spread is left.

The worst flat setup path in both runs is ``cpl_tag`` into the ``ERR_CPL``
counter (+0.243 ns): the completion's in-flight check selects one of 512
busy bits in the cycle the tag arrives, 3.9 ns after the mean clock, and the
error flag then crosses from the completion path at the spine's south end to
the event counters through six inverters before a 32-bit increment. The clock
change did not make it worse (+0.029 ns before), so it was left as it is.

Not run on top-r14 and top-r15: the top's sign-off command (top-r15 has the
interim run top-s2).

Extraction against sign-off's (runs top-s3 and top-s4)
-------------------------------------------------------

The clean build of 445ee91 (top-s3) passed, but the flow's figures stayed
pessimistic against the same checks on the sign-off command's parasitics:
flat skew 0.442 ns against 0.398 ns, flat setup +0.126 ns against +0.147 ns.
Two causes were found by comparing the two SPEF files net by net:

- The placement estimates set the via layers to 2 ohm a cut, which the
  database keeps, and the flow extracted its vias at that value, a tenth of
  the technology LEF's 20 ohm that sign-off sets before extracting. The
  flow now sets the LEF's cut resistances first (commit cfb89eb). On a lane
  tap net the four resistors then read 42.04, 20.71, 27.49 and 19.99 ohm
  against sign-off's 42.15, 20.83, 27.91 and 20.09 ohm, and the median ratio
  of net resistance over all nets is 1.004.
- The router's extractor reads each net's total capacitance higher than the
  sign-off command's extractor does with the same rules: the median ratio of
  sign-off's over the flow's is 0.940 at the top and 0.948 in the lane
  (build of cfb89eb, 28,089 and 17,583 nets). This was not traced further.
  It keeps the flow on the pessimistic side.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - top-s3, flow
     - top-s3, sign-off's parasitics
     - top-s4, flow
     - top-s4, sign-off's parasitics
   * - flat ``clk`` skew
     - 0.442 ns
     - 0.398 ns
     - 0.423 ns
     - 0.394 ns
   * - flat insertion
     - 2.122 ns
     - 2.146 ns
     - 2.180 ns
     - 2.150 ns
   * - flat setup (func)
     - +0.126 ns
     - +0.147 ns
     - +0.124 ns
     - +0.141 ns
