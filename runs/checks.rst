Project checks on the routed design
===================================

The project's own checks (``make checks``, see the project checks document)
were run on the routed lane of lane sign-off run s5 and the routed top of
flow run top-r13, with the flow's own extracted parasitics of each level
(``final.spef``, the kit's nominal rules). The sign-off command's per-corner
parasitics were not used for these figures.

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
     - pass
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
     - +0.147
     - +0.248
   * - func
     - typical
     - +1.752
     - +0.173
   * - func
     - fast
     - +2.573
     - +0.092
   * - shift
     - slow
     - +18.019
     - +0.249
   * - shift
     - typical
     - +18.677
     - +0.173
   * - shift
     - fast
     - +19.041
     - +0.092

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
     - 2.029
     - 0.539
   * - ``clk``
     - typical
     - 1.314
     - 0.350
   * - ``clk``
     - fast
     - 0.904
     - 0.237
   * - ``clk_cfg``
     - slow
     - 1.944
     - 0.020

At the slow corner the top's registers arrive at 1.68 to 1.86 ns, the lanes'
at 1.85 to 2.03 ns and the SRAM clock pins at 1.49 to 1.68 ns. The lanes'
registers sit 0.13 to 0.19 ns after the top's mean, and the east lanes
0.06 ns after the west ones, which uses most of the skew margin:

::

  u_lane0 registers                    2612    1.855    1.894    1.966
  u_lane1 registers                    2612    1.918    1.957    2.029
  top registers                        4494    1.678    1.763    1.856
  top u_stage_dst.u_macro                 2    1.490    1.490    1.490
  clk: insertion 2.029 ns (limit 5.10), skew 0.539 ns (limit 0.60) over 14972 pins
