# sequim-gc

sequim-gc is the garbage-collection relocation sequencer of an SSD controller,
implemented in IHP SG13G2 at 115 MHz. Four hardened lanes each scan a victim
superblock's bitmap, compact its live units in order and look up their LBAs in
a reverse-map window. A shared top merges the four descriptor streams, assigns
destination addresses, issues move commands to the flash back end and, on each
program completion, updates the forward map with a compare-and-swap at the map
cache. The block synthesizes to 74,864 logic cells (4 x 13,534 in the
lanes and 20,728 in the top) and holds 97,597 placed cells once scan,
repair, the clock trees and hold buffers are in (4 x 17,341 and
28,233), with 15 SRAMs, on a die of 2,099.04 x 2,351.16 um.

![routed top](doc/images/sequim_gc_small.png)

## Status

The design is signed off at commit d42125e. From a clean clone of that
commit (empty `build/`), `make signoff SIGNOFF_ARGS=--record` rebuilt both
levels from RTL to GDS and gave **SIGNOFF PASS** at both levels (lane run
s12, top run top-s6), and every one of the project's own checks
passed. `signoff/pending` is empty, and `runs/signoff.csv` holds the recorded
figures.

`make pictures` and `make handoff` then ran on the same build, and the
hand-off check passed. Release 1.0 has not been made yet: `signoff run
--release` at each level was not run on that build, and `runs/release.rst`
records what was run. The integration notes give the figures of the clean
build of 2d10160 (lane s11, top-s5), which differs only in two lane budgets,
apart from the lane budget table, which is of this build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` period, func | 8.70 ns | setup +0.625 ns (lane), +0.435 ns (top), slow corner | sign-off s12, top-s6 |
| `clk_cfg` period, func | 17.40 ns | met within the top's setup figure | sign-off top-s6 |
| scan shift period, shift | 40.0 ns | setup +20.425 ns (lane), +18.335 ns (top) | sign-off s12, top-s6 |
| hold, every mode and corner | 0 | +0.109 ns (lane), +0.111 ns (top), fast corner | sign-off s12, top-s6 |
| flat timing across both levels, func and shift, slow, typical and fast | 0 | worst setup +0.206 ns (func, slow), worst hold +0.099 ns (fast); every mode and corner in `runs/checks.rst` | `make check-flat-timing` |
| flat insertion, `clk` | at most 5.1 ns | 2.060 ns (slow), 1.307 (typical), 0.905 (fast) | `make check-clock-report` |
| skew per clock across both levels, SRAM pins included | at most 0.6 ns | `clk` 0.366 ns (slow), 0.220 (typical), 0.160 (fast); `clk_cfg` 0.014 ns (slow) | `make check-clock-report` |
| hold buffers | under 10% of cell area | lane 1.61%, top 1.16% | `make check-hold-area` |
| utilization | 56% at both levels | lane 55.6%, top 55.9% | `make check-floorplan` |
| lane port budgets | one set for all four placements | held in all four, setup and hold | `make check-lane-budgets` |
| static IR drop | lane 1.2%, top 1.8%, 3% in all | lane 0.078%, top 0.057%, sum 0.135% (worst net of each level, ideal supplies at the strap pins) | sign-off `ir` |
| placed cells | about 77,000 | 97,597 (4 x 17,341 + 28,233), 74,864 logic cells | sign-off `placement`, `size` |
| SRAMs | 15 | 15 (3 in each lane, 3 in the top) | sign-off `macros` |
| throughput at a quarter live | at least 450 per 1,000 cycles | 500 in every run that prints it | sign-off `bench` |
| completion to swap request without contention | at most 6 cycles | at most 5 cycles over 128 completions (run `hazards`) | sign-off `bench` |
| coverage, mutants | 90%; 85% and 70% | lines and branches 100% (lane), 99.7% and 99.7% (top); mutants 100% and 100% (lane), 96.7% and 95.0% (top) | sign-off `coverage`, `mutants` |
| DRC, LVS, antennas | clean | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| die area goals | lane at most 891,200 um2, top at most 5,000,700 um2 | 891,106 and 4,935,179 um2 | sign-off `goals` |
| sign-off | SIGNOFF PASS at every level | PASS, PASS | sign-off s12, top-s6 |

Every figure comes from the build of commit d42125e and the runs named,
which `runs/release.rst` records with the report lines. The picture is of
that build. Flat timing, the flat
clock report, the lane budgets, hold area, utilization, scan shift and the
reset simulation are the project's own checks (`make checks`), run on both
levels' netlists with the parasitics that the sign-off command extracted. The
sign-off command times the top with the lane's Liberty view.

Known limits, each written down where it is measured:

- The top's DRC leaves out the kit's extra rules, which had not finished after
  80 minutes on this die (a release over 10,000 cells leaves them out too),
  and density rules were not checked. The SRAMs and the lanes are black boxes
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
  the tag arrives.
- Two mutants survive in the top's draw, both argued unreachable from the
  ports in the testbench document and watched by checks bound into the
  block, which the sign-off command's bench leaves out.

The RTL was frozen at commit 6b91284; the specification and the testbench
have changed since (review row B1), the RTL has not. The outline fixed then
is now an upper bound in the locked limits, and the top's die came out
27.84 um narrower once hold repair no longer padded every path (the plan's
floorplan section).

| Level | Die (um) | Core (um) | Core area (um2) |
|---|---|---|---|
| lane | 770.40 x 1,156.68 | 760.80 x 1,149.12 | 874,250 |
| top | 2,099.04 x 2,351.16 | 2,099.04 x 2,351.16 | 4,935,179 |

## Hand-off

`make handoff` builds the hand-off views into `build/handoff`: both levels'
GDS (the top assembled with the lanes and SRAMs), LEF, Liberty at the slow,
typical and fast corners, netlists, SPEF at each corner, each mode's
constraints with the budget reference named, the flat clock report and the
lane budget table, and opens them as an integrator would (`make
check-handoff`). The integration notes describe them.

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
at both levels, the layout flow of both levels through placement, the
equivalence proof of the placed lane netlist, the early constraint checks and
the floorplan and scan target check, and ends with a count of passed and
failed steps. It took about 18 minutes on commit 445ee91 while a sign-off ran beside it.

Other targets: `make signoff` (both levels from RTL to GDS, the sign-off
command at each level, then `make checks`; `SIGNOFF_ARGS=--record` records
the figures), `make final-lane final-top gds-top` (both levels to GDS),
`make checks` (the project's own checks on the routed design), `make
handoff` (the hand-off views), `make check-selftest` (each own check on a bad
input), `make model` (Murphi, outside CI), `make pictures`.
