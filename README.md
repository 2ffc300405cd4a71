# sequim-gc

sequim-gc is the garbage-collection relocation sequencer of an SSD controller,
implemented in IHP SG13G2 at 115 MHz. Four hardened lanes each scan a victim
superblock's bitmap, compact its live units in order and look up their LBAs in
a reverse-map window. A shared top merges the four descriptor streams, assigns
destination addresses, issues move commands to the flash back end and, on each
program completion, updates the forward map with a compare-and-swap at the map
cache. The block synthesizes to 74,860 logic cells (4 x 13,534 in the
lanes and 20,724 in the top of release 1.1) and holds 97,696 placed cells
once scan, repair, the clock trees and hold buffers are in (4 x 17,341 and
28,332), with 15 SRAMs, on a die of 2,099.04 x 2,351.16 um.

![routed top](doc/images/sequim_gc_small.png)

## Status

**Release 1.1** is built from commit 11a78ac. It adds the sticky error
summary register `ERR_FLAGS` (0x03C) and raises the `ID` revision to
0x5347_4302, by a functional ECO on the routed release 1.0 top (the ECO
record, `runs/sequim_gc/eco.rst`). The frozen `rtl/`, `tb/` and `model/` are
those of release 1.0 (commit 899685e); the change is held as patches in
`eco/err_flags/`, which make applies to a copy in `build/`. The lane is not
touched. The top's ports, pins, outline, placement and clock tree are 1.0's,
with 15 new flops on nearby clock leaves, 156 copied cone cells and 3 repair
buffers added and 75 cells of the replaced cones swept.

From a clean clone of 11a78ac (empty `build/`), `make signoff
SIGNOFF_ARGS=--release` rebuilt the lane and the release 1.0 top, made the
ECO, and gave **SIGNOFF PASS** with `--release` for the lane (run s14) and
the ECO'd top (run eco-s2, configuration `signoff/sequim_gc_eco.toml`), with
every recorded figure reproduced, both faults of the change caught, and
every one of the project's own checks passing on the ECO'd top.
`signoff/pending` is empty. `runs/release.rst` is the release record, and
the integration notes (`doc/integration.rst`) give the release build's
figures. The release 1.1 run rebuilt the lane and the 1.0 top byte for
byte as the release 1.0 build made them (routed databases, DEF and
netlists), so the ECO started from the signed-off 1.0 top (top-s7). Release
1.0 keeps its own targets and configuration (`make final-top`, `make
signoff-top`); its sign-off was not run again for release 1.1.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` period, func | 8.70 ns | setup +0.625 ns (lane), +0.434 ns (top), slow corner | release s14, eco-s2 |
| `clk_cfg` period, func | 17.40 ns | met within the top's setup figure | release eco-s2 |
| scan shift period, shift | 40.0 ns | setup +20.425 ns (lane), +17.914 ns (top) | release s14, eco-s2 |
| hold, every mode and corner | 0 | +0.109 ns (lane), +0.111 ns (top), fast corner | release s14, eco-s2 |
| flat timing across both levels, func and shift, slow, typical and fast | 0 | worst setup +0.206 ns (func, slow, the same path as in 1.0), worst hold +0.083 ns (fast) | `make eco-checks` |
| flat insertion, `clk` | at most 5.1 ns | 2.064 ns (slow), 1.309 (typical), 0.906 (fast) | `make eco-checks` |
| skew per clock across both levels, SRAM pins included | at most 0.6 ns | `clk` 0.366 ns (slow), 0.220 (typical), 0.160 (fast); `clk_cfg` 0.017 ns (slow) | `make eco-checks` |
| hold buffers | under 10% of cell area | lane 1.61%, top 1.16% | `make eco-checks` |
| utilization | 56% at both levels | lane 55.6%, top 56.1% | `make eco-checks` |
| lane port budgets | one set for all four placements | held in all four, setup and hold | `make eco-checks` |
| static IR drop | lane 1.2%, top 1.8%, 3% in all | lane 0.078%, top 0.057%, sum 0.135% (worst net of each level, ideal supplies at the strap pins) | sign-off `ir` |
| placed cells | about 77,000 | 97,696 (4 x 17,341 + 28,332), 74,860 logic cells | sign-off `placement`, `size` |
| SRAMs | 15 | 15 (3 in each lane, 3 in the top) | sign-off `macros` |
| throughput at a quarter live | at least 450 per 1,000 cycles | 500 in every run that prints it | sign-off `bench` |
| completion to swap request without contention | at most 6 cycles | at most 5 cycles over 128 completions (run `hazards`) | sign-off `bench` |
| coverage, mutants | 90%; 85% and 70% | lines and branches 100% (lane), 99.75% and 99.71% (top); mutants 100% and 100% (lane), 100% and 95.0% (top) | sign-off `coverage`, `mutants` |
| DRC, LVS, antennas | clean | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| die area goals | lane at most 891,200 um2, top at most 5,000,700 um2 | 891,106 and 4,935,179 um2 | sign-off `goals` |
| ECO goals (the ECO's own targets) | cells added at most 174, removed at most 75, none resized or moved, nets rerouted at most 525 | 174, 75, 0, 0, 525 | sign-off `goals`, `frozen` |
| faults of the change | the patched bench fails on the 1.0 RTL and on a clear at both `clk` edges | both caught | sign-off `faults` |
| sign-off | SIGNOFF PASS at every level | PASS, PASS, with `--release` | release s14, eco-s2 |

Every figure comes from the release 1.1 build of commit 11a78ac and the runs
named (lane s14, ECO'd top eco-s2), which gave the same figures as the
recorded run eco-s1. The picture is of that build. Flat timing, the flat
clock report, the lane budgets, hold area, utilization, scan shift and the
reset simulation are the project's own checks (`make eco-checks`), run on
both levels' netlists with the parasitics that the sign-off command
extracted. The sign-off command times the top with the lane's Liberty view.

Changes from release 1.0, for software and integration:

- `ID` reads 0x5347_4302, `ERR_FLAGS` holds one sticky flag per error
  counter, cleared by writing 1, and an access to 0x03C no longer gets
  SLVERR (the interface specification, section Error flags).
- No pin, port, outline or timing view of the lane changes. The top's
  netlist, GDS, parasitics and Liberty views are rebuilt from the ECO'd
  layout; its scan chain 0 holds 15 more flops (2,367).

Known limits, each written down where it is measured:

- The top's sign-off DRC leaves out the kit's extra rules, as a release of
  over 10,000 cells does; run apart by `make drc-extra-top` on the release
  1.1 layout (run top-x2, and top-x1 on release 1.0), its 862 rules found no
  marker. The strict antenna
  check (`make check-antenna-strict`, the kit's deck with no diode counted,
  on the merged GDS) found no marker across the lane boundary. The block carries no fill, and the sign-off command checked density at
  neither level: by the kit's density deck (`make density-report`) every
  metal layer is below its minimum (Metal1 to Metal5 between 7.4% and 30.9%
  against 35%), so the chip's fill must cover the block. The SRAMs and the lanes are black boxes
  in the top's DRC and LVS; the lane passed its own.
- The IR figures feed each level at every one of its top-layer strap pins, so
  they leave out the chip's grid and bumps.
- The flow's extractor reads net capacitance about 6% above the sign-off
  command's with the same rules (median over all nets), so the flow's own
  slack and skew are a little pessimistic (the clock balance record).
- The latest registers are those behind the clock gates of the swap
  engine's slots, whose own trees end up to about 0.15 ns after the top's
  register mean. The clock ECO balances branches, not the trees below single
  clock gates.
- The worst top setup path is `cpl_tag` into the `ERR_CPL` counter: the
  in-flight check of a completion selects one of 512 busy bits in the cycle
  the tag arrives. The ECO left it as it was (+0.206 ns flat before and
  after), because the flags are set from the counters' own bits.
- One mutant survives in the release 1.1 top's draw (`gc_lane_fill.sv:96`,
  argued unreachable from the ports in the testbench document). A second
  draw with another seed, run apart while the bench patch was written, left
  three survivors in `gc_sb_tracker.sv` and `gc_lane_fifo.sv`, outside the
  change, which got no new test.
- Near a clear, the bench accepts either value of `BEAT` and `RANGE`, whose
  counters count at internal edges (the specification leaves that outcome
  free), and holds those two flags to windows in traffic. No counter wrap is
  simulated, so the flag's set on a wrap rests on the design's argument (a
  change of the counter's low bits).

The RTL was frozen at commit 6b91284 and released as 1.0 at 899685e; `rtl/`,
`tb/` and `model/` are unchanged since, and release 1.1 is held as patches
in `eco/err_flags/`. Before 1.0 the specification and the testbench
changed after the RTL freeze (review row B1), the RTL did not. The outline fixed then
is now an upper bound in the locked limits, and the top's die came out
27.84 um narrower once hold repair no longer padded every path (the plan's
floorplan section).

| Level | Die (um) | Core (um) | Core area (um2) |
|---|---|---|---|
| lane | 770.40 x 1,156.68 | 760.80 x 1,149.12 | 874,250 |
| top | 2,099.04 x 2,351.16 | 2,099.04 x 2,351.16 | 4,935,179 |

## Hand-off

`make handoff` builds the hand-off views into `build/handoff`, the top's
from the release 1.1 ECO and the lane's from release 1.0: both levels'
GDS (the top assembled with the lanes and SRAMs), LEF, Liberty at the slow,
typical and fast corners, netlists, SPEF at each corner, each mode's
constraints with the budget reference named, the flat clock report and the
lane budget table, and opens them as an integrator would (`make
check-handoff`). `make density-report` runs the kit's density deck on the
hand-off GDS of both levels and reports each layer's global density, for the
chip's fill. The integration notes describe them.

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
- `scripts/README.rst`: the project's own checks and the hand-off scripts.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools
  that the build uses, with their versions and the step each runs.
- `runs/`: run tables and records, the release record (`runs/release.rst`)
  and the recorded sign-off figures (`runs/signoff.csv`).

## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform
in `$FLOW_HOME`, the tools listed in `tools/README.rst`, Verilator, KLayout,
ImageMagick, Python 3 and the `signoff` command, which is the project's
sign-off and is not part of this repository. `build/` holds all outputs.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the lock, design and bench checks of the release 1.1
configuration on the patched copy, the layout flow of both levels through
placement, the equivalence proof of the placed lane netlist, the early
constraint checks and the floorplan and scan target check, and ends with a
count of passed and failed steps. It took 14 minutes 18 seconds (9 passed, 0
failed) on commit 4318581, with an empty HOME in a fresh clone.

Other targets: `make signoff` (release 1.1: the lane and the 1.0 top from
RTL to GDS, the ECO on that top, the sign-off command on the lane and on the
ECO'd top, then `make eco-checks`; `SIGNOFF_ARGS=--record` records the
figures), `make signoff-top` (the release 1.0 top's sign-off), `make
final-lane final-top gds-top` (both levels of release 1.0 to GDS), `make
eco-top` (the release 1.1 ECO and its GDS), `make checks` and `make
eco-checks` (the project's own checks on the 1.0 top or the ECO'd top), `make
handoff` (the hand-off views, the top's from the ECO), `make density-report` (density of the
hand-off GDS), `make check-antenna-strict` (antennas of the merged top GDS
with no diode counted), `make drc-extra-top` (the top's DRC with the kit's
extra rules), `make check-selftest` (each own check on a bad
input), `make model` (Murphi, outside CI), `make pictures`.
