Sign-off from a clean checkout (lane run s12, top run top-s6)
=====================================================================

Commit d42125e was cloned into an empty folder with ``build/`` linked to an
empty directory, and ``make signoff SIGNOFF_ARGS=--record`` ran there. It
synthesized both levels, laid both out to GDS, ran the sign-off command on
the lane, then on the top, then ``make checks``. It took 45 minutes 45 seconds of wall time
at the default thread count of the flows (4) and ``-j 8`` for the sign-off
command. ``runs/signoff.csv`` holds the figures it recorded.

Verdicts (each group of checks is listed in the levels' sign-off excerpts)::

  SIGNOFF PASS gc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sequim_gc: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks, all passed (figures in the project checks record)::

  lane floorplan check passed
  top floorplan check passed
  flat timing check passed: no negative setup or hold slack in any mode or corner
  clock report check passed (report in build/checks/clock_report/clock_report.txt)
  lane budget check passed (table in build/checks/lane_budgets/lane_budgets.txt)
  PASS  gc_lane: 411 hold cells, 4763 um2 of 295506 um2 of standard cells, 1.61% (limit 10.0%)
  PASS  sequim_gc: 619 hold cells, 5968 um2 of 513388 um2 of standard cells, 1.16% (limit 10.0%)
  scan shift check of the lane passed: every chain shifts its pattern through in order
  scan shift check of the top passed: every chain shifts its pattern through in order
  X_RESET PASS: no control output unknown from 8 cycles into reset to 32 cycles after it

``make pictures`` and ``make handoff`` then ran on the same build. The
hand-off check passed::

  make --no-print-directory check-handoff CHECK_HANDOFF=build/handoff
        slow  func  setup    0.128  hold    0.284  unconstrained 4
        fast  func  setup    2.621  hold    0.100  unconstrained 4
        gc_lane instances in the top: 4 (expected 4)
        SRAMs in all: 15 (expected 15)
  hand-off check passed: every view opens at every corner and mode (reports in build/checks/handoff)

The four unconstrained endpoints in ``func`` are the AXI4-Lite address bits
1:0 of both channels, which no register reads.

Not run: ``signoff run --release`` at either level, so release 1.0 has not
been made. It is the next step on this build. The earlier clean builds of this session, and why each
one was not the last, are in the lane and top runs tables (runs s9 to s11 and
top-s3 to top-s5).
