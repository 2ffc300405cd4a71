Global route congestion
=======================

The lane's global route was judged with three settings (runs g1 to g3), on
the lane after the post-tree repair.

Cause
-----

With the usual IHP adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
the global route ended with overflow on 459 gcell edges (run g1). The raw
tracks of those edges were not all taken, and the most crowded gcell lay at
(0, 489.6) to (28.8, 518.4) um::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           48908         21565           44.09%             0 / 10 / 735
   Metal3           83652         36699           43.87%             1 /  0 / 30
   Metal4          139916         43722           31.25%             0 /  3 / 267
   Metal5          221610         49061           22.14%             1 /  0 / 18
   Total           494086        151047           30.57%             2 / 13 / 1050
   global route: overflow 1050, setup 0.982 ns, hold 0.010 ns

Nearly all of it is vertical, in the 58 um corridor east of
``u_bitmap_lo`` (x = 700 to 770 um, y = 350 to 530 um) and in the 4.9 um
strip between the SRAMs and the west die edge. The SRAMs obstruct Metal1 to
Metal4, and Metal5 runs horizontally, so these two are the only vertical
paths between the bands. 147 nets cross the band of ``u_bitmap_lo``, and
the pins between y = 397 and 522 um enter the corridor as well.

Run g2 thinned the corridor to 20% cell density in global placement, to
leave its tracks to the nets passing through. The cells and port buffers it
pushed out went into the lower band, which made more nets cross, and the
route failed. By the router's count 293 nets had to leave the area below
y = 388.8 um, across 162 tracks at these settings::

   Total           494086        166424           33.68%            12 / 15 / 2904
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Fix
---

The corridor blockage was taken out again, and run g3 routed with no
adjustment on any layer. The global route then has no overflow, and the
detailed router finishes without a violation in 7 s::

   global route: overflow 0, setup 0.774 ns, hold 0.004 ns
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - g1
     - g2
     - g3
   * - adjustment Metal2 / Metal3 / above
     - 0.65 / 0.5 / 0.15
     - 0.65 / 0.5 / 0.15
     - 0 / 0 / 0
   * - corridor density in placement
     - free
     - 20%
     - free
   * - overflow (tracks)
     - 1,050
     - 2,904
     - 0
   * - worst setup slack at global route, slow (ns)
     - +0.982
     - not timed
     - +0.774
   * - detailed route violations
     - not run
     - not run
     - 0

Settings between these (0.3 / 0.3 / 0 / 0.15 and 0.1 / 0.3 / 0 / 0.15 on
Metal2 to Metal5) still left 1 to 72 tracks of overflow.

Unchecked
---------

The lasting fix is in the floorplan. A channel of about 20 um west of
``u_bitmap_lo``, at the cost of the corridor's width, would let the nets at
its west end cross there. With no channel, a few of them are routed through
the corridor for up to 1.8 mm, and the ECO stage buffers them. That
floorplan change was not tried, since the layout passes sign-off without it.
