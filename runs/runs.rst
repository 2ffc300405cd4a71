Run table
=========

One row per run that decided something. Setup and hold figures are worst
slacks at the slow and fast corners with 5% derates and the uncertainty;
placement rows use ideal clocks and estimated parasitics. Area is the
standard-cell area, buffers included.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial-1
     - top
     - detailed placement
     - +0.210
     - 0
     - not run
     - not run
     - not run
     - 707,395
     - `trial top placement`_
   * - trial-2
     - lane
     - detailed placement
     - +1.208
     - 0
     - not run
     - not run
     - not run
     - 285,135
     - `trial lane placement`_
   * - trial-3
     - top
     - detailed placement
     - -0.015
     - -0.037
     - not run
     - not run
     - not run
     - see record
     - `trial top placement`_

   * - lane s7
     - lane
     - sign-off, PASS
     - +0.719
     - 0
     - +0.101
     - 0
     - 0
     - 294,096
     - lane runs table, run s7
   * - top-s1
     - top
     - sign-off, PASS
     - +0.361
     - 0
     - +0.202
     - 10 (global route, cleared by the router)
     - 0
     - 552,975
     - top runs table, run top-s1
   * - lane s12
     - lane
     - sign-off, PASS, from a clean clone of d42125e
     - +0.625
     - 0
     - +0.109
     - 0
     - 0
     - 295,506
     - lane runs table, run s12
   * - top-s6
     - top
     - sign-off, PASS, from a clean clone of d42125e
     - +0.435
     - 0
     - +0.111
     - 14 (global route, cleared by the router)
     - 0
     - 513,388
     - top runs table, run top-s6
   * - lane s13
     - lane
     - release 1.0, ``--release``, PASS, from a clean clone of 899685e
     - +0.625
     - 0
     - +0.109
     - 0
     - 0
     - 295,506
     - lane runs table, run s13; ``release.rst``
   * - top-s7
     - top
     - release 1.0, ``--release``, PASS, from a clean clone of 899685e
     - +0.435
     - 0
     - +0.111
     - 14 (global route, cleared by the router)
     - 0
     - 513,388
     - top runs table, run top-s7; ``release.rst``

The back-end runs of each level, with their records, are in the lane runs
table (``runs/gc_lane/runs.rst``) and the top runs table
(``runs/sequim_gc/runs.rst``). The project's own checks on the routed design
are recorded in ``runs/checks.rst``.

Trial lane placement
--------------------

The lane was synthesized at ``SCAN_WIDTH`` 64 (14,148 cells, 231,104 um2) and
placed in a 770.40 x 1,156.68 um outline. Scan flops added 16% of area and
placement repair 6%, for 53.7% utilization at placement against 56% expected
after the clock tree. The worst path runs from the ``u_revmap`` read port
(6.9 ns clock to output at the slow corner) into ``u_lookup.capture_lba``, with
1.21 ns to spare. ``SCAN_WIDTH`` stays at 64, the value nearest the 16,000
cell estimate (32 gives 8,282 cells).

Trial top placement
-------------------

The first top netlist had 28,605 cells and 562,199 um2, 2.2 times the
estimate. Its largest part was a per-tag side array of 2,048 flops with one
clock gate per tag (5,136 cells), which held each tag's lane and superblock
entry. Sizing the spine from that area gave a spine of 735 um and a die of
2,308 x 2,397 um.

The side array was removed. The staging SRAM ``u_stage_src`` now holds the
lane, entry and offset, and the source address is rebuilt from the entry's
base at the swap; the tracker keeps that base until the superblock's last swap
is answered, so the value is always there. The issued vector gave way to a
check of the completion queues. The second netlist has 21,848 cells and
387,618 um2, and the spine shrinks to 565.44 um.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Area (um2)
     - Spine (um)
     - Die (um)
     - Placed WNS (ns)
   * - with side array
     - 28,605
     - 562,199
     - 735.36
     - 2,307.84 x 2,396.52
     - +0.210
   * - without
     - 21,848
     - 387,618
     - 565.44
     - 2,106.24 x 2,351.16
     - -0.015

The worst paths of the second run end at ``u_event_counters.err_cpl``: the
completion tag enters at 3.9 ns, is checked against the in-flight state and
increments the counter in the same cycle. At -0.015 ns this is within the 5%
allowed at placement and is left to repair after the clock tree.
