Congestion and detailed routing (runs top-r3 and top-r4)
========================================================

Cause
-----

With the kit's usual layer adjustments over the whole die (0.65 on Metal2,
0.5 on Metal3, 0.15 above), global routing of top-r3 ended with an overflow
of 169. About 100 of it lay in the west channel, whose 37.8 um carry the
map cache ports to the spine on Metal3 and Metal5 alone, and about 40 at the
south end of the strip, where the pin placer had packed 49 of the 86 move
and completion pins into the last 46 um next to their drivers::

   Total           761081        250929           32.97%            10 /  3 / 169
   [INFO GRT-9011] Tightest area (921.6, 129.6) (950.4, 158.4) um: 109% of what detailed routing can fill; 0.0% of the die is above 100%.

The first detailed route (top-r4) left 10 markers, all at the north edge:
Metal2 and Metal4 pins shorted to ``VSS`` where the end row's via stack
under a TopMetal1 strap reaches the die edge::

   Violations left: 8 Short on Metal2, 1 Metal Spacing on Metal2, 1 Short on Metal4.
     3 at ( 1058.46 2351.01 ) - ( 1059.46 2351.16 ): pins or wires hemmed in by obstructions or supply wires

Fix
---

- The layer adjustments now apply only to the spine, from 30 um east of the
  west channel's mouth. The channels keep every track but 20% of Metal2.
- A partial blockage keeps cells at 40% density or less where the channel
  meets the spine.
- The south pins are spread evenly along the logic strip in the order the
  pin placer chose, and no north or south pin lies within 4 um of a
  TopMetal1 strap.
- Global placement is routability driven, at a density of 0.58 instead of
  0.65.
- Metal2 in the spine is cut by 0.55 instead of 0.65.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Overflow
     - Where
   * - adjustments over the whole die
     - 169
     - west channel, south end
   * - channels and mouth left open
     - 36
     - south end
   * - south pins spread
     - 13
     - south end
   * - routability placement, density 0.58
     - 8 to 16
     - south end, one track over in each gcell
   * - final (top-r6, after the lane diodes)
     - 15
     - south end

.. list-table::
   :header-rows: 1

   * - Detailed route
     - top-r4
     - top-r6
   * - router markers
     - 10
     - 0
   * - antenna violations (``check_antennas``)
     - 0
     - 0

The kit's antenna deck, made stricter so that a diode behind a higher
metal no longer counts (as the closing notes give it), found no marker in
the GDS of top-r8 in 23 minutes. It was not run again on top-r10.

Pins over the end rows (run top-r8)
-----------------------------------

On the lane's views of its second layout, detailed routing stopped before
it began::

   [ERROR DRT-0073] No access point for _17690_/A (sg13g2_and2_2). 1 pins have none (sg13g2_and2_2/A N: 1). Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The cell stood in the bottom row at x = 991.2 um, under the Metal2 shape of
``move_dst[10]`` (x = 991.58 to 991.78 um, y = 0 to 0.72 um). The rows along
the north and south edges of the spine are now closed to cells. Moving the
cell by two of its widths did not help, because legalizing took it back.

Open points
-----------

The global routes keep 8 to 16 gcells one track over at the south end of
the strip. Several other adjustments (Metal3 cut from 0.45 to 0.6, Metal4
and above from 0.05 to 0.25, a density cap at the south end, more
congestion rounds, routing without timing) each gave between 10 and 84. The
flow lets detailed routing start with an overflow of up to 20, a written
exception in ``flow/top/config.tcl``, and the router cleared it in every
run.
