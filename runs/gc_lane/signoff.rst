Sign-off of the routed lane
===========================

Five whole sign-off runs were made on the routed lane (s1 to s5), each with
``signoff run signoff/gc_lane.toml -j 6`` on a layout from ``make
final-lane``.

Cause
-----

Run s1 failed one structural item::

   FAIL  structure    5 of 6 items passed, 16 s
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

The RTL ties ``scan_out`` low, and synthesis drives each bit from a tie cell
through a ``sg13g2_buf_1``. The scan stitch took the port off that net but
left the net, with its buffer, under the name ``scan_out[k]``. Sign-off's
netlist, written from the DEF, then joined the dead net to the port, which
the chain's output buffer drives too.

Every run also failed ``record``, because ``runs/signoff.csv`` has no row for
``gc_lane``::

   error run: runs/signoff.csv has no row for gc_lane: run once with --record, and commit it

Fix
---

``free_output_port`` now removes a net that feeds nothing, with the buffers
and tie cells that fed only it (``remove_dead_net``). Run s2 passed
``structure`` and every other check but ``record``. Runs s3 and s4 changed
the clock branches and moved the repair round on extracted wires into the
detailed route stage (see the records on the SRAM clock branches and on the
repairs on the routed lane). ``record`` stands in ``signoff/pending`` until
a run with ``--record`` writes ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - s1
     - s2
     - s3
     - s4
     - s5
   * - verdict
     - FAIL
     - FAIL
     - OPEN
     - OPEN
     - FAIL
   * - failed or open checks
     - structure, record
     - record
     - record
     - record
     - bench, coverage, mutants, gatesim; record
   * - worst setup slack (ns)
     - +1.100
     - +1.079
     - +0.756
     - +0.719
     - +0.719
   * - worst hold slack (ns)
     - +0.100
     - +0.089
     - +0.100
     - +0.101
     - +0.101
   * - clock latency, slow (ns)
     - 1.136
     - 1.137
     - 1.140
     - 1.140
     - 1.140
   * - clock skew (ns)
     - 0.113
     - 0.124
     - 0.121
     - 0.120
     - 0.120
   * - cell area (um2)
     - 293,935
     - 294,040
     - 294,102
     - 294,096
     - 294,096
   * - DRC and router violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - run time (min)
     - 12
     - 11
     - 19
     - 17
     - 21

Runs s3 to s5 took longer because another sign-off ran beside them. Run
s5 judged the same layout as s4, byte for byte in the DEF, with a GDS that
is now written without time stamps, so that a rebuilt lane gives the same
file for the top's ``levels`` check. Every check of the layout, its timing
and its logic passed as in s4.

In s5 one run of the bench failed, on the RTL as well as on both netlists,
and took ``coverage``, ``mutants`` and ``gatesim`` with it::

   FAIL  bench        14 of 15 items passed, 498 s
           fail run/test=range,seed=1: BENCH FAIL test=range seed=1 edge 28313: edge 28313: read of 0x014 taken at edge 28311 returned 0x4b000000, expected 0x4a000000, after: STATUS 0x00000007 and commit answered 0x2 at edg

The failing read is of ``DST_NEXT``, a register of the top, and the bench
and the model were being changed in the working tree between s4 and s5. In
s4 the same checks passed on the same layout (bench 15 of 15, line and
branch coverage 100%, mutants 90% and 100%, gatesim 24 of 24).

The failure in s5 was a real fault of the top's RTL, which the bench had
just been extended to reach: a range written during a ``clk`` reset replaced
a commit accepted before it. The register file now copies the range at the
accepted commit. Run s6 repeated the whole sign-off on the same lane layout
with ``--record`` and passed every check but ``record``, which failed only
because its pending row had nothing left under it. With the row removed, run
s7 gave the verdict::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS gc_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Unchecked
---------

``levels``, ``goals``, ``faults``, ``frozen`` and ``rebuilt`` have nothing to
judge in the lane's configuration. Density rules were not checked by
``drc``. The SRAMs are black boxes in DRC and LVS. The ``rtl`` check rests
on random cycles for 5 of 8,813 compare points (``u_fill.pairs_added``).
