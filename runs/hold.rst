Release 1.3: move hold by a metal-only ECO
==========================================

Release 1.3 adds ``CONTROL.HOLD``, ``STATUS.HOLDING`` and revision 3 of
``ID`` to the routed top of release 1.2 by rewiring 22 of its spare cells.
No cell is added, removed, resized or moved, and only Metal1 to Metal4 and
Via1 to Via3 change. The RTL change is ``eco/move_hold/rtl.patch`` on the
release 1.1 copy, the flow is ``flow/hold/`` (``make hold-top``), and the
configuration is ``signoff/sequim_gc_hold.toml``. The figures below come
from the trial build of the ECO in ``build/sequim_gc_hold`` (trial hold-t7)
and the sign-off run of it that recorded the figures, unless they name
another run.

Mapping
-------

The mapping (``flow/hold/map.py``) reads the spared top's netlist and DEF as
make rebuilds them. Every existing signal that the new logic reads is found
by its function: the netlist is evaluated over 16,384 random vectors, with
the register word bits of both AXI4-Lite channels drawn mostly below 32 and
the destination count empty in a quarter of the vectors, so that the
decodes of the register map and the allocation terms are seen often. A net
qualifies when it carries the function in every vector. Of the nets that
qualify, those with wiring on Metal5 or above are passed over (they could
not gain a branch or be routed again on the layers that may change), and the
one nearest the spare is taken. The function of ``write_go`` itself is
carried only by nets with Metal5 wiring, so its complement is read, and
``read_word == STATUS`` likewise.

Each new gate takes the nearest unused spare of its type to the logic it
joins. The doubled types (NAND2, NOR2, inverter) carry 10 of the 21 gates.
``moves_formed`` crosses the spine from the move relays in the south to the
register file in the north, so it is driven by a spare buffer beside its
source and repeated by one in a cluster midway. ``HOLD`` is buffered once
beside its flop.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - RTL signal
     - Distance (um)
   * - spare_c28_dff_0
     - sg13g2_sdfrbpq_1
     - ``hold`` (``CONTROL.HOLD``)
     - 79.0
   * - spare_c28_nand2_0
     - sg13g2_nand2_1
     - ``write_word[9:3] != 0``
     - 78.3
   * - spare_c28_or2_0
     - sg13g2_or2_1
     - ``!(write_go && write_word[9:3] == 0)``
     - 75.6
   * - spare_c28_nor2_0
     - sg13g2_nor2_1
     - ``write_go && write_word == REG_CONTROL``
     - 74.7
   * - spare_c28_inv_0
     - sg13g2_inv_1
     - its complement
     - 19.0
   * - spare_c28_nor2_1
     - sg13g2_nor2_1
     - ``write_hold``
     - 36.3
   * - spare_c28_mux2_0
     - sg13g2_mux2_1
     - ``write_hold ? write_data[0] : hold``
     - 13.3
   * - spare_c28_and2_0
     - sg13g2_and2_1
     - the synchronous clear at ``rst_n`` (``HOLD`` D)
     - 2.4
   * - spare_c29_and2_0
     - sg13g2_and2_1
     - ``axil_bresp[1]`` OKAY at 0x01C
     - 142.5
   * - spare_c29_nor2_1
     - sg13g2_nor2_1
     - ``read_word == REG_CONTROL``
     - 36.9
   * - spare_c29_aoi21_0
     - sg13g2_a21oi_1
     - read OKAY at 0x01C, complement
     - 52.7
   * - spare_c29_inv_1
     - sg13g2_inv_1
     - ``axil_rresp[1]`` OKAY at 0x01C
     - 28.6
   * - spare_c29_nand2_0
     - sg13g2_nand2_1
     - ``read_value[0]``, ``ID`` revision 3
     - 12.4
   * - spare_c28_aoi21_0
     - sg13g2_a21oi_1
     - ``read_value[0]``, ``CONTROL.HOLD``, complement
     - 155.8
   * - spare_c06_nor2_1
     - sg13g2_nor2_1
     - ``!moves_formed``
     - 56.8
   * - spare_c06_buf4_0
     - sg13g2_buf_4
     - ``!moves_formed``, driver
     - 9.1
   * - spare_c19_buf4_0
     - sg13g2_buf_4
     - ``!moves_formed``, repeater
     - 1,044.1
   * - spare_c28_nand2_1
     - sg13g2_nand2_1
     - ``!holding``
     - 59.6
   * - spare_c29_oai21_0
     - sg13g2_o21ai_1
     - ``read_value[4]``, complement
     - 10.5
   * - spare_c29_inv_0
     - sg13g2_inv_1
     - ``read_value[4]``, ``STATUS.HOLDING``
     - 35.9
   * - spare_c28_buf4_0
     - sg13g2_buf_4
     - ``hold``, driver toward ``move_possible``
     - 44.3
   * - spare_c25_or2_0
     - sg13g2_or2_1
     - ``dst_left == 0 || hold``, into ``move_possible``
     - 64.3

The distance is from the spare to the nearest start cell on a net that it
reads or drives. A gate between new gates alone (the repeaters) is measured
from the spare that drives it. The table is written by the mapping as
``build/sequim_gc_hold/eco_spares.csv``.

The ``HOLD`` flop keeps ``RESET_B`` on its tie-high net. Its clock pin is on
``clknet_leaf_12_clk_cfg_tap_net``, the nearest ``clk_cfg`` leaf with fewer
than eight sinks (eight with it), and it is linked into top chain 0 between
``u_regfile.range_count[5]`` and ``u_regfile.range_base[6]``, with
``SCE`` on that flop's scan enable net.

The hold term
-------------

``move_possible`` is the AND (``_17792_``) of ``dst_left != 0`` and of
``tag_valid && move_ready``. Each input reaches it over a long net across
the spine: the count's from an inverter (``rebuffer7712``) in the north, by
the register file, and the other from a buffer (``rebuffer8586``) by the
tag pool in the south. The hold term can join at any input of the AND or of
the buffers, inverters and first gates ahead of it. Their worst setup slack
before the ECO, with the flow's extraction
(``reports/taps_before.rpt``)::

  _17792_/A                      0.408
  rebuffer7712/A                 0.408
  rebuffer8109/A                 0.408
  _17785_/A                      0.497
  _17785_/B                      0.408
  _17792_/B                      0.842
  rebuffer8586/A                 0.842
  _17791_/A                      1.250
  _17791_/B                      0.842

``HOLD`` starts in the north on ``clk_cfg`` and has one ``clk`` period to
reach the AND. The join with the most slack on the southern side takes it
1.9 mm through two repeaters, and the trials below show that this costs more
than the slack it has. On the count's side it joins ahead of the northern
inverter and rides that inverter's long net. The inverter's output net has
Metal5 wiring and cannot be cut, so the term goes in at its input, where the
count arrives as ``dst_left == 0``: a spare OR of that net and ``HOLD``
drives the inverter. After the ECO (``reports/taps_after.rpt``)::

  _17792_/A                      0.049
  rebuffer7712/A                 0.049
  rebuffer8109/A                 0.049
  _17785_/A                      0.143
  _17785_/B                      0.049
  _17792_/B                      0.842
  rebuffer8586/A                 0.842
  _17791_/A                      1.248
  _17791_/B                      0.842
  spare_c25_or2_0/A              0.049
  spare_c25_or2_0/B              0.799

The count's path lost 0.359 ns to the OR and is now the block's worst
setup path with the flow's extraction (+0.049 ns). ``HOLD`` reaches the AND
with 0.799 ns to spare.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold term
     - Worst setup, slow, flow
     - Cause and next step
   * - hold-t1
     - OR at ``_17791_/A``, the long nets driven by the spare gates alone
     - -1.272 ns, slews up to 5.3 ns
     - a NOR2 and the flop drove 2 mm of wire; a driver and a repeater
       on both long nets
   * - hold-t2
     - as t1, with drivers and repeaters
     - -0.165 ns
     - the OR and the NOR behind it cost 0.56 ns; a mux with its other
       input on the tie at the buffer's input
   * - hold-t3
     - mux at ``rebuffer8586/A``
     - -0.121 ns
     - the mux's select costs 0.38 ns; an OR and a NOR at the buffer's
       input
   * - hold-t4
     - OR and NOR at ``rebuffer8586/A``
     - -0.779 ns
     - the nearest copy of the skid entry was the last of a chain of five
       buffers and inverters; the earliest copy is taken
   * - hold-t5
     - as t4, earliest copies
     - -0.077 ns; sign-off +0.191 ns; flat -0.052 ns
     - signed off, but the project's flat timing failed on the hold path;
       the count's side, whose long net starts in the north
   * - hold-t6
     - OR at ``rebuffer7712/A``, fed by the earliest net that the vectors
       showed as ``dst_left == 0``
     - +0.126 ns (hold path +0.808 ns)
     - sign-off's ``equiv`` found 1,481 registers different: the net tests
       the upper bits of the count only, and vectors that drew the count
       either empty or fully random could not tell it from
       ``dst_left == 0``. Every register bus is now drawn with zero runs,
       in the mapping and in the logic compare, which then fails on this
       layout (801 inputs differ)
   * - hold-t7
     - OR at ``rebuffer7712/A``, fed by that inverter's own input
     - +0.049 ns (hold path +0.799 ns)
     - kept
   * - hold-t8
     - NOR2 and inverter in place of the OR
     - +0.005 ns
     - an inverter of drive 1 drives the input of one of drive 8; t7 kept

Routing
-------

The edit (``flow/hold/edit.tcl``) lifts the mark against repair on the 24
spares, disconnects their inputs from the ties and connects them by the
commands that the mapping writes. The changed nets are routed in a scratch
copy of the layout (``flow/hold/held.py``) in which every other routed net
is a special net the router takes as fixed. Nets that lose a pin are routed
again whole, with their wiring taken off. Nets that only gain a pin keep
their wiring in the copy as ``FIXED``, so that the router adds a branch and
keeps every start wire. New wiring is limited to Metal2 to Metal4 (pins on
Metal1 are reached by their vias). The splice (``flow/hold/splice.py``)
takes the changed nets back into the edited layout and fails if a tapped net
lost a start statement, if a changed net gained or lost wiring on Metal5 or
above, or if the router left a violation on a changed net.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - new
     - 22
   * - start nets that lose a pin, routed again (12 tie nets, the nets of the four
       changed register inputs, the count's net into the hold term and the
       scan link)
     - 18
   * - start nets that gain a pin, with a branch (the signals read, the
       clock leaf and the scan enable)
     - 16
   * - nets rerouted, as sign-off counts them
     - 56

The scratch route took 3 rounds of the router and left 72 violations, all on
the held copies of start nets, where a patch turned special is narrower than
the rule. Those copies are not taken back, and the router's own check on the
spliced layout finds no violation (``reports/route_check.rpt``).

The routing trials:

- Tapped nets left as regular routed nets in the copy were routed again
  whole: a ``write_go`` net lost 16 of its 24 statements, among them its
  Via4 and Metal5 wires. Marked ``FIXED``, it kept all 24 and gained the
  branch.
- A router limited to Metal4 does not see a tapped net's wiring above it and
  joins the pins again on Metal3. Tapped nets are therefore only nets with
  no wiring above Metal4.
- Tie nets left with their wiring while losing a pin ended in shorts with
  the new nets at the freed spare pins (``spare_c28_tielo_1_net``), so their
  wiring is taken off. A bottom routing layer of Metal1 left a Metal1
  spacing violation beside a start cell (``spare_c06_tielo_1_net``); Metal2
  routes clean.

Checks of the result
--------------------

- The final stage reports no router violation and no antenna violation, so
  no spare diode is used.
- Hold at the fast corner is +0.111 ns in sign-off, as in release 1.2, so
  no delay cell is used. Setup is +0.409 ns (release 1.2: +0.434 ns).
- The logic compare (``reports/compare.rpt``, ``flow/hold/compare.py``)
  evaluates the patched RTL's synthesized netlist and the edited netlist
  over the same vectors: 11,069 register and macro inputs, none differs. It
  fails on bad inputs: the edited netlist with the ``bresp`` gate's input
  moved to the uninverted decode fails on ``u_regfile.axil_bresp[1]``, and
  the layout of trial hold-t6 fails with 801 inputs different. The
  proof is sign-off's ``equiv``.
- The mask check (``make check-masks``) against release 1.2, in the
  release run::

    8/0      Metal1.drawing         wiring                  0.006        0  changed, allowed
    10/0     Metal2.drawing         wiring                142.155        0  changed, allowed
    19/0     Via1.drawing           wiring                  1.490        0  changed, allowed
    29/0     Via2.drawing           wiring                  7.340        0  changed, allowed
    30/0     Metal3.drawing         wiring                570.226        0  changed, allowed
    49/0     Via3.drawing           wiring                  4.693        0  changed, allowed
    50/0     Metal4.drawing         wiring                620.028        0  changed, allowed
    40 layers compared, 7 differ, 0 faults
    mask check: PASS (run time 92 s)

  The Metal1 difference is the landing of the new Via1 cuts on the pins of
  the used spares.

Weaknesses
----------

- The hold term's OR made the destination count's path into
  ``move_possible`` the block's worst setup path (+0.049 ns with the flow's
  extraction).
- The mapping finds signals by simulation, not by proof. Trial hold-t6
  shows that a biased draw can take a partial test for the whole one; the
  formal proof of sign-off is what rules it out.
- The term ``spine_move_valid`` of ``moves_formed`` cannot be seen at the
  ports: whenever ``HOLD`` can be read, a command in the first relay has one
  in the second behind it. A hand-made mutant that drops it survives the
  bench.
- ``HOLD`` has no asynchronous reset, so it is unknown until ``clk_cfg`` has
  run three edges with ``rst_cfg_n`` low.
- The spares left reach up to 319.4 um from logic (AOI21), over the 200 um
  of release 1.2 (the integration notes, section Release 1.3).
