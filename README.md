# sequim-gc

sequim-gc is the garbage-collection relocation sequencer of an SSD controller,
implemented in IHP SG13G2 at 115 MHz. Four hardened lanes each scan a victim
superblock's bitmap, compact its live units in order and look up their LBAs in
a reverse-map window. A shared top merges the four descriptor streams, assigns
destination addresses, issues move commands to the flash back end and, on each
program completion, updates the forward map with a compare-and-swap at the map
cache. The block synthesizes to 74,860 logic cells (4 x 13,534 in the
lanes and 20,724 in the top of release 1.1) and holds 100,336 placed cells
in release 1.2: the 97,696 of release 1.1 once scan, repair, the clock trees
and hold buffers are in (4 x 17,341 and 28,332), and 2,640 spare cells (4 x
480 and 720), with 15 SRAMs, on a die of 2,099.04 x 2,351.16 um.

![routed top](doc/images/sequim_gc_small.png)

## Status

**Release 1.2** is built from commit 9df4449. It places spare-cell
clusters in both levels, so that the next function fix can be a metal-only
ECO, by an all-layer ECO on the routed release 1.0 lane and the routed
release 1.1 top (the record `runs/spares.rst`, the derivation in the
implementation plan, section Spare cells). Each cluster holds two scan flops
with asynchronous reset, a 2:1 mux, two each of NAND2, NOR2 and inverter,
one each of AOI21, OAI21, XOR2, AND2 and OR2, a buffer of drive 4, two delay
cells, two antenna diodes and five tie cells: 20 clusters in the lane and 30
in the top, on a lattice turned by 45 degrees so that every logic cell lies
within 200 um of a spare of each function. No function, port, pin, outline,
clock tree or timing target changes, and every start cell and start net is
as released. The integration notes (`doc/integration.rst`, section Release
1.2) say how a metal-only fix is made from the spares and list the clusters.

From a clean clone of 9df4449 (empty `build/`), `make signoff
SIGNOFF_ARGS=--release` built the lane of release 1.0 and its spares, the
top of release 1.0, the 1.1 ECO and the top's spares, and gave **SIGNOFF
PASS** with `--release` for the spared lane (run spares-lane-s1,
`signoff/gc_lane_spares.toml`) and the spared top (run spares-top-s1,
`signoff/sequim_gc_spares.toml`), with every recorded figure reproduced,
the frozen tables, goals and faults passing, and every one of the project's
own checks passing on both spared levels (`make spare-checks`, the spare
check among them). `signoff/pending` is empty. `runs/release.rst` is the
release record. Releases 1.0 and 1.1 keep their own targets and
configurations (`make signoff-lane`, `make signoff-top`, `make
signoff-eco`); their sign-offs were not run again for release 1.2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` period, func | 8.70 ns | setup +0.624 ns (lane), +0.434 ns (top), slow corner | spares-lane-s1, spares-top-s1 |
| `clk_cfg` period, func | 17.40 ns | met within the top's setup figure | spares-top-s1 |
| scan shift period, shift | 40.0 ns | setup +20.424 ns (lane), +17.913 ns (top) | spares-lane-s1, spares-top-s1 |
| hold, every mode and corner | 0 | +0.110 ns (lane), +0.111 ns (top), fast corner | spares-lane-s1, spares-top-s1 |
| flat timing across both levels, func and shift, slow, typical and fast | 0 | worst setup +0.223 ns (func, slow), worst hold +0.082 ns (fast) | `make spare-checks` |
| flat insertion, `clk` | at most 5.1 ns | 2.065 ns (slow), 1.310 (typical), 0.907 (fast) | `make spare-checks` |
| skew per clock across both levels, SRAM pins included | at most 0.6 ns | `clk` 0.366 ns (slow), 0.220 (typical), 0.161 (fast); `clk_cfg` 0.018 ns (slow) | `make spare-checks` |
| hold buffers | under 10% of cell area | lane 1.58%, top 1.14% | `make spare-checks` |
| utilization | 56% +/- 2 at both levels | lane 56.9%, top 57.1% (55.6% and 56.1% before the spares) | `make spare-checks` |
| lane port budgets | one set for all four placements | held in all four, setup and hold | `make spare-checks` |
| static IR drop | lane 1.2%, top 1.8%, 3% in all | lane 0.078%, top 0.057%, sum 0.135% (worst net of each level, ideal supplies at the strap pins) | sign-off `ir` |
| placed cells | about 77,000 | 100,336: 97,696 of release 1.1 (4 x 17,341 + 28,332) and 2,640 spare cells (4 x 480 + 720); 74,860 logic cells | sign-off `placement`, `size` |
| spare cells | every logic cell within 200 um of each function, no tie over 8 loads, inputs tied, outputs open | 20 and 30 clusters; worst distance 189.1 um (lane), 191.3 um (top); at most 8 loads a tie | `make check-spares` |
| SRAMs | 15 | 15 (3 in each lane, 3 in the top) | sign-off `macros` |
| throughput at a quarter live | at least 450 per 1,000 cycles | 500 in every run that prints it | sign-off `bench` |
| completion to swap request without contention | at most 6 cycles | at most 5 cycles over 128 completions (run `hazards`) | sign-off `bench` |
| coverage, mutants | 90%; 85% and 70% | lines and branches 100% (lane), 99.75% and 99.71% (top); mutants 100% and 100% (lane), 100% and 95.0% (top) | sign-off `coverage`, `mutants` |
| DRC, LVS, antennas | clean | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| die area goals | lane at most 891,200 um2, top at most 5,000,700 um2 | 891,106 and 4,935,179 um2 | sign-off `goals` |
| spare goals | cells added 440 and 660 (the diodes are not counted by sign-off), none removed, resized or moved, nets rerouted at most 100 and 150 | 440 and 660, 0, 0, 0, 100 and 150 | sign-off `goals`, `frozen` |
| faults | the spare check fails with an interior cluster removed; the release 1.1 bench faults | all caught | sign-off `faults` |
| sign-off | SIGNOFF PASS at every level | PASS, PASS, with `--release` | spares-lane-s1, spares-top-s1 |

Every figure comes from the release 1.2 build of 9df4449 and the runs
named, which gave the same figures as the recorded runs spares-lane-t2 and
spares-top-t1. The pictures are of that build. Flat timing, the flat clock
report, the lane budgets, hold area, utilization, scan shift, the reset
simulation and the spare check are the project's own checks (`make
spare-checks`), run on both levels' netlists with the parasitics that the
sign-off command extracted. The sign-off command times the top with the
lane's Liberty view, which release 1.2 rebuilt from the spared lane.

![spared lane](doc/images/gc_lane_spares.png) ![spared top](doc/images/sequim_gc_spares.png)

Changes from release 1.1, for integration:

- The GDS, netlists, parasitics and Liberty views of both levels are rebuilt
  from the spared layouts. The lane's LEF is unchanged. Some of the lane's
  Liberty values moved by up to 0.011 ns, since the tie wires couple to
  their neighbours (`runs/spares.rst`).
- The netlists hold 60 spare flops in the top and 40 in each lane, whose
  clock pins are tied low and which the timer lists as unclocked. The
  hand-off check accepts exactly these.

Findings of the release 1.1 review, settled in release 1.2:

- The three survivors of the second mutant draw (seed 2) are caught by new
  bench cases in `reset_clk` and `completion`: that draw now gives 30 of 30
  and 20 of 20 (`runs/sequim_gc/mutants_seed.rst`).
- The 0.528 ns lost by the worst `shift` setup path of release 1.1 was
  traced to the ECO's new read cones on three reused read-decode nets, not
  to a scan link (`runs/sequim_gc/shift_trace.rst`). The lane scan-pin
  budget moves come from the port reference register; the largest is
  0.061 ns.

Known limits, each written down where it is measured:

- The top's sign-off DRC leaves out the kit's extra rules, as a release of
  over 10,000 cells does; `make drc-extra-top` runs them apart on the
  release 1.2 layout (run top-x3: 862 rules, no marker). The strict antenna check (`make
  check-antenna-strict`, the kit's deck with no diode counted, on the merged
  GDS) found no marker across the lane boundary. The block carries no fill, and the sign-off
  command checked density at neither level: by the kit's density deck (`make
  density-report`) every metal layer is below its minimum, so the chip's
  fill must cover the block. The SRAMs and the lanes are black boxes in the
  top's DRC and LVS; the lane passed its own.
- The IR figures feed each level at every one of its top-layer strap pins, so
  they leave out the chip's grid and bumps.
- The flow's extractor reads net capacitance about 6% above the sign-off
  command's with the same rules (median over all nets), so the flow's own
  slack and skew are a little pessimistic (the clock balance record).
- The latest registers are those behind the clock gates of the swap
  engine's slots, whose own trees end up to about 0.15 ns after the top's
  register mean.
- The worst top setup path is `cpl_tag` into the `ERR_CPL` counter. Flat,
  it has +0.223 ns (+0.206 ns in release 1.1).
- One mutant survives in the default draw of the top (`gc_lane_fill.sv:96`,
  argued unreachable from the ports in the testbench document).
- Near a clear, the bench accepts either value of `BEAT` and `RANGE`, whose
  counters count at internal edges, and no counter wrap is simulated.
- The spares' distance rule is met with 8.7 um to spare at the top. A spare
  flop can lie up to about 140 um from its cluster's centre where held wires
  covered its pins nearer.
- The spare tie nets are routed in a copy in which the start wiring is
  held as special nets; the router's rule check and the sign-off command's
  DRC on the spliced layout are what show that the ties keep their spacing
  to the start wiring.

The RTL was frozen at commit 6b91284 and released as 1.0 at 899685e; `rtl/`
and `model/` are unchanged since. Release 1.1 is held as patches in
`eco/err_flags/`. `tb/` gained the bench cases for the seed-2 survivors in
release 1.2, and the release 1.1 patch still applies to it.

| Level | Die (um) | Core (um) | Core area (um2) |
|---|---|---|---|
| lane | 770.40 x 1,156.68 | 760.80 x 1,149.12 | 874,250 |
| top | 2,099.04 x 2,351.16 | 2,099.04 x 2,351.16 | 4,935,179 |

## Hand-off

`make handoff` builds the hand-off views of release 1.2 into
`build/handoff`, from the spared lane and top: both levels'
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
- `flow/lane/README.rst`, `flow/top/README.rst`, `flow/common/README.rst`,
  `flow/eco/README.rst`, `flow/spares/README.rst`: the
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
configuration on the patched copy, the lock and design checks of both
release 1.2 configurations, the layout flow of both levels through
placement, the equivalence proof of the placed lane netlist, the early
constraint checks and the floorplan and scan target check, and ends with a
count of passed and failed steps. It took 15 minutes 16 seconds (11 passed, 0
failed) on commit a79069f, with an empty HOME in a fresh clone.

Other targets: `make signoff` (release 1.2: the lane of release 1.0 and its
spares, the 1.0 top, the 1.1 ECO and the top's spares, the sign-off command
on the spared lane and top, then `make spare-checks`;
`SIGNOFF_ARGS=--record` records the figures), `make signoff-lane`, `make
signoff-top` and `make signoff-eco` (the sign-offs of releases 1.0 and 1.1),
`make final-lane final-top gds-top` (both levels of release 1.0 to GDS),
`make eco-top` (the release 1.1 ECO and its GDS), `make spares-lane
spares-top` (the release 1.2 spares and their views), `make checks`, `make
eco-checks` and `make spare-checks` (the project's own checks on the 1.0, 1.1
or 1.2 layouts), `make check-spares` (the spare check), `make spares-plan`
(the spare plans derived again and compared with the committed ones), `make
handoff` (the hand-off views of release 1.2), `make density-report` (density
of the hand-off GDS), `make check-antenna-strict` (antennas of the merged top
GDS with no diode counted), `make drc-extra-top` (the top's DRC with the
kit's extra rules), `make check-selftest` (each own check on a bad input),
`make model` (Murphi, outside CI), `make pictures`.
