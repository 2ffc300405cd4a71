Repairs on the routed lane
==========================

The first flows through to the final outputs showed three faults in timing
the routed lane. All of them were in the flow's own reports, and none
reached sign-off.

Cause
-----

The first clock report after routing gave an insertion of 0.69 to 0.90 ns
at the slow corner and a register spread of 0.215 ns, against 1.11 to
1.18 ns and 0.073 ns when the tree was built. The extraction had not reached
the timer at all, because the router's extraction hands its result to the
timer only through a SPEF file.

With the SPEF read, the ECO stage found work to do, and its first round
stopped in detailed placement::

   [INFO DPL-0009] Utilization: 96.7%
   [ERROR DPL-0036] Detailed placement failed.

The stage had locked every placed cell before removing the fill, so the
fill cells were locked too and stayed, and the new hold buffers had no room.

Once it ran, the ECO stage repaired every layout (sign-off runs s1 to s3),
so the final layout was never the filled one, and sign-off's parasitics of
a run could not be read back into the next ECO. On extracted wires it found::

   routed: slow  hold  worst   0.058 ns, total     0.000 ns
   routed: fast  hold  worst   0.017 ns, total     0.000 ns
   u_bitmap_lo.u_macro/B_DOUT[1]           0.06    0.26   -0.20 (VIOLATED)
   _19885_/Y                               2.51    2.80   -0.29 (VIOLATED)

Both limit faults are nets between the bands near the west end of
``u_bitmap_lo`` that are routed through the corridor (1,547 and 1,837 um of
wire), as the global route record describes.

Fix
---

``extract_wires`` writes the SPEF and reads it back, and the final stage
keeps the file as ``final.spef`` for the reports and the timing views. The
repair round removes the fill first and then locks the placed cells. The
round is a shared procedure (``repair_routed``) that the detailed route
stage now runs on its own extraction, so the ECO stage starts from a
repaired lane and, by default, has nothing left to do::

   detailed route: repairing setup 0, hold 1, limits 1
   [INFO RSZ-0046] Found 18 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 120 hold buffers.
   detailed route, repaired: fast  hold  worst   0.092 ns, total     0.000 ns
   eco: nothing to repair

.. list-table::
   :header-rows: 1

   * - Figure, extracted wires (run s4)
     - before the repair round
     - after it
   * - worst setup slack, slow (ns)
     - +1.107
     - +0.924
   * - worst hold slack, slow (ns)
     - +0.058
     - +0.248
   * - worst hold slack, fast (ns)
     - +0.017
     - +0.092
   * - slew and capacitance faults
     - 2
     - 0

Unchecked
---------

The flow's extraction uses the platform's rules at nominal, while sign-off
scales capacitance by 1.12 and 0.88 at the slow and fast corners. The
0.05 ns margin of the repair round covers the difference seen so far (fast
hold slack 0.092 ns here, against 0.089 to 0.100 ns at sign-off). The setup
slack that the hold buffers cost shows more at sign-off's slow corner
(+0.756 ns in run s3) than here.
