Second mutant draw of the release 1.1 top (seed 2)
==================================================

A second draw of sign-off's ``mutants`` check on the release 1.1 top, with a
seed that was not recorded, left three survivors that got no new test
(record "Release 1.1 ECO: error flags", section "Not checked or left
open"). The seed was found by drawing again: ``signoff run
signoff/sequim_gc_eco.toml --only mutants --seed 2 -j 6`` on the bench of
release 1.1 drew the same 51 mutants (numbers, draws and changes) and gave
the same verdicts, 28 of 30 and 19 of 20 caught, one proved equivalent,
survivors 3, 11 and 93. Seed 2 was the first seed tried, and no other seed
was run.

Each survivor is answered by a new case in an existing run (document
"Testbench", section "Runs"), so the bench keeps its twelve runs and no
check was bound into the design. ``rtl/`` is unchanged, and
``eco/err_flags/tb.patch`` applies to the new ``tb/`` as it is, with line
offsets only.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no run saw it
     - Answer
     - Seed 2 again
   * - 3 (all)
     - ``gc_sb_tracker.sv``, line 104: ``increment`` inverted in the count
       of lane 3, entry 3
     - The count then rises in every cycle without a move or a response of
       that entry, so it passes 0, and the superblock completes, at most
       1,024 cycles after its end. That is early only if responses are
       still missing then; late completion is allowed in traffic.
     - held-entry cases at the end of ``completion``: every entry holds a
       superblock whose 512 moves wait 1,100 cycles for completions
       while ``SB_DONE_k`` is polled
     - caught by ``completion``: read of ``SB_DONE_3`` at edge 42511
       returned 4, expected 3
   * - 11 (all)
     - ``gc_lane_fifo.sv``, line 39: ``read_index`` of lane 3's queue of
       superblock records never reset
     - Seen only after a ``rst_n`` at which lane 3 has taken a number of
       records that is not a multiple of four, and then only by a superblock
       larger than the one whose record it reads
     - record case at the start of ``reset_clk``: three superblocks a lane
       before ``rst_n``, then rounds of 2, 8, 32 and 128 live units
     - caught by ``reset_clk``: watchdog, no transfer for 20,000 cycles
       with work outstanding (edge 27909)
   * - 93 (control)
     - ``gc_sb_tracker.sv``, line 105: bit 9 of the next count stuck at 0
       (lane 1, entry 3)
     - The count runs modulo 512, which shows only when 512 moves of a
       superblock in that entry wait for a response as its end passes
     - the same held-entry cases (512 moves, all tags, waiting at the end)
     - caught by ``completion``: read of ``SB_DONE_1`` at edge 48391
       returned 4, expected 3

Before the draw was repeated, each change was also made by hand in a
temporary copy of the patched RTL (switched by plusargs, with the patched
bench built in Verilator): on the new bench ``completion`` fails on the
changes of 3 and 93 and ``reset_clk`` on that of 11, with the messages in
the table (for 11 at another edge), and both runs pass on the RTL. Started
from zeros, the copy with the change of 11 passed ``boundaries`` and
``reset_clk`` of the old bench, as the mutant did; started from ones, it
failed ``boundaries``.

Results
-------

All runs were made from the branch's ``tb/`` on the frozen ``rtl/``, each
``signoff run`` with ``-j 6`` and its own ``--out``, the release 1.1
configuration on the copy made by ``make eco-copy``.

- ``--only mutants --seed 2`` (``sequim_gc_eco.toml``): 30 of 30 and 20 of
  20 caught, one proved equivalent, no survivor.
- ``--only bench,coverage,mutants`` at the default seed
  (``sequim_gc_eco.toml``): bench 16 of 16, lines 99.751% (800 of 802) and
  branches 99.713% (348 of 349), as before the change; mutants 30 of 30
  and 19 of 20, the survivor 103 of release 1.0 (``gc_lane_fill.sv``,
  argued unreachable in the document "Testbench").
- ``--only bench,coverage,mutants`` (``sequim_gc.toml``, the 1.0 top):
  bench 16 of 16, lines 99.743% and branches 99.708%, mutants 29 of 30 and
  19 of 20 with the survivors 17 and 103 argued in the document
  "Testbench", all as in the release builds.
- ``--only bench,coverage,mutants`` (``gc_lane.toml``): bench 15 of 15,
  lines and branches 100% (315 and 117), mutants 30 of 30 and 20 of 20, as
  before.
- ``tb/run_bench.sh`` (the bench without the release 1.1 patch, with the
  two bound checks): every run passes, and the checks print what the
  document "Testbench" states.

The bench's runs took 12.9 s together (``--only bench`` on the release 1.1
configuration, six runs at a time, against 13.9 s for the bench before the
change run the same way), 13.5 s within the default-seed run above, and
10.5 s one after another in ``tb/run_bench.sh``. ``completion`` grew from
20,487 to 69,689 edges and ``reset_clk`` from 18,469 to 31,309.

Not run: gate-level simulation, the full sign-off and other seeds. The
seed 2 draw was run on the release 1.1 configuration only.
