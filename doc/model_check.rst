Compare-and-swap model check
============================

The compare-and-swap protocol between the block's engine and the map cache is
checked with two Murphi models in ``model/murphi``. The message-level model
covers the engine, the flash back end, the map cache and host writes as
processes that exchange messages in any order. The cycle-level model covers
the engine's pipeline from the completion queue to the ``swap_req`` register,
one ``clk`` edge at a time. Both follow the interface specification, sections
"Move commands and completions", "Compare-and-swap", "Destination range" and
"Resets". They are checked with rumur v2025.02.02 (Debian package ``rumur``),
which explores every reachable state.

Message-level model
-------------------

Each LBA starts at an address of its own. A host write gives the LBA a new
version at a fresh address and points the map entry at it in one step. A
move takes the lowest free tag, writes the staging entry for that tag and
hands the move to the back end. The back end copies the source to the
destination and returns the completion, in any order with other moves. The
engine queues the accepted tag, reads the staging entry and frees the tag.
It issues the swaps in order of acceptance, each in the lowest free slot once
no busy slot holds its LBA.
The map cache takes the requests of the slots in any order, compares and
swaps in one step, and returns the response, which the engine takes in any
order.

A source may be moved when it holds data, is not being moved, has not been
retired and is not the destination of an unanswered move. The source of an
answered move is retired, which stands for the erase of its superblock.
An ``rst_n`` reset clears the engine and drops the work of the back end and
the map cache, and the destinations after it are fresh.

The model leaves out timing, lanes, superblocks, the load stream, counters
and the registers of the destination range. A message that no state expects
is an error, so the completion and response errors that the block counts are
never sent.

Cycle-level model
-----------------

Every rule firing is one ``clk`` edge, with the port inputs of the cycle
before it chosen freely within the rules below. An accepted completion enters
a two-entry queue, which stands for the tag register. It then passes four
stages (staging address, staging read, the register beside the staging
SRAMs, the engine input register), each of which moves up whenever the stage
ahead frees. The hazard check runs on the last stage against the slot states
of the same cycle, so a response taken in that cycle frees its slot for the
check. A completion that passes takes the lowest free slot and loads the
single request register, which holds it until ``swap_req_ready``. A slot is
free, issued (in the request register) or sent (transferred to the map
cache).

The map cache takes at most one request every two cycles and answers each
request within 12 cycles, in any order and one response a cycle.
``swap_rsp_ready`` is always 1. The environment also sends one response for a
slot that is free or not yet transferred, and one host write reaches the map
cache between two edges. The model counts ``UNITS_RETIRED``,
``UNITS_DROPPED`` and ``ERR_RSP``.

An uncontended completion accepted at edge ``n`` has ``swap_req_valid`` from
edge ``n + 5`` in this pipeline. The specified bound is ``n + 6``, and the
spare cycle is taken when the request register loads only while empty (see
`Rules`_).

The model leaves out tags, staging writes, the tag pool, resets and the
completion port beyond a full queue. A destination is programmed when its
completion is accepted. The path from the completion port to the request
register keeps the order of acceptance, so per-LBA order follows from
ownership and is checked in the message-level model only. Three LBAs are used
so that a completion can wait for a free slot while no slot holds its LBA.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message-level model
     - Cycle-level model
   * - ownership
     - at most one swap for an LBA at the map cache, from request to
       response
     - no request is transferred while a swap for its LBA is at the map cache
   * - data
     - the map entry always points at programmed data of its own LBA, at the
       latest version, and never at a retired source
     - the map entry always holds the latest version
   * - order
     - swaps for one LBA reach the map cache in the order of their
       completions
     - follows from ownership
   * - deadlock
     - unless everything has settled, some rule of the engine, back end or
       map cache can fire
     - from every state, a state with no work in flight can be reached
   * - unexpected messages
     - a completion for a tag not in flight, a response for a slot not in
       flight and a request on a slot that the map cache still holds are
       errors
     -
   * - slot bookkeeping
     -
     - the request register holds an issued slot, every swap at the map cache
       holds a sent slot, and the counters account for every response
       (``ERR_RSP`` counts the injected ones and nothing else)
   * - issue bound
     -
     - a completion without contention has ``swap_req_valid`` within 6 edges
       of its acceptance

Sizes and results
-----------------

``make model`` runs the first three rows and ``make -C model/murphi large``
the last two. The times are wall-clock with four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
   * - message-level
     - 2 LBAs, 2 tags, 2 slots, 3 moves, 1 host write, 1 reset
     - 41,797
     - 86,380
     - under 1 s
   * - cycle-level
     - 3 LBAs, 2 slots, 3 completions, 1 host write, 1 injected response
     - 227,816
     - 780,319
     - 9 s
   * - cycle-level, register refilled at transfer
     - as above
     - 228,392
     - 782,209
     - 9 s
   * - message-level, larger
     - 4 moves, 2 host writes, otherwise as above
     - 4,776,623
     - 11,470,538
     - 18 s
   * - cycle-level, larger
     - 4 completions, otherwise as above
     - 1,784,804
     - 6,270,844
     - 78 s

No run finds an error. Three slots add nothing to the message-level model
with two LBAs, because the LBA check never lets more than two slots be busy.
Five moves with two host writes did not finish within five minutes (over
76 million states).

Counterexamples
---------------

Two counterexamples were found against a first draft and needed a new rule.

A destination moved again before its own swap
  In the first draft of the message-level model, any programmed unit could
  be moved. LBA ``x`` is moved from ``A`` to ``D`` and then, as soon as ``D``
  is programmed, from ``D`` to ``E``. The back end returns the second
  completion first. The swap ``D`` to ``E`` reaches the map cache first and
  is dropped, because the entry still holds ``A``. The swap ``A`` to ``D``
  is then applied, and the map points at ``D``, whose superblock is complete
  and may be erased. The block keeps completion order as specified, so the
  rule falls on software (rule 1).

Head-of-line wait and the issue bound
  With contention defined as in the specification, the cycle-level model
  fails the issue bound. Units ``A`` and ``H`` have the same LBA and ``B``
  another, and their completions are accepted at edges ``n``, ``n + 1`` and
  ``n + 2``. ``H`` waits for the response of ``A``, and ``B`` waits behind
  ``H``. ``B`` has no busy slot with its LBA, a free slot and no request
  waiting for ready, yet has no request by edge ``n + 8``. The definition of
  contention is widened (rule 2).

The remaining counterexamples come from variants that each remove a rule the
specification already carries. They confirm that each rule is needed.

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Counterexample
   * - the LBA check
     - two swaps for one LBA at the map cache at once
   * - processing in order of acceptance
     - of two waiting swaps for one LBA, the later one reaches the map cache
       first
   * - tag freed at the staging read
     - the tag is freed when the completion is accepted, a new move takes it
       and overwrites the staging entry, and the swap carries the new move,
       so the map points at a destination not yet programmed
   * - a response frees its slot
     - a slot answered with ``swap_rsp_applied`` 0 stays busy and nothing
       settles
   * - the back end drops its work with ``rst_n``
     - a completion for a tag not in flight arrives after the reset
   * - the map cache drops its work with ``rst_n``
     - a response for a free slot arrives after the reset, or a new request
       meets a slot that the map cache still answers
   * - fresh destinations after a reset
     - a swap applied just before the reset lost its response, the same
       destination is handed out again and programmed with another LBA, and
       the map entry points at that LBA's data
   * - the same-cycle free is the real free
     - a slot freed at the edge after its response, while the hazard check
       reused it in the response cycle, clears the slot of the request that
       reused it
   * - a response for a slot not yet transferred is ignored
     - the engine frees a slot whose request still waits for ready and counts
       a unit that was never answered

The first draft of the cycle-level model compared the slot table with the
map cache in both directions. That flagged an engine slot that stays busy for
one cycle after its response, which is harmless, instead of the fault above.
The check now asks only that every swap at the map cache holds a sent slot.

Rules
-----

These rules follow from the counterexamples and from the choices made to
write the models. Rules 1 to 4 should be added to the interface
specification, and rule 5 states what it already implies.

1. A unit that the block wrote as a move destination may be loaded as live
   only after the superblock whose move wrote it is complete (``SB_DONE_k``).
2. Contention also covers an earlier completion that is still waiting for its
   swap request, because every later completion waits behind it.
3. A response taken at the edge at which its slot's request is transferred
   is ignored and adds one to ``ERR_RSP``, like a response for a request that
   has not been transferred.
4. ``swap_req_valid`` may be low for one cycle after a transfer even when a
   completion is ready. The bound of 6 cycles allows for a request register
   that is loaded only when empty. Both this register and one that is loaded
   at the edge of its transfer pass every check.
5. A response frees its slot whether ``swap_rsp_applied`` is 1 or 0.

Directed testbench cases
------------------------

A host write below is an update of the testbench's map-cache model, and a
same-LBA pair is two superblocks whose reverse maps give the same LBA to the
old copy and to the host's new copy. The map cache answers within 12 cycles
unless stated.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected at the ports
   * - re-moved destination
     - Commit a range at ``D``. Move unit ``A`` (LBA ``x``, tag ``t1``) to
       ``D`` and let the flash model hold its completion. Load a superblock
       in another lane whose live unit sits at ``D`` with LBA ``x``, so that
       it moves to ``D + 1`` (tag ``t2``). Complete ``t2``, then ``t1`` ten
       cycles later. Repeat with the second load held until ``SB_DONE`` of
       the first lane has incremented.
     - The swap for ``t2`` (source ``D``) comes first with applied 0, then
       the swap for ``t1`` with applied 1. In the repeat both swaps are
       applied and the map ends at ``D + 1``.
   * - head-of-line wait
     - Host write to LBA ``x``. Completions at edges ``n``, ``n + 1`` and
       ``n + 2`` for ``A`` and ``H`` (a same-LBA pair for ``x``) and ``B``
       (LBA ``y``). ``A`` is answered at the 12-cycle bound.
     - ``swap_req_valid`` for ``A`` by ``n + 6``. ``H`` in ``A``'s slot from
       the edge at which ``A``'s response is taken, with applied 1 for ``H``
       and 0 for ``A``. ``B`` after ``H``, and the latency check exempts
       ``B``.
   * - same-LBA pair
     - Completions for ``A`` and ``H`` at edges ``n`` and ``n + 1``, map
       cache taking every request at once.
     - No request for ``H`` before the edge at which ``A``'s response is
       taken, requests for ``x`` in completion order.
   * - no free slot
     - Eight completions for eight LBAs, all held unanswered by the map
       cache beyond its 12-cycle bound, which only throughput depends on.
       Then a ninth completion for a ninth LBA, and the map cache answers
       slot 5.
     - The ninth request appears in slot 5 from the edge at which that
       response is taken, and ``ERR_RSP`` stays 0.
   * - response for an unsent slot
     - Hold ``swap_req_ready`` low after one completion. Send a response for
       the waiting request's slot, and another in the cycle in which the
       request transfers. Then answer the request.
     - ``ERR_RSP`` rises by 2 and ``UNITS_RETIRED`` only with the real
       answer. The request keeps its payload until it transfers.
   * - dropped response
     - Host write to LBA ``x`` before its unit's swap reaches the map cache,
       so that the swap is answered with applied 0. After that response, a
       completion for the moved host copy of ``x``.
     - ``UNITS_DROPPED`` rises by 1, and the second request for ``x`` meets
       the 6-cycle bound.
   * - tag reuse
     - Hold completions until one tag is free. Complete tag ``t`` (LBA ``x``)
       while a descriptor waits for a tag.
     - ``move_tag`` ``t`` may reappear before the swap request for the old
       move, which still carries ``x`` and the old source and destination.
   * - reset with work in flight
     - With moves and swaps in flight, pulse ``rst_n``. The flash and
       map-cache models drop their work. After the reset, send a completion
       for a tag and a response for a slot that were in flight before it.
     - ``ERR_CPL`` and ``ERR_RSP`` rise by 1, and no swap request or other
       counter change follows.
   * - reset after an applied swap
     - Pulse ``rst_n`` after the map-cache model has applied a swap but before
       its response. Commit a range that shares no address with the earlier
       one.
     - ``DST_NEXT`` and ``DST_LEFT`` read 0, no move is issued until the
       commit, and the first move takes the new ``DST_BASE``.
   * - latency
     - One completion into an idle block, then completions for two LBAs at
       consecutive edges, with ``swap_req_ready`` high whenever the map cache
       can take a request.
     - Each request is valid within 6 edges of its completion.

Broken variants
---------------

Each model keeps its rules as boolean constants, and a variant turns one of
them off. ``make -C model/murphi broken`` runs the message-level model without
the LBA check and the cycle-level model with the slot freed one edge after
its response while the hazard check still reuses it in the response cycle.
That target is expected to fail, and each run leaves a trace in
``build/murphi/trace``.

``make -C model/murphi mutants`` runs every variant of the table above, plus
a map cache that swaps without comparing (which fails the latest-version
check in both models) and the contention rule as first written. Each variant
is explored in full, and the target passes only when every variant violates
the properties listed for it in the makefile. Together these cover every
property of both models. It takes about a minute.
