sequim-gc integration notes
===========================

sequim-gc is delivered as one hard block, ``sequim_gc``, of 2,099.04 x
2,351.16 um. It contains four placed instances of the hardened lane
``gc_lane`` (770.40 x 1,156.68 um) in a 2x2 array, with ``u_lane1`` and
``u_lane3`` mirrored about Y so that the pin edges of all four face a central
spine, and three staging SRAMs in the spine. Each lane holds three SRAMs, so
the block holds 15. The chip places the top block alone. The lane's views are
delivered as well, because the top's GDS, netlist and parasitics refer to it.

The figures in these notes come from the release 1.1 build (``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of commit 11a78ac, lane sign-off
run s14, sign-off run eco-s2 of the ECO'd top and the project's checks of
that run, then ``make handoff`` and ``make density-report``), unless they
name the release 1.2 build. That build is the same command in a clean clone
of commit 9df4449, with sign-off runs spares-lane-s1 and spares-top-s1 and
the project's checks on both spared levels. Release 1.2 moved the timing,
clock and power figures by little: the release record in the runs folder
compares them, and section `Release 1.2`_ and the list of open items give
the release 1.2 figures where they matter. Section `Release 1.3`_ gives the
figures of the release 1.3 build (``make signoff SIGNOFF_ARGS=--release`` in
a clean clone of commit d0af954, sign-off runs spares-lane-s2 and
hold-top-s1 and the project's checks of that run), where its top differs.
The lane of release 1.1 is that of
release 1.0 (commit 899685e, lane run s13, top run top-s7), and a figure
that still comes from the release 1.0 build names that run or says so.

The behaviour at the ports and registers is defined in the interface
specification. The floorplan, clocks, power and budgets are derived in the
implementation plan.

Release 1.1
-----------

Release 1.1 changes the top's register file by a functional ECO on the
routed release 1.0 top. Software sees two changes. ``ID`` reads 0x5347_4302
(release 1.0 reads 0x5347_4301), and ``ERR_FLAGS`` at 0x03C holds one
sticky flag for each error counter (``BEAT``, ``CPL``, ``RSP``, ``RANGE``),
cleared by writing 1 with ``axil_wstrb[0]`` set. An access to 0x03C no
longer gets SLVERR. The interface specification, section Error flags, gives
the edges at which a flag rises and a clear acts.

Integration sees no other change. The top's ports, pins, pin order, outline
and placement are those of release 1.0, and so is its clock tree apart from
the 15 new flops on nearby leaves. The lane is not touched, so its GDS,
LEF, Liberty, netlist, parasitics and budgets are those of release 1.0. The
top's GDS, netlist, parasitics and Liberty views are rebuilt from the ECO'd
layout, and its scan chain 0 is 15 flops longer (`Scan shift`_). The ECO
record in the runs folder lists the cells added and removed and the timing
before and after.

Release 1.2
-----------

Release 1.2 places spare cells in both levels, so that the next function fix
can be a metal-only ECO. It changes no function, port, pin, pin order,
outline, clock tree or timing target. The spares were added by an all-layer
ECO on the routed lane of release 1.0 and the routed top of release 1.1:
every start cell keeps its master and place, every start net its
connections and wiring, and the only new nets are the spares' tie nets. The
lane holds 20 clusters (480 cells) and the top 30 (720 cells), each of 24
cells, as derived in the implementation plan, section Spare cells. The
four lane instances carry the same spared lane.

The lane's LEF is that of release 1.0: its pins and obstructions were
compared and are equal. Its GDS, netlist, parasitics and Liberty views are
rebuilt from the spared lane, and so are the top's. The tie wires couple to
their neighbours, so a few of the lane's Liberty values move by up to
0.011 ns (the views report of the release record). The spare flops are on
no scan chain, so the chains keep their lengths.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix made from the spares may change every wiring and via layer, Metal1 to
TopMetal2 with their vias. Every cell keeps its master and place, fillers
and diodes included, so Activ, GatPoly, Cont, the wells and the implants
stay as released. A fix proceeds as follows:

#. Take the spares from the cluster nearest the change (tables below). As
   placed in release 1.2, every logic cell lies within 200 um of a spare of
   each function. `Release 1.3`_ gives the reach of the spares it left.
#. Lift the mark against repair on each spare used (``setDoNotTouch 0``),
   because a marked cell's pins cannot be rewired, and take its inputs off
   the cluster's tie nets.
#. Connect the spares. A spare flop's ``CLK`` goes to a nearby leaf net of
   its clock tree, keeping that net within the fanout limit of 8. Its
   ``SCE`` goes to ``scan_en``, and it is linked into the nearest chain
   (``SCD`` from the flop before it, ``Q`` to the one after), or the chain
   lengths in `Scan shift`_ change. A diode goes beside any spare input that
   becomes a load of a lane output or of a long net. The delay cells are for
   hold on a moved SRAM input or scan link.
#. Route only the changed nets, with every other net held, and check the
   result against the released layout with the sign-off command's
   ``[frozen]`` table keeping ``base_layers``.

The hand-off netlists hold the spares. Their outputs and the diode pins are
open, and the spare flops' clock pins are tied low, so the timer lists them
as unclocked register pins: 60 in the top's netlist and 40 in each lane's.
The hand-off check accepts exactly these ``spare_*/CLK`` pins as unclocked.

.. include:: spare_clusters.rst

Release 1.3
-----------

Release 1.3 adds a move hold by a metal-only ECO on the spared top of
release 1.2. Software sees three changes. ``CONTROL`` at 0x01C holds
``HOLD`` (bit 0), which stops the packer from taking destinations,
``STATUS`` bit 4 ``HOLDING`` reads 1 once no formed move command is left
to transfer, and ``ID`` reads 0x5347_4303. An access to 0x01C completes
OKAY, also while ``CLK_IN_RESET`` is 1. The interface specification,
section Move hold, gives the edges, what waits while ``HOLD`` is 1, and the
outcome where requests meet. ``HOLD`` is cleared by a ``clk_cfg`` reset
only, so software can reset the ``clk`` domain alone, commit a new range
and then resume.

To replace the destination range without losing an address, software
writes 1 to ``CONTROL``, reads ``STATUS`` until ``HOLDING`` is 1, reads
the counters until ``UNITS_RETIRED`` plus ``UNITS_DROPPED`` equals
``MOVES_ISSUED`` (only where it needs every move answered), reads
``DST_NEXT`` and ``DST_LEFT``, commits the new range and writes 0 to
``CONTROL``. ``SB_DONE_k`` is no test of drain while ``HOLD`` is 1, because
an end marker behind a held unit descriptor waits too, and once a lane's
ring is full ``load_tready`` falls for every lane.

Every cell of the spared top keeps its master and place, fillers and
diodes included, and the lane is not touched. The lane's views are those of
release 1.2, and the top's GDS, netlist, parasitics, LEF and Liberty views
are rebuilt from the edited layout. The top's ports, pins and pin order are
unchanged. The masks that change are Metal1, Via1, Metal2, Via2, Metal3,
Via3 and Metal4. Activ, GatPoly, Cont, the wells, the implants, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are equal to those of
release 1.2, as the project's mask check shows layer by layer (the ECO
record in the runs folder).

The change uses 22 spares of five clusters: c28 and c29 by the register
file, c25 beside the inverter that carries ``dst_left != 0`` to the packer,
c06 by the move relays, and c19 on the spine, where a buffer repeats
``moves_formed`` on its way north.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
     - Function
   * - c28
     - flop, 2 NAND2, 2 NOR2, inverter, OR2, mux2, AND2, AOI21, buffer
     - ``HOLD``, its write decode and synchronous clear, the ``CONTROL``
       read, ``HOLDING``, the driver of ``HOLD`` toward the packer's term
   * - c29
     - NAND2, NOR2, 2 inverters, AND2, AOI21, OAI21
     - the OKAY responses at 0x01C, the read decode, ``ID`` bit 0,
       ``STATUS`` bit 4
   * - c25
     - OR2
     - the hold term on the packer's ``dst_left != 0`` input
   * - c06
     - NOR2, buffer
     - ``moves_formed`` and its driver
   * - c19
     - buffer
     - the repeater of ``moves_formed``

The ``HOLD`` flop (``spare_c28_dff_0``) is clocked from leaf
``clknet_leaf_12`` of the ``clk_cfg`` tree, which has eight sinks with it,
and is linked into top chain 0, which is one flop longer (`Scan shift`_).
The hand-off netlist keeps 59 unclocked spare flops at the top, and the
hand-off check accepts exactly those.

The spares left reach less far than the 200 um of release 1.2, which
describes the spares as placed. The spare check of the release 1.3 build
gives, for each function, the largest distance from a logic cell of the top
to an unused spare of that function:

.. list-table::
   :header-rows: 1

   * - Function
     - Unused
     - Reach (um)
   * - flop
     - 59
     - 191.3
   * - mux2
     - 29
     - 242.2
   * - NAND2
     - 57
     - 249.6
   * - NOR2
     - 56
     - 252.5
   * - inverter
     - 57
     - 195.4
   * - AOI21
     - 28
     - 319.4
   * - OAI21
     - 29
     - 196.1
   * - XOR2
     - 30
     - 185.8
   * - AND2
     - 28
     - 298.4
   * - OR2
     - 28
     - 270.1
   * - buffer
     - 27
     - 303.1
   * - delay cell
     - 60
     - 175.6
   * - diode
     - 60
     - 177.4

Release 1.4
-----------

Release 1.4 is a 125 MHz speed grade of release 1.3: the same function,
cycle for cycle, with ``clk`` at 8.00 ns and ``clk_cfg`` at 16.00 ns, divided
from ``clk`` with rising edges aligned as before. Both levels are implemented
again on every layer, and the grade drops into the chip in place of release
1.3. Nothing differs at the pins: the outlines, pin names, shapes, layers and
order of both levels, the lane instances and their orientations and the SRAM
placements are release 1.2's, which ``make check-dropin`` compares. Software
sees no change, and ``ID`` still reads 0x5347_4303.

What differs for integration:

- Every view is new: GDS, netlists, parasitics at three corners, LEF (equal
  to release 1.2's at the pins) and Liberty at three corners of both levels.
- The top's budgets follow the period: loads, move commands and the scan
  data ports in ``func`` 4.00 ns, completions 3.60 ns, map cache 3.25 ns,
  AXI4-Lite 6.45 ns of 16.00 ns. The hand-off constraints of the grade name
  them.
- The lane's budgets for ``fill_*`` outputs and for the scan ports in
  ``func`` are 6.0 and 6.2 ns (6.5 ns in release 1.3), as the implementation
  plan derives.
- The scan chains are the grade's own: the top's two chains hold
  2,360 flops each and each lane's 1,305 and 1,306, traced in the grade's
  netlists by the scan shift check.
- The lane carries 21 spare clusters (release 1.2's lane 20) and the top 30,
  by release 1.2's derivation on the grade's own placement. None is used.
- Each reset synchronizer drives a planned buffer tree. Recovery and removal
  are timed at every corner.

Release 1.5
-----------

Release 1.5 is a low-power implementation of release 1.3 at 115 MHz: the
same function, cycle for cycle, with ``clk`` at 8.70 ns and ``clk_cfg`` at
17.40 ns, made again on every layer with clock gates in the RTL. It drops
into the chip in place of release 1.3. Nothing differs at the pins: the
outlines, pin names, shapes, layers and order of both levels, the lane
instances and their orientations, the SRAM placements and the power grid are
release 1.2's, which ``make check-dropin`` compares. The port budgets of both
levels are release 1.3's. Software sees no change, and ``ID`` still reads
0x5347_4303.

What differs for integration:

- Every view is new, as for the grade.
- The power views change most. Each lane draws about a third of release
  1.3's power in the workload run, and the block about half (the run record,
  ``runs/lp.rst``, gives the figures by part). A chip power budget that took
  release 1.3's figures must take these.
- The timing views carry the clock gates' enable checks. Most registers of
  both levels hang below one of 148 gates (41 in each lane, 107 in the top),
  and the trees are balanced at the registers, so the clock insertion seen
  at each lane clock pin is the lane's own register mean, as before.
- The scan chains are the implementation's own, traced in its netlists by
  the scan shift check. Every gate opens while ``scan_en`` is high, so shift
  clocks every flop. A chip test program must take the lengths from these
  netlists, not from release 1.3's: the top's two chains hold 2,361 flops
  each and each lane's 1,305 and 1,306 (release 1.3: 2,368 and 2,352 at the
  top, 1,305 and 1,306 in the lane).
- The lane carries 20 spare clusters and the top 39, by release 1.2's
  derivation with the fences as obstacles and a footprint margin of 40 um
  (release 1.2: 20 and 30). None is used.

Releases 1.3.1, 1.4.1 and 1.5.1
-------------------------------

Releases 1.3.1, 1.4.1 and 1.5.1 replace releases 1.3, 1.4 and 1.5. In each,
``RANGE_WRITTEN`` is set only by a write to ``DST_BASE`` or ``DST_COUNT``
that selects at least one byte, so a commit after strobe-less range writes
is answered SLVERR. The change is a metal-only ECO on spare cells of each
released top: every cell keeps its master and place, and only Metal1 to
Metal4 and Via1 to Via3 differ from the release it mends. The lanes are
unchanged.

What differs for integration:

- The top's netlist, GDS, parasitics and timing views are new. Its abstract
  is unchanged, and ``make check-dropin`` compares it with release 1.2's as
  before. ``make handoff`` writes release 1.3.1's views, ``make
  g125-handoff`` release 1.4.1's and ``make lp-handoff`` release 1.5.1's.
- ``ID`` still reads 0x5347_4303, so software cannot tell a mended block
  from release 1.3, 1.4 or 1.5 by its registers.
- The tops use 5, 4 and 4 more spare cells (release 1.3.1 27 in all, with
  the move hold's). The scan chains are those of the release mended.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff`` from the
repository. They are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Lane
   * - layout
     - ``sequim_gc.gds``, with the lanes and the kit's SRAM layouts merged in
     - ``gc_lane.gds``
   * - abstract
     - ``sequim_gc.lef``
     - ``gc_lane.lef``
   * - timing
     - ``sequim_gc_slow.lib``, ``sequim_gc_typ.lib``, ``sequim_gc_fast.lib``
     - ``gc_lane_slow.lib``, ``gc_lane_typ.lib``, ``gc_lane_fast.lib``
   * - netlist
     - ``sequim_gc.v``, with the lanes as instances of ``gc_lane``
     - ``gc_lane.v``
   * - parasitics
     - ``sequim_gc_slow.spef``, ``sequim_gc_typ.spef``,
       ``sequim_gc_fast.spef``
     - ``gc_lane_slow.spef``, ``gc_lane_typ.spef``, ``gc_lane_fast.spef``
   * - constraints
     - ``sequim_gc.func.sdc``, ``sequim_gc.shift.sdc``
     - ``gc_lane.func.sdc``, ``gc_lane.shift.sdc``
   * - reports
     - ``clock_report.txt`` (flat clock report), ``lane_budgets.txt`` (lane
       budget table)
     -

Each Liberty view is written in a session of its own with one corner loaded.
It is generated under the level's ``func`` constraints without driving
cells and without case analysis, so it carries that corner's delays and the
scan arcs as well. Its arcs count from the clock port and therefore include
the block's own clock insertion. The top's view times the lanes by their
Liberty views.

The parasitics are the flow's extraction with the kit's nominal rules, with
the capacitance scaled by 1.12 at the slow corner, 1.0 at the typical and
0.88 at the fast, as the sign-off command scales it. The top's SPEF holds the
top's nets only. A flat analysis reads the lane's SPEF once for each
instance (``read_spef -path u_laneK``).

The project's constraints count every port budget from the register nearest
the mean clock arrival, which a procedure of the sign-off command finds on
the layout. The hand-off copies (``LEVEL.MODE.sdc``) name that register
instead, as it is found on the final layout at the slow corner, so that they
read in a timing tool without the sign-off command. Each copy must give the
same worst setup slack at the slow corner as its source.

The flat clock report gives the arrival of both clocks at each lane clock
pin, at the registers of each level and at every SRAM clock pin, per corner.
The lane budget table gives the lane's port budgets against the delays that
the spine leaves outside the lane in each placement. Both are made again from
the netlists and SPEF files just copied, and are delivered whether their
targets are met or not. The clock and budget figures in these notes come
from the same reports made by the project's checks with the sign-off
command's parasitics, so the delivered copies differ from them by the gap
between the two extractions (see `Open items and known limits`_).

``make check-handoff`` then opens the views as chip integration would. For
each corner and mode, a fresh timing session reads the kit's and both levels'
LEF, the kit's Liberty and both levels' Liberty views of that corner, the
top's netlist and SPEF, and the mode's constraints. A warning on LEF,
Liberty, netlist, link or SPEF fails the check, as do a constraint that
matches nothing and constraints that source any file. The netlist must hold
the four lanes as ``gc_lane`` cells of the lane's Liberty view and three
SRAMs, and its ports must agree in name and direction with the pins of the
Liberty view and the signal pins of the LEF. The session reports the worst
setup and hold slack and the unconstrained endpoints, which the check does
not judge. KLayout then reads ``sequim_gc.gds`` in batch mode, and the check
fails unless ``sequim_gc`` is the only top cell and holds four ``gc_lane``
instances and 15 SRAMs, each drawn. ``make handoff`` runs the check as its
last step, and the release record gives its result for the release build.

Corners and modes
-----------------

The views cover three corners. Each corner reads the kit's standard cells
and SRAMs at the conditions below and scales the extracted capacitance as
given. Resistance keeps its nominal value at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Capacitance
   * - slow
     - ``slow_1p08V_125C`` (1.08 V, 125 C)
     - ``slow_1p08V_125C``
     - x 1.12
   * - typ
     - ``typ_1p20V_25C`` (1.20 V, 25 C)
     - ``typ_1p20V_25C``
     - x 1.0
   * - fast
     - ``fast_1p32V_m40C`` (1.32 V, -40 C)
     - ``fast_1p32V_m55C``
     - x 0.88

The kit has no SRAM view at -40 C, so the fast corner reads the SRAMs at
-55 C.

Two modes are constrained. In ``func``, ``clk`` has a period of 8.70 ns,
``clk_cfg`` of 17.40 ns and ``scan_en`` is 0. In ``shift``, both clock ports
carry the 25 MHz tester clock (40.0 ns), ``scan_en`` is 1 and both resets are
inactive. Both modes time setup with 0.26 ns and hold with 0.05 ns of clock
uncertainty, and derate cells and nets by 5% early and late.

Pins
----

All signal pins lie on three edges of the die. Loads, AXI4-Lite, clocks,
resets and scan enter at the north end of the spine, between x = 790.40 and
1,308.64 um, and keep 4 um clear of every TopMetal1 strap of the spine. Moves
and completions leave at its south end between x = 790.40 and 1,088.79 um,
clear of the SRAM column. The map cache pins are on the west edge between
y = 1,157.68 and 1,193.48 um, in the mouth of the channel between ``u_lane0``
and ``u_lane2``. The counts per layer are those of the layout of top-s7, which the ECO kept.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layers
   * - loads
     - ``load_*``
     - 71
     - north
     - Metal2 57, Metal4 14
   * - registers
     - ``axil_*``
     - 106
     - north
     - Metal2 85, Metal4 21
   * - clocks
     - ``clk``, ``clk_cfg``
     - 2
     - north
     - Metal4, 5.76 um apart at x = 931.68 and 937.44 um
   * - resets
     - ``rst_n``, ``rst_cfg_n``
     - 2
     - north
     - Metal2
   * - scan
     - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 21
     - north
     - Metal2 12, Metal4 9
   * - move commands
     - ``move_*``
     - 75
     - south
     - Metal2 60, Metal4 15
   * - completions
     - ``cpl_*``
     - 11
     - south
     - Metal2 10, Metal4 1
   * - map cache
     - ``swap_*``
     - 107
     - west
     - Metal3 53, Metal5 54

In all, the north edge holds 202 pins (156 on Metal2, 46 on Metal4), the south
edge 86 (70 on Metal2, 16 on Metal4) and the west edge 107. The east edge has
no signal pin. The block routes signals up to TopMetal1 and keeps TopMetal2
for power, and its abstract obstructs every routing layer over the die, so
chip wiring must pass around it.

Interfaces
----------

Each budget is the delay that a path may spend outside the block. It is
counted from the rising edge at the mean clock arrival of the top's
registers, which lies 1.947 ns after the ``clk`` port at the slow corner
(1.992 ns after the ``clk_cfg`` port for the AXI4-Lite pins, see `Clocks`_;
top sign-off eco-s2).
For an input the budget is its latest arrival after that edge, and for an
output the time that the outside needs before the next one. Every minimum is
0.0 ns, so inputs must be held up to that edge and outputs hold their value
up to it. Every input is timed as driven by a ``sg13g2_buf_2`` and every
output as driving 10 fF, and the chip's wiring to the pins falls within the
budgets.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget in ``func``
     - Neighbour's obligations
   * - loads
     - 4.3 ns
     - Beats for each lane come in the order of the interface specification,
       section Load stream. A source that interleaves lanes sends no fifth
       header to one lane ahead of the beats that other lanes need, because
       a header held back stops the stream for every lane.
   * - move commands
     - 4.3 ns
     - The flash back end returns the tag of every move on the completion
       port within 1,000 cycles of the move's transfer, in any order.
   * - completions
     - 3.9 ns
     - The flash back end completes only moves that it has taken, and
       resets with ``rst_n`` (see `Resets`_).
   * - map cache
     - 3.5 ns
     - The map cache answers each request once, with its slot and
       ``swap_rsp_applied``, within 12 cycles of its transfer, and takes at
       most one request every two cycles. It sits against the west edge beside the
       pins and resets with ``rst_n``.
   * - registers
     - 7.0 ns of 17.40 ns, on ``clk_cfg``
     - The AXI4-Lite master uses no protection signals. The registers sit at
       word addresses, so ``axil_awaddr[1:0]`` and ``axil_araddr[1:0]`` are
       not decoded.
   * - scan
     - 4.3 ns (no data in ``func``)
     - See `Scan shift`_.
   * - resets
     - none
     - Asynchronous, with no timing relation to either clock at the pins.

In ``shift`` every port except the clocks and resets is held to the tester's
16.0 ns of the 40.0 ns period. The software rules for the destination range
and for erasing a victim are given in the interface specification, sections
Destination range and Superblock completion.

Clocks
------

``clk`` and ``clk_cfg`` must come from one source, with ``clk_cfg`` at half
the frequency and its rising edges aligned with those of ``clk`` at the
block's ports. Every path between the two clocks is timed as a synchronous
path with no synchronizer, and the clock uncertainty is its only allowance
for skew between the ports. The chip's tree must therefore deliver both ports
with equal latency. Inside the block the ``clk_cfg`` tree, which covers the
register file alone, is balanced by the top's clock ECO to the same
reference as the ``clk`` branches, the latest lane's register mean: at slow
its registers average 1.992 ns, against 1.986 ns for the registers of
``u_lane1`` and ``u_lane3`` and 1.947 ns for the top's ``clk`` registers
(flat clock report of the release 1.1 run).

The block's own trees were measured by the flat clock report of the
project's checks of the release 1.1 run, on the layout of eco-s2 with lane
s14 and with the sign-off command's parasitics. The ECO's new flops hang on
existing leaves, and every arrival moved by at most 0.005 ns from release
1.0. An arrival is the mean of the early and
late arrival from the clock port. The insertion is the latest arrival at any
register or SRAM clock pin, and the skew the spread of those arrivals across
both levels, SRAM pins included. The targets are 5.1 ns of insertion and
0.6 ns of skew.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Lane clock pins (ns)
     - Top register mean (ns)
     - Insertion (ns)
     - Skew (ns)
   * - ``clk``
     - slow
     - 0.898 to 0.918
     - 1.947
     - 2.064
     - 0.366
   * - ``clk``
     - typ
     - 0.586 to 0.602
     - 1.239
     - 1.309
     - 0.220
   * - ``clk``
     - fast
     - 0.406 to 0.421
     - 0.835
     - 0.906
     - 0.160
   * - ``clk_cfg``
     - slow
     - does not enter the lanes
     - 1.992
     - 2.001
     - 0.017
   * - ``clk_cfg``
     - typ
     - does not enter the lanes
     - 1.260
     - 1.266
     - 0.010
   * - ``clk_cfg``
     - fast
     - does not enter the lanes
     - 0.851
     - 0.856
     - 0.009

Each SRAM clock pin is clocked ahead of its level's register mean by what its
worst read path needs, as derived in the implementation plan, section Clock
plan. The table gives the setting of the flow and the measured advance at the
slow corner (eco-s2, lane s14). For a lane SRAM it is the lane's register
mean less the SRAM's clock arrival, the same in all four instances. The
top's clock ECO sets each branch against the latest lane's register mean,
and the top's own registers came out 0.039 ns before it (1.947 against
1.986 ns), so a top SRAM is given against both.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Level
     - Set ahead by (ns)
     - Measured at slow (ns)
   * - ``u_bitmap_lo``
     - lane
     - 0.25
     - 0.265
   * - ``u_bitmap_hi``
     - lane
     - 0.15
     - 0.163 to 0.164
   * - ``u_revmap``
     - lane
     - 0.15
     - 0.196
   * - ``u_stage_src``
     - top
     - 0.20
     - 0.133 against the top's registers, 0.172 against the latest lane
   * - ``u_stage_lba``
     - top
     - 0.15
     - 0.091 against the top's registers, 0.130 against the latest lane
   * - ``u_stage_dst``
     - top
     - 0.20
     - 0.183 to 0.184 against the top's registers, 0.222 to 0.223
       against the latest lane

The read paths of all fifteen SRAMs meet setup at these advances (top
sign-off eco-s2 and lane sign-off s14). The earliest clock pins are those of
``u_bitmap_lo`` in ``u_lane0`` and ``u_lane2`` (1.699 ns at slow) and the
latest are the 36 gated registers of swap slot 3 in the top (up to
2.064 ns), which together set the skew.

Power
-----

The block's supply pins are horizontal TopMetal2 straps of ``VDD`` and
``VSS``, 5.0 um wide, at a pitch of 60.0 um for each net with an offset of
15.0 um, that run across the whole die from the west to the east edge. In the
layout of top-s7 the ``VSS`` straps are centred at y = 15 + 60k um and the
``VDD`` straps at y = 45 + 60k um (k = 0 to 38), 39 of each, and two short
``VSS`` straps lie at y = 1,174 um in the channels between the north and
south lanes. Below them, vertical TopMetal1 straps in the spine (3.2 um wide,
50.0 um pitch, 10.0 um offset) and each lane's vertical TopMetal1 straps
(2.2 um wide, 75.6 um pitch), which carry the lane's supply pins, are joined
to the TopMetal2 straps. The chip's grid must connect to every TopMetal2
strap, for example at its ends on the west and east die edges. The abstract
also shows the Metal1 rail ends of the channel rows on the west and east
edges as supply pins. They belong to the same nets and need no connection.
``VDDARRAY!`` of every SRAM is tied to ``VDD`` inside the block, so the block
has one supply and one ground.

The static drop of 3% of 1.2 V (36 mV) is divided between the levels because
the drops of a lane and of the top add. Each level was measured by the
sign-off command.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD`` drop
     - ``VSS`` drop
     - Run
   * - lane
     - 1.2% (14.4 mV)
     - 0.0518% (0.621 mV)
     - 0.0778% (0.933 mV)
     - lane sign-off s14
   * - top
     - 1.8% (21.6 mV)
     - 0.0569% (0.683 mV)
     - 0.0557% (0.668 mV)
     - top sign-off eco-s2
   * - both levels
     - 3% (36 mV)
     - 0.1087% (1.304 mV)
     - 0.1334% (1.601 mV)
     - sum of the two rows

The sum is an upper bound, because the worst points of the two levels lie in
different places. Each measurement feeds its level with ideal supplies at all
of its top-layer strap pins (TopMetal1 for the lane, TopMetal2 for the top).
The figures therefore leave out the chip's grid and bumps, and the drop along
the top's straps from wherever the chip feeds them. The chip's grid must hold
its own drop beyond the block's 3%.

The sign-off command estimates the block's power at 83.36 mW at the typical
corner over the bench's ``workload`` run, in which each lane counts with the
9.966 mW of its own run (top sign-off eco-s2, lane sign-off s14; 83.27 mW
for release 1.0). The
activity comes from a simulation without cell delays, so glitch power is left
out.

Resets
------

``rst_n`` resets the ``clk`` domain and ``rst_cfg_n`` the ``clk_cfg`` domain.
Both are active low, asynchronous, and may be asserted and released at any
time, independently. Each passes a two-flop synchronizer on its own clock, so
its assertion and release take effect at the second edge of that clock after
the pin changes. The synchronizer flops have no reset of their own, so a
reset takes effect only while its clock runs, and a pulse must stay low over
at least two rising edges of that clock to be seen for certain. What each
reset does alone is given in the interface specification, section Resets,
and summarized here.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted alone
     - Every move and swap in flight is abandoned. Tags, swap slots, lanes,
       superblocks, counters, ``ERR_FLAGS``, ``DST_NEXT`` and ``DST_LEFT``
       are cleared, and
       moves wait for a new commit. The configuration registers keep their
       values. ``load_tready``, ``cpl_ready`` and ``swap_rsp_ready`` are 0,
       and no move or swap request is valid.
   * - ``rst_n`` released
     - ``load_tready``, ``cpl_ready`` and ``swap_rsp_ready`` rise once the
       lanes have left reset too, at most 8 cycles after ``rst_n`` rises at
       the port.
   * - ``rst_cfg_n`` asserted alone
     - ``DST_BASE``, ``DST_COUNT``, ``COMMIT_PENDING`` and ``RANGE_WRITTEN``
       return to 0, and no AXI4-Lite channel accepts a transfer. Traffic goes
       on with the committed range. A commit is applied whole or not at all.
   * - ``rst_cfg_n`` released
     - The AXI4-Lite channels accept transfers from the ``clk_cfg`` edge
       after the one at which the release takes effect (the third after
       ``rst_cfg_n`` rises).

No port accepts a transfer while the logic behind it is in reset. The load,
completion and swap response ports are not ready while the ``clk`` domain or
a lane is in reset, and the AXI4-Lite channels accept nothing while the
``clk_cfg`` domain is in reset. While ``CLK_IN_RESET`` is 1, a read of a
``clk`` side register, a commit or a write that would clear a flag of
``ERR_FLAGS`` returns SLVERR. A ``clk_cfg`` reset alone keeps the flags. The flash back end and the
map cache must take ``rst_n`` with the block and drop their own work in
flight with it, because the block cannot tell a completion or response sent
before a reset from one sent after it.

Scan shift
----------

The tester shifts the chains under these conditions:

- one 25 MHz tester clock (40.0 ns) on both ``clk`` and ``clk_cfg``
- ``scan_en`` = 1
- ``rst_n`` and ``rst_cfg_n`` held inactive (1)
- 16.0 ns of the 40.0 ns period outside the block for every scan pin, and for
  every functional pin that it drives or samples

The block has ten chains, each from ``scan_in[i]`` to ``scan_out[i]``. The
lengths are those of the layouts of eco-s2 and lane s14, as traced by the
project's floorplan and scan shift checks of the release run. Release 1.2
keeps them, because its spare flops are on no chain. Release 1.3 links the
``HOLD`` flop into top chain 0 among its ``clk_cfg`` flops, so chain 0
holds 2,368 flops, 222 of them on ``clk_cfg``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chain
     - Flops
     - Clock
   * - 0
     - top chain 0
     - 2,368 (2,367 before release 1.3)
     - 222 on ``clk_cfg``, then ``clk``
   * - 1
     - top chain 1
     - 2,352
     - ``clk``
   * - 2k+2, 2k+3
     - chains 0 and 1 of lane k (k = 0 to 3)
     - 1,305 and 1,306
     - ``clk``

A lockup latch (``sg13g2_dllrq_1``, ``scan_lockup_0``) clocked from
``clk_cfg`` is placed where chain 0 passes from the ``clk_cfg`` tree to the
``clk`` tree. The reset synchronizers and the lanes' reset flops are on no
chain, because shifting through them would reset the logic behind them.
``scan_en`` reaches the four lanes through buffers alone, and chains 2 to 9
pass no register between the top's pins and the lanes' pins. In ``func``,
``scan_en`` is 0 and ``scan_out`` carries no defined value. The hand-off holds
no test patterns.

Lane budgets
------------

The lane is signed off on its own against one set of port budgets, which must
hold in all four placements. Each budget is the share of a path outside the
lane, counted from the mean clock arrival at the lane's registers. The table
gives the budgets of mode ``func`` and, for each placement, the worst flat
setup slack at the slow corner and hold slack at the fast corner through the
group's lane pins. The slacks are those of the hand-off's lane budget table,
made by ``make handoff`` on the release 1.1 build (lane run s14, top run
eco-s2) with the flow's own extraction. Against release 1.0 only the scan
pins moved by more than 0.002 ns (``scan_out*`` of ``u_lane2`` by 0.046 ns
of setup, of ``u_lane0`` by 0.029 ns of hold). The router rerouted 525 nets
in the ECO, not only the changed ones, and which of them moved these paths
was not traced. Every input minimum is
-0.1 ns, for the reason given in the implementation plan, section Timing
budgets.

.. list-table::
   :header-rows: 1

   * - Lane pins
     - Direction
     - Budget, min to max (ns)
     - Setup slack, slow, ``u_lane0`` / 1 / 2 / 3 (ns)
     - Hold slack, fast, ``u_lane0`` / 1 / 2 / 3 (ns)
   * - ``rst_n``
     - input
     - -0.1 to 1.0
     - 6.762 / 6.549 / 6.784 / 6.644
     - 0.334 / 0.374 / 0.323 / 0.343
   * - ``fill_*``
     - input
     - -0.1 to 1.5
     - 3.832 / 3.634 / 3.856 / 3.724
     - 0.355 / 0.397 / 0.342 / 0.367
   * - ``fill_ready``
     - output
     - 0.0 to 6.5
     - 3.621 / 2.705 / 2.490 / 3.863
     - 0.290 / 0.328 / 0.341 / 0.337
   * - ``desc_ready``
     - input
     - -0.1 to 3.5
     - 3.738 / 4.017 / 4.383 / 4.362
     - 0.871 / 0.741 / 0.638 / 0.628
   * - ``desc_*``
     - output
     - 0.0 to 4.0
     - 4.572 / 4.375 / 5.101 / 4.774
     - 0.271 / 0.329 / 0.278 / 0.343
   * - ``scan_in*``
     - input
     - -0.1 to 6.5
     - 2.127 / 1.978 / 1.554 / 1.186
     - 0.288 / 0.262 / 0.449 / 0.433
   * - ``scan_out*``
     - output
     - 0.0 to 6.5
     - 2.878 / 2.625 / 2.010 / 1.938
     - 0.156 / 0.170 / 0.323 / 0.347

Every slack is positive, and the delay outside the lane held its budget at
every group in every placement, at the maximum (``fill_ready`` of ``u_lane2``
came closest, 5.197 ns against 6.5 ns) and at the minimum (``rst_n`` of
``u_lane2`` arrived 0.025 ns after the lane's register mean, against
-0.1 ns). The project's own check of the same build on the sign-off command's
parasitics passed as well, with 5.159 ns and 0.018 ns at the same two places
(the project checks record).

In ``shift`` the lane's scan pins get 18.0 ns, the tester's 16.0 ns and
2.0 ns for the top's wiring, and the fill and descriptor pins keep their
``func`` budgets.

Open items and known limits
---------------------------

No item is open in the sign-off pending list. Release 1.2 passed
``signoff run --release`` for the spared lane (spares-lane-s1) and the spared
top (spares-top-s1), and every one of the project's checks of the same run
passed on both spared levels. Release 1.1 passed for the lane (s14) and the
ECO'd top (eco-s2), and release 1.0 at both levels (lane s13, top-s7). The
release record in the runs folder gives all three. The known limits are
these.

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure
     - Run
   * - The spine's share outside ``fill_ready`` moves with placement. On the
       build of 2d10160 it broke the budget of 5.0 ns then in force, which
       was raised to 6.5 ns.
     - 5.454 ns (``u_lane2``) on top-s5; 5.197 ns on top-s7 and eco-s2
       (flow extraction) and 5.159 ns (sign-off parasitics), against 6.5 ns
     - lane budget check, top-s5; hand-off and lane budget check of the
       release run
   * - The top's sign-off DRC leaves out the kit's extra rules, as a release
       of over 10,000 cells does. They were run apart, by the sign-off
       command's drc check alone with the extra rules on (``make
       drc-extra-top``), on the release layouts, and found nothing. The
       lane's sign-off ran them in s12.
     - 862 rules, 0 markers, 22 minutes at ``-j 4`` (27 on release 1.0)
     - top-x3 on the layout of spares-top-s1, top-x2 on that of eco-s2,
       top-x1 on that of top-s7
   * - The block carries no fill. The density rules were not checked by the
       sign-off command at either level. The kit's density deck, run on the
       hand-off GDS by ``make density-report``, finds Activ and GatPoly above
       their minimums and every metal below its minimum, so the chip's fill
       must cover the block. Fill also adds capacitance that no timing view
       here holds.
     - global density of release 1.2, lane / top: Activ 36.05% / 35.69%
       (35 to 55%), GatPoly 20.00% / 19.64% (at least 15%), Metal1 31.12% /
       30.97%, Metal2 21.59% / 21.19%, Metal3 26.19% / 25.35%, Metal4
       23.30% / 23.69%, Metal5 8.07% / 7.40% (35 to 60%), TopMetal1 5.75% /
       8.80%, TopMetal2 0.00% / 16.74% (25 to 70%); the deck's local window
       rule marks 25, 13, 19 and 25 windows on Metal2 to Metal5 of the top,
       as in release 1.1, and none in the lane
     - density report of the release 1.2 build
   * - The lane's abstract has no antenna values, so neither the router's
       antenna check nor the sign-off command's judges a top net by the lane
       gates that it ends on. The top places a diode beside each lane input,
       and the project's strict antenna check (``make
       check-antenna-strict``) runs the kit's antenna deck, with no diode
       counted, on the top's merged GDS.
     - no marker (31 rules)
     - strict antenna check of the release build
   * - The kit's SRAMs are black boxes in the DRC and LVS of both levels, and
       the lanes in the top's. The lane passed its own DRC and LVS.
     - not checked inside
     - lane sign-off s13, top sign-off top-s7
   * - The static drop is measured with ideal supplies at every top-layer
       strap pin of each level, without the chip's grid and bumps.
     - see `Power`_
     - lane sign-off s13, top sign-off top-s7
   * - The power estimate leaves out glitch power, because its activity
       comes from a simulation without cell delays.
     - 83.36 mW at typ, see `Power`_
     - top sign-off eco-s2
   * - The latest registers of the top are the 36 gated registers of swap
       slot 3. The clock balance acts on branches, not on the tree below a
       single clock gate, so this spread stays.
     - up to 0.117 ns after the top's register mean (2.064 against
       1.947 ns at slow)
     - flat clock report of the release 1.1 run
   * - The clock ECO balances each branch against the latest lane's register
       mean on the flow's extraction and leaves each within a few tens of
       picoseconds of it. The lanes are not trimmed against each other, and
       the mirrored lanes come out later.
     - branches -0.048 to +0.031 ns about the reference (flow extraction,
       slow); lane register means 1.964 ns (``u_lane0``, ``u_lane2``) and
       1.986 ns (``u_lane1``, ``u_lane3``) against the top's 1.947 ns
       (sign-off parasitics, slow)
     - clock ECO of top-s7 and flat clock report of the release 1.1 run
   * - The worst setup path of the top runs from ``cpl_tag`` into the
       ``ERR_CPL`` counter, so the completion tag has the least room over
       its 3.9 ns budget. The release 1.1 ECO sets its flags from the
       counters' own bits, so this path did not change.
     - +0.206 ns flat (``func``, slow), before and after the ECO; +0.223 ns
       on the spared layouts
     - flat timing of the release runs
   * - The sign-off command times the top with the lane's Liberty views.
       Flat timing across both levels is one of the project's checks.
     - worst flat setup +0.223 ns (``func``, slow), hold +0.082 ns (fast),
       against +0.434 and +0.111 ns by the Liberty views
     - flat timing of the release 1.2 run, top sign-off spares-top-s1
   * - The extraction rules hold one nominal model. The corners scale its
       capacitance and keep its resistance.
     - x 1.12 and x 0.88
     - lane sign-off s13, top sign-off top-s7
   * - The hand-off parasitics, and the Liberty views and reports made from
       them, come from the flow's extraction. Its extractor reads each net's
       capacitance higher than the sign-off command's extractor does with
       the same rules, so the hand-off views are pessimistic against the
       figures in these notes. The cause was not traced.
     - median ratio of sign-off's net capacitance over the flow's 0.940 at
       the top and 0.948 in the lane
     - clean build of cfb89eb (top-s4, lane s10), in the runs record Flat
       clock skew and hold margin, section Extraction against sign-off's
   * - The equivalence proof of each level compares only with ``scan_en`` =
       0 and leaves the scan outputs out, and some compare points rest on
       random simulation.
     - 5 of 8,813 points (lane), 56 of 15,627 points (top), on 20,000
       random cycles; the ECO'd netlist against the resynthesized one,
       every one of 4,727 registers proved
     - lane sign-off s14, top sign-off eco-s2
   * - One of the top sign-off's mutants survives. It changes the logic only
       in a state that no input sequence reaches, as argued in the testbench
       document, section Checks inside the block. The three survivors of a
       draw with another seed (2) are caught since release 1.2 by new cases
       of the ``reset_clk`` and ``completion`` runs.
     - 30 of 30 caught (all), 19 of 20 (control, survivor 103); seed 2: 30
       of 30 and 20 of 20
     - top sign-off spares-top-s1; the seed-2 record in the runs folder
   * - The bench holds ``BEAT`` and ``RANGE`` of ``ERR_FLAGS`` to windows,
       because their counters count at internal edges, and accepts either
       value of them for a clear close to such an event, as the
       specification allows. No counter wrap is simulated, so the flag on a
       wrap rests on the design (a change of the counter's low bits).
     - exact at every read for ``CPL`` and ``RSP``
     - testbench document, section Error flag cases
   * - The bench never reaches the superblock tracker's case in which all
       four entries of a lane are passed at once without an end marker.
     - lines 800 of 802, branches 348 of 349 (top), every line and branch
       (lane)
     - top sign-off eco-s2, lane sign-off s14
   * - The hand-off constraints name the budget reference register found at
       the slow corner. At the typical and fast corners it need not be the
       register nearest the mean.
     - compared with the source at slow only
     - ``make handoff``
   * - The hand-off check judges no slack, and its self-test covers missing
       views only, not views that read but do not fit each other.
     -
     - ``make check-handoff``
   * - The SPEF files have no parasitics for SRAM outputs that drive no net
       (at the top port A of each staging SRAM and 14 bits of port B of
       ``u_stage_src``, in the lane port A of ``u_revmap``), which a timing
       tool reports as unannotated.
     - 110 drivers in the top's SPEF, 32 in the lane's
     - hand-off of the release 1.0 run
