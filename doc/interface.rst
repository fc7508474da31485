.. ==========================================================================
.. interface.rst: ports, fields, ordering and registers of wfu
.. ==========================================================================

=====================================
WFU Interface Specification
=====================================

1. Overview
===========

The warp formation unit (``wfu``) takes two early-depth tested quads a cycle
from the rasterizer, holds quads whose early result may be stale, re-tests them
on the depth unit once their position clears, and packs the quads that pass
into warps of eight lanes for the shader core. A 16-bit configuration ring on
its own clock reaches the block's registers and event counters.

Every core port is sampled and driven on the rising edge of ``clk``. The ring
ports are sampled and driven on the rising edge of ``ring_clk``. The two clocks
are asynchronous to each other.

The values below set sizes that are visible at the ports. ``OPEN_WARPS`` and
``RETEST_CREDITS`` are parameters of ``wfu``, and the bench and the layout use
the values given.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``OPEN_WARPS``
     - 2
     - warps open in the packer at one time, over both slots
   * - ``RETEST_CREDITS``
     - 8
     - depth of the depth unit's re-test queue, and the credit count after reset
   * - ``FLUSH_RESET``
     - 32
     - reset value of the flush interval, in core cycles

2. Ports
========

The ports are listed below with their timing budgets in the ``func`` mode. A
budget is the part of the core period that the neighbour takes outside the
block, counted from the mean clock arrival at the block's registers. The
budgets are the same absolute times at 1.25 ns (releases 1.0 to 1.2) and at
1.111 ns (release 2.0).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - 
     - south-west corner
     - 
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - 
   * - ``rast_valid``
     - in
     - 1
     - ``clk``
     - north, west half
     - 450 ps
   * - ``rast_data``
     - in
     - 320
     - ``clk``
     - north, west half
     - 450 ps
   * - ``rast_ready``
     - out
     - 1
     - ``clk``
     - north
     - 450 ps
   * - ``dep_retire_valid``
     - in
     - 2
     - ``clk``
     - north, east half
     - 500 ps
   * - ``dep_retire_slot``
     - in
     - 2
     - ``clk``
     - north, east half
     - 500 ps
   * - ``dep_retire_position``
     - in
     - 16
     - ``clk``
     - north, east half
     - 500 ps
   * - ``dep_retire_sequence``
     - in
     - 24
     - ``clk``
     - north, east half
     - 500 ps
   * - ``dep_retest_valid``
     - out
     - 1
     - ``clk``
     - north
     - 500 ps
   * - ``dep_retest_data``
     - out
     - 144
     - ``clk``
     - north
     - 500 ps
   * - ``dep_retest_credit``
     - in
     - 1
     - ``clk``
     - north
     - 500 ps
   * - ``dep_result_valid``
     - in
     - 1
     - ``clk``
     - north
     - 500 ps
   * - ``dep_result_tag``
     - in
     - 16
     - ``clk``
     - north
     - 500 ps
   * - ``dep_result_mask``
     - in
     - 4
     - ``clk``
     - north
     - 500 ps
   * - ``dep_result_sequence``
     - in
     - 12
     - ``clk``
     - north
     - 500 ps
   * - ``warp_valid``
     - out
     - 1
     - ``clk``
     - east
     - 450 ps
   * - ``warp_data``
     - out
     - 576
     - ``clk``
     - east
     - 450 ps
   * - ``warp_ready``
     - in
     - 1
     - ``clk``
     - east
     - 450 ps
   * - ``ring_clk``
     - in
     - 1
     - 
     - south, west end
     - 
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south, west end
     - 
   * - ``ring_in``
     - in
     - 16
     - ``ring_clk``
     - south, west end
     - 5 ns
   * - ``ring_out``
     - out
     - 16
     - ``ring_clk``
     - south, west end
     - 5 ns
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - 
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 
   * - ``scan_in``
     - in
     - 17
     - ``clk``, ``ring_clk`` (bit 16)
     - west
     - 5 ns in ``shift``
   * - ``scan_out``
     - out
     - 17
     - ``clk``, ``ring_clk`` (bit 16)
     - west
     - 5 ns in ``shift``

``scan_en`` and ``test_mode`` are held at 0 in functional operation. Bits 0 to
15 of ``scan_in`` and ``scan_out`` are the core chains and bit 16 is the ring
chain. The chains are stitched after synthesis, so the RTL drives ``scan_out``
low.

3. Quad Intake
==============

3.1 Transfer
------------

A beat moves when ``rast_valid`` and ``rast_ready`` are both high at a rising
edge of ``clk``. ``rast_data`` must be stable while ``rast_valid`` is high and
the beat has not moved. ``rast_valid`` may fall before the beat has moved, and
that beat is then not taken. ``rast_ready`` is driven from a register and a
two-entry skid buffer, so the rasterizer may treat it as a registered signal.
Quad 0 of a beat sits in bits 159 to 0 and quad 1 in bits 319 to 160. Quad 0 is
older than quad 1.

3.2 Quad Fields
---------------

Each quad is 160 bits, laid out as below. Bits 127 to 0 form the entry that the
pending buffer stores.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:0
     - ``depth``
     - pixel *i* depth in bits 24 *i* + 23 to 24 *i*
   * - 99:96
     - ``coverage``
     - pixel *i* covered in bit 96 + *i*
   * - 103:100
     - ``x``
     - quad column in the tile
   * - 107:104
     - ``y``
     - quad row in the tile
   * - 127:108
     - ``primitive``
     - primitive index
   * - 131:128
     - ``early_mask``
     - early-depth pass mask, one bit a pixel
   * - 132
     - ``late``
     - late-depth quad (the shader discards or writes depth)
   * - 133
     - ``quad_valid``
     - the quad is present
   * - 134
     - ``slot``
     - tile slot
   * - 135
     - ``tile_end``
     - last quad of its tile
   * - 147:136
     - ``tile``
     - tile index
   * - 159:148
     - ``sequence``
     - sequence number of the quad's early test

The quad position is ``{y, x}`` (8 bits). A position in the block is the pair
of slot and quad position, so there are 512 positions. A quad whose
``quad_valid`` is low is ignored with all its fields. A beat with no valid quad
moves and has no other effect.

3.3 Rules for the Rasterizer and Depth Unit
-------------------------------------------

The block relies on the following.

1. Tiles use the slots in turn. A tile's quads all carry the same slot and tile
   index, and its last quad carries ``tile_end``. A slot's next tile starts only
   after its previous tile's last quad.
2. The sequence numbers of valid quads increase by one in stream order, modulo
   4096.
3. At most 1,024 quads lie between a quad's early test and its arrival on the
   intake.
4. An early quad that passed its early test has its depth written at the early
   test. A late quad writes depth at the depth unit only once it has been shaded,
   and then retires (section 5).

3.4 Decision
------------

Each valid quad is decided once, in stream order, against the counts of its
position (section 7). A decided quad goes to the packer, goes to the pending
buffer, or is dropped. An early quad whose ``early_mask`` shares no pixel with
its ``coverage`` and that is not stale is dropped. A late quad is never dropped.

4. Re-test Port
===============

4.1 Request
-----------

A request is one cycle of ``dep_retest_valid`` high, with ``dep_retest_data``
valid in the same cycle. There is no ready. The block holds a credit count,
which is ``RETEST_CREDITS`` after reset and falls by one in the cycle before
each request. A cycle with ``dep_retest_credit`` high returns one credit. A
credit takes effect in the cycle after the edge that samples it, and is ignored
only when the count is then ``RETEST_CREDITS`` and does not fall in that cycle.
The block never issues a request with no credit. The block also holds at most
32 requests without a result.

The request data is laid out as below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:0
     - ``depth``
     - the stored quad's four depths
   * - 99:96
     - ``coverage``
     - the stored quad's coverage
   * - 107:100
     - ``position``
     - quad position ``{y, x}``
   * - 115:108
     - ``primitive``
     - bits 7 to 0 of the primitive index
   * - 127:116
     - ``tile``
     - tile index of the quad's tile
   * - 143:128
     - ``tag``
     - returned with the result

The tag holds the slot in bit 0, the in-flight table index in bits 5 to 1, and a
10-bit request sequence number in bits 15 to 6. The depth unit must return each
tag once, in any order and after any delay.

4.2 Result
----------

A result is one cycle of ``dep_result_valid`` high, with ``dep_result_tag``,
``dep_result_mask`` and ``dep_result_sequence``. ``dep_result_mask`` is the
re-test's pass mask. ``dep_result_sequence`` is the sequence number of the
first quad that the depth unit early-tested after the re-test's depth write.
A result is accepted if the in-flight entry that its tag names is valid, is
still waiting for its result, and holds the same slot and request sequence
number. Any other result is dropped,
counted and flagged (section 9). A result in the first cycle after the core
reset ends finds every entry invalid and is dropped.

A re-tested quad whose result mask shares no pixel with its coverage is
dropped. Any other re-tested quad goes to the packer with the result mask and
the replayed flag.

5. Retire Port
==============

Each cycle can carry two retires. Retire *i* is valid when
``dep_retire_valid[i]`` is high, and names the slot ``dep_retire_slot[i]``, the
position ``dep_retire_position[8i+7:8i]`` and the sequence number
``dep_retire_sequence[12i+11:12i]``. That sequence number is the one of the
first quad that the depth unit early-tested after the retiring quad's depth
write. The depth unit sends exactly one retire for each late quad that has left
in a warp, after it has left. Retire 0 is applied before retire 1.

A retire lowers the late count at its position and marks every quad at that
position with an earlier sequence number as stale (section 7). A retire at a
position whose late count is zero is dropped, counted and flagged. Retires are
accepted in every cycle outside reset, including the first cycle after the core
reset ends.

6. Warp Port
============

6.1 Transfer
------------

A warp moves when ``warp_valid`` and ``warp_ready`` are both high at a rising
edge of ``clk``. ``warp_valid`` and ``warp_data`` come from registers behind a
two-entry skid buffer on ``warp_ready``. Once ``warp_valid`` is high, it and
``warp_data`` stay unchanged until the warp moves, unless the core reset is
asserted.

6.2 Lane Fields
---------------

Lane *i* of eight sits in bits 72 *i* + 71 to 72 *i* of ``warp_data``. Its fields
are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``lane_valid``
     - the lane holds a quad
   * - 1
     - ``late``
     - the quad's late-depth flag
   * - 2
     - ``replayed``
     - the pass mask comes from a re-test
   * - 6:3
     - ``coverage``
     - the quad's coverage
   * - 10:7
     - ``pass_mask``
     - the result mask for a replayed quad, the coverage for a late quad,
       otherwise the early mask
   * - 18:11
     - ``position``
     - quad position ``{y, x}``
   * - 38:19
     - ``primitive``
     - primitive index
   * - 39
     - ``slot``
     - tile slot
   * - 51:40
     - ``tile``
     - tile index
   * - 71:52
     - reserved
     - driven low

A warp holds one to eight quads in lanes 0 upward, in the order in which they
were placed. Lanes above the last valid lane are all zero.

7. Ordering
===========

7.1 Counts
----------

The block keeps two counts at each position. L (0 to 15) counts late quads
that have gone to the packer and have not retired. P (0 to 7) counts quads held
in the pending buffer, out for re-test, or on their way from the replay side to
the packer. For each position it also keeps a stale bound, which is set from
the sequence number of a retire or of an accepted result with a non-zero mask,
and expires once the intake has decided a quad with that sequence number or a
later one.

7.2 Decision Rules
------------------

1. An early quad is stale if L or P at its position is above zero, or if its
   sequence number is earlier than the position's live stale bound. A stale
   early quad is held and P is incremented. Otherwise it goes to the packer or
   is dropped.
2. A late quad at a position with P above zero is held behind the quads held
   there, and P is incremented. Otherwise L is incremented and the quad goes to
   the packer.
3. Quad 1 of a beat sees the counts after quad 0's decision.
4. A quad that would raise P above 7 or L above 15 waits, as does a quad whose
   bank write lost to a read in the previous cycle, and the first quad of a tile
   in a slot whose P counts are not all zero, that is, which still holds quads
   of its previous tile in the pending buffer, out for re-test or on their way
   from the replay side. Both quads also wait while the packer's input queue
   has room for fewer than two quads, which happens when every open warp is
   in use and the oldest cannot leave because ``warp_ready`` is low.
   Quad 0 commits even when quad 1 waits.
5. Held quads are re-tested or released in their slot's order. A held early quad
   is re-tested when no earlier quad at its position is out for re-test and L
   at its position, counting releases still on their way, is zero. A held late
   quad is released to the packer without a re-test when no earlier quad at its
   position is out for re-test and L, counting releases still on their way, is
   below 15. L is incremented for each release.
6. Results, drops and releases leave the replay side one at a time, in order,
   and only then is P decremented.

The retire's or result's stale bound is rounded up to a multiple of 256 and
kept as its distance, in blocks of 256 sequence numbers, ahead of the block
that the intake has reached. Two bounds that meet on one position keep a
distance no shorter than the later one. A quad can therefore count as stale
for longer than the exact rule needs. Staleness is conservative: a quad that need
not be re-tested may be, but a quad that must be re-tested always is.

7.3 Guarantees
--------------

These hold at the ports, and the bench checks them.

1. Every valid quad that the intake accepts leaves in exactly one warp lane,
   unless it is an early quad whose final pass mask shares no pixel with its
   coverage.
2. Quads of one tile at one position leave in intake order.
3. A quad that leaves without the replayed flag, and is not late, was
   early-tested after every depth write of every earlier quad of its tile at its
   position. That is, each such earlier late quad has retired with a sequence
   number no later than this quad's, and each such earlier re-tested quad has
   had its passing result returned with a sequence number no later than this
   quad's.
4. A re-test request is issued only after every earlier late quad of its tile
   at its position has retired and every earlier re-tested quad there has had
   its result returned.
5. A warp holds quads of one slot and tile index, and at most one quad at each
   position.
6. Once a tile's last quad has been accepted and every quad held before it, in
   either slot, has been released or has had its re-test result returned, all
   its quads leave within 64 cycles while ``warp_ready`` is high.

7.4 Meetings on One Position or Resource
----------------------------------------

The outcome is fixed wherever two requests meet on one position or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two quads of a beat at one position
     - quad 0 is decided first, and quad 1 sees its count change
   * - Intake decision and retire at one position in one cycle
     - the decision sees the counts before the retire, so a quad that meets its
       clearing retire in that cycle is stale
   * - Retire at L zero and a late quad's decision at one position in one
       cycle
     - the retire sees L before the decision's increment, and is dropped,
       counted and flagged
   * - Two retires at one position in one cycle
     - retire 0 is applied first, then retire 1; the stale bound kept is no
       earlier than the later of the two
   * - Replay-side P decrement and intake increment at one position in one cycle
     - both apply, and the intake decision sees P before the decrement
   * - Result and decision at one position in one cycle
     - the result's stale bound is set no later than its P decrement, so the
       decision is stale either way
   * - Bank write and prefetch read on one bank in one cycle
     - the read wins while its slot's prefetch has room; the write waits one
       cycle in a holding register and the intake waits with it
   * - Survivor and direct quads placed in one cycle
     - the direct quads are placed before the survivor
   * - Result in the first cycle after the core reset
     - dropped, counted and flagged, since every entry is invalid
   * - Retire in the first cycle after the core reset
     - dropped, counted and flagged, since L is zero
   * - Credit in the first cycle after the core reset
     - ignored, since the count is already ``RETEST_CREDITS``
   * - Beat in the first cycle after the core reset
     - taken, since ``rast_ready`` is high in that cycle
   * - Ring access in the first cycle after the ring reset
     - served

8. Warps
========

Warps are matched by slot and tile index, so quads of a slot's next tile that
carries the same index may join its previous tile's open warp. A quad is placed
in the oldest matching open warp that is younger than every open warp already
holding its position. If there is none, a new warp is opened, closing the
oldest open warp when ``OPEN_WARPS`` are open. A warp closes when it is full,
when no quad has joined it for the flush interval, or when its tile can take no
more quads. A warp whose tile can take no more quads closes, with every older
open warp, at most four cycles after the last of the tile's quads has been
placed or dropped, and quads placed until then may still join an older open
warp. Closing a warp closes every older open warp, of either tile, so that from
then on a closed warp never waits behind an open one. Warps leave in the order
in which they were opened.

9. Configuration Ring
=====================

9.1 Frames
----------

The ring carries one 16-bit word each ``ring_clk`` cycle. The block forwards
every word from ``ring_in`` to ``ring_out`` one cycle later. A command word has
bit 15 set, and the word after it is its data word. Any other word with bit 15
low is idle and is forwarded unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - ``command``
     - 1 for a command word
   * - 14
     - ``write``
     - 1 for a write, 0 for a read
   * - 13
     - ``done``
     - set by the node that served the command
   * - 12:8
     - ``hops``
     - nodes still to pass before the target
   * - 7:0
     - ``address``
     - register address

A command with ``done`` low and ``hops`` at zero is served by this node, which
sets ``done``. For a write, the data word is written to the register. For a
read, the data word is replaced by the register's value. A command with
``done`` low and ``hops`` above zero is forwarded with ``hops`` lowered by one.
A command with ``done`` set, and its data word, are forwarded unchanged. A read
of an unused address returns zero, and a write to it has no effect.

9.2 Registers
-------------

The registers are listed below. Bits not listed read as zero and ignore
writes, and ``CLEAR`` reads as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``IDENT``
     - R
     - 0x5746
     - block identifier
   * - 0x01
     - ``FLUSH_INTERVAL``
     - RW
     - 0x0020
     - bits 7:0, idle core cycles before an open warp closes; 0 stands
       for 256
   * - 0x02
     - ``STATUS``
     - R
     - 0x0000
     - bit 0 ``snap_valid``, bit 1 ``snap_busy``
   * - 0x03
     - ``SNAP_SELECT``
     - RW
     - 0x0000
     - bits 3:0, counter index of section 9.3; a write starts a snapshot
   * - 0x04
     - ``SNAP_DATA``
     - R
     - 0x0000
     - the counter value of the last snapshot
   * - 0x05
     - ``CLEAR``
     - W
     - 
     - writing bit 0 high clears every counter and error flag

A write to ``SNAP_SELECT`` clears ``snap_valid``, sets ``snap_busy`` and asks the
core domain for the counter. Once the value has crossed, ``SNAP_DATA`` holds it,
``snap_valid`` is set and ``snap_busy`` is cleared. A write to ``SNAP_SELECT``
while ``snap_busy`` is set is ignored. The flush interval and the clear request
cross to the core domain within 16 ``ring_clk`` cycles of the write while the
core is out of reset.

9.3 Event Counters
------------------

The counters sit in the core domain and are listed below by their index in
``SNAP_SELECT``. Each is 16 bits and stops at 0xFFFF.

.. list-table::
   :header-rows: 1

   * - Index
     - Counter
   * - 0
     - valid quads decided by the intake (a quad that waits in the beat
       register counts once it is decided)
   * - 1
     - quads held in the pending buffer
   * - 2
     - re-test requests issued
   * - 3
     - results accepted
   * - 4
     - early quads dropped for no passing pixel, direct or after a re-test
   * - 5
     - warps sent
   * - 6
     - retires dropped (late count at zero)
   * - 7
     - results dropped (no valid entry with that sequence number)
   * - 8
     - error flags: bit 0 a retire was dropped, bit 1 a result was dropped
   * - 9
     - intake stall cycles, in which ``rast_valid`` is high and ``rast_ready``
       is low
   * - 10
     - warp-bus stall cycles, in which ``warp_valid`` is high and
       ``warp_ready`` is low
   * - 11 to 15
     - read as zero

Counters 9 and 10 exist from release 1.2 on. Release 1.1 reads zero at
indices 9 and 10, as at 11 to 15.

Every event, a stall cycle included, is registered once before it counts, so
a counter may change one core cycle after the cycle that it counts. No cycle
of the core reset is counted as a stall. Every counter and both error flags
are cleared by ``CLEAR`` and by the core reset, and a clear wins over an event
that counts in the same core cycle. A snapshot reads counters 9 and 10 in the
same way as counters 0 to 8 (section 9.2).

10. Resets
==========

``rst_n`` is the shader-core partition reset, shared with the rasterizer, the
depth unit and the shader core. ``ring_rst_n`` resets the ring domain alone.
Each reset pin must be low over at least two rising edges of its running
clock. The transfer outputs (and ``ring_out``) fall at once, and the rest of
the domain is reset on those edges. Each reset is released through two flops
on its own clock. The first cycle after the core reset is the cycle in which
``rast_ready`` first rises. The ring takes words again from the third rising
edge of ``ring_clk`` after ``ring_rst_n`` rises, and that edge is the first
cycle after the ring reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` asserted
     - ``rast_ready``, ``warp_valid`` and ``dep_retest_valid`` fall at once, so
       no transfer completes on the edge at which reset is asserted; every quad
       held or in flight is discarded, the counts, stale bounds, in-flight
       table and counters clear, and the credit count returns to
       ``RETEST_CREDITS``; a snapshot under way reads either the counter's
       value before the reset or the cleared counter
   * - ``rst_n`` released
     - the block leaves reset in the cycle in which ``rast_ready`` first
       rises, two or three cycles after ``rst_n``; from that cycle on every
       core port takes transfers; a pending snapshot completes and the core
       copy of the flush interval is refreshed
   * - ``ring_rst_n`` asserted
     - ``ring_out`` is driven to zero and ``ring_in`` is ignored; the ring
       registers return to their reset values; the core domain is not
       affected, except that its flush interval is refreshed from the reset
       value once the ring leaves reset; a ``CLEAR`` written less than 16
       ``ring_clk`` cycles before may be lost
   * - ``ring_rst_n`` released
     - the ring is served from the first cycle after the ring reset
