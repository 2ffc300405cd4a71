Lane runs
=========

One line for each run that decided something. Slack is in ns and taken at
the worst corner. Runs c1 to c4 and g1 to g3 stopped at or were judged at
the stage named, with the parasitics of that stage. Runs s1 to s5 are whole
sign-off runs on the final layout. Cell area counts standard cells without
fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - c1
     - SRAM pins on one buffer from a tree net
     - clock tree, stopped (lead 0.214 ns)
     -
     -
     -
     -
     -
     -
     - ``clock_tree.rst``
   * - c2
     - taps anywhere, two buffers
     - clock tree, stopped (spread 0.162 ns)
     -
     -
     -
     -
     -
     -
     - ``clock_tree.rst``
   * - c3
     - branches from the clock port
     - clock tree, stopped (lead 0.502 ns)
     -
     -
     -
     -
     -
     -
     - ``clock_tree.rst``
   * - c4
     - branch buffer beside a tree driver
     - clock tree, passed
     -
     -
     -
     -
     -
     - 291,423
     - ``clock_tree.rst``
   * - g1
     - adjustments 0.65 / 0.5 / 0.15
     - global route
     - +0.982
     - 0
     - +0.010
     - 1,050
     -
     - 293,251
     - ``global_route.rst``
   * - g2
     - corridor at 20% density
     - global route, failed
     -
     -
     -
     - 2,904
     -
     -
     - ``global_route.rst``
   * - g3
     - no adjustment
     - detailed route
     - +0.774
     - 0
     - +0.004
     - 0
     - 0
     -
     - ``global_route.rst``
   * - s1
     - first whole flow
     - sign-off, FAIL
     - +1.100
     - 0
     - +0.100
     - 0
     - 0
     - 293,935
     - ``signoff.rst``
   * - s2
     - dead scan-out nets removed
     - sign-off, FAIL (record)
     - +1.079
     - 0
     - +0.089
     - 0
     - 0
     - 294,040
     - ``signoff.rst``
   * - s3
     - SRAM branches kept apart
     - sign-off, OPEN
     - +0.756
     - 0
     - +0.100
     - 0
     - 0
     - 294,102
     - ``signoff.rst``
   * - s4
     - repair round in the detailed route stage
     - sign-off, OPEN
     - +0.719
     - 0
     - +0.101
     - 0
     - 0
     - 294,096
     - ``signoff.rst``, ``eco.rst``
   * - s5
     - GDS written without time stamps
     - sign-off, FAIL (bench)
     - +0.719
     - 0
     - +0.101
     - 0
     - 0
     - 294,096
     - ``signoff.rst``
   * - s6
     - the same layout, bench with the range copied at the commit, ``--record``
     - sign-off, FAIL (stale pending row)
     - +0.719
     - 0
     - +0.101
     - 0
     - 0
     - 294,096
     - ``signoff_excerpt.txt``
   * - s7
     - the same layout, pending row removed
     - sign-off, PASS
     - +0.719
     - 0
     - +0.101
     - 0
     - 0
     - 294,096
     - ``signoff_excerpt.txt``
   * - s8
     - extraction a corner with sign-off's scaling, SRAM leads of 0.25,
       0.15 and 0.15 ns, resynthesized
     - sign-off, FAIL (record only: setup +1.125 against the recorded
       +0.719)
     - +1.125
     - 0
     - +0.099
     - 0
     - 0
     - 294,005
     - ``../sequim_gc/clock_balance.rst``
   * - s9
     - budgets from the top's measured share, clock report at the top's
       edge; ``make signoff`` from a clean clone of 445ee91, ``--record``
     - sign-off, PASS
     - +0.824
     - 0
     - +0.107
     - 0
     - 0
     - 294,713
     - ``../release.rst``
   * - s10
     - cut resistances from the technology LEF in the flow's extraction;
       ``make signoff`` from a clean clone of cfb89eb, ``--record``
     - sign-off, PASS
     - +0.823
     - 0
     - +0.089
     - 0
     - 0
     - 295,660
     - ``../release.rst``
   * - s11
     - lane input minimum -0.1 ns; ``make signoff`` from a clean clone of
       2d10160, ``--record``
     - sign-off, PASS
     - +0.596
     - 0
     - +0.096
     - 0
     - 0
     - 296,179
     - ``../release.rst``
   * - s12
     - fill_ready budget 6.5 ns, descriptor port 3.5 and 4.0 ns; ``make
       signoff`` from a clean clone of d42125e, ``--record``
     - sign-off, PASS
     - +0.625
     - 0
     - +0.109
     - 0
     - 0
     - 295,506
     - ``../release.rst``
   * - s13
     - none (release 1.0); ``make signoff SIGNOFF_ARGS=--release`` from a
       clean clone of 899685e, every recorded figure reproduced
     - release, PASS
     - +0.625
     - 0
     - +0.109
     - 0
     - 0
     - 295,506
     - ``../release.rst``

   * - s14
     - none (release 1.1, which leaves the lane as it is); ``make signoff
       SIGNOFF_ARGS=--release`` from a clean clone of 11a78ac, every
       recorded figure reproduced
     - release, PASS
     - +0.625
     - 0
     - +0.109
     - 0
     - 0
     - 295,506
     - ``../release.rst``, ``signoff_excerpt_s14.txt``
   * - spares-lane-t1
     - release 1.2 spares (20 clusters) on the release 1.0 lane; whole
       sign-off: 29 passed, ``goals`` failed (440 cells added, as the
       sign-off command counts no diode, against 480)
     - sign-off
     - +0.624
     - 0
     - +0.110
     - 0
     - 0
     - 302,110
     - ``../spares.rst``
   * - spares-lane-t2
     - goals set to 440 cells added; ``--record``: PASS, 31 passed, the
       removed-cluster fault caught
     - sign-off, PASS
     - +0.624
     - 0
     - +0.110
     - 0
     - 0
     - 302,110
     - ``../spares.rst``
   * - spares-lane-s1
     - release 1.2: ``make signoff SIGNOFF_ARGS=--release`` from a clean
       clone of 9df4449, every recorded figure reproduced
     - release, PASS
     - +0.624
     - 0
     - +0.110
     - 0
     - 0
     - 302,110
     - ``../release.rst``, ``spares_signoff_excerpt.txt``
