Releases 1.3.1, 1.4.1 and 1.5.1: range strobe by metal-only ECOs
=================================================================

A write to ``DST_BASE`` or ``DST_COUNT`` whose ``axil_wstrb`` selected no
byte set ``RANGE_WRITTEN`` in releases 1.3, 1.4 and 1.5, so that a repeated
commit was accepted and the same destinations were issued again. The range
register block set the flag on every accepted range write, whatever the
strobes, and the low-power patch kept that in its merged condition. The
mend sets the flag only when ``write_strb`` selects a byte
(``eco/range_strobe/rtl.patch`` on the release 1.3 line, which the grade
runs too, and ``eco/range_strobe/lp/rtl.patch`` on the low-power line). The
bench patch ``eco/range_strobe/tb.patch`` goes with it in every line.

Each released top takes the mend by a metal-only ECO on its spare cells
(``flow/strobe.mk``, ``make strobe-tops``). No cell is added, removed,
resized or moved, and only Metal1 to Metal4 and Via1 to Via3 change. The
lanes are not touched. The figures below come from the trial build of this
session (build of commit 3f305d3) unless they name a run.

Mapping
-------

``flow/strobe/map.py`` reads the released top's netlist and DEF. Each
``write_strb`` bit, the register's present next state and the nets that
carry it are found by function over 16,384 random vectors, with the register
word bits drawn mostly below 32 so that range writes are frequent. Nets with
wiring on Metal5 or above are passed over, and a net that only gains a pin
must stay within the fanout limit of 8. The term goes in at one of two
places:

- at one input pin of the next state's cone whose net carries the set term
  alone, ANDed with ``write_strb != 0`` or ORed with ``write_strb == 0``,
  where the evaluation shows that this gives the mended next state and no
  net outside the cone changes (grade and low-power tops),
- else at the register's D as ``d & (range_written | write_strb != 0)``,
  where a net that equals ``range_written`` at every range write stands for
  the register's output, whose own net has Metal5 wiring (release 1.3's
  top, where the set terms of ``DST_BASE`` and ``DST_COUNT`` reach the next
  state apart).

Two strobes of the grade are carried in every vector only by nets with
Metal5 wiring. The term acts only at range writes, so a net that carries the
strobe at every range write stands in for it. Before the mapping is written,
the mapped gates are evaluated on the chosen nets, and the next state they
give must equal the mended one in every vector (a NAND2 mapped as an AND2 in
a scratch copy of the script was caught). A strobe found neither way would
be formed again from the port and the held copy by a spare multiplexer; the
first grade trial did that, and its sign-off failed the port buffer rule,
because the multiplexers read two ports ahead of their input buffers. Nets
without a driving cell are now passed over.
The router found no access point on the output of ``spare_c26_and2_0`` in
release 1.3's top, which is therefore passed over. The edit, the route on
Metal2 to Metal4 with every other net held, the splice and the assembly are
the move hold's stages (``flow/hold/``), and the top's own final stages
follow with each line's constraints, settings and lane views.

.. list-table::
   :header-rows: 1

   * - Top
     - Spares used
     - Largest distance (um)
     - Nets new, routed again, tapped
     - Join
   * - 1.3.1
     - 4 AND2, 1 NAND2 (c23 to c27)
     - 397.8
     - 5, 5, 5
     - register D
   * - 1.4.1
     - 2 AND2, 1 NOR2, 1 OR2 (c22, c23, c25)
     - 454.1
     - 4, 5, 4
     - input of the buffer ahead of the set term
   * - 1.5.1
     - 2 NOR2, 1 NAND2, 1 AND2 (c15, c17, c25)
     - 345.5
     - 4, 5, 4
     - set term input of the next state's AOI

The register sits on ``clk_cfg`` (17.4 ns, 16.0 ns in the grade), so the
longer wires cost no setup margin that matters. The used spares of each top
are in ``build/<top>/eco_spares.csv``; ``doc/images/sequim_gc_lp_strobe.png``
and its detail show release 1.5.1's.

Trial results
-------------

``flow/strobe/compare.py`` evaluates the mended RTL's synthesized netlist
and the edited netlist over the same random vectors and compares every
register and macro input that both have: 11,069 at the 1.3.1 and 1.4.1
tops and 11,155 at the 1.5.1 top, none differing, range_written's D among
them. This is not a proof; the sign-off's equivalence check is.

.. list-table::
   :header-rows: 1

   * - Top, flow extraction, slow corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - 1.3 to 1.3.1
     - +0.049 ns
     - +0.048 ns
     - +0.284 ns
     - +0.284 ns
   * - 1.4 to 1.4.1
     - +0.444 ns
     - +0.444 ns
     - +0.328 ns
     - +0.328 ns
   * - 1.5 to 1.5.1
     - +0.145 ns
     - +0.144 ns
     - +0.311 ns
     - +0.311 ns

The router's rule check finds no violation on any of the three tops.

A first sign-off of the 1.5.1 top in the trial build (not recorded) failed
its electrical check: a strobe inverter had gained a ninth load
(``_14548_``). The map now keeps nets that only gain a pin below the
fanout limit, and took another net of the same strobe; the plans of the two
other tops did not change. That run also reported lvs for the lane as not
shown clean, because the lane had not been signed off in that build.

Spares left
-----------

Once spares are used, the spare check prints the reach from the farthest
logic cell to the nearest unused spare of each function and does not judge
it. After the ECOs (trial build, ``make check-spares-top`` with each top's
used spares):

- 1.3.1: 27 spares in use with the move hold's. AND2 reach 591.4 um, since
  the north clusters' AND2 cells are used (and ``spare_c26_and2_0`` is shut
  in); AOI21 319.4 um, buffer 303.1 um, OR2 270.1 um, NOR2, NAND2 and MUX2
  242 to 253 um. A later ECO beside the register file has few AND2 cells
  left.
- 1.4.1: AND2 324.0 um, OR2 312.7 um. The grade's placement
  already left DFF at 209.0 um and XOR2 at 203.5 um before any spare was
  used (the listed miss of release 1.4 in ``signoff/pending``).
- 1.5.1: every function within 200 um but AND2 (211.6 um).

Bench and lockstep
------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - bench, seed 1, mended copies (``bench-strobe13``, ``bench-g125-strobe``, ``bench-lp-strobe``)
     - 12 of 12 runs pass on each
   * - bench with the new bench patch on release 1.3's and 1.5's RTL
     - ``registers`` fails (``STATUS`` read 0x2 where 0x0 is expected), 11 runs pass
   * - lockstep, 16 seeds x 1M cycles, grade copy against mended 1.3
     - no mismatch
   * - lockstep, same, low-power copy against mended 1.3
     - no mismatch
   * - lockstep, low-power mended copy against release 1.3's RTL
     - fails in 16 of 16 seeds (the stimulus writes ranges with no strobe)

Sign-off and own checks
-----------------------

The three tops were signed off in the trial build with ``--record``, each
after its lane's own sign-off in the same build (lane runs of this session:
gc_lane_lp 31 passed, gc_lane_spares 32, gc_lane_g125 31, all SIGNOFF PASS).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup, hold (ns)
     - Block power (mW)
     - Frozen figures
   * - strobe13-s1 (``sequim_gc_strobe``)
     - SIGNOFF PASS, 32 checks
     - +0.408, +0.111
     - 82.87 (release 1.3: 82.86)
     - 0 cells changed, 15 nets
   * - strobe-g125-s1 (``sequim_gc_g125_strobe``)
     - SIGNOFF PASS, 32 checks
     - +0.236, +0.113
     - 90.44 (release 1.4: 90.44)
     - 0 cells changed, 13 nets
   * - strobe-lp-s1 (``sequim_gc_lp_strobe``)
     - SIGNOFF FAIL: faults, 4 of 5 (31 checks passed)
     - +0.326, +0.100
     - 45.31 (release 1.5: 45.31)
     - 0 cells changed, 13 nets
   * - strobe-lp-f1 (``--only faults``, the spare fault mended)
     - 5 of 5 faults
     -
     -
     -

The low-power top's spare fault expected the reach failure of release 1.5,
which the spare check no longer judges once spares are in use. It now
expects the missing cluster, which the check reports. The whole sign-offs
with ``--release`` are those of the release run below.

The own checks (``make strobe13-checks``, ``strobe-g125-checks``,
``strobe-lp-checks``) passed in full on the trial build with these runs'
parasitics: floorplan and scan targets, flat timing, the flat clock report,
the lane budgets, hold area, scan shift, X after reset, spares, drop-in (the
grade and the low-power line), masks against the released top (base layers
equal, 6 of 40 layers differ), the bench and the lockstep comparisons. Flat
setup and hold: +0.122 / +0.082 ns (1.3.1), +0.088 / +0.093 ns (1.4.1),
+0.155 / +0.076 ns (1.5.1). The grade's flat setup is 0.023 ns above the
+0.065 ns of release 1.4's release run; the cause was not traced. The
hand-off checks of ``make handoff``, ``make g125-handoff`` and ``make
lp-handoff`` passed on the mended tops.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit 44d880c,
continued at c2d3323 after a fix to the mended tops' synthesis rule, gave
SIGNOFF PASS with ``--release`` at all six signed levels, the three mended
tops among them (runs strobe13-r1, strobe-g125-r1, strobe-lp-r1: 33 checks
each, frozen 10 of 10, every recorded figure reproduced). Every layout came
out byte for byte as in the session build, and the own checks passed again
with the same flat figures. ``runs/release.rst`` gives the run.

Not done
--------

The reset reports of the grade and the low-power line were not run again,
since the ECOs touch no reset net. The grade's and the low-power line's
lockstep fault runs (``make lockstep-faults``, ``make lockstep-faults-lp``)
were not run on the mended copies; the sign-off's faults plant the same
faults against the mended 1.3 RTL.
