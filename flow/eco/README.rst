Release 1.1 ECO
===============

Release 1.1 is made by a functional ECO on the routed release 1.0 top. The
1.0 flow is left as it is and rebuilds its database. ``flow/eco.mk`` then
takes these steps, each with its checkpoint in ``build/sequim_gc_eco``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``build/eco_err_flags/design.json``
     - ``make eco-copy``
     - a copy of ``rtl/``, ``tb/``, ``model/`` and ``design.json`` with the
       patches of ``eco/err_flags/`` applied
   * - ``synth.v``
     - the top's synthesis script
     - the patched top's netlist, which sign-off takes as ``files.synth``
   * - ``cones.tcl``
     - ``cones.py``, ``logic.py``
     - the changed register inputs, the new registers and the cells of their
       cones, with the 1.0 nets that they reuse (generated, not committed)
   * - ``eco_1_netlist.odb``, ``eco_2_placed.odb``, ``eco_3_routed.odb``
     - ``edit.tcl``
     - the edit and sweep, the placement of the new cells with every start
       cell locked, the clock leaves, the scan links, and the incremental
       routing of the nets whose pins changed
   * - ``15_eco.odb``
     - ``repair.tcl``
     - repair of the new cells and of the nets on them, under the name that
       the top's final stage reads
   * - ``final.*``, ``final.gds``, reports
     - the top's ``final.tcl``, ``route_timing.tcl`` and ``gds.py`` with
       ``TOP_BUILD`` set to the ECO's folder
     - the views that the sign-off configuration ``sequim_gc_eco`` reads

A register input counts as changed where the two netlists give it different
values on 131,072 random patterns of the registers and ports that feed it,
because synthesis maps unchanged logic of the new RTL differently and a
structural comparison marks thousands of registers. The equivalence check of
the final netlist against the new one proves the registers taken as
unchanged. ``reports/eco_changes.txt`` lists the cells added and removed,
the clock leaf of each new flop and the scan links, and
``reports/eco_edit.rpt`` and ``reports/eco_repair.rpt`` the counts and the
slack.
