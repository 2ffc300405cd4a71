Top runs
========

One row per run of the top that decided something. WNS and TNS are setup
figures at the slow corner and hold WNS is the worst hold slack over all
corners, both by the flow's own timing unless marked as sign-off's. DRC
counts the router's markers. Area is the standard-cell area, buffers,
diodes and clock cells included, fill excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - top-r1
     - detailed placement, ideal clocks
     - -0.015
     - -0.037
     -
     -
     -
     - 484,800
   * - top-r2
     - clock tree and repair, placed lane abstract
     - -0.030
     - -0.136
     - +0.096
     -
     -
     -
   * - top-r3
     - global route, adjustments over the whole die
     - +0.130
     - 0
     - +0.050
     - 169
     -
     -
   * - top-r4
     - first detailed route
     -
     -
     -
     - 8
     - 10
     -
   * - top-r5
     - final outputs on the lane's final views
     - +0.154
     - 0
     - +0.026 (sign-off -0.062)
     - 13
     - 0
     - 505,020
   * - top-r6
     - final outputs after the ECO hold round
     - +0.305 (sign-off +0.437)
     - 0
     - +0.190 (sign-off +0.179)
     - 15
     - 0
     - 545,655
   * - top-r7
     - whole sign-off of top-r6, stopped in the kit's extra rules
     - sign-off +0.437
     - 0
     - sign-off +0.179
     - 15
     - 0
     - 545,655
   * - top-r8
     - final outputs on the lane's second layout
     - +0.263
     - 0
     - +0.194
     - 6
     - 0
     - 545,663
   * - top-r9
     - whole sign-off of top-r8
     - sign-off +0.373
     - 0
     - sign-off +0.193
     - 6
     - 0, sign-off drc passed
     - 545,663
   * - top-r10
     - final outputs with the port buffers kept
     - +0.251
     - 0
     - +0.202
     - 2
     - 0
     - 546,285
   * - top-r11
     - whole sign-off of top-r10
     - sign-off +0.341
     - 0
     - sign-off +0.202
     - 2
     - 0, sign-off drc passed
     - 546,285
   * - top-r12
     - range copied at the accepted commit (RTL), rebuilt from synthesis
     - +0.255
     - 0
     - +0.206
     - 6
     - 0
     - 549,979
   * - top-r13
     - spine sized for 1.20 growth, die 2,126.88 x 2,351.16 um
     - +0.253
     - 0
     - +0.201
     - 10
     - 0
     - 552,975
   * - top-s1
     - whole sign-off of top-r13 with ``--record``, after the lane's run s7: PASS
     - sign-off +0.361
     - 0
     - sign-off +0.202
     - 10
     - 0, sign-off drc passed
     - 552,975
   * - top-r14
     - extraction a corner with sign-off's scaling, lane register mean from
       the lane's report, SRAM leads by read path, clock ECO on the routed
       top, ECO hold margin 0.05 ns, on lane s8 (``clock_balance.rst``)
     - +0.273
     - 0
     - +0.104
     - 6
     - 0
     - 515,535
   * - top-r15
     - spine derived again for a growth of 1.12, die 2,099.04 x 2,351.16 um
       (``clock_balance.rst``)
     - +0.207
     - 0
     - +0.098
     - 4
     - 0
     - 512,172
   * - top-s3
     - ``make signoff`` from a clean clone of 445ee91 on lane s9, sign-off
       PASS; every own check passed (flat skew 0.398 ns at slow)
     - sign-off +0.383
     - 0
     - sign-off +0.108
     - 16
     - 0
     - 513,007
   * - top-s4
     - ``make signoff`` from a clean clone of cfb89eb on lane s10, sign-off
       PASS; the lane budget check failed (``rst_n`` of ``u_lane2`` 0.004 ns
       ahead of the lane's register mean against a minimum of 0.0 ns)
     - sign-off +0.381
     - 0
     - sign-off +0.113
     - 14
     - 0
     - 515,420
   * - top-s5
     - ``make signoff`` from a clean clone of 2d10160 on lane s11, sign-off
       PASS; the lane budget check failed (``fill_ready`` of ``u_lane2``
       5.454 ns outside against 5.0 ns)
     - sign-off +0.360
     - 0
     - sign-off +0.111
     - 6
     - 0
     - 513,976
   * - top-s6
     - ``make signoff`` from a clean clone of d42125e on lane s12, sign-off
       PASS; every own check passed (``release.rst``)
     - sign-off +0.435
     - 0
     - sign-off +0.111
     - 14
     - 0
     - 513,388
   * - top-s7
     - release 1.0: ``make signoff SIGNOFF_ARGS=--release`` from a clean
       clone of 899685e on lane s13, release PASS, every recorded figure
       reproduced; every own check passed (``release.rst``)
     - sign-off +0.435
     - 0
     - sign-off +0.111
     - 14
     - 0
     - 513,388
   * - top-x1
     - the sign-off command's drc check alone, with the kit's extra rules,
       on the layout of top-s7 (``make drc-extra-top``): PASS, 862 rules,
       no marker, in 27 minutes at ``-j 4``
     -
     -
     -
     -
     - 0
     -

   * - eco-t1
     - release 1.1 ECO on the routed top of the release 1.0 build (eco
       record); sign-off without the bench failed ``electrical`` (9 pins over
       the fanout limit of 8)
     - sign-off +0.433
     - 0
     - sign-off +0.111
     -
     - 0
     - 515,052
   * - eco-t2
     - the ECO with new loads kept off full nets and the chain walked through
       repair's buffers; ``frozen`` and ``electrical`` passed, figures for
       the goals (174 cells added, 75 removed, 525 nets rerouted)
     -
     -
     -
     -
     - 0
     - 515,074
   * - eco-t3
     - whole sign-off of the eco-t2 layout before the bench patch: 24 checks
       passed (DRC and LVS among them); the bench checks failed on the 1.0
       bench's ``ID``
     - sign-off +0.434
     - 0
     - sign-off +0.111
     -
     - 0
     - 515,074
   * - eco-s1
     - the same layout rebuilt with the bench patch, ``signoff run
       --record``: SIGNOFF PASS, 32 passed, both faults caught
     - sign-off +0.434
     - 0
     - sign-off +0.111
     -
     - 0
     - 515,074
   * - eco-s2
     - release 1.1: ``make signoff SIGNOFF_ARGS=--release`` from a clean
       clone of 11a78ac on lane s14, the 1.0 top rebuilt and the ECO made
       on it; release PASS, 33 passed, every recorded figure reproduced,
       every own check passed (``release.rst``, ``eco_signoff_excerpt.txt``)
     - sign-off +0.434
     - 0
     - sign-off +0.111
     -
     - 0
     - 515,074
   * - spares-top-t1
     - release 1.2 spares (30 clusters) on the release 1.1 top; whole
       sign-off with ``--record``: 31 passed, ``levels`` failed on the lane's
       run spares-lane-t1, passed again on spares-lane-t2 (``../spares.rst``)
     - sign-off +0.434
     - 0
     - sign-off +0.111
     -
     - 0
     - 524,980
   * - spares-top-s1
     - release 1.2: ``make signoff SIGNOFF_ARGS=--release`` from a clean
       clone of 9df4449; release PASS, 33 passed, every recorded figure
       reproduced, every own check passed on both spared levels
       (``../release.rst``, ``spares_signoff_excerpt.txt``)
     - sign-off +0.434
     - 0
     - sign-off +0.111
     -
     - 0
     - 524,980
   * - top-x3
     - the sign-off command's drc check alone, with the kit's extra rules,
       on the layout of spares-top-s1 (``make drc-extra-top``): PASS, 862
       rules, no marker, in 22 minutes at ``-j 4``
     -
     -
     -
     -
     - 0
     -
