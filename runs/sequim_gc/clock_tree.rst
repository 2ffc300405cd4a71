Clock tree below the trunk taps (runs top-r2 and top-r10)
=========================================================

Cause
-----

In top-r2 the tree was built on the three register taps and the ``clk_cfg``
tap alone. The tree builder left the 25 clock gate outputs without a tree
(one gate drove 82 registers directly), and the register trees ran to 18
levels::

   [INFO CTS-0901]  Latency 2292.5 - 2770.5 ps, skew 478.1 ps, largest slew at a register 3383.9 ps, wire 26539 um

With the gate outputs named as tree nets, each gate became a leaf of its
tap's tree, so its registers came one gate and one more tree later than
their neighbours. At the slow corner, on the placed lane abstract, 882
gated registers arrived at 3.08 ns on average against 2.49 ns for the 3,618
others.

A chain of delay cells ahead of a tree's root buffer also drove that
``sg13g2_buf_16`` directly, with a 1.06 ns edge, which cost 0.85 ns in one
cell.

Fix
---

The gates on each register tap now hang from a buffer of their own beside
the tap (``clk_tap_*_gates``), fed by the same trunk branch, and each such
branch is balanced like the others. Every branch that needs delay gets a
buffer at its loads first, and the delay cells go ahead of that buffer.
Lane pins lead the register mean by the lane's latency from its timing
view, and SRAM pins by 0.3 ns. Two rounds of balancing are made at the slow
corner.

Results
-------

Figures at the slow corner from the stage's own report. Flat skew spans
the earliest register or SRAM pin to the latest register of either level,
the lanes' registers taken from their pin arrival and their view's
``min_clock_tree_path`` and ``max_clock_tree_path``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r2 (placed lane abstract)
     - top-r10 (final lane views, routed)
   * - gated against plain registers
     - +0.59 ns
     - within 0.05 ns
   * - top register spread
     - 1.41 ns
     - 0.34 ns
   * - clk flat skew, slow / typ / fast
     - 1.41 / 0.93 / 1.14 ns
     - 0.56 / 0.37 / 0.26 ns
   * - clk insertion, slow
     - 3.57 ns
     - 2.07 ns
   * - SRAM pins against the register mean, slow
     - -0.35 to -0.44 ns
     - -0.26 to -0.30 ns
   * - ``clk_cfg`` against the ``clk`` register mean, slow
     - +0.07 ns
     - +0.13 ns

Open points
-----------

- The flat skew at the slow corner is 0.56 ns by this measure, against the
  0.6 ns limit; top-r6 read 0.63 ns. Most of it is the lane's own spread
  (0.72 to 1.13 ns in its slow view) on top of the 0.3 ns SRAM lead. The
  project's flat clock report, which reads both netlists, has not been run
  on this layout.
- The branches are balanced on placement estimates. Extraction took about
  0.16 ns off the built trees but not off the chain of delay cells on
  ``clk_cfg``, which therefore arrives 0.13 ns after the ``clk`` registers
  at the slow corner (0.06 ns typical, 0.03 ns fast).
- The top-r2 figures were taken with the placed lane abstract, whose clock
  pin carried 3.9 pF and no insertion, and are not comparable in absolute
  terms.
