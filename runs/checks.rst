Project checks on the routed design
===================================

The project's own checks (``make checks``, see the project checks document)
were run twice on the routed lane of lane sign-off run s7 and the routed top
of flow run top-r13: first with the flow's own extracted parasitics of each
level (``final.spef``, the kit's nominal rules), then with the sign-off
command's per-corner parasitics of runs s7 and top-s1 (nominal capacitance
times 1.12 at slow and 0.88 at fast), which is the default of ``make checks``.
The tables give the second run where it differs, with the first in
parentheses.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - floorplan and scan targets, lane
     - pass
     - utilization 55.4%, chains 1,305 and 1,306 flops
   * - floorplan and scan targets, top
     - pass
     - utilization 56.2%, ten chains, one lockup latch
   * - hold-buffer area
     - pass
     - lane 1.05%, top 8.07% of cell area (limit 10%)
   * - scan shift
     - pass
     - every chain of both levels shifts its pattern through in order
   * - control outputs after reset
     - pass
     - none unknown from 8 cycles into reset to 32 cycles after it
   * - flat timing
     - pass
     - see below
   * - flat clock report
     - **fail** at slow (pass with the flow's parasitics)
     - see below

Flat timing across both levels, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.029 (+0.147)
     - +0.287 (+0.248)
   * - func
     - typical
     - +1.719 (+1.752)
     - +0.179 (+0.173)
   * - func
     - fast
     - +2.564 (+2.573)
     - +0.087 (+0.092)
   * - shift
     - slow
     - +18.069 (+18.019)
     - +0.287 (+0.249)
   * - shift
     - typical
     - +18.715 (+18.677)
     - +0.179 (+0.173)
   * - shift
     - fast
     - +19.069 (+19.041)
     - +0.087 (+0.092)

Flat clock report, from the clock port to every flop and SRAM clock pin of
both levels:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns, limit 5.1)
     - Skew (ns, limit 0.6)
   * - ``clk``
     - slow
     - 2.150 (2.029)
     - **0.606** (0.539)
   * - ``clk``
     - typical
     - 1.380 (1.314)
     - 0.389 (0.350)
   * - ``clk``
     - fast
     - 0.955 (0.904)
     - 0.274 (0.237)
   * - ``clk_cfg``
     - slow
     - 1.959 (1.944)
     - 0.019 (0.020)

With the sign-off parasitics at the slow corner the top's registers arrive
at 1.76 to 1.91 ns, the lanes' at 1.96 to 2.15 ns and the SRAM clock pins at
1.54 to 1.78 ns. The lanes' registers sit 0.16 to 0.24 ns after the top's
mean, and the east lanes 0.06 ns after the west ones, so the skew of
0.606 ns misses the 0.6 ns target by 6 ps. The top's branches were balanced
on placement estimates, and its register tree came out faster once
extracted, while the lane taps end in the lanes' frozen trees. The fix is to
take about 0.15 ns out of the four lane taps in the top's clock ECO, which
would centre the lanes on the top's mean; it was not run. The miss stands in
the pending list as ``flat_clock_skew``.

::

  u_lane1 registers                    2612    2.031    2.070    2.150
  top registers                        4494    1.758    1.835    1.911
  top u_stage_dst.u_macro                 2    1.544    1.544    1.545
  clk: insertion 2.150 ns (limit 5.10), skew 0.606 ns (limit 0.60) over 14972 pins
