Release 1.2: spare cells
========================

Release 1.2 adds 20 spare clusters to the routed release 1.0 lane and 30 to
the routed release 1.1 top, 24 cells each, by an all-layer ECO in which every
start cell and every start net stays as it was. The plan and its derivation
are in the implementation plan, section Spare cells, and the flow in
``flow/spares/`` (``make spares-lane``, ``make spares-top``).

Insertion trials
----------------

The first tie route ran on the placed spares with every start net held as a
special net. The router found no way into 127 spare pins, because held
Metal2 wires crossed them, and stopped. Letting it route on Metal1 as well
(a trial of 6 minutes) left 1,689 violations, most of them on the held copy
itself, where patches of odd width sat off the manufacturing grid. The
scratch copy now grows each patch out to the grid, and a spare whose pin has
no way in moves before the route is tried again.

.. list-table::
   :header-rows: 1

   * - Trial
     - How a blocked spare moves
     - Result
   * - ins-lane-t1
     - the detailed placer, with the old place blocked
     - 109 spares moved in 7 rounds, every pin reached; the flops of five
       clusters went 200 to 450 um away, and the farthest logic cell was
       258 um from a spare flop
   * - ins-lane-t2
     - the next free spot outward from the cluster's centre, by the flow's
       own search, each spot tried once
     - 112 spares moved in 27 rounds; farthest logic cell 192.3 um from a
       spare flop; every start net, pin and cell unchanged; no router rule
       violation
   * - ins-top-t1
     - as ins-lane-t2
     - 26 spares placed outside the rows, because the search kept one row
       for each height and the top's rows are split by the lanes and SRAMs
   * - ins-top-t2
     - as ins-lane-t2, with each row segment and the hard and density
       blockages taken into account
     - 173 spares moved in 29 rounds; farthest logic cell 191.3 um from a
       spare flop; every start net, pin and cell unchanged; no router rule
       violation

The detailed placer, on a routed layout, takes only spots that no wire
crosses, and wide gaps with that property are rare near the dense logic, so
it sent the flops far. The project's own search takes free site spans from
the rows and the placed cells and leaves the judgment of each spot to the
router.

The comparison with the start (``flow/spares/compare.py``) reads the start
and spared DEF and requires every start net's entry (connections and
wiring), every start component, pin, row and special net to be equal as
text. Its report on the lane::

  HEADER: 305 of 305 kept unchanged, 0 added
  PINS: 126 of 126 kept unchanged, 0 added
  SPECIALNETS: 2 of 2 kept unchanged, 0 added
  NETS: 17533 of 17533 kept unchanged, 100 added
  COMPONENTS: 17344 of 17344 kept unchanged, 824 added (fillers apart: 23005 before)
  PASS  every start net, pin and cell of build/gc_lane/final.def is unchanged

The router's own rule check finds no violation on either spared level, as
on the start.

Lane views
----------

The spared lane's LEF equals release 1.0's in all 126 pins and the
obstructions. Its Liberty views were written again, one corner a session,
and compared table by table with release 1.0's (``flow/spares/views.py``).
Every arc is still there. The values moved, because the tie wires couple to
the wires beside them:

.. list-table::
   :header-rows: 1

   * - Corner
     - Tables
     - Beyond 1% and 0.5 ps
     - Largest difference
   * - slow
     - 704
     - 137
     - 0.011 ns, setup of ``fill_data[9]`` (0.361 ns)
   * - typical
     - 704
     - 134
     - 0.006 ns, clock to ``desc_data[40]`` (1.350 ns)
   * - fast
     - 704
     - 88
     - 0.004 ns, setup of ``desc_ready`` (0.639 ns)

The top's sign-off, its flat checks, its GDS and the hand-off use these
release 1.2 views.

Sign-off trials
---------------

Run spares-lane-t1 passed 29 checks and failed ``goals``: the sign-off
command counts 440 cells added where 480 were planned. It counts no antenna
diode among the cells, as it counts no filler, so the goals were set to 22
cells a cluster (440 and 660). ``record`` had no row yet. ``nets_rerouted``
was 100, the tie nets exactly, which set that goal.

Run spares-top-t1 (``--record``) passed 31 checks, ``frozen``, ``goals``
(660 cells added, 150 nets rerouted) and the three faults among them, and
failed only ``levels``, which found the lane's run spares-lane-t1 failed.
The lane was then run again whole as spares-lane-t2 (``--record``).

.. list-table:: Against release 1.1 (sign-off, slow corner for slack)
   :header-rows: 1

   * - Figure
     - Lane s14
     - Lane spares-lane-t2
     - Top eco-s2
     - Top spares-top-t1
   * - setup slack, func
     - +0.6247 ns
     - +0.6244 ns
     - +0.4337 ns
     - +0.4337 ns
   * - hold slack
     - +0.1087 ns
     - +0.1101 ns
     - +0.1110 ns
     - +0.1110 ns
   * - cell area
     - 295,506 um2
     - 302,110 um2
     - 515,074 um2
     - 524,980 um2
   * - wire length
     - 1,047,940 um
     - 1,054,700 um
     - 1,848,560 um
     - 1,859,000 um
   * - power (typ, ``workload``)
     - 9.966 mW
     - 9.969 mW
     - 83.36 mW
     - 83.38 mW
   * - placed cells
     - 17,341
     - 17,821
     - 28,332
     - 29,052
   * - utilization
     - 55.6%
     - 56.9%
     - 56.1%
     - 57.1%

Release runs
------------

The release 1.2 build (``runs/release.rst``) made the same spared layouts
byte for byte (DEF, netlists, the lane's LEF and Liberty views), and gave
SIGNOFF PASS with ``--release`` in runs spares-lane-s1 (32 passed) and
spares-top-s1 (33 passed), with the figures of the table above. Its goals::

  cells_added 440 (at least 440), (at most 440), cells_removed 0, cells_resized 0,
  cells_moved 0, nets_rerouted 100 (at most 100)                        lane
  cells_added 660 (at least 660), (at most 660), cells_removed 0, cells_resized 0,
  cells_moved 0, nets_rerouted 150 (at most 150)                        top

and the planted faults::

  spare_cluster_removed: the command exited with 2 and printed 'FAIL  distance to dff: 263.5 um at most'   lane
  spare_cluster_removed: the command exited with 2 and printed 'FAIL  distance to dff: 229.2 um at most'   top

The project's checks of the same run, on both spared levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - flat setup, ``func`` slow
     - +0.206 ns
     - +0.223 ns
   * - flat hold, fast
     - +0.083 ns
     - +0.082 ns
   * - flat setup, ``shift`` slow
     - +17.733 ns
     - +17.733 ns
   * - ``clk`` insertion and skew, slow
     - 2.064 and 0.366 ns
     - 2.065 and 0.366 ns
   * - ``clk_cfg`` insertion and skew, slow
     - 2.001 and 0.017 ns
     - 2.003 and 0.018 ns
   * - hold cells (lane, top)
     - 1.61%, 1.16%
     - 1.58%, 1.14% (of a larger cell area; the spare delay cells count
       as spares)
   * - utilization (lane, top)
     - 55.6%, 56.1%
     - 56.9%, 57.1%
   * - scan chains (top 0 and 1, lane 0 and 1)
     - 2,367, 2,352, 1,305, 1,306
     - the same, with 60 and 40 spare flops counted apart
   * - spare check, worst distance (lane, top)
     -
     - 189.1 um (AND2), 191.3 um (scan flop)

Not checked
-----------

- The spares were never used: no metal-only fix has been tried on these
  layouts, so the procedure in the integration notes rests on the flow's
  ECO steps of release 1.1, not on a run.
- The held scratch copy reports width faults of its own on the start nets,
  which are not judged there; the router's rule check and sign-off's DRC
  on the spliced layouts are the checks of the real wiring.
- The flow's own timing of the spared layouts was not compared path by
  path with release 1.1; the sign-off and flat figures above were.
