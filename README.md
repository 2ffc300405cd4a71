# sequim-gc

sequim-gc is the garbage-collection relocation sequencer of an SSD controller,
implemented in IHP SG13G2 at 115 MHz. Four hardened lanes each scan a victim
superblock's bitmap, compact its live units in order and look up their LBAs in
a reverse-map window. A shared top merges the four descriptor streams, assigns
destination addresses, issues move commands to the flash back end and, on each
program completion, updates the forward map with a compare-and-swap at the map
cache. The block holds about 78,000 cells and 15 SRAMs.

![placed top](doc/images/sequim_gc_small.png)

## Status

The design is **not signed off**. The RTL, testbench, reference model, model
checking, constraints and the layout flow through placement are in place at
both levels (trial netlist). Clock trees, routing, GDS and the full sign-off
run are the next work. Figures below come from commit `HEAD` of this branch at
the time of writing; each names the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock `clk` | 8.70 ns | placed WNS lane +1.21 ns, top -0.02 ns (slow corner, ideal clocks) | `make place-lane`, `make place-top` |
| clock `clk_cfg` | 17.40 ns | met at placement | `make place-top` |
| throughput at a quarter live | at least 450 retired per 1,000 cycles | 500 | `signoff run --only bench`, run `workload` |
| cells (lane, top) | 16,000, 13,000 estimated | 14,148, 21,848 (first synthesis) | `make synth-lane synth-top` |
| utilization | 56% at both levels | lane 53.7%, top 55.5% at placement | `make place-lane`, `make place-top` |
| flat insertion | at most 5.1 ns | not measured yet (no clock tree) | |
| skew per clock | at most 0.6 ns | not measured yet | |
| hold buffers | under 10% of cell area | not measured yet | |
| static IR drop | 1.2% lane, 1.8% top | not measured yet | |

## Documents

- `doc/plan.rst`: the implementation plan, with floorplan, clocking, power and
  the derived sizes and budgets.
- `doc/interface.rst`: the interface specification, ports and registers.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/model_check.rst`: model checking of the compare-and-swap protocol.
- `tb/README.rst`: the testbench and its runs.
- `flow/lane/README.rst`, `flow/common/README.rst`: the layout flow.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools
  that the build uses, with their versions.
- `runs/`: run table and records.

## Building and testing

The build needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform
in `$FLOW_HOME`, the tools listed in `tools/README.rst`, Verilator, KLayout,
and the `signoff` command, which is the project's sign-off and is not part of
this repository. `build/` holds all outputs.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the layout flow of both levels through placement, the equivalence
proof of the placed lane netlist, the early constraint checks and the
floorplan and scan target check.

Other targets: `make synth-lane synth-top`, `make place-lane abstract-lane
place-top`, `make model` (Murphi, outside CI), `make pictures`.

Pending sign-off items stand in `signoff/pending`.
