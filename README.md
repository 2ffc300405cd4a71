# sequim-gc

sequim-gc is the garbage-collection relocation sequencer of an SSD controller,
implemented in IHP SG13G2 at 115 MHz. Four hardened lanes each scan a victim
superblock's bitmap, compact its live units in order and look up their LBAs in
a reverse-map window. A shared top merges the four descriptor streams, assigns
destination addresses, issues move commands to the flash back end and, on each
program completion, updates the forward map with a compare-and-swap at the map
cache. The block synthesizes to 74,872 logic cells (4 x 13,536 in the lanes
and 20,728 in the top) and holds 101,803 placed cells once scan, repair, the
clock trees and hold buffers are in (4 x 17,356 and 32,379), with 15 SRAMs,
on a die of 2,126.88 x 2,351.16 um.

![routed top](doc/images/sequim_gc_small.png)

## Status

Both levels give **SIGNOFF PASS** from the sign-off command (lane run s7,
top run top-s1), in the functional and shift modes at the slow, typical and
fast corners. The design is **not yet signed off as a whole**, because one of
the project's own checks misses its target: the flat clock skew across both
levels reads 0.606 ns at the slow corner against 0.6 ns with the sign-off
parasitics (0.539 ns with the flow's own). It stands in `signoff/pending`
with its cause, and the fix (about 0.15 ns out of the four lane taps in the
top's clock ECO) is the next work.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` setup, lane | 8.70 ns | +0.719 ns (func, slow) | lane sign-off s7 |
| `clk` setup, top | 8.70 ns | +0.361 ns (func, slow) | top sign-off top-s1 |
| hold, lane | 0 | +0.101 ns (fast) | lane sign-off s7 |
| hold, top | 0 | +0.202 ns (fast) | top sign-off top-s1 |
| flat setup and hold across both levels | 0 | +0.029 ns setup (func, slow), +0.087 ns hold (fast) | `make check-flat-timing`, see `runs/checks.rst` |
| flat insertion, `clk` | at most 5.1 ns | 2.150 ns (slow) | `make check-clock-report` |
| skew per clock across both levels, SRAM pins included | at most 0.6 ns | **`clk` 0.606 ns** (slow; typical 0.389, fast 0.274), `clk_cfg` 0.019 ns | `make check-clock-report`, open |
| hold buffers | under 10% of cell area | lane 1.05%, top 8.07% | `make check-hold-area` |
| utilization | 56% at both levels | lane 55.4%, top 56.2% | `make check-floorplan` |
| static IR drop | lane 1.2%, top 1.8% | lane 0.065%, top 0.065%, with ideal supplies at every top-level strap | sign-off `ir` |
| throughput at a quarter live | at least 450 per 1,000 cycles | 500 in every run that prints it | sign-off `bench` |
| coverage, mutants | 90%; 85% and 70% | lines 99.7%, branches 99.7%; mutants 96.7% and 95.0% | top sign-off top-s1 |
| lane outline | near 1.5:1 | 770.40 x 1,156.68 um | `make final-lane` |
| DRC, LVS | clean | clean at both levels (top without the kit's extra rules) | sign-off `drc`, `lvs` |

Figures come from the layouts built at commit 5f7291a and the runs named, recorded in
`runs/`. The top's sign-off leaves out the kit's extra DRC rules, which had
not finished after 80 minutes on this die (a release over 10,000 cells leaves
them out too); density rules were not checked, and the SRAMs and the lanes
are black boxes in the top's DRC and LVS (the lane passed its own). The IR
figures feed each level at every one of its top-layer strap pins, so they
leave out the chip's bump and grid resistance. Flat timing and the flat clock
report are the project's own checks (`runs/checks.rst`); the sign-off command
times the top with the lane's Liberty view.

RTL freeze: the RTL was frozen at commit 6b91284 after the first full pass at
both levels. Later RTL changes need a reason from a report, a review row or a
failing test.

| Level | Die (um) | Core (um) | Core area (um2) |
|---|---|---|---|
| lane | 770.40 x 1,156.68 | 760.80 x 1,149.12 | 874,250 |
| top | 2,126.88 x 2,351.16 | 2,126.88 x 2,351.16 | 5,000,636 |

Open items stand in `signoff/pending` with their figures and causes.

## Documents

- `doc/plan.rst`: the implementation plan, with floorplan, clocking, power and
  the derived sizes and budgets.
- `doc/interface.rst`: the interface specification, ports and registers.
- `doc/integration.rst`: integration notes and the hand-off views.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/model_check.rst`: model checking of the compare-and-swap protocol.
- `tb/README.rst`: the testbench and its runs.
- `flow/lane/README.rst`, `flow/top/README.rst`, `flow/common/README.rst`: the
  layout flow.
- `scripts/README.rst`: the project's own checks.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools
  that the build uses, with their versions and the step each runs.
- `runs/`: run tables and records.

## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform
in `$FLOW_HOME`, the tools listed in `tools/README.rst`, Verilator, KLayout,
ImageMagick, Python 3 and the `signoff` command, which is the project's
sign-off and is not part of this repository. `build/` holds all outputs.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the layout flow of both levels through placement, the equivalence
proof of the placed lane netlist, the early constraint checks and the
floorplan and scan target check, and ends with a count of passed and failed
steps.

Other targets: `make final-lane final-top gds-top` (both levels to GDS),
`make signoff-lane signoff-top` (the sign-off command at each level),
`make checks` (the project's own checks on the routed design), `make handoff`
(the hand-off views in `build/handoff`), `make model` (Murphi, outside CI),
`make pictures`.
