# sequim-gc

sequim-gc is the garbage-collection relocation sequencer of an SSD controller,
implemented in IHP SG13G2 at 115 MHz, and in release 1.4 as a 125 MHz grade. Four hardened lanes each scan a victim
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

**Release 1.4** is a 125 MHz speed grade of release 1.3: the same function,
cycle for cycle, with `clk` at 8.00 ns and `clk_cfg` at 16.00 ns, made as a
new implementation of both levels on every layer and a drop-in replacement
for release 1.3 (outlines, pins and pin order, lane instances, SRAM
placements and the power grid of release 1.2, compared by `make
check-dropin`). No RTL change was needed: the grade's RTL is release 1.3's
patched copy (`make g125-copy`), synthesized again against the grade's
constraints and laid out by the release 1.0 flow with the grade's settings
(`flow/g125/`). The run record is `runs/g125.rst`, the derivation of the
budgets, SRAM leads, reset trees and headroom is in the plan (section Release
1.4), and the integration notes (section Release 1.4) list what differs.

From a clean clone of commit 7410a58 (empty `build/`), `make signoff
SIGNOFF_ARGS=--release` built every level through its releases (releases
1.0 to 1.3, whose layouts came out byte for byte those of the release 1.3
build) and the grade of both levels, and gave **SIGNOFF PASS** with
`--release` at all four signed levels: the spared lane (release 1.2), the
release 1.3 top, and the grade's lane and top (`signoff/gc_lane_g125.toml`,
`signoff/sequim_gc_g125.toml`), each with its recorded figures reproduced.
The build took 10 minutes and the four sign-offs about 40 on a 15-core machine, with 4 threads for
the flows and `-j 8` for the sign-off command, one at a time (the release
record, `runs/release.rst`, gives each step's time). The project's own
checks then ran on both releases: every check of release 1.3 passed, and
every check of the grade but one, the top's spare reach (listed below),
for which `make signoff` ends with exit 2 after 64 minutes 32 seconds in
all.
The figures of the grade below are those of that run, with the sign-off
parasitics for the project's own checks.

| Target | Limit | Release 1.3 (runs spares-lane-s2, hold-top-s1) | Release 1.4 grade | Run |
|---|---|---|---|---|
| `clk` period, func | 8.70 ns, then 8.00 ns | setup +0.624 ns (lane), +0.409 ns (top) at 8.70 ns | setup +0.247 ns (lane), +0.235 ns (top) at 8.00 ns, slow corner | g125-lane-s2, g125-top-s3, release run |
| `clk_cfg` period, func | 17.40 ns, then 16.00 ns | met | met within the top's setup figure | g125-top-s3 |
| scan shift, shift | 40.0 ns | setup +20.424 ns (lane), +17.163 ns (top) | setup +20.447 ns (lane), +16.844 ns (top) | g125-lane-s2, g125-top-s3 |
| hold, every mode and corner | 0 | +0.110 ns (lane), +0.111 ns (top) | +0.101 ns (lane), +0.113 ns (top), fast corner | g125-lane-s2, g125-top-s3 |
| port budgets of the top | loads, moves 4.3 / 4.00 ns, completions 3.9 / 3.60 ns, map cache 3.5 / 3.25 ns, AXI4-Lite 7.0 / 6.45 ns | held | held in the top's own timing | g125-top-s3 `sdc`, `slack` |
| flat timing across both levels, func and shift, slow, typical and fast | 0 | setup +0.123 ns, hold +0.082 ns | setup +0.065 ns (func, slow), hold +0.093 ns (fast) | `make g125-checks`, release run |
| flat insertion, `clk` | at most 5.1 ns | 2.065 ns (slow) | 2.449 ns (slow), 1.591 (typical), 1.107 (fast) | `make g125-checks`, release run |
| skew per clock across both levels, SRAM pins included | at most 0.6 ns | `clk` 0.366 ns (slow) | `clk` 0.406 ns (slow), 0.272 (typical), 0.208 (fast) | `make g125-checks`, release run |
| SRAM clock leads | derived again, at most about 0.45 ns | 0.15 to 0.25 ns | 0.30 ns (staging SRAMs), 0.15 ns (lane SRAMs) as planned | plan, section Release 1.4 |
| lane port budgets | one set for all four placements | held | held in all four, setup and hold (`fill_*` output 6.0 ns and `scan_*` in func 6.2 ns, others as release 1.3) | `make g125-checks`, release run |
| hold buffers | under 10% of cell area | lane 1.58%, top 1.14% | lane 1.80%, top 1.51% | `make g125-checks`, release run |
| utilization | 56% +/- 2 at both levels | lane 56.9%, top 57.1% | lane 57.2%, top 57.6% (spares included) | `make g125-checks`, release run |
| static IR drop | lane 1.2%, top 1.8% | lane 0.078%, top 0.057% | lane 0.063%, top 0.064% (ideal supplies at the strap pins) | g125-lane-s2, g125-top-s3 `ir` |
| throughput at a quarter live | at least 450 per 1,000 cycles | 500 | 500 in every run that prints it | g125-top-s3 `bench` |
| completion to `swap_req_valid` | within 6 cycles without contention | met | met (the release 1.3 bench, unchanged, at 8.00 ns) | g125-top-s3 `bench` |
| cycles against release 1.3 | every port and register read equal in every cycle | | no mismatch in 16 seeds x 1,000,000 cycles, counters preset through their wrap | `make lockstep` |
| SRAMs, scan chains | 15, ten | 15, ten | 15, ten (top chains 2,360 and 2,360 flops, lane 1,305 and 1,306; release 1.3: 2,368 and 2,352 at the top) | `macros`, scan shift check |
| spare cells | 200 um reach, all unused | met | lane met (21 clusters); top misses at four functions, 203.5 to 217.6 um (30 clusters) | spare check |
| drop-in | LEF and placements of release 1.2 | | equal | `make check-dropin` |
| coverage, mutants | 90%; 85% and 70% | top lines 99.75%, branches 99.72%; mutants 100% and 95.0% | lane 100%, 100%; 100% and 100%. Top lines 99.75%, branches 99.72%; mutants 100% and 95.0% | g125-lane-s2, g125-top-s3 |
| DRC, LVS, antennas | clean | clean | clean at both levels | release run of 7410a58 |
| sign-off | SIGNOFF PASS at every level | PASS, PASS | SIGNOFF PASS at every level with `--release` | release run of 7410a58 |

Known limits of the grade, each written down where it is measured:

- The top's spare clusters miss the 200 um reach at four functions beside
  the fences of the south fill relays and beside the SRAM column (203.5 to
  217.6 um, `make g125-checks`, spare check). The fences block free sites
  that those clusters would take; two ways to close it broke the spare
  stages (`runs/g125.rst`). The top's configuration therefore carries no
  spare fault.
- The lane spares by release 1.2's derivation give 21 clusters on the
  grade's placement (20 in release 1.2), the top's 30.
- The grade's layout rests on settings that its first trials needed
  (fences, placement density, channel mouth density, a clock gate hung on
  its branch's drive buffer, the ECO round's targets and area recovery);
  global routing of both levels stays within a few tracks of the limit that
  starts detailed routing, and small changes upstream moved it by more
  (`runs/g125.rst`).
- The lane budget check holds for `desc_ready` only because the top's ECO
  round takes that budget as a repair target; the top's constraints do not
  carry the lane budgets.
- The spine's `fill_*` relays and the `ERR_CPL` and `MOVES_ISSUED` counters
  are fenced; the fences are written into the top's DEF as regions.

**Release 1.3** adds a move hold to the top by a metal-only ECO on the
spared top of release 1.2: `CONTROL` at 0x01C with bit `HOLD`, which stops
the packer from taking destinations, `STATUS` bit 4 `HOLDING`, and `ID`
0x5347_4303 (the interface specification, section Move hold). The new logic
is mapped onto 22 spare cells of five clusters, found by query on the
routed layout; every cell keeps its master and place, and only Metal1 to
Metal4 and Via1 to Via3 change (the ECO record `runs/hold.rst`). The lane
is untouched, so its views are those of release 1.2. The integration notes
(`doc/integration.rst`, section Release 1.3) give the register, the software
sequence to stop, drain, commit a new range and resume, the spares used and
the reach of those left, and the masks that change.

From a clean clone of d0af954 (empty `build/`), `make signoff
SIGNOFF_ARGS=--release` built every level through its releases (the lane of
release 1.0 and its spares, the 1.0 top, the 1.1 ECO, the top's spares and
the 1.3 ECO) in 26 minutes 31 seconds and gave **SIGNOFF PASS** with
`--release` for the spared lane (run spares-lane-s2,
`signoff/gc_lane_spares.toml`) and the release 1.3 top (run hold-top-s1,
`signoff/sequim_gc_hold.toml`), with every recorded figure reproduced. The
frozen table (ports, pins, pin order, outline, base layers, placement, the
clock tree but for the `HOLD` flop, and Metal5, TopMetal1 and TopMetal2),
the goals (no cell added, removed, resized or moved, 56 nets rerouted) and
the three faults passed, and every one of the project's own checks passed
on both levels (`make hold-checks`, the mask check among them).
`runs/release.rst` is the release record. `signoff/pending` is empty.
Releases 1.0, 1.1 and 1.2 keep their own targets and configurations (`make
signoff-lane`, `make signoff-top`, `make signoff-eco`, `make
signoff-spares`); their sign-offs were not run again for release 1.3.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk` period, func | 8.70 ns | setup +0.624 ns (lane), +0.409 ns (top; +0.434 ns in release 1.2), slow corner | spares-lane-s2, hold-top-s1 |
| `clk_cfg` period, func | 17.40 ns | met within the top's setup figure; the hold term from `clk_cfg` into the packer has +0.80 ns with the flow's extraction | hold-top-s1, `runs/hold.rst` |
| scan shift period, shift | 40.0 ns | setup +20.424 ns (lane), +17.163 ns (top) | spares-lane-s2, hold-top-s1 |
| hold, every mode and corner | 0 | +0.110 ns (lane), +0.111 ns (top), fast corner; no delay cell used | spares-lane-s2, hold-top-s1 |
| flat timing across both levels, func and shift, slow, typical and fast | 0 | worst setup +0.123 ns (func, slow), worst hold +0.082 ns (fast) | `make hold-checks` |
| flat insertion, `clk` | at most 5.1 ns | 2.065 ns (slow), 1.310 (typical), 0.907 (fast) | `make hold-checks` |
| skew per clock across both levels, SRAM pins included | at most 0.6 ns | `clk` 0.366 ns (slow), 0.220 (typical), 0.161 (fast); `clk_cfg` 0.020 ns (slow) over 224 pins, the new `HOLD` flop among them | `make hold-checks` |
| hold buffers | under 10% of cell area | lane 1.58%, top 1.14% | `make hold-checks` |
| utilization | 56% +/- 2 at both levels | lane 56.9%, top 57.1% | `make hold-checks` |
| lane port budgets | one set for all four placements | held in all four, setup and hold | `make hold-checks` |
| static IR drop | lane 1.2%, top 1.8%, 3% in all | lane 0.078%, top 0.057% (worst net of each level, ideal supplies at the strap pins) | sign-off `ir` |
| placed cells | about 77,000 | 100,336 as in release 1.2 (4 x 17,821 + 29,052, spares included); 74,860 logic cells of release 1.1 and the 22 spares now used | sign-off `placement`, `size` |
| metal-only change | no cell added, removed, resized or moved; base layers and Metal5 up unchanged | 0, 0, 0, 0; 56 nets rerouted; masks changed: Metal1 to Metal4, Via1 to Via3 | sign-off `frozen`, `goals`; `make check-masks` |
| spare cells | used spares connected, the others tied and open; reach reported | 22 used; worst reach left 319.4 um (AOI21), 191.3 um for a flop | `make check-spares` |
| SRAMs | 15 | 15 (3 in each lane, 3 in the top) | sign-off `macros` |
| throughput at a quarter live, also after a hold | at least 450 per 1,000 cycles | 500 in every run that prints it | sign-off `bench` |
| coverage, mutants | 90%; 85% and 70% | top lines 99.75%, branches 99.72%; mutants 100% and 95.0% | sign-off `coverage`, `mutants` |
| DRC, LVS, antennas | clean | clean at both levels | sign-off `drc`, `lvs`, `antenna` |
| faults | the patched bench fails on the release 1.1 RTL and on a hold that drops an offered move; the mask check fails on release 1.2 against 1.1 | all caught | sign-off `faults` |
| sign-off | SIGNOFF PASS at every level | PASS, PASS | spares-lane-s2, hold-top-s1 |

Every figure comes from the release 1.3 build of d0af954 and the runs
named; the layouts are byte for byte those of the record run hold-t7, of
which the pictures are. The project's own checks (flat timing, the flat
clock report, the lane budgets, hold area, utilization, scan shift, the
reset simulation, the spare check and the mask check) ran on both levels'
netlists with the parasitics
that the sign-off command extracted. The sign-off command times the top
with the lane's Liberty view of release 1.2.

![release 1.3 top](doc/images/sequim_gc_hold.png) ![register file corner](doc/images/sequim_gc_hold_north.png)

The pictures show the release 1.3 top with the used spares, the new nets
(yellow) and the start nets that were routed again or tapped (green); the
second is the register file's corner in the north.

Changes from release 1.2, for integration:

- The top's GDS, netlist, parasitics, LEF and Liberty views are rebuilt
  from the edited layout; its ports, pins and pin order are unchanged. The
  lane's views are those of release 1.2.
- Top scan chain 0 holds 2,368 flops (one more, the `HOLD` flop). The
  netlist keeps 59 unclocked spare flops in the top and 40 in each lane.
- A respin needs new masks for Metal1 to Metal4 and Via1 to Via3 only.

**Release 1.2** (commit 9df4449) placed the spare-cell clusters in both
levels by an all-layer ECO, with SIGNOFF PASS under `--release` for the
spared lane and top (runs spares-lane-s1 and spares-top-s1, `runs/spares.rst`).

Changes of release 1.2 from release 1.1, for integration:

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
- The worst top setup path now runs from the destination count
  (`u_packer.dst_left`) through the hold term's spare OR into
  `move_possible` and the tag pool's scan: flat, +0.123 ns (release 1.2's
  worst, `cpl_tag` into the `ERR_CPL` counter, had +0.223 ns). The OR cost
  the path 0.36 ns (`runs/hold.rst`).
- The release 1.3 mapping finds the signals it reads by simulating the
  netlist over biased random vectors, not by proof. One trial took a
  partial zero test of the destination count for the whole one, which
  sign-off's equivalence proof caught (`runs/hold.rst`, trial hold-t6); the
  proof is what the release rests on.
- `HOLD` has no asynchronous reset, by design, so it is unknown until
  `clk_cfg` has run three edges with `rst_cfg_n` low. The `spine_move_valid`
  term of `HOLDING` cannot be seen at the ports; a hand-made mutant that
  drops it passes every bench run at the ports, and fails the workload run
  once the `HOLDING` check (`bench/gc_holding_check.sv`) is bound into the
  top, which the project's own bench runs do (`make bench-hold-mutant`) and
  sign-off's bench cannot.
- The spares left reach up to 319.4 um from logic (AOI21), over the 200 um
  that release 1.2 placed them for; the integration notes list the reach of
  each function.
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
`eco/err_flags/`, and release 1.3 as patches in `eco/move_hold/` applied
after them (RTL, testbench and reference model). `tb/` gained the bench cases for the seed-2 survivors in
release 1.2, and the release 1.1 patch still applies to it.

| Level | Die (um) | Core (um) | Core area (um2) |
|---|---|---|---|
| lane | 770.40 x 1,156.68 | 760.80 x 1,149.12 | 874,250 |
| top | 2,099.04 x 2,351.16 | 2,099.04 x 2,351.16 | 4,935,179 |

## Hand-off

`make handoff` builds the hand-off views of release 1.3 into
`build/handoff`, from the spared lane of release 1.2 and the release 1.3
top: both levels'
GDS (the top assembled with the lanes and SRAMs), LEF, Liberty at the slow,
typical and fast corners, netlists, SPEF at each corner, each mode's
constraints with the budget reference named, the flat clock report and the
lane budget table, and opens them as an integrator would (`make
check-handoff`). `make density-report` runs the kit's density deck on the
hand-off GDS of both levels and reports each layer's global density, for the
chip's fill. The integration notes describe them.

`make g125-handoff` builds the same views of the release 1.4 grade into
`build/handoff_g125`, beside release 1.3's, with the grade's constraints by
mode, and opens them by the same hand-off check, which passed on the released
layouts (flat clock report and lane budget table included).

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
  layout flow; `flow/hold/` is the release 1.3 ECO (`runs/hold.rst`).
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
release 1.2 configurations, the lock, design and bench checks of the
release 1.3 configuration and of both levels of the release 1.4 grade on
their patched copies, the layout flow of both levels through placement (of
release 1.0 and of the grade), the equivalence proof of the placed lane
netlist, the early constraint checks of both releases and the floorplan and
scan target check, and ends with a count of passed and failed steps. It took
17 minutes 14 seconds (17 passed, 0 failed) on commit 294f105 in a fresh
clone, on a 15-core machine with a sign-off run of the command (`-j 8`) beside
it for most of that time.

Other targets: `make signoff` (release 1.4: every level through its
releases and the grade, the sign-off command on the spared lane, the
release 1.3 top and both grade levels one at a time with `-j $(SIGNOFF_JOBS)`
(8), then `make hold-checks` and `make g125-checks`; `SIGNOFF_ARGS=--record`
records the figures), `make signoff-g125` and `make signoff-hold` (the grade,
or release 1.3, alone), `make g125-top` (the grade's synthesis, layout,
spares and views of both levels), `make g125-checks` (the project's own
checks on the grade, the drop-in check, the reset trees, the lockstep
comparison and its faults, the bench runs with the bound `HOLDING` check),
`make g125-handoff` (the grade's hand-off views in `build/handoff_g125`),
`make g125-first-run` (the first placed run at 8.00 ns), `make lockstep`,
`make check-dropin`, `make bench-hold13`, `make bench-hold-mutant`,
`make signoff-lane`, `make signoff-top`, `make signoff-eco` and `make
signoff-spares` (the sign-offs of releases 1.0, 1.1 and 1.2), `make
final-lane final-top gds-top` (both levels of release 1.0 to GDS), `make
eco-top` (the release 1.1 ECO and its GDS), `make spares-lane spares-top`
(the release 1.2 spares and their views), `make hold-top` (the release 1.3
ECO, its GDS and its logic compare), `make checks`, `make eco-checks`, `make
spare-checks` and `make hold-checks` (the project's own checks on the 1.0,
1.1, 1.2 or 1.3 layouts), `make check-spares` (the spare check), `make
check-masks` (the release 1.3 GDS against release 1.2's, layer by layer),
`make spares-plan` (the spare plans derived again and compared with the
committed ones), `make handoff` (the hand-off views of release 1.3), `make
density-report` (density of the hand-off GDS), `make check-antenna-strict`
(antennas of the merged top GDS with no diode counted), `make drc-extra-top`
(the top's DRC with the kit's extra rules), `make check-selftest` (each own
check on a bad input), `make model` (Murphi, outside CI), `make pictures`.
