Interface specification
=======================

sequim-gc moves the live units of victim superblocks to new flash locations and
updates the forward map for each moved unit with a compare-and-swap. Software
loads a victim's bitmap and reverse map over the load stream, supplies a range
of destination addresses over AXI4-Lite, and reads progress from counters. This
document defines everything that is visible at the ports and registers. It is
the reference for the testbench and the reference model.

A cycle is one period of ``clk``. A transfer on a valid/ready interface happens
at a rising edge of its clock at which both valid and ready are 1. A source
holds valid and its payload stable until the transfer. All ports except the
AXI4-Lite ports are in the ``clk`` domain.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - datapath clock, 115 MHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - register clock, 57.5 MHz, ``clk`` divided by two from the same source, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - reset of the ``clk_cfg`` domain, active low
   * - ``load_tvalid``, ``load_tready``
     - in, out
     - 1, 1
     - clk
     - load stream handshake (AXI4-Stream)
   * - ``load_tdata``
     - in
     - 64
     - clk
     - beat payload
   * - ``load_tdest``
     - in
     - 2
     - clk
     - lane index 0 to 3
   * - ``load_tuser``
     - in
     - 2
     - clk
     - beat kind
   * - ``load_tlast``
     - in
     - 1
     - clk
     - last beat of a superblock
   * - ``move_valid``, ``move_ready``
     - out, in
     - 1, 1
     - clk
     - move command handshake to the flash back end
   * - ``move_tag``
     - out
     - 9
     - clk
     - tag of the move
   * - ``move_src``, ``move_dst``
     - out
     - 32, 32
     - clk
     - source and destination physical address
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - 1, 1
     - clk
     - program completion handshake from the flash back end
   * - ``cpl_tag``
     - in
     - 9
     - clk
     - tag of the completed move
   * - ``swap_req_valid``, ``swap_req_ready``
     - out, in
     - 1, 1
     - clk
     - swap request handshake to the map cache
   * - ``swap_req_slot``
     - out
     - 3
     - clk
     - swap slot, returned in the response
   * - ``swap_req_lba``, ``swap_req_src``, ``swap_req_dst``
     - out
     - 32 each
     - clk
     - LBA, expected map entry (old address), new map entry
   * - ``swap_rsp_valid``, ``swap_rsp_ready``
     - in, out
     - 1, 1
     - clk
     - swap response handshake
   * - ``swap_rsp_slot``
     - in
     - 3
     - clk
     - slot of the answered request
   * - ``swap_rsp_applied``
     - in
     - 1
     - clk
     - 1 when the map entry held the expected address and was replaced
   * - ``axil_*``
     - both
     -
     - clk_cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data (see `Registers`_)
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - both
     - scan chains: bits 1:0 belong to the top, bits 2k+3:2k+2 to lane k

The AXI4-Lite port set is ``axil_awvalid``, ``axil_awready``,
``axil_awaddr[11:0]``, ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``,
``axil_wstrb[3:0]``, ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``,
``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``, ``axil_rvalid``,
``axil_rready``, ``axil_rdata[31:0]`` and ``axil_rresp[1:0]``. There are no
protection signals.

Units and addresses
-------------------

A superblock holds 16,384 units numbered 0 to 16,383. The physical address of
unit ``u`` of a superblock is ``base + u`` modulo 2^32, where ``base`` comes
from the superblock's header. A unit is live when its bit in the bitmap is 1.
Each live unit has a logical block address (LBA). Moving a unit means copying
it from its source address to a destination address and then pointing the
forward map entry of its LBA at the destination, unless the host has written
that LBA in the meantime.

Load stream
-----------

The load stream carries superblocks for the four lanes. ``load_tdest`` selects
the lane, and beats for different lanes may be interleaved in any way. For one
lane, a superblock is sent as follows.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``load_tuser``
     - Count
     - ``load_tdata``
   * - header
     - 0
     - 1
     - bits 31:0 are the superblock's base address, bits 63:32 are ignored
   * - bitmap word
     - 1
     - 256
     - word ``w`` in order 0 to 255; bit ``i`` is 1 when unit ``64w + i`` is live
   * - LBA pair
     - 2
     - one for each pair that holds a live unit
     - bits 31:0 are the LBA of unit ``2p``, bits 63:32 that of unit ``2p + 1``

Pair ``p`` holds units ``2p`` and ``2p + 1``. Pairs in which both units are
dead are left out, and the LBA pairs that are sent come in increasing ``p``.
The half of a pair beat that belongs to a dead unit is ignored. ``load_tlast``
is 1 on the last beat of the superblock: the last LBA pair, or the 256th
bitmap word when no unit is live. ``load_tuser`` value 3 is not used.

Leaving out dead pairs lets a source send a superblock in 257 beats plus one
beat per pair with a live unit. With a quarter of the units live and spread
evenly, that is 257 + 3,584 beats for 4,096 units.

Each lane holds up to four superblocks, each from its header until its last
swap. A header for a lane that holds four is still taken at the port, but it
and at most one beat behind it, for any lane, wait in the load router's input
stage until the oldest of the four is complete (`Superblock completion`_).
``load_tready`` is low from the transfer of the beat behind the header until
the header has left the stage, which blocks the stream for every lane. The
port cannot refuse a beat by its own ``load_tdest``, because ``load_tready`` is
registered. A source that interleaves lanes therefore should not send a fifth
header to one lane ahead of the beats that other lanes need.

Beat order errors
~~~~~~~~~~~~~~~~~

The block checks the order of beats for each lane. Every error below adds one
to ``ERR_BEAT``, and none of them stops the block or affects another
superblock.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a bitmap or pair beat while the lane expects a header, a pair beat
       during the bitmap words, a bitmap beat during the pairs, or any beat
       with ``load_tuser`` 3
     - the beat is accepted and dropped, and its ``load_tlast`` is ignored
   * - ``load_tlast`` before the superblock's last beat (an early end),
       including on the header
     - the superblock ends there. Live units whose LBA pair was not received
       are not moved. The superblock is otherwise treated as complete.
   * - a header while a superblock is still open (a missing end)
     - the open superblock ends as on an early end, and the header starts a
       new superblock
   * - no ``load_tlast`` on the superblock's last beat
     - the superblock ends at that beat as if ``load_tlast`` had been set

A header with ``load_tlast`` 1 that arrives while a superblock is open is
both a missing end and an early end, and adds two.

The last beat of a superblock is known from its bitmap, so an error in one
superblock never shifts the units or base of the next.

Move commands and completions
-----------------------------

For each live unit whose LBA pair was received, the block issues one move
command. ``move_src`` is the unit's physical address in the victim,
``move_dst`` the next destination address, and ``move_tag`` a tag in 0 to 511
that no other move in flight holds. A move is in flight from its transfer on
the move port until its completion is accepted. The order of moves across
lanes follows a round robin and is otherwise free. Within one lane, moves come
in unit order.

The flash back end returns the tag on the completion port when the unit has
been programmed at its destination, within 1,000 cycles of the move's transfer
and in any order. ``cpl_ready`` can be low when the completion queue is full.

A completion is accepted and ignored, and adds one to ``ERR_CPL``, when its
tag is not in flight. That covers a tag that was never issued, a repeated
completion, and a completion in the same cycle as the move transfer of its
own tag (the back end cannot have seen that move yet).

Compare-and-swap
----------------

Each accepted completion turns into one swap request. The block holds eight
swap slots. A request takes the lowest-numbered free slot and carries the
unit's LBA, its source address as the expected map entry and its destination
as the new entry. The map cache answers each request once, with its slot and
``swap_rsp_applied``, within 12 cycles of the request's transfer. The map
cache takes at most one request every two cycles, which bounds the throughput
at 0.5. ``swap_req_ready`` may follow any pattern. A response frees its slot at
the edge where it is taken.

Completions are processed in order of acceptance. A completion whose LBA
matches the LBA of any busy slot waits until that slot's response has been
taken, and every later completion waits behind it. The LBA check and the
choice of slot use the slot states of the same cycle, so a response taken in a
cycle frees its slot for a completion that is checked in that cycle, for the
same LBA or another one. As a result, at most one swap for an LBA is in flight
at the map cache, and swaps for one LBA reach it in the order of their
completions.

A response frees its slot whatever its ``swap_rsp_applied``. A response with
``swap_rsp_applied`` 1 adds one to ``UNITS_RETIRED``, one with 0 (the host
wrote that LBA while the unit was moving) adds one to ``UNITS_DROPPED``. A
response whose slot is free, or whose request has not been transferred before
that edge (including a response taken at the same edge as its request's
transfer), is accepted and ignored, and adds one to ``ERR_RSP``.
``swap_rsp_ready`` is 1 whenever the ``clk`` domain and the lanes are out of
reset (`Resets`_).

Without contention, a completion accepted at edge ``n`` has ``swap_req_valid``
high from edge ``n + 6`` at the latest. Contention means a busy slot with the
same LBA, no free slot, an earlier request still waiting for
``swap_req_ready``, or an earlier completion that is still waiting for any of
these. ``swap_req_valid`` may be low for one cycle after a transfer even when
another completion is ready.

A tag is freed when its staging entry is read for the swap, which happens
before the swap request. A tag can therefore be in use by a new move while the
swap of its previous move is still in flight.

A destination that the block has written holds a live unit whose map entry may
still be changing. Software must not load that unit as live in a victim
superblock before the superblock whose move wrote it is complete
(`Superblock completion`_). Otherwise two moves of one LBA can complete out of
order, the later swap is dropped, and the earlier one points the map at a
location that is about to be erased.

Destination range
-----------------

Software writes ``DST_BASE`` and ``DST_COUNT`` and then commits them. The
``clk`` side copies both at the commit, and each move takes ``DST_NEXT`` as its
destination, after which ``DST_NEXT`` advances by one and ``DST_LEFT`` falls by
one. When ``DST_LEFT`` is 0, moves wait. The allocation that takes the last
destination adds one to ``ERR_RANGE``. A new commit resumes the moves.

A commit during traffic replaces the rest of the current range. If a move
takes a destination in the same cycle as the commit is applied, it takes the
old ``DST_NEXT``, and the next move takes the new ``DST_BASE``. The remainder of
the old range is not used.

A commit is accepted only when ``DST_BASE`` or ``DST_COUNT`` has been written
since the last accepted commit, so that the same range cannot be issued twice
by a repeated commit. The block cannot see whether a new range holds live data:
after a reset of the ``clk`` domain, software must supply addresses that were
not handed out before the reset, for example by reading ``DST_NEXT`` before the
reset or by keeping its own record.

Superblock completion
---------------------

A superblock is complete when its last beat has been received, every move
for it has been issued, and every one of those moves has had its swap
response taken. Only then may software erase the victim. Each lane's
superblocks complete in the order of their headers, and ``SB_DONE_k`` counts
the completed superblocks of lane ``k``. A superblock with no live unit, or
with none received, completes once its last beat has passed through the lane.
``SB_DONE_k`` counts a superblock within 300 cycles once it and every older
superblock of its lane have had their last beat and their last swap response.
Cycles in which a unit waits for ``HOLD``, a destination, a free tag or
``move_ready`` are not counted.

Registers
---------

All registers are 32 bits wide at word addresses. The ``Side`` column gives
the clock domain that holds the register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Side
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - cfg
     - 0x5347_4303
     - block identifier, revision 3 (release 1.0 reads 0x5347_4301, releases
       1.1 and 1.2 read 0x5347_4302)
   * - 0x004
     - ``DST_BASE``
     - RW
     - cfg
     - 0
     - first destination address of the next range
   * - 0x008
     - ``DST_COUNT``
     - RW
     - cfg
     - 0
     - number of destinations in the next range
   * - 0x00C
     - ``COMMIT``
     - WO
     - cfg
     - 0
     - writing 1 to bit 0 commits ``DST_BASE`` and ``DST_COUNT``; reads 0
   * - 0x010
     - ``STATUS``
     - RO
     - cfg
     - see below
     - bit 0 ``COMMIT_PENDING``, bit 1 ``RANGE_WRITTEN``, bit 2
       ``RANGE_EMPTY``, bit 3 ``CLK_IN_RESET``, bit 4 ``HOLDING``
       (release 1.3); bits 31:5 read 0
   * - 0x014
     - ``DST_NEXT``
     - RO
     - clk
     - 0
     - next destination address
   * - 0x018
     - ``DST_LEFT``
     - RO
     - clk
     - 0
     - destinations left in the committed range
   * - 0x01C
     - ``CONTROL``
     - RW
     - cfg
     - 0
     - bit 0 ``HOLD`` (release 1.3); bits 31:1 read 0
   * - 0x020
     - ``MOVES_ISSUED``
     - RO
     - clk
     - 0
     - move commands transferred
   * - 0x024
     - ``UNITS_RETIRED``
     - RO
     - clk
     - 0
     - swap responses with ``swap_rsp_applied`` 1
   * - 0x028
     - ``UNITS_DROPPED``
     - RO
     - clk
     - 0
     - swap responses with ``swap_rsp_applied`` 0
   * - 0x02C
     - ``ERR_BEAT``
     - RO
     - clk
     - 0
     - load beat order errors
   * - 0x030
     - ``ERR_CPL``
     - RO
     - clk
     - 0
     - completions for a tag not in flight
   * - 0x034
     - ``ERR_RSP``
     - RO
     - clk
     - 0
     - responses for a slot not in flight
   * - 0x038
     - ``ERR_RANGE``
     - RO
     - clk
     - 0
     - destination ranges used up
   * - 0x03C
     - ``ERR_FLAGS``
     - RW1C
     - clk
     - 0
     - bit 0 ``BEAT``, bit 1 ``CPL``, bit 2 ``RSP``, bit 3 ``RANGE``; bits
       31:4 read 0
   * - 0x040 + 4k
     - ``SB_DONE_k``
     - RO
     - clk
     - 0
     - completed superblocks of lane ``k``, k = 0 to 3

``STATUS`` bits:

- ``COMMIT_PENDING`` is 1 from an accepted commit until the ``clk`` side has
  applied it.
- ``RANGE_WRITTEN`` is 1 when ``DST_BASE`` or ``DST_COUNT`` has been written
  since the last accepted commit or ``clk_cfg`` reset.
- ``RANGE_EMPTY`` is 1 when ``DST_LEFT`` is 0.
- ``CLK_IN_RESET`` is 1 while the ``clk`` domain is in reset.
- ``HOLDING`` is 1 while ``HOLD`` is 1 and no formed move command is left
  (`Move hold`_).

Counters are 32 bits, wrap, and count every event in the cycle in which it
happens. A value read over AXI4-Lite is the one held at the ``clk`` edge that
precedes the read's ``clk_cfg`` edge by one ``clk`` period.

Error flags
~~~~~~~~~~~

``ERR_FLAGS`` tells software with one read whether any error has been counted
since it last cleared the flags. Each flag belongs to one counter: ``BEAT`` to
``ERR_BEAT``, ``CPL`` to ``ERR_CPL``, ``RSP`` to ``ERR_RSP`` and ``RANGE`` to
``ERR_RANGE``. Every event that the counter counts sets the flag, whatever the
counter's value, a wrap included. The flag rises at the ``clk`` edge after the
one at which its counter counts the event, and stays 1 until software clears
it or ``rst_n`` resets the ``clk`` domain. It is read like the counters.

The edge at which each counter counts:

.. list-table::
   :header-rows: 1

   * - Counter
     - Counted at
     - Most added at one edge
   * - ``ERR_CPL``
     - the edge of the completion's transfer
     - 1
   * - ``ERR_RSP``
     - the edge of the response's transfer
     - 1
   * - ``ERR_BEAT``
     - an edge at least two cycles after the beat's transfer, once the beat
       has left the input stage
     - 2
   * - ``ERR_RANGE``
     - the edge at which the move that takes the last destination is formed,
       at or before its transfer on the move port
     - 1

Software clears flags by writing 1 to their bits with ``axil_wstrb[0]`` set.
A write accepted at the ``clk_cfg`` edge at time *t* (which is also a ``clk``
edge) clears at exactly one edge, the ``clk`` edge at *t* + 1 cycle, and at no
other. The write response can be taken at the ``clk_cfg`` edge at *t* + 2
cycles at the earliest, so the clear has acted
before the response is seen. A read taken at that edge or any later one
returns 0 in each cleared bit unless a new event has set it again. A read
taken at the same ``clk_cfg`` edge as the write returns the flags from before
the clear.

A flag that is set at the same edge as the clear stays 1, so no event is lost
to a clear. An event counted at the ``clk`` edge at *t* or later is therefore
still flagged after the clear, and one counted at *t* - 1 cycle or earlier is
cleared. For ``CPL`` and ``RSP`` that edge is the error's transfer on its
port. A beat order error of a beat transferred at *t* or later always stays
flagged. For other beat and range errors close to a clear, the edge at which
the counter counts decides, and the counter always holds the event. Writing 0 to a bit, or writing with ``axil_wstrb[0]`` at 0, changes
nothing, and bits 31:4 ignore what is written.

Move hold
~~~~~~~~~

Release 1.3 adds ``CONTROL`` at 0x01C. Its bit ``HOLD`` stops the allocation
of destinations, so that software can replace the destination range at a
known point and account for every address of the old one. ``HOLD`` is held on
the ``clk_cfg`` side and reaches the packer as a level. Since ``clk_cfg`` is
``clk`` divided by two with rising edges aligned, the ``clk`` side sees each
value of ``HOLD`` at two ``clk`` edges.

A write with ``axil_wstrb[0]`` set writes bit 0 of ``axil_wdata`` to
``HOLD``. A write with ``axil_wstrb[0]`` at 0 leaves ``HOLD`` as it is, and
bits 31:1 ignore what is written. In the rules below, *t* is the ``clk_cfg`` edge that
accepts the write, which is also a ``clk`` edge.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - write of 1 accepted at *t*
     - a move command can still be formed at the ``clk`` edge at *t*, and
       none is formed from *t* + 1 cycle on. With ``move_ready`` at 1 the
       last command formed before the hold is transferred at *t* + 2 cycles
       at the latest.
   * - write of 0 accepted at *t*
     - the packer can form a command again at *t* + 1 cycle. With
       ``move_ready`` at 1, a unit descriptor waiting, a free tag and a
       destination left, the first command after the hold is transferred at
       *t* + 3 cycles.

A move command is formed when the packer gives a unit descriptor its tag and
destination. Up to four formed commands can wait in the two relays ahead of
the move port when ``HOLD`` is set. They keep their tags and destinations and
are transferred as ``move_ready`` allows, with no bound in cycles.
``HOLDING`` reads 1 when ``HOLD`` is 1 and none of these commands is left,
and it is read like the counters. With ``move_ready`` at 1 and a command
formed at *t*, a ``STATUS`` read taken at *t* or *t* + 2 cycles returns
``HOLDING`` 0, and one taken at *t* + 4 cycles returns 1. From the read that
returns 1 until ``HOLD`` is cleared, ``MOVES_ISSUED`` does not change, and
``DST_NEXT`` and ``DST_LEFT`` change only by a commit.

While ``HOLD`` is 1 the unit descriptor at the output of the descriptor merge
waits at the packer, and every descriptor behind it waits too, including end
markers of other lanes. An end marker that reaches the packer ahead of any
unit descriptor still passes. A superblock whose end marker has not passed
the packer does not complete, even when each of its moves has had its swap
response, so ``SB_DONE_k`` is no test of drain while ``HOLD`` is 1. Once the
descriptor ring of a lane is full, the lane takes no more beats and
``load_tready`` falls, which blocks the stream for every lane.

Completions, swap requests and swap responses go on while ``HOLD`` is 1, and
so does the completion of every superblock whose end marker passed the
packer before the hold.

Software replaces the range without losing an address as follows:

#. Write 1 to ``CONTROL``.
#. Read ``STATUS`` until ``HOLDING`` is 1.
#. Read ``MOVES_ISSUED``, ``UNITS_RETIRED`` and ``UNITS_DROPPED`` until
   ``UNITS_RETIRED`` plus ``UNITS_DROPPED`` equals ``MOVES_ISSUED``, when
   every move has had its swap response.
#. Read ``DST_NEXT`` and ``DST_LEFT``. The ``DST_LEFT`` destinations from
   ``DST_NEXT`` on have not been handed out and can be used again.
#. Write ``DST_BASE`` and ``DST_COUNT``, commit them, and read ``STATUS``
   until ``COMMIT_PENDING`` is 0.
#. Write 0 to ``CONTROL``. The first move after the hold takes the new
   ``DST_BASE``.

Step 3 is needed only when software must know that every move has been
answered, for example before it erases a victim whose ``SB_DONE_k`` has not
yet counted it.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a write of 1 to ``HOLD`` accepted at the ``clk`` edge at which a
       move command is formed
     - the command keeps its destination and is transferred, and no other
       is formed
   * - a commit while ``HOLD`` is 1
     - applied as at any other time. Formed commands keep their
       destinations from the old range, and the first command after the
       hold takes the new ``DST_BASE``.
   * - ``rst_n`` while ``HOLD`` is 1
     - formed commands and waiting descriptors are abandoned with the rest
       of the ``clk`` domain. ``HOLD`` stays 1 and ``HOLDING`` reads 1
       during and after the reset. No command is formed after the release,
       also not after a new commit, until ``HOLD`` is cleared.
   * - ``rst_cfg_n`` while ``HOLD`` is 1
     - ``HOLD`` is cleared (`Resets`_), and the packer goes on with the
       next destination of the range in use

Access rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - read of any register in the map
     - OKAY with its value, except as below
   * - write to ``DST_BASE`` or ``DST_COUNT``
     - OKAY; the bytes that ``axil_wstrb`` selects are written
   * - write to ``ID``, ``STATUS`` or a ``clk`` side register other than
       ``ERR_FLAGS``
     - OKAY, no effect
   * - write to ``ERR_FLAGS``
     - OKAY; each flag whose bit is 1, with ``axil_wstrb[0]`` 1, is cleared
       (`Error flags`_)
   * - read or write of ``CONTROL``, also while ``CLK_IN_RESET`` is 1
       (release 1.3; earlier releases answer SLVERR at 0x01C)
     - OKAY; a write with ``axil_wstrb[0]`` 1 sets ``HOLD`` to bit 0
       (`Move hold`_)
   * - read of a ``clk`` side register, a write of 1 to ``COMMIT``, or a
       write of 1 to any of ``ERR_FLAGS`` bits 3:0 with ``axil_wstrb[0]`` 1,
       while ``CLK_IN_RESET`` is 1
     - SLVERR, no effect, read data 0
   * - any other write to ``ERR_FLAGS`` while ``CLK_IN_RESET`` is 1
     - OKAY, no effect
   * - write of 1 to ``COMMIT`` while ``COMMIT_PENDING`` is 1 or
       ``RANGE_WRITTEN`` is 0
     - SLVERR, no effect
   * - write of 0 to ``COMMIT`` bit 0
     - OKAY, no effect
   * - write to ``COMMIT`` with ``axil_wstrb[0]`` at 0
     - OKAY, no effect
   * - read or write at an offset outside the map
     - SLVERR, no effect, read data 0

An access taken at a ``clk_cfg`` edge sees ``CLK_IN_RESET`` as it was held at
the ``clk`` edge one ``clk`` period before, as a read of a counter does.

The slave takes one write (address and data together) and one read at a time.
A write and a read that are taken at the same ``clk_cfg`` edge are independent,
and the read returns the value from before the write. The response to every
write is valid from the ``clk_cfg`` edge that takes the second of its address
and data. ``axil_awready`` and
``axil_wready`` are high together when no write response is waiting, and
``axil_arready`` is high when no read response is waiting. No AXI4-Lite
channel accepts a transfer while ``clk_cfg`` is in reset.

Resets
------

Both resets may be asserted and released at any time, independently. Each is
synchronized inside the block, so its assertion and release take effect at
the second edge of its own clock after the port changes.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted alone
     - every move and swap in flight is abandoned. Tags, swap slots, lanes,
       superblocks, counters, ``ERR_FLAGS``, ``DST_NEXT`` and ``DST_LEFT``
       are cleared, so the range is empty and moves wait for a new commit.
       Configuration registers keep their values. A clear of ``ERR_FLAGS``
       whose ``clk`` edge falls while the ``clk`` domain is in reset is lost,
       and none acts after the reset. ``load_tready``, ``cpl_ready`` and
       ``swap_rsp_ready`` are 0, and no move or swap request is valid.
       ``HOLD`` keeps its value. A commit that the ``clk`` side has not
       applied when ``rst_n`` takes effect stays pending (``COMMIT_PENDING``
       1) through the reset and is applied after the release, with the values
       written before the commit.
   * - ``rst_n`` released
     - ``load_tready``, ``cpl_ready`` and ``swap_rsp_ready`` rise only once
       the lanes have also left reset, at most 8 cycles after ``rst_n``
       rises at the port. A transfer offered in the first cycle after that
       is taken normally.
   * - ``rst_cfg_n`` asserted alone
     - ``DST_BASE``, ``DST_COUNT``, ``COMMIT_PENDING`` and ``RANGE_WRITTEN``
       return to 0, and no AXI4-Lite channel accepts a transfer. Traffic goes
       on with the committed range. A commit is either applied whole, with the
       values written before it, or not at all; the ``clk`` side never takes a
       mix of old and reset values. ``ERR_FLAGS`` keeps its value. A clear of
       ``ERR_FLAGS`` accepted before the reset takes effect has acted whole;
       one accepted at the edge at which it takes effect gets no response and
       clears nothing. Transfers at that edge are taken on the state before
       it, and every response not yet taken is dropped, so the AXI4-Lite
       master must be reset with ``rst_cfg_n``. ``HOLD`` is cleared at the
       first ``clk_cfg`` edge at which the synchronized reset is asserted,
       which is the third ``clk_cfg`` edge after ``rst_cfg_n`` falls and one
       ``clk_cfg`` cycle after the reset takes effect. The packer can form a
       command from the next ``clk`` edge on. A write of ``CONTROL`` taken at
       the edge at which the reset takes effect gets no response, and its
       value holds until ``HOLD`` is cleared.
   * - ``rst_cfg_n`` released
     - the AXI4-Lite channels accept transfers from the ``clk_cfg`` edge
       after the one at which the release takes effect (the third after
       ``rst_cfg_n`` rises).

The flash back end and the map cache share ``rst_n`` with the block and drop
their own work in flight with it, because the block cannot tell a completion or
response issued before a reset from one issued after it. A completion or
response that arrives after the reset for a tag or slot that is not in flight
is counted as an error and ignored.

Scan
----

In shift mode both clock ports carry the tester clock, ``scan_en`` is 1 and
both resets are held inactive. Each of the ten chains runs from ``scan_in[i]``
to ``scan_out[i]``. Bits 1:0 are the top's chains and bits 2k+3:2k+2 those of
lane ``k``. The reset synchronizers are not on any chain. In functional mode
``scan_en`` is 0 and ``scan_out`` carries no defined value.

Throughput
----------

With a quarter of units live and the map cache answering at 12 cycles, the
block retires at least 0.45 units a cycle (450 per thousand cycles), whether
the source interleaves the lanes or sends one superblock at a time, and
whether the live units are spread evenly or gathered in one part of the
superblock. The bound of 0.5 is set by the map cache's rate
(`Compare-and-swap`_).
