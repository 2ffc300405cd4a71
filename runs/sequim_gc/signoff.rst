Sign-off of the top (runs top-r7, top-r9 and top-r11)
=====================================================

Cause
-----

The first whole run, on the top-r6 layout, stopped in six checks at once.
The floorplan had given each trunk buffer's net the buffer's own name, so
the netlist declared a wire and an instance of one name::

   error run: yosys exited with 1: .../layout/final.v:90100: ERROR: Cannot add cell `\clk_cfg_root' because a signal with the same name was already created at .../layout/final.v:16281.7-16281.19!

Its parasitics check also found the trunk nets unannotated. The lockup
latches, the gate branches and the chains of the clock tree had the same
fault.

The second run (top-r7) then failed on three counts of its own:

- ``structure``: the lockup latch ``scan_lockup_0`` and the byte-offset
  bits of the AXI4-Lite addresses were not listed.
- ``crossings``: 614 paths between ``clk`` and ``clk_cfg`` were taken as
  crossings, because the configuration did not say that the two clocks keep
  a fixed phase.
- ``lvs``: ``inside/gc_lane`` needs a passing run of the lane on the same
  GDS, which did not exist yet.

Its DRC ran the kit's extra rules, each on one core, and three of them had
not finished after 80 minutes (LU.a, LU.c and LU.c1 had, with no marker).
The run was stopped there, because the lane's second layout had meanwhile
replaced the views it was built on.

The third run (top-r9), on the top-r8 layout, failed ``electrical`` on one
port::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: swap_rsp_applied

Repair after the tree had taken out the buffer that placement repair put on
that input.

Fix
---

- Every net that the flow creates has a name of its own (``*_net``,
  ``*net_``).
- ``[[allow]]`` entries with reasons for the lockup latch and the four
  unread address bits, and ``related_clocks`` for ``clk`` and ``clk_cfg``.
- ``[decks] extra_rules = false``, with the reason in the configuration.
- The buffers on port nets are dont_touch from the post-tree repair on
  (top-r10, signed off as top-r11).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - top-r7
     - top-r9
     - top-r11
   * - structure
     - FAIL (latch, unread inputs)
     - PASS
     - PASS
   * - crossings
     - FAIL (614 unlisted)
     - PASS
     - PASS
   * - electrical
     - PASS
     - FAIL (``swap_rsp_applied``)
     - PASS
   * - slack
     - PASS, setup +0.437 ns, hold +0.179 ns
     - PASS
     - PASS, setup +0.341 ns, hold +0.202 ns
   * - clocks
     - PASS
     - PASS
     - PASS
   * - routing, antenna, placement, grid
     - PASS
     - PASS
     - PASS
   * - lvs
     - ERROR (lane not signed off)
     - PASS, the lane as a black box on its own run
     - PASS
   * - drc
     - stopped in the extra rules
     - PASS, main rules, no extra rules, density not checked
     - PASS, as top-r9
   * - levels
     - not reached
     - FAIL, the lane's own run says FAIL
     - FAIL, as top-r9
   * - record
     - not reached
     - ERROR, no row in ``runs/signoff.csv``
     - ERROR, as top-r9
   * - bench, coverage, mutants, gatesim
     - PASS
     - FAIL, ``test=range`` fails on the RTL and both netlists
     - FAIL, as top-r9

top-r11 figures::

   figures: bench_retired_per_kcycle=500 synth_cells=21848 die_area_um2=4.9521e+06 core_area_um2=4.9521e+06 cell_area_um2=5.4628e+05 wire_length_um=1.8591e+06 power_mw=83.275 period_ns=8.7 setup_slack_ns=0.34132 hold_slack_ns=0.20222 ...
   SIGNOFF FAIL sequim_gc (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels, record; not applicable: frozen, rebuilt, faults

Open points
-----------

- ``levels`` waits for a passing run of the lane on its current
  ``final.gds``, and ``record`` for a run with ``--record``, which writes
  ``runs/signoff.csv``. Both stand in the pending list.
- The ``range`` test of the bench fails on the RTL itself, so bench,
  coverage, mutants and gatesim fail whatever the layout.
- The kit's extra DRC rules and its density rules were not run on the
  final layout.
