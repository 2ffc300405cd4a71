Integration notes
=================

sequim-gc is delivered as one hard block, ``sequim_gc``, which contains four
placed copies of the hardened lane ``gc_lane``. Chip integration places the
top block; the lane is delivered as well because the top's GDS, netlist and
parasitics refer to it. The behaviour at the ports and registers is given in
the interface specification, and the floorplan, clocking and budgets in the
implementation plan.

Hand-off views
--------------

``make handoff`` collects the views below into ``build/handoff``. Each is
rebuilt from the repository by the flow; none is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Lane
   * - layout
     - ``sequim_gc.gds`` (lanes and SRAMs merged in)
     - ``gc_lane.gds``
   * - abstract
     - ``sequim_gc.lef``
     - ``gc_lane.lef``
   * - timing
     - ``sequim_gc_{slow,typ,fast}.lib``
     - ``gc_lane_{slow,typ,fast}.lib``
   * - netlist
     - ``sequim_gc.v`` (lanes as instances of ``gc_lane``)
     - ``gc_lane.v``
   * - parasitics
     - ``sequim_gc_{slow,typ,fast}.spef``
     - ``gc_lane_{slow,typ,fast}.spef``
   * - constraints
     - ``sequim_gc.func.sdc``, ``sequim_gc.shift.sdc``
     - ``gc_lane.func.sdc``, ``gc_lane.shift.sdc``
   * - clock report
     - ``clock_report.txt``: flat arrival of ``clk`` and ``clk_cfg`` at each
       lane instance and each SRAM clock pin, per corner
     -

Each Liberty view is written in a session with one corner loaded, from an SDC
without driving cells, so the fast view carries fast delays.

Clocks and resets
-----------------

``clk`` (8.70 ns) and ``clk_cfg`` (17.40 ns) must come from one source with
their rising edges aligned at the block's ports, because every path between
them is timed as synchronous. The block's budgets count from the mean clock
arrival at its registers, so the chip's clock tree must deliver both ports
with the same latency. In shift mode both ports carry the tester clock.

``rst_n`` and ``rst_cfg_n`` are asynchronous and are synchronized inside the
block. The flash back end and the map cache must share ``rst_n`` with the
block and drop their work in flight with it.

Interfaces
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Outside budget
     - Neighbour's obligations
   * - loads
     - ``load_*``
     - north
     - 4.3 ns
     - beats for one lane in the order of the interface specification
   * - move commands
     - ``move_*``
     - south
     - 4.3 ns
     - return each tag within 1,000 cycles
   * - completions
     - ``cpl_*``
     - south
     - 3.9 ns
     -
   * - map cache
     - ``swap_*``
     - west
     - 3.5 ns
     - answer each request within 12 cycles; adjacent to the west edge
   * - registers
     - ``axil_*``
     - north
     - 7.0 ns of 17.4 ns
     -
   * - scan
     - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - north
     - 16.0 ns at 40 ns
     - ten chains, two in the top (bits 1:0) and two in each lane

Every input is assumed to be driven by a ``sg13g2_buf_2`` and every output to
drive 10 fF.

Software rules
--------------

- After a reset of the ``clk`` domain, commit a destination range that holds
  no data handed out before the reset.
- Erase a victim superblock only after ``SB_DONE_k`` of its lane has counted
  it.
- Load a unit that the block wrote as a destination as live only after the
  superblock whose move wrote it has been counted in ``SB_DONE_k``.

Power
-----

The top's supply pins are the TopMetal2 straps of ``VDD`` and ``VSS`` across
the whole die. ``VDDARRAY!`` of every SRAM is tied to ``VDD`` inside the block.
The static drop inside the block is held to 3% of 1.2 V, shared as 1.2% in
each lane and 1.8% in the top; the chip's grid must hold its own drop on top
of that.
