Hold on the extracted routes (runs top-r5 and top-r6)
=====================================================

Cause
-----

In top-r5 the flow's own timing of the extracted routes met hold with
0.026 ns to spare at the fast corner, after repair to a margin of 0.1 ns on
placement estimates. The sign-off run (``--only slack,electrical,clocks``)
read the same path up to 0.16 ns worse and failed hold at every corner, in
both modes, on the scan input of the first ``clk_cfg`` flop of chain 0::

   fail hold/func/fast_1p32V_m40C: -0.061888 ns (at least 0), scan_in[0] to u_regfile.axil_rdata[31]$_DFFE_PP_/SCD; 2 of 9737 endpoints miss, by 0.08813 ns in all

The input delay counts from a ``clk`` register near the mean, while the
capture flop sits on the ``clk_cfg`` tree, which arrives up to 0.21 ns
after the ``clk`` registers at the slow corner (see the clock tree record).
Sign-off's extraction scales the nominal rules by 0.88 and 1.12, which the
flow's single nominal extraction does not.

Fix
---

The ECO stage now repairs a round whenever a corner's hold slack is under
0.2 ns, not only when it is negative, and repairs hold to that margin. The
round reroutes only the changed nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r5
     - top-r6
   * - sign-off setup slack
     - +0.508 ns
     - +0.437 ns
   * - sign-off hold slack
     - -0.062 ns
     - +0.179 ns
   * - flow hold slack, fast corner
     - +0.026 ns
     - +0.190 ns
   * - hold cells
     - 271, 0.5% of cell area
     - 4,525, 7.7% of cell area
   * - cell area
     - 505,020 um2 (54.0%)
     - 545,655 um2 (58.3%)
   * - router markers after the round
     - 0
     - 0

Open points
-----------

The margin pads every end under 0.2 ns at every corner, which is most of
the 4,254 cells added. A margin on the port and ``clk_cfg`` paths alone, or
a ``clk_cfg`` tree balanced on extracted delays, would need far fewer. Hold
cells stay under the 10% limit.
