SRAM clock branches
===================

The SRAM clock pins have to lead the lane's register mean by about 0.3 ns.
They are taken off the clock net before the tree is built, and each SRAM is
hung afterwards on a branch of its own. Four ways of building that branch
were tried at the clock tree stage (runs c1 to c4). Runs c2 and c3 ran on
the placement with a thinned corridor (run g2 in the global route record),
and c1 and c4 on the placement without it.

Cause
-----

The register tree has about 0.2 ns between its levels, and the arrival
wanted at the SRAM pins (0.81 ns against a register mean of 1.11 ns) fell
between two of them. In c1 one buffer near each SRAM was fed from the tree
net that came nearest the target. The best taps left the pins 0.21 to
0.24 ns ahead, and the stage stopped::

   Error: clock_tree.tcl, 70 clock tree:
   u_bitmap_hi.u_macro/B_CLK leads the registers by 0.214 ns
   u_revmap.u_macro/B_CLK leads the registers by 0.236 ns

In c2 a second buffer filled the gap, and the taps could lie anywhere. The
chosen taps sat 540 to 620 um from the SRAMs, high in the tree, and the long
wire they added slowed the registers below them::

   register spread 0.162 ns is over 0.150 ns

In c3 the branches started at the clock port, clear of the tree. Four
buffers at the SRAM were still too few to reach the target::

   4 x sg13g2_buf_4: arrival 0.831 ns, register mean 1.244 ns, lead 0.413 ns

Fix
---

In c4 each branch starts with a ``sg13g2_buf_8`` placed beside a driver of
the register tree, which takes the long wire, and ends in one or two buffers
beside the SRAM. The tree net gains only that buffer's input. The stage
times each choice with the register mean measured again, keeps the best, and
marks the branch dont_touch, which also keeps it out of the taps for the
next SRAM::

   u_bitmap_hi.u_macro: clock pins on clknet_leaf_0_clk through sg13g2_buf_8 and 2 x sg13g2_buf_2, arrival 0.799 ns, lead 0.317 ns after 12 tries
   u_revmap.u_macro: clock pins on clknet_1_0__f_clk through sg13g2_buf_8 and 2 x sg13g2_buf_4, arrival 0.834 ns, lead 0.289 ns after 12 tries

.. list-table::
   :header-rows: 1

   * - Figure (slow, placement parasitics)
     - c1
     - c2
     - c3
     - c4
   * - register spread (ns)
     - 0.092
     - 0.162
     - 0.073
     - 0.075
   * - SRAM lead, least to most (ns)
     - 0.214 to 0.236
     - 0.311 to 0.353
     - 0.412 to 0.502
     - 0.287 to 0.317
   * - clock tree check
     - failed
     - failed
     - failed
     - passed

After routing, with extracted wires, c4 gives leads of 0.279 to 0.308 ns at
the slow corner and a register spread of 0.109 ns (``final_slow.rpt``).

Unchecked
---------

The leads are set at the slow corner only. At the fast corner they come out
at 0.116 to 0.135 ns, since the whole tree is faster there.
