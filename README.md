# sequim-gc

sequim-gc is the garbage-collection relocation sequencer of an SSD controller
in IHP SG13G2 at 115 MHz. Four hardened lanes each scan a victim superblock's
bitmap, compact its live units in order and look up their LBAs in a
reverse-map window. A shared top merges the four descriptor streams, assigns
destination addresses, issues move commands to the flash back end and, on
each program completion, updates the forward map with a compare-and-swap at
the map cache. Both levels hold 15 SRAMs in all on a die of 2,099.04 x
2,351.16 um, and are signed off flat across both levels.

![release 1.5.1 top, routed, with the spares and nets of its range strobe ECO highlighted](doc/images/sequim_gc_lp_strobe.png)

## Releases

| Release | What | Record |
|---|---|---|
| 1.0 | both levels, 115 MHz | `runs/release.rst` |
| 1.1 | error flags by a functional ECO on the top | `runs/release.rst` |
| 1.2 | spare cells in both levels by an all-layer ECO | `runs/spares.rst` |
| 1.3 | move hold by a metal-only ECO on the top | `runs/hold.rst` |
| 1.4 | a 125 MHz grade of 1.3, both levels new, drop-in | `runs/g125.rst` |
| 1.5 | a low-power implementation of 1.3 at 115 MHz, clock-gated RTL, both levels new, drop-in | `runs/lp.rst` |
| 1.3.1, 1.4.1, 1.5.1 | `RANGE_WRITTEN` set only by a range write that selects a byte, by a metal-only ECO on each of the tops of 1.3, 1.4 and 1.5 | `runs/strobe.rst` |

Releases 1.3.1, 1.4.1 and 1.5.1 are the delivered lines. In releases 1.3 to
1.5 a write to `DST_BASE` or `DST_COUNT` whose strobes selected no byte set
`RANGE_WRITTEN`, so a repeated commit was accepted and issued the same
destinations again. The mend (`eco/range_strobe/`) is mapped onto spare
cells of each released top: only Metal1 to Metal4 and their vias change, no
cell is added, moved or resized, and the lanes are those of releases 1.2,
1.4 and 1.5. The bench patch of the mend goes with it in each line.

From a clean clone of commit 44d880c, continued at c2d3323 after a fix to
the mended tops' synthesis rule, `make signoff SIGNOFF_ARGS=--release` gave
SIGNOFF PASS with `--release` at all six signed levels (the spared lane, both
grade levels and both low-power levels, with the tops of 1.3.1, 1.4.1 and
1.5.1), reproduced every recorded figure and every layout of the session
build byte for byte, ran the three sets of own checks and ended with exit 0
(`runs/release.rst`). CI on a clean clone of bfb3060, with an empty HOME, passed
18 of 18 in 14 minutes 15 seconds.

Release 1.5 is release 1.3 made again for lower power: the same function,
cycle for cycle, with clock gates added in the RTL by the patches of
`lp/rtl/`, and release 1.2's outlines, pins, lane instances, SRAM placements
and power grid, so that it drops into the chip in place of release 1.3. Its
release run and those of the earlier releases are in `runs/release.rst`.

## Targets

Figures of release 1.3 and 1.4 are from their release runs (`runs/release.rst`);
those of release 1.5 from runs lp-lane-s3 and lp-top-s3 and, for the flat
figures, from `make lp-checks` with the sign-off parasitics (the build of commit c77d6b0).

| Target | Limit | Release 1.3 | Release 1.4 (8.00 ns) | Release 1.5 |
|---|---|---|---|---|
| workload power, block (lanes by their own runs) | 62.0 mW in 1.5 | 82.86 mW | 90.44 mW | 45.31 mW |
| workload power, lane | 7.0 mW in 1.5 | 9.97 mW | | 3.48 mW |
| setup, `clk` func, slow corner | 0 | +0.624 (lane), +0.409 ns (top) | +0.247, +0.235 ns | +0.725, +0.326 ns |
| hold, every mode and corner | 0 | +0.110, +0.111 ns | +0.101, +0.113 ns | +0.115, +0.100 ns |
| scan shift at 40.0 ns, setup | 0 | +20.42, +17.16 ns | +20.45, +16.84 ns | +20.53, +17.03 ns |
| flat timing, both levels, every mode and corner | 0 | +0.123 / +0.082 ns | +0.065 / +0.093 ns | setup +0.155 ns (func, slow), hold +0.076 ns (fast) |
| flat insertion, `clk` | 5.1 ns | 2.065 ns | 2.449 ns | 2.344 ns (slow), 1.494 (typical), 1.016 (fast) |
| flat skew per clock, SRAM pins and gated subtrees in | 0.6 ns | 0.366 ns | 0.406 ns | `clk` 0.426 ns (slow), 0.264 (typical), 0.175 (fast) |
| port budgets of both levels | release 1.3's | held | scaled, held | held (lane budgets carried by the top's flow constraints) |
| hold buffers | under 10% of cell area | 1.58%, 1.14% | 1.80%, 1.51% | 1.91%, 2.17% |
| utilization | 56% +/- 2 | 56.9%, 57.1% | 57.2%, 57.6% | 54.4%, 56.0% |
| static IR drop | 1.2% lane, 1.8% top | 0.078%, 0.057% | 0.063%, 0.064% | 0.030%, 0.054% |
| throughput at a quarter live | 450 per 1,000 cycles | 500 | 500 | 500 |
| cycles against release 1.3 | equal in every cycle | | 16 x 1M, no mismatch | 16 x 1M, no mismatch |
| spare cells, 200 um reach | every logic cell | met (20, 30 clusters) | lane met; top misses (203.5 to 217.6 um) | met (20, 39 clusters) |
| drop-in | release 1.2's LEF and placements | | equal | equal |
| SRAMs, scan chains | 15, ten | 15, ten | 15, ten | 15, ten |
| coverage (lines, branches), mutants | 90%; 85% and 70% | 99.75%, 99.72%; 100%, 95.0% | same | lane 100%, 100%; top 99.76%, 99.72%; 100% and 90% / 95% |
| DRC, LVS, antennas | clean | clean | clean | clean; extra top deck and strict antenna deck clean |
| sign-off | SIGNOFF PASS | PASS | PASS `--release` | PASS (lp-lane-s3, lp-top-s3) |

Releases 1.3.1, 1.4.1 and 1.5.1 keep every row above but those below, where
their tops differ by the ECO. Their figures come from the recorded sign-off
runs strobe13-s1, strobe-g125-s1 and strobe-lp-s1 and, for the flat figures,
from `make strobe13-checks`, `strobe-g125-checks` and `strobe-lp-checks` on
the same build, and the release run of c2d3323 reproduced them
(`runs/strobe.rst`).

| Target | Limit | Release 1.3.1 | Release 1.4.1 (8.00 ns) | Release 1.5.1 |
|---|---|---|---|---|
| setup and hold of the top, sign-off | 0 | +0.408, +0.111 ns | +0.236, +0.113 ns | +0.326, +0.100 ns |
| flat timing, setup (func, slow) and hold (fast) | 0 | +0.122 / +0.082 ns | +0.088 / +0.093 ns | +0.155 / +0.076 ns |
| flat insertion and skew, `clk`, slow | 5.1 ns, 0.6 ns | 2.065, 0.366 ns | 2.449, 0.407 ns | 2.344, 0.426 ns |
| workload power, block | 62.0 mW in 1.5 | 82.87 mW | 90.44 mW | 45.31 mW |
| cells added, removed, resized, moved | 0 | 0 | 0 | 0 |
| nets touched by the ECO | the trial's | 15 | 13 | 13 |
| spares used by the ECO | | 5 | 4 | 4 |
| bench with the mend's patch, lockstep against mended 1.3 | pass, no mismatch | 12 of 12 | 12 of 12; 16 x 1M | 12 of 12; 16 x 1M |
| sign-off | SIGNOFF PASS | PASS `--release` (strobe13-r1) | PASS `--release` (strobe-g125-r1) | PASS `--release` (strobe-lp-r1) |

## Open

- The grade's top (release 1.4) misses the spare reach at four functions,
  203.5 to 217.6 um against 200 um, beside the south relay fences and the
  SRAM column. It is listed in `signoff/pending`. Release 1.5's derivation
  (fences as obstacles, a footprint margin of 40 um) passes, and was not
  applied to the frozen grade. Release 1.4.1 keeps that placement; once
  spares are used the check prints the reach left and does not judge it.
- `ID` reads 0x5347_4303 in releases 1.3.1 to 1.5.1 as in 1.3 to 1.5, so
  software cannot tell a mended block by its registers; the mend changes no
  other RTL.
- The range strobe ECOs leave fewer spares by the register file: in release
  1.3.1 the nearest unused AND2 is 591 um from the farthest logic cell, and
  the reach of five more functions is over 240 um (`runs/strobe.rst`).
- Global routing of the release 1.5 (and 1.5.1) top leaves 35 overflowed edges, 48 once
  the lane diodes are in, one track over each, beside the west lanes' pin
  edges and the trunk's middle taps. Detailed routing clears them with no
  violation (`runs/lp.rst`).
- The release 1.5 and 1.5.1 top keeps 1,010 flops on the free clock (5.3 mW), among
  them the four port-fed counters, whose enables have no room for a gate's
  lead.
- The lane has 20 spare clusters and the top 39 in release 1.5 (release 1.2:
  20 and 30), by the footprint margin that the fences need.
- Cells off the critical paths are recovered to smaller sizes at the
  release 1.5 top only (0.15 ns setup margin); the lane's flow has no such
  step.

## Building and signing off

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform
in `$FLOW_HOME`, the tools of `tools/README.rst`, Verilator, KLayout,
ImageMagick, Python 3 and the machine's `signoff` command, which is the
project's sign-off and is not part of this repository. `build/` holds all
outputs.

    make ci                              # the test command; .ci/run calls it
    make signoff SIGNOFF_ARGS=--release  # every release built, six levels signed off, own checks
    make strobe-tops                     # the range strobe ECOs of releases 1.3.1, 1.4.1 and 1.5.1
    make strobe-checks                   # the project's own checks on them (after their sign-offs)
    make handoff                         # release 1.3.1 hand-off views in build/handoff
    make g125-handoff lp-handoff         # releases 1.4.1 and 1.5.1 in build/handoff_g125, build/handoff_lp

`make ci` (18 steps, 14 minutes 15 seconds on a clean clone of bfb3060,
empty HOME) runs the lock, design and bench checks of
the configurations of releases 1.0 to 1.2, of the lanes of 1.4 and 1.5 and
of the tops of 1.3.1, 1.4.1 and 1.5.1, the release 1.0 and 1.5 flows through
placement with their early checks, the placed lane's equivalence proof and
the floorplan and scan target check. To stay within 20 minutes it leaves out
steps that the earlier releases' own sign-offs cover: the coverage and
mutant runs of release 1.0, the release 1.0 lane's separate global
placement, the grade's placed levels and early checks, and the function of
the tops of releases 1.3 to 1.5.

`make signoff` builds every level through its releases (the lane of 1.0 and
its spares, the top of 1.0, the 1.1 ECO, the spares, the 1.3 ECO), the grade,
release 1.5 and the three range strobe ECOs, then signs off the spared lane,
the release 1.3.1 top, both grade levels (the top of 1.4.1) and both
low-power levels (the top of 1.5.1), one at a time with `-j 8`, and runs
`make strobe13-checks`, `make strobe-g125-checks` and `make
strobe-lp-checks`. The earlier releases keep their own targets (`make
signoff-hold`, `signoff-g125`, `signoff-lp` and their checks), which are
no longer part of `make signoff` or CI; the tops of releases 1.3, 1.4 and 1.5
were last signed off in the release run of commit bf63e9e
(`runs/release.rst`), and the mended tops are built from those layouts.

## Documents

- `doc/interface.rst`: the interface specification, ports and registers.
- `doc/plan.rst`: the implementation plan with the derived sizes, budgets and
  clocking of each release, the low-power derivation among them.
- `doc/integration.rst`: integration notes and the hand-off views.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `tb/README.rst`: the testbench of the frozen RTL, which is release 1.0's.
  Each delivered line's notes are those of its copy, as the line's bench
  patches leave them: `make strobe-copy` writes `build/eco_range_strobe`
  (1.3.1), `build/g125_strobe` (1.4.1) and `build/lp_strobe` (1.5.1).
- `tests/lockstep/README.rst`, `bench/README.rst`: the lockstep comparison
  and the bench runs with bound checks.
- `scripts/README.rst` and the `flow/*/README.rst` files: the project's own
  checks and the layout flow.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools,
  their versions and the step each runs.
- `runs/`: run records, the release record (`runs/release.rst`, with the
  earlier status of this README) and the recorded sign-off figures
  (`runs/signoff.csv`).
