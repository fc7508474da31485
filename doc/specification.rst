.. ==========================================================================
.. specification.rst: design, floorplan and clocking of wfu
.. ==========================================================================

=======================
WFU Block Specification
=======================

1. Design
=========

The warp formation unit (``wfu``) sits beside each shader core of the GPU. It
takes two early-depth tested quads a cycle from the rasterizer, holds every
quad whose early result may be stale because an earlier quad at the same
position has not yet written its depth, re-tests the held quads on the depth
unit once their position clears, and packs the quads that pass into warps of
eight for the shader core. A 16-bit configuration ring on its own clock reaches
the block's registers and event counters.

The block is one flat level on ASAP7 with eight single-port SRAM macros
(``fakeram_256x64``) and about 90,000 standard cells. The plan assumed about
50,000 cells, but the scoreboard alone takes about 45,000 (section 9.1). The
core clock ``clk`` runs at 0.8 GHz in releases 1.0 to 1.2 and at 900 MHz in
releases 2.0 and 2.1 (section 14). Release 2.1 adds spare cells for
metal-only ECOs (section 15). The ring clock ``ring_clk`` runs at 100 MHz,
asynchronous to it. The ports, fields, registers and the rules seen at the
ports are given in the WFU Interface Specification. This document describes the
design behind them and its physical plan.

A beat of two quads enters through a two-entry skid buffer, whose output
register is the beat register of the intake. In the next cycle the intake
decides both quads against the per-position counts of the scoreboard. A quad
then goes directly to the warp packer, is held in its tile slot's FIFO in the
pending buffer, or is dropped. The replay unit watches the head of each slot's
FIFO. Once a head's position has cleared, an early quad is sent to the depth
unit for a re-test and a late quad is released without one. Survivors of a
re-test, dropped results and released late quads pass one in-order stage on
their way back to the packer. The packer places up to three quads a cycle (two
direct quads and one from the replay side) into open warps and sends one warp a
beat to the shader core through a second two-entry skid buffer. Retires from
the depth unit lower the late counts and mark quads in transit as stale.

The sizing parameter ``OPEN_WARPS`` is 2 (WFU Interface Specification,
section 1). Values from 2 to 4 are allowed, and the plan takes the one whose
synthesized cell count lies nearest 50,000. The trial synthesis (run 01) gave
the counts below, eight macros included.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``OPEN_WARPS``
     - Cells
     - Synthesis slack estimate
   * - 2
     - 90,351
     - met, +7 ps
   * - 3
     - 93,587
     - missed by 204 ps
   * - 4
     - 95,851
     - missed by 173 ps

No value comes near 50,000, because the 512 positions of the scoreboard with
their update logic take about 45,000 cells, so the smallest count decides.
The latest synthesis of the RTL gives 90,901 cells at ``OPEN_WARPS`` = 2.

2. Units
========

Each unit is one module in one file. The units and their main state are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Unit
     - Function
     - Main state
   * - ``intake``
     - rasterizer skid buffer, beat register, quad decode, intake decision and
       stalls, slot table, block of the last decided sequence number
     - two 320-bit skid entries (the second is the beat register), per slot
       the tile index, a tile-open flag and a held-quad count
   * - ``scoreboard``
     - L, P and stale bound of every position, retire registers, count update
       with forwarding, bound distance update
     - 512 x 10 bits
   * - ``pending_buffer``
     - per-slot FIFO over four banks, write buffer per bank, bank
       arbitration, three-entry prefetch per slot, late flag per entry
     - eight macros (131,072 bits), 4 x 128-bit write buffers,
       6 x 128-bit prefetch, 1,024 late flags
   * - ``replay``
     - head eligibility, credits, tags and in-flight table, result check,
       release of late heads, replay-side stage
     - 32-entry in-flight table with a returned flag and mask per entry,
       credit count, request sequence counter, two-entry stage queue and
       the count update register behind it
   * - ``warp_packer``
     - direct queue, tile match, lane placement, closing, flush timers,
       emission in opening order, warp skid buffer
     - four-entry direct queue, ``OPEN_WARPS`` + 1 warp registers (eight
       52-bit lanes, tile index, slot, count, idle timer), two 416-bit skid
       entries (the reserved lane bits are not stored)
   * - ``ring_node``
     - ring frames and the registers of WFU Interface Specification,
       section 9.2
     - ring-domain registers
   * - ``event_counters``
     - eight saturating counters and two sticky error flags, and from
       release 1.2 two stall counters (section 13.1)
     - 8 x 16 + 2 bits, 10 x 16 + 2 bits from release 1.2, core domain
   * - ``ring_sync``
     - configuration and snapshot handshakes between the clock domains
     - handshake flops and held data on both sides
   * - ``skid_buffer``
     - two-entry skid buffer of the rasterizer and warp ports
     - two entries
   * - ``wfu``
     - top level, wiring, test enable, output gating with the reset pin
     -

``wfu_pkg`` holds the shared types and constants. Four wrappers hold every
instance of a kit cell that the RTL names.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Wrapper
     - Function
   * - ``sram_256x64``
     - the only place where ``fakeram_256x64`` is instantiated. Read data is
       valid in the cycle after a read (chip enable high, write enable low) and
       holds while chip enable is low.
   * - ``clock_gate``
     - the kit's clock gate ``ICGx1_ASAP7_75t_SL``, with its enable ORed with
       the inverted synchronous reset (tied off for the held words of
       section 5) and its test enable driven by ``scan_en | test_mode``
   * - ``sync_cell``
     - two flops with synchronous reset to 0, the only entry point of a
       single-bit signal from the other clock domain
   * - ``reset_sync``
     - two plain flops that release the reset on the domain's clock. The
       output is the AND of both stages and the pin, so it falls with the pin
       and rises on the second edge that samples the pin high. The domain's
       flops are reset only on edges at which the output is low, so the pin
       must be low over at least two rising edges of the running clock
       (section 6). In ``test_mode`` the output is the pin.

3. Pending-Quad Buffer and Memory Release
=========================================

3.1 Macro List
--------------

The memory release withdraws ``fakeram_256x128``, on which the pending buffer
was first planned. A build step lists the kit's SRAM and register-file macro
views (the ``fakeram`` and ``fakeregfile`` shapes), removes
``fakeram_256x128`` and nothing else, and writes the derived macro list into
the build folder. The flow reads macro views only from that list, and the list
is handed off with the block. No netlist or layout of the block may contain the
withdrawn macro.

3.2 Banking
-----------

The buffer holds 512 quads of 128 bits for each of the two tile slots, which is
2 x 512 x 128 = 131,072 bits, as before the change. It is split into four
banks of 256 entries x 128 bits (slot 0 even, slot 0 odd, slot 1 even,
slot 1 odd). Each bank is a pair of ``fakeram_256x64`` macros holding bits 63
to 0 and 127 to 64 of the entry, with shared address, chip enable and write
enable. That makes eight macros, within the limit of ten, and keeps the
one-cycle read.

Each slot's FIFO has 512 entries. Entry *n* lies in the slot's even bank for
even *n* and in its odd bank for odd *n*, at address *n* / 2. Two quads held in
one beat for one slot therefore land in different banks and are written in the
same cycle. Each held quad passes a one-entry write buffer of its bank on its
way to the macro. The prefetch reads one entry a cycle for each slot, in FIFO
order, into a three-entry prefetch register, whose first entry is the slot's
head. Three entries cover the three cycles from a pop to the arrival of the
next entry, so that one slot alone can issue a re-test every cycle.

A bank write and a prefetch read can meet on one bank. The read wins whenever
its slot's prefetch has room. The losing write stays in its write buffer for
the next cycle, and a quad that needs that buffer waits in the beat register.
Writes cannot starve, because the prefetch stops reading once it is full.

3.3 Other Shapes
----------------

The four banks are needed because one cycle can bring two writes into one slot
and a prefetch read in each slot, and each macro has a single port. Each bank
must deliver a whole 128-bit entry in one read, so it needs ceil(128 / *w*)
macros side by side for a shape *w* bits wide, and ceil(256 / *d*) of them
stacked for a shape *d* words deep. Any shape narrower than 64 bits thus needs
at least three macros a bank, which is twelve or more in all. A 64-bit shape
needs 256 words to stay at two macros a bank. The remaining shapes of 64 bits
or less in the kit's list are compared below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Shape
     - Across
     - Stacked
     - Per bank
     - Total
   * - ``fakeram_256x64``
     - 2
     - 1
     - 2
     - 8
   * - ``fakeram7_128x64``, ``fakeregfile_128x64``
     - 2
     - 2
     - 4
     - 16
   * - ``fakeregfile_64x64``
     - 2
     - 4
     - 8
     - 32
   * - ``fakeram_32x46``, ``fakeregfile_32x46``
     - 3
     - 8
     - 24
     - 96
   * - ``fakeram7_2048x39``
     - 4
     - 1
     - 4
     - 16
   * - ``fakeram7_256x34``, ``fakeram7_256x32``
     - 4
     - 1
     - 4
     - 16
   * - ``fakeram7_64x28``
     - 5
     - 4
     - 20
     - 80
   * - ``fakeram7_64x25``, ``fakeram_64x22``
     - 6
     - 4
     - 24
     - 96
   * - ``fakeram7_64x21``, ``fakeram_64x20``
     - 7
     - 4
     - 28
     - 112
   * - ``fakeram_512x8``
     - 16
     - 1
     - 16
     - 64

Only ``fakeram_256x64`` fits in ten macros. The deep ``fakeram7_2048x39``
would hold the capacity in four macros, but only as one bank with one access a
cycle.

3.4 Macro View
--------------

The kit gives the macro a typical Liberty view only, so sign-off derates it by
10% and every figure that rests on it is an estimate. The view gives 218 ps
from clock to read data and 50 ps of setup and of hold on every input, at every
corner. The macro measures 16.72 x 42.00 um (702.24 um2). All its signal pins
lie on its west edge on M4, and its obstructions cover M1 to M4, so M5 to M7
route over it.

4. Ordering
===========

4.1 Counts and Stale Bounds
---------------------------

A position is a tile slot with an 8-bit quad position ``{y, x}``, so there are
512. The scoreboard keeps the fields below for each position, in flops.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Field
     - Bits
     - Meaning
   * - L
     - 4
     - late quads sent to the packer, directly or by release, that have not
       retired (0 to 15)
   * - P
     - 3
     - quads held in the FIFO, out for re-test, or on their way from the replay
       side (0 to 7)
   * - bound
     - 3
     - distance of the stale bound ahead of the intake's block, in blocks of
       256 sequence numbers (0 when the bound has expired)

The bound is kept per position, rather than in a short window of recent
retires, because a few late quads would fill such a window and its overflow
bound would then mark every early quad stale. It is set by every applied
retire, with the retire's sequence number, and by every accepted result whose
mask is not zero, with ``dep_result_sequence``.

The setting sequence number *s* is first rounded up to a block,
*b* = ceil(*s* / 256) mod 16. The intake keeps its current block *e*, bits
11:8 of the sequence number of the last decided quad. The stored field is the
distance *d* = (*b* - *e*) mod 16 when that lies from 0 to 7, and 0 otherwise,
so a bound that the intake has reached or passed is written as expired. Every
distance above 0 falls by one when *e* steps to the next block. A new distance
is combined with the stored one, and with any other bound written at that
position in the same cycle, by bitwise OR. The OR of two distances is never
below the larger of them, so the kept bound is never earlier than the later
bound, and the only cost is some extra staleness.

An early quad in block *c* is stale by the bound when *d* is above 0 and the
bound's block *e* + *d* lies ahead of *c*, that is, when
(*d* - (*c* - *e*)) mod 16 lies from 1 to 7. This is the rule that the quad's
sequence number is earlier than *b* x 256. The rounding makes a quad stale for
up to 255 sequence numbers longer than the exact rule needs, and the OR can
add more. A quad that need not be re-tested may therefore be re-tested, but a
quad that must be re-tested always is.

At most 1,024 quads lie between the early test and the intake, so a bound in
force lies at most six blocks ahead of *e* and three bits hold every live
distance. A bound that lies nine or more blocks behind *e* is taken for a
future one. Only a retire that is very late can give such a bound, and its
quads are then re-tested without need until the distance has fallen to 0,
which costs time but never order.

4.2 Intake Decision
-------------------

Each valid quad is decided once, in stream order, in the cycle after it reaches
the beat register. Quad 0 is decided first, and quad 1 sees the counts after
quad 0's decision. Both see every update of earlier cycles. Retires and the
replay-side decrement of the same cycle are not seen, as WFU Interface
Specification, section 7.4 states.

1. An early quad is stale if L or P at its position is above zero, or if it is
   stale by the bound. A stale early quad is written to its slot's FIFO and P
   is incremented.
2. An early quad that is not stale goes to the packer, or is dropped if its
   early mask and coverage share no pixel.
3. A late quad at a position with P above zero is written to the FIFO behind
   the quads held there, with its late flag set, and P is incremented.
   Otherwise L is incremented and the quad goes to the packer.

A quad waits in the beat register in the following cases. Quad 0 commits even
when quad 1 waits, and the beat is then held with quad 0 consumed.

- Its P would rise above 7, or its L above 15.
- Its slot's FIFO is full.
- The write buffer of its bank holds a write that lost to a prefetch read.
- The packer's direct queue has room for fewer than two quads. The room flag
  is registered, so this wait holds held quads as well as direct ones.
- It is the first quad of a new tile in a slot that still holds quads of the
  previous tile (section 4.7).

Each of these waits is ended by retires, results, re-tests, releases, a bank
write or warp emission. None of them waits for a quad behind the intake.

4.3 Held Quads and Head Eligibility
-----------------------------------

Held quads leave each slot's FIFO in order. The head is eligible under the
conditions below, where the L of its position also counts the late quads of its
slot that have been released and whose L increment has not yet been made.

- An early head is eligible when no earlier quad at its position is out for
  re-test or waiting in the in-flight table, and L at its position is zero.
- A late head is eligible when no earlier quad at its position is out for
  re-test or waiting in the in-flight table, and L at its position is below 15.

Releases on their way must be counted for both kinds of head. An early head
that follows a released late quad at the same position would otherwise be
re-tested before the late quad has written its depth. A late head released at
L = 15 would wrap the 4-bit count after sixteen releases at one position and
let an early quad pass unretired late quads.

The replay unit acts on at most one head a cycle, alternating between the
slots when both heads are ready. An eligible early head is ready when a credit
and a table entry are free, and is issued as a re-test. An eligible late head
is ready when the replay-side stage has room, and is released without a
re-test.

4.4 Re-tests and Results
------------------------

A re-test request carries the stored entry with the slot's 12-bit tile index in
bits 127:116 in place of primitive bits 19:8 (WFU Interface Specification,
section 4.1), so that the depth unit tests the quad against its own tile's
depths. The in-flight table entry keeps the full primitive index, the coverage
and the position for the survivor, together with the slot and the 10-bit
request sequence number. The FIFO entry is freed when the request is issued.

A result is accepted when its table entry is valid, has not yet returned and
holds the same slot and request sequence number. The entry then records the
mask, is marked as returned, and stays valid until the replay-side stage takes
it. An accepted result with a non-zero mask writes the stale bound of its
position in the next cycle. Any other result is dropped, counted and flagged.
A lost result is not recovered except by reset, because the depth unit is
required never to lose one.

4.5 Replay-Side Stage
---------------------

Every quad that leaves the replay side passes one in-order stage, a two-entry
queue that takes at most one quad a cycle: a survivor, a dropped result (whose
mask shares no pixel with the coverage) or a released late quad. A release
enters ahead of a returned result, because a returned result can wait in its
table entry and a released head has left its FIFO. Returned results enter one
a cycle when no release does.

The quad at the front of the queue leaves once the packer has placed it, or at
once when it is a drop. Its position is then loaded into a count update
register, and in the following cycle the scoreboard makes the only P decrement
of that cycle from this register, and for a released late quad also the L
increment. The scoreboard merges the update with the intake's increments. P
therefore falls one cycle after the quad has its place in warp order, so no
later direct quad at that position can overtake it. The delay only makes the
counts conservative. The bound of a passing result is set before this
decrement, and the head eligibility of section 4.3 counts a release that waits
in the register.

Survivors go to the packer with the result mask and the replayed flag. Late
quads, direct or released, carry their coverage as ``pass_mask``, because the
stored entry holds no early mask. Survivors and releases take the tile index
from their slot's entry in the slot table, which cannot change while the quad
is counted in P.

4.6 Warps
---------

Every quad carries its tile index into the packer, and each open warp stores
the tile index and slot of its quads. A warp holds quads of one slot and tile
index and never two quads at one position. The packer places the direct quads
of a cycle before the replay-side quad.

1. A quad is placed in the oldest open warp of its slot and tile index that is
   younger than every such open warp already holding its position.
2. If there is none, a new warp is opened. When ``OPEN_WARPS`` warps are
   open, the oldest open warp is closed first.
3. A warp closes when it is full, when no quad has joined it for the flush
   interval, or when its tile can take no more quads (its tile has ended and
   its slot holds no quad of it, as in section 4.7).
4. Closing a warp closes every older open warp, of either tile. Warps leave
   in age order, so an older open warp of the other tile would otherwise hold
   a closed warp back until its flush interval ran out.
5. Warps leave in the order in which they were opened, at most one a cycle.

The packer keeps ``OPEN_WARPS`` + 1 warp registers. At most ``OPEN_WARPS`` of
them are open. The extra register lets a warp that was closed to make room
wait for the output while the new warp opens in the same cycle. Direct quads
reach the packer through a four-entry queue, from which at most two are placed
a cycle.

The flush interval is the ``FLUSH_INTERVAL`` register of WFU Interface
Specification, section 9.2, and a value of 0 stands for 256 cycles. The timer
is never turned off, because a late quad could then stay in an open warp that
never fills while a held quad at its position waits for that quad's retire
(section 12.2).

4.7 Slot Reuse by Tile
----------------------

The slot table keeps for each slot the tile index, a tile-open flag (cleared
by the quad with ``tile_end``) and a held-quad count. The count covers the
slot's quads in the FIFO, in the in-flight table and in the replay-side stage,
and it is zero exactly when all P counts of the slot are zero.

The first quad of a slot's next tile waits until the held-quad count is zero.
It then writes its tile index into the slot table and sets the flag. It does
not wait for the previous tile's warps to leave, and L need not be zero. Late
quads of the previous tile still count at their positions, and their bounds
stay in force, so early quads of the new tile there are re-tested, which is
conservative. Warps are matched by slot and tile index, so quads of the new
tile join an open warp of the previous one when both tiles carry the same
index, which rule 1 of WFU Interface Specification, section 3.3, allows. A warp
still holds at most one quad at each position. The previous tile's warps close
by rule 3 of section 4.6.

4.8 Dropped Retires and Results
-------------------------------

A retire at a position whose L is zero changes no count or bound. It is counted
in event counter 6 and sets error flag bit 0. A result that is not accepted is
counted in event counter 7 and sets error flag bit 1. The counters are listed
in WFU Interface Specification, section 9.3.

5. Configuration Ring and Counters
==================================

The ring frames and registers are specified in WFU Interface Specification,
section 9. ``ring_node`` serves them on ``ring_clk``, and ``event_counters``
counts in the core domain, so that a burst of events is never lost to a slow
crossing. Two handshakes in ``ring_sync`` carry everything between the domains.
Each request and acknowledge crosses through a ``sync_cell``, and each data
word crosses as held data, which is stable for at least two cycles of the
receiving clock before it is sampled and until the receiving side has taken
it. A held word loads only when its handshake loads it. It has no reset, and
its clock gate does not open on reset, so that no reset changes it while the
other side samples it. The core side's request synchronizers and acknowledges
reset with the ring reset, brought to ``clk`` by a ``reset_sync`` of their own,
and not with the core reset. A core reset therefore never lowers an
acknowledge that the ring side may still be sampling, and never serves again
a request that the core has already acknowledged.

The configuration handshake is a continuous four-phase handshake from the ring
side. The ring side copies the flush interval and the clear request into its
held register and raises its request, and the core side copies both when the
synchronized request arrives, raises its acknowledge, and pulses ``clear`` for
one core cycle when the clear request was set. The ring side then drops the
clear request (``cfg_clear_taken``) and its request, and raises a new request
once the acknowledge has fallen. One handshake takes four to six ``ring_clk``
cycles, so a written value reaches the core within eight, inside the 16 that
the interface allows.

The snapshot handshake is a four-phase handshake started by a write to
``SNAP_SELECT``. The ring side holds the counter index and raises its request.
The core side reads the counter at that index, holds the value, and raises its
acknowledge. The ring side then copies the value into ``SNAP_DATA``, sets
``snap_valid``, clears ``snap_busy`` and drops its request, and the core side
drops its acknowledge in turn.

Paths of held data between the domains carry a maximum delay of one core
period, so that the data settles before the synchronized request samples it.
The two clocks are otherwise timed as asynchronous groups.

6. Resets
=========

Each clock domain has its own reset pin, released through ``reset_sync`` on its
own clock. Each pin must be low over at least two rising edges of its running
clock. The three transfer outputs and ``ring_out`` fall at once with the pin,
and every other flop resets synchronously on those edges, so that every flop
can be a scan flop (no ASAP7 scan flop has an asynchronous reset). Every clock
gate but those of the two held words ORs its domain's synchronized reset into
its enable, so that the reset reaches the flops behind it. The effects seen at
the ports are listed in WFU Interface Specification, section 10. The table
below gives what each reset does inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect inside the block
   * - ``rst_n`` alone
     - ``rast_ready``, ``warp_valid`` and ``dep_retest_valid`` are ANDed after
       their flops with the synchronized reset, which falls with the pin, so
       they fall at once and no transfer completes on the asserting edge.
       From the next edge the intake, scoreboard, pending buffer pointers,
       replay unit, packer, event counters and the core half of ``ring_sync``
       are cleared, but for the request synchronizers, the acknowledges and
       the held words. The credit count returns to ``RETEST_CREDITS`` and
       the core copy of the flush interval to its reset value. The macro contents
       are not cleared, since no entry is read before it is written. The ring
       domain keeps running. A handshake that the core has acknowledged
       completes with its held word. One that it has not waits with its
       request raised and completes once the core leaves reset, which
       refreshes the flush interval and serves a pending snapshot from the
       cleared counters.
   * - ``ring_rst_n`` alone
     - ``ring_node`` and the ring half of ``ring_sync`` return to their reset
       values, ``ring_out`` is driven to zero and ``ring_in`` is ignored. The
       core domain keeps running with its copy of the flush interval and its
       counters. Once the ring leaves reset, the configuration handshake
       restarts after the core's acknowledge has fallen and carries the reset
       value of the flush interval. A snapshot under way is abandoned. The
       request synchronizers and acknowledges of the core side reset with the
       ring, through their own ``reset_sync`` on ``clk``, and both handshakes
       start afresh.

No port takes a transfer while the logic behind it is in reset. The retire,
result and credit registers are held in reset with the rest of the core, and
all core ports open together in the cycle in which ``rast_ready`` first rises.

7. Pipeline, Throughput and Latency
===================================

The intake decision, including every scoreboard read, the forwarding between
the two quads, the stall decision and the count updates, completes in one
cycle after the beat register. Direct quads are then written into the
packer's direct queue, and held quads into their bank's write buffer. Retires
are registered at the port and applied in the following cycle.

When nothing is blocked, the block accepts one beat (two quads) every cycle,
and they leave in warps, also when tiles are small. The packer places up to
three quads a cycle and emits at most one warp a cycle. Replay issues one
re-test a cycle while heads are eligible and credits last, and one quad a cycle
passes the replay-side stage.

The replay latency is counted from the clearing retire at the port to the
re-test request at the port. It is measured on isolated clears, where the head
is already at the front of its FIFO and in the prefetch register, a credit and
a table entry are free and no other head is waiting. The path takes three
cycles. In the first, the retire is held in its register and L is updated. In
the second, the head is found eligible and issued. In the third, the request
is at the port. Time spent queued behind other eligible heads is printed
separately as ``FIGURE replay_queue_cycles`` and is not part of the latency.

The testbench prints the three figures below, which the sign-off limits name.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Figure
     - Definition
     - Goal
   * - ``FIGURE direct_quads_per_cycle``
     - quads accepted per cycle over at least 2,000 cycles, with a beat offered
       every cycle, no stale quad, tiles of mixed sizes down to three quads
       that alternate between the slots, late quads at positions other than
       those of the early quads, and ``warp_ready`` high. Each quad must then
       leave in a warp.
     - at least 2.0
   * - ``FIGURE replay_quads_per_cycle``
     - re-test requests per cycle over at least 1,000 cycles with eligible
       heads, credits returned at once and ``warp_ready`` high
     - at least 1.0
   * - ``FIGURE replay_latency_cycles``
     - the longest replay latency over the isolated clears of the run
     - at most 5

8. Clocks, Modes and Scan
=========================

The clocks are listed below. Uncertainty is 30 ps for setup and 10 ps for hold
on both clocks in both modes. Setup is signed off at SS (0.63 V, 100 C), and
hold at SS and FF, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Domain
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - all quad logic, the event counters and the macros
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node and the ring half of ``ring_sync``

The modes are set by two static pins, as shown below.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift, both clocks at 10 ns

The test enable of every clock gate is ``scan_en | test_mode``, so every gate
is open in ``shift``. In ``test_mode`` each ``reset_sync`` passes its pin
through, so that the resets are controlled directly.

Scan is inserted after synthesis by the project's own database scripts. The
flops are swapped for their ``SDFH`` scan flops after the floorplan and
stitched by location after the first global placement, into 16 core chains on
``scan_in`` and ``scan_out`` bits 0 to 15 and one ring chain on bit 16. The
chains of one domain are balanced in length. The flops inside ``sync_cell``
and ``reset_sync`` stay plain and lie outside every chain, and ``scan_en``
gets a buffer tree. Every chain ends on a flop that loads a value in reset,
so that each ``scan_out`` bit is known once the core and ring resets have
been applied. The prefetch entry data has no reset, so the stitching moves
the last flop of the order that has one to the end of the chain.

Once the clock trees are built, the chains are stitched again from whole
leaves of the trees, because a link between two leaves sees the skew and
derate of both branches and needs hold padding at the fast corner. The core
leaves are taken from south to north by the mean height of their flops and
cut into 16 chains of equal length, so that only a cut splits a leaf. Each
chain visits its leaves east along the lower half of its band and west along
the upper half, with leaves under one parent net kept together, and each
leaf's flops are taken nearest first. The ring chain is ordered in the same
way. In the 1.1 layout, 12,342 of the 12,792 links join flops on one leaf
(run 13).

LVT is the main threshold voltage, for the flops and most of the logic. SLVT is
used for the clock network and on critical paths, the scoreboard update first,
for at most 35% of the cells. RVT is used for leakage recovery.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle 1.6 times as wide as it is tall, sized at 52%
utilization from the macro area and the cell area of the synthesized netlist.
Every flop counts as its scan flop (``SDFHx1``, 0.365 um2, against 0.292 um2
for ``DFFHQNx1``), the tap cells are included, and the height is rounded to
whole pairs of rows. The plan's first estimate of about 7,200 um2 of cells
gave a core of 199 x 124 um. The real netlist has almost twice that cell area,
because the scoreboard alone takes about 45,000 cells. The outline below is
the one fixed at RTL freeze, from the synthesized netlist of 88,347 cells
(runs/06), and the flow's floorplan stage computes it the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - macro area
     - 8 x 702.24 = 5,617.92 um2
   * - cells with scan flops
     - 11,278.1 um2, and 12,821 flops at 0.073 um2 more each, 12,212.4 um2
   * - taps
     - 111.0 um2 estimated
   * - core area at 52%
     - (5,617.92 + 12,212.4 + 111.0) / 0.52 = 34,503 um2
   * - height
     - sqrt(34,503 / 1.6) = 146.8 um, 146.88 um in 544 rows
   * - width
     - 1.6 x 146.88 = 235.008 um in 4,352 sites
   * - core
     - 235.008 x 146.880 um = 34,518 um2, 51.98% used
   * - die
     - core and a margin of 2.16 um on each side, 239.328 x 151.200 um =
       36,186 um2

9.2 Macro Row
-------------

The macros stand in one row along the south edge, slot 0 in the west and
slot 1 in the east, in the order slot 0 even, slot 0 odd, slot 1 even, slot 1
odd. The two macros of a bank form a mirrored pair (MY, then R0) whose pin
edges face a shared channel of 6 um. The backs of neighbouring pairs are 1 um
apart, and a halo of about 1 um surrounds each macro. About 25 um at the west
end of the row is kept free for the clock entry, the reset synchronizers, the
ring node and the ring pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - row length
     - 25 + 8 x 16.72 + 4 x 6 + 3 x 1 = 185.76 um
   * - margin to a 235.008 um core
     - 235.008 - 185.76 = 49.25 um
   * - channel tracks
     - 6 / 0.036 = 166 on M3, 6 / 0.048 = 125 on M5, 6 / 0.064 = 93 on M7
       less 11 under an M7 supply strap, 373 in all
   * - channel load
     - 2 x 139 = 278 signal pins, 75% of the tracks

Slot 0 starts behind the free corner and slot 1 stands against the east edge
of the core, so each slot keeps to its own half and the spare width of about
50 um lies between the slots, where it holds full rows. The channels carry a
hard placement blockage up to the first row above the halo, because rows that
short get no tap cells. If a later outline left the core less than 5 um wider
than the row, the free corner would shrink to 10 um and the ring node and
synchronizers would move above the row.

9.3 Logic Placement
-------------------

The logic band above the macro row follows the data flow. The intake sits
under the rasterizer pins in the north-west, the scoreboard in the north
centre, and the replay unit with its in-flight table beside the depth-unit pins
in the north-east centre. The pending buffer's control and prefetch registers
sit above the channels, and the packer with its output flops lies along the
east edge.

9.4 Pins
--------

The pins are placed by edge as listed below. Pins are spread evenly over their
span, in the order given, taking the layers in turn, and the east-edge order is
a hand-off item for the shader-core owner. Spans are for the die of
section 9.1 and keep 3 um clear of each corner.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 16 20

   * - Edge
     - Ports
     - Pins
     - Span
     - Layers
   * - north
     - ``rast_`` ports, west half
     - 322
     - 116 um
     - M5, M7
   * - north
     - ``dep_`` ports, east half, re-test and result next to the middle
     - 223
     - 116 um
     - M5, M7
   * - east
     - ``warp_valid``, ``warp_ready``, then the lanes in order from south to
       north, above the macro row
     - 578
     - 103 um
     - M4, M6
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``, in the free
       corner
     - 34
     - 22 um
     - M5, M7
   * - south-west corner
     - ``clk``
     - 1
     - corner
     - M7
   * - west
     - ``rst_n`` and the ring chain at the south end, then the core chains
       with ``scan_en`` and ``test_mode`` in the middle
     - 37
     - whole edge
     - M4, M6

Every switching port has its own buffer next to its pin, added in detailed
placement, so that the neighbour sees one known load. On the east edge,
289 pins a layer over 103 um are about 0.36 um apart, so the pins of one layer
are several tracks apart. On the north edge, 161 pins a layer over 116 um are
about 0.72 um apart.

10. Clock Tree and Power Grid
=============================

10.1 Clock Tree
---------------

The core clock enters on M7 at the south-west corner, and the tree builder
builds the whole core tree from that pin with a skew bound. Clock buffers and
clock gates are SLVT, and clock wires are estimated with the resistance of M5.
The root nets, those whose registers spread over more than 50 um, are routed
on M6 and M7 at double width and spacing. The plan's placed trunk ending in an
H-tree was built and dropped (run 03), because the branches behind the clock
gates then arrived about 100 ps after the free ones and the tree builder does
not balance them below fixed taps.

The macro clock pins are taken off the net before the tree is built, since
they would otherwise get a tree of their own. Each bank pair then gets one
buffer above its channel, fed from the ungated net whose arrival brings its
two pins nearest the registers' mean latency. The ring clock has its own small
tree from its pin on the south edge.

The limits and the figures of the first full layout (run 04, on the netlist
with ``OPEN_WARPS`` = 3) are given below, at the slow corner over all 13,195
sinks, macro clock pins included.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Limit
     - Run 04
   * - insertion delay
     - at most 350 ps
     - 268.5 ps
   * - skew
     - at most 80 ps
     - 26.1 ps

The plan also split the insertion delay into 120 ps for the trunk and 200 ps
for the local trees. The clock check still reports the two parts, but only the
totals above are limits, since the builder's own tree does not keep that
split.

Hold is repaired in both modes after the tree is built. Run 04 inserted about
6,200 hold buffers, against the 1,800 first planned for the macro inputs. Most
of them padded the scan links between neighbouring flops on two leaves of the
tree, which need hold in the ``shift`` mode as well. The closure layout of
release 1.0 holds 7,225, of which 5,173 pad scan inputs (run 10). With the
chains stitched by clock leaf, the 1.1 layout holds 2,611, of which 526 pad
scan inputs and about 1,180 serve the macro inputs (run 13).

10.2 Power Grid
---------------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and
M2 rails, M5 and M6 straps on a 5.4 um pitch, 0.544 um M7 straps on a 10.8 um
pitch, and an M8 and M9 mesh of 1.6 um straps on a 21.6 um pitch whose M9
straps are the block's supply pins. Each layer joins the next by its own
vias, so no via stack leaves an M6 or M7 patch taller than the 0.64 um that
the design rules allow on M6. Each macro's M4 supply stripes are crossed by
M5 straps on a 2.16 um pitch, which join the core's M6 straps running over
the macros. The M7 straps take 11 of the 93 M7 tracks of each channel. Static IR drop is at most 2% per rail at the workload's power,
with 3 mW added for each macro (24 mW in all). The block is one flat level, so
the whole 2% is measured from its own M9 pins.

11. Timing Budgets
==================

The budgets below are derived from the 1,250 ps core period. Port budgets count
from the mean clock arrival at the registers, so the clock latency cancels. The
scan flop takes about 70 ps from clock to output and about 30 ps of setup at
SS, and up to 120 ps together at higher slew and load. In the table, the first
30 ps of each line is the setup uncertainty, a final 30 ps is the capturing
flop's setup and 70 ps is the launching flop's clock to output.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Path
     - Arithmetic
     - Budget
   * - flop to flop
     - (1,250 - 30) x 0.95 - 120
     - 1,040 ps
   * - rasterizer or warp input to first flop
     - 1,250 - 450 - 30 - 30
     - 740 ps
   * - depth-unit input to first flop
     - 1,250 - 500 - 30 - 30
     - 690 ps
   * - last flop to rasterizer or warp output
     - 1,250 - 450 - 30 - 70
     - 700 ps
   * - last flop to depth-unit output
     - 1,250 - 500 - 30 - 70
     - 650 ps
   * - macro read to prefetch register (estimate)
     - 1,250 - 30 - 240 - 30, with 240 ps = 218 ps x 1.1
     - 950 ps
   * - ring ports
     - 10,000 - 5,000 outside the block
     - 5 ns

The macro read budget holds the wire and the bank select. The one-cycle
scoreboard update is estimated at 21 gate levels, about 940 ps with wire at SS
in LVT, which leaves about 100 ps. It is the path to watch first. Quad 1's
candidate counts are computed in parallel with quad 0's read, so that one
select level follows quad 0's decision, and the write enables are gated at the
address predecoder. The scoreboard is also the first user of SLVT.

The replay path from head selection to the re-test port is held to the
latency limit of section 7, so the macro read and its bank select are kept in
one cycle rather than pipelined.

The first full layout (run 04, on the netlist with ``OPEN_WARPS`` = 3) met
setup by 30.3 ps and hold by 5.2 ps after extraction. Its figures on macro
paths rest on the typical-only macro view and are estimates.

12. Verification
================

12.1 Reference Model and Testbench
----------------------------------

The reference model is written in SystemVerilog before the RTL and follows the
rules of section 4. The testbench is written from this document and the
WFU Interface Specification by another author than the RTL. Its depth-unit
model keeps a depth buffer per tile, answers re-tests against the tile named in
the request, and returns credits, results and retires with the delays and
orders that each run chooses. The testbench checks every warp lane against the
model and the guarantees of WFU Interface Specification, section 7.3, checks
that no core port is open during a core reset, and reads every event counter
back at the end of each run. It uses its own model of the macro, because the
kit's simulation model ORs the written data into the word.

The runs are listed below. Each is selected by its ``test`` argument, with its
own seed, and ends with ``BENCH PASS`` or ``BENCH FAIL``. Several runs let the
neighbours change their habits while traffic flows: ``warp_ready`` low or
partly high, credits withheld, bubbles, long or short transit, slow results and
extra credits. With hazards enabled, the depth unit also repeats results and
sends results with corrupted tags.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - ``workload``
     - the direct figure over 2,000 cycles (three-quad tiles, then small and
       large tiles, late quads at positions of their own), the replay figure,
       the latency over eight isolated clears, then 1,000 quads of mixed
       traffic for the power activity
   * - ``replay``
     - the replay figure with held quads written into either lane of the slot
       being replayed, a pending FIFO filled to 512 entries (twice), the latency
       over six isolated clears, results out of order, and traffic with
       repeated and corrupted results
   * - ``hazards``
     - late, early and late quads at one position, retires and passing
       results that overtake quads in transit (also across the wrap of the
       sequence numbers), a placement and a new held quad at one position in
       one cycle, sixteen late quads released behind a held quad, L at its
       limit, two retires at one position in one cycle, both quads of a beat
       at one position, an early head behind a released late quad, and every
       position of both slots for releases, stale bounds, P in each lane and
       P raised by two held quads of one beat
   * - ``results``
     - results out of order, extra credits ignored, the in-flight table full
       at 32, stray results, and traffic with repeated and corrupted results
   * - ``tiles``
     - tiles 7, 8 and 9 in slots 0, 1 and 0 with a quad of tile 7 re-tested
       while tile 9 is early-tested, slot reuse with tiles of one to six
       quads, flush intervals of 21 and 170, a flushed warp closing the older
       warp of its tile and the older open warp of the other tile, an ended
       tile leaving at once, a new warp past ``OPEN_WARPS`` closing only the
       oldest, and tile indices that wrap
   * - ``core_reset``
     - core resets alone at random points of the traffic, a beat, retire,
       result and credit in the first cycle after reset, a snapshot across
       the reset, the credit count after reset, and the flush interval
       restored from the ring
   * - ``ring_reset``
     - ring resets alone in mid-traffic and during a ring read, the first ring
       access after reset, the ring registers and the core's flush interval
       back at their reset values
   * - ``ring``
     - register reset values, unused addresses, commands for other nodes and
       commands already served, counters after traffic, clear, a burst of
       dropped results and retires read back over the ring, a snapshot request
       while one is busy, flush intervals of 54 and 0
   * - ``model_cases``
     - the counterexamples of section 12.2 and every intake wait (P and L
       limits, slot reuse, a full FIFO, bank conflicts)
   * - ``stream``
     - direct streams checked against the predicted warp order: two-quad
       tiles in full beats, beats with one or no valid quad, large tiles that
       fill several warps at once, and interleaved tiles of both slots
   * - ``backpressure``
     - traffic with changing neighbours, ``warp_ready`` held low while quads
       arrive, and traffic with repeated and corrupted results
   * - ``random``
     - four rounds of traffic over 2, 8, 64 and 256 positions with changing
       neighbours, some with hazards and some cut by a core reset

12.2 Protocol Models
--------------------

The ordering and replay rules were model-checked in two Murphi models before
the RTL of the scoreboard, replay unit and packer was written. Their sizes,
choices and runs are given in the WFU Ordering Models document.

The message model follows every quad as a message between the depth unit, the
intake, the pending FIFO, the replay side and the packer, with five quads in
three tiles, one position in each slot and two open warps of two lanes. It
treats a message that a state does not expect as an error and leaves out bank
contention, timing, the resets, the rounding of the stale bound and the wrap of
sequence numbers. The pipeline model steps the scoreboard and the replay
pipeline one cycle at a time, with four quads at two positions of one slot,
its tables and only the stalls and forwarding of section 4. It leaves out the
second slot, tiles, the packer's warps and flush timer, the skid buffers, the
rounding and wrap of sequence numbers, and the resets. Both check order, data,
counts and deadlock, and both passed with about 2.1 million states each.

The models found the faults below in an earlier text of the rules. Each fix is
part of section 4, and each counterexample became a bench sequence in the runs
named.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - Finding
     - Fix
     - Bench sequence
   * - An early head was re-tested while a late quad ahead of it at its
       position had been released and had not yet left the replay side.
     - Releases on their way count in L for both kinds of head (section 4.3).
     - ``model_cases``, ``hazards``
   * - With the flush timer off, a late quad stayed in an open warp while an
       early quad behind it at its position waited for its retire.
     - The timer cannot be turned off, and 0 stands for 256 cycles
       (section 4.6).
     - ``model_cases``, ``ring``
   * - A direct quad had no place when every open warp was in use and the
       oldest could not leave.
     - The intake waits while the packer's direct queue lacks room
       (section 4.2).
     - ``backpressure``
   * - A quad on its way from the replay side did not hold its slot for the
       next tile.
     - The next tile waits until every P count of its slot is zero
       (section 4.7).
     - ``model_cases``, ``tiles``

Each model was also run once with a rule removed and failed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Rule removed
     - Failure
     - Bench sequence
   * - a head waits while an earlier quad at its position is out for re-test
     - quads at one position leave out of intake order
     - ``results``, ``model_cases``
   * - an accepted result sets the stale bound
     - a direct early quad misses an earlier depth write
     - ``hazards``
   * - quad 1 of a beat sees quad 0's count change
     - a direct early quad misses an earlier depth write
     - ``hazards``, ``model_cases``

The models do not cover the rounding of the bound. Their writer noted that an
expired bound must never compare as later than a new one. The distance form of
section 4.1 keeps no expired bound, because a distance falls to 0 as the
intake passes it, and the ``hazards`` run sets a bound at every position.

12.3 Own Checks
---------------

The project's own scripts cover what the sign-off command does not measure,
and a script that cannot run fails. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Pass condition
   * - placed design gate
     - after global placement, no unconstrained endpoint, no constraint that
       matches nothing, no illegal macro and no unconnected supply
   * - floorplan and scan check
     - the outline and utilization of section 9.1, the macro row, orientation,
       halos and keep-outs of section 9.2, the pin edges, spans and east-edge
       order of section 9.4, every scan flop chained with only synchronizer
       flops left plain (section 8), and no signal wire above M7, on the
       legal placement and again on the final layout with its chains
       stitched by clock leaf
   * - clock tree check
     - the limits of section 10.1 over every sink, macro clock pins included,
       with the trunk and local figures reported
   * - SLVT share
     - the repair, routing and ECO stages stop when SLVT cells pass 35% of
       the cells (section 8)
   * - scan shift simulation
     - a pattern shifted through every chain of section 8 in ``shift`` comes
       out unchanged
   * - four-state reset check
     - from an unknown state, with every input at 0 in ``func``, on the RTL
       and the final netlist: ``rast_ready``, ``warp_valid`` and
       ``dep_retest_valid`` are 0 in the core reset, ``rast_ready`` rises
       within three cycles after it and the valids stay 0, every bit of
       ``warp_data``, ``dep_retest_data`` and ``scan_out`` is known after
       it, and ``ring_out`` is 0 in and after the ring reset
   * - timing model read-back
     - the slow timing model, timed as a cell of a small top under the
       block's port budgets, gives the routed block's worst setup and hold
       slack of each interface and direction within 5 ps
   * - withdrawn macro
     - ``fakeram_256x128`` absent from the derived macro list, every netlist
       and every layout; the check is also run on a netlist that holds the
       macro and must fail there

The timing budgets of section 11 are checked by sign-off.

13. Release 1.2
===============

13.1 Stall Counters
-------------------

The event counters of release 1.1 count quads, re-tests and warps, but not the
cycles in which a port waits. Performance analysis therefore cannot tell a
block that is starved or blocked at its ports from one that is bound by
replay. Release 1.2 adds two event counters and changes nothing else. Counter
9 counts intake stall cycles and counter 10 warp-bus stall cycles, as defined
in WFU Interface Specification, section 9.3.

Two plain flops in ``wfu`` on the ungated core clock register the two stall
events, as the other events are registered, and the core reset clears them.
``event_counters`` gets two 16-bit saturating counters, each behind its own
clock gate that opens on its event or on the clear, and its read select
returns them at indices 9 and 10. The change adds 34 flops (2 event registers
and 2 x 16 counter bits). No port, pin, clock, mode, memory or limit changes,
and the figures of section 7 must not move.

13.2 ECO Method
---------------

A new layout would reopen every closure item of release 1.1, among them the
clock tree, the hold repair and the east-edge pin order handed off for
review (section 9.4), for 34 flops. The change is therefore made as an ECO on
the 1.1 layout. The 1.1 RTL, testbench, constraints and scripts stay frozen,
so that ``make`` still rebuilds the 1.1 database and the 1.1 sign-off
configuration and runs stay valid. The RTL and testbench changes are patches
in ``eco/``, which ``make`` applies to a copy of the sources in
``build/wfu_eco/src``.

The ECO is a scripted stage on the final database of the 1.1 flow, rebuilt
from the unchanged sources. No 1.1 layout is committed, so digests of the
final DEF, netlist and chain list of the 1.1 release run (WFU Layout Runs,
run 15) are kept in ``eco/``. Before the ECO edits anything, it compares the
rebuilt files with these digests and stops on a mismatch.

The reference of the ECO is the patched RTL synthesized whole with the
synthesis settings of 1.1. The final netlist of the ECO is proved equivalent
to that netlist, by a full proof with scan held off, and to the patched RTL.
Each new register takes the name that this synthesis gives it.

The 1.1 layout has no spare cells, so the ECO changes base layers and is not
metal-only. Every 1.1 cell stays in its place with its own master or a resize
of it, and none is removed. The pins, pin order, outline, power grid, macro
places and clock tree are kept. New cells go into free sites near their logic
(the event counters and their read select), with every 1.1 cell locked during
legalization, and only new and touched nets are routed again.

The added logic is written once more as a small module of its own
(``eco/patch_logic.sv``), whose inputs are nets that the 1.1 netlist already
has: ports, register outputs, the test enable of the counter clock gates and
the next value of each snapshot register bit. It is synthesized with the 1.1
settings and placed by the ECO. Because indices 9 and 10 read zero in 1.1,
the ECO leaves the 1.1 read select as it is and joins the two counters to the
snapshot register's next value through one OR gate a bit, the last gate
before the register. Every 1.1 net that the added logic reads, the ready
and valid outputs and the reset synchronizer's outputs among them, feeds it
through a small buffer beside the net's driver, so that the 1.1 paths on
these nets gain only that buffer's input. The equivalence proof covers this second form of
the change against the patched RTL.

13.3 Clock, Scan and Timing Model
---------------------------------

A new clock gate on an existing leaf net adds the gate's own delay to its
flops, which would then arrive well after the mean of the port registers.
Each event register is therefore placed on an existing leaf of the ``clk``
tree near its source. Each new clock gate hangs on the ungated clock net whose
arrival, plus the gate's delay, brings its flops nearest the tree's mean
arrival, as the macro clock join of section 10.1 picks its net. The gate is
sized from x1 to x3 with its net, since one of x1 drives its 16 flops about
40 ps later than the mean (placement estimate). No port
register sits behind a new gate, since the counter flops read only the event
registers. Insertion delay, skew and the spread of port register arrivals are
measured with the new sinks before routing, against the limits of
section 10.1 and of sign-off.

The new registers are scan flops. Running the leaf stitching of section 8
again would move every cut point and remove idle repeaters, which are 1.1
cells, so each new flop is spliced into the nearest link of a core chain
instead. The 16 core chain lengths stay within one of each other, and no 1.1
cell is removed. The chain list is written again, and test patterns are made
from the 1.2 chain list.

``rast_valid`` and ``warp_ready`` are inputs with 450 ps budgets, and the
event registers add loads and may add arcs at those pins. The timing model
and WFU Integration Notes state every port whose pin capacitance or arcs
change, with figures before and after the ECO.

13.4 Sign-off and Budgets
-------------------------

The ECO has its own sign-off configuration (``signoff/wfu_eco.toml``). It
includes the limits of release 1.1 unchanged, its design is the patched
copy, and its synthesized reference is the netlist of the patched RTL. Its
``[frozen]`` table starts from the 1.1 database and keeps placement, pins, pin
order, outline and clock tree, and every exception names its cells and the
reason. Continuous integration runs the function checks of both
configurations.

The budget of the ECO and its goals are given below. The budget holds the 34
scan flops, 2 clock gates, two 16-bit saturating increments, the change to the
read select and the hold buffers of the new scan links and inputs.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Budget
     - Goal
   * - cells added
     - about 300 to 400
     - at most 1,000
   * - 1.1 cells moved
     - none
     - none
   * - 1.1 cells removed
     - none
     - none
   * - hold buffers, new ones included
     - 2,611 of 1.1 and at most 389 new
     - at most 3,000

The 1.1 layout holds 2,611 hold buffers (section 10.1). Every other limit of
release 1.1 holds for the ECO layout.

The patched testbench checks the new counters in every run that stalls the
rasterizer or the shader core, with saturation, ``CLEAR`` during a stall and a
snapshot while a counter counts, and its mutants cover the new logic. The
patch adds the counters to the reference model and removes or loosens no
existing check. The 1.1 testbench is not edited.

14. 900 MHz Speed Grade
=======================

14.1 Release 2.0
----------------

A faster part of the GPU runs its shader cores at 900 MHz. Release 2.0 is a
new implementation of the block for that clock, and it is a drop-in for
release 1.2 at the chip level. Only the period of ``clk`` in the ``func`` mode
changes. Sections 1 to 13 describe the 0.8 GHz grade of releases 1.0 to 1.2,
and where this section gives another figure or rule for release 2.0, it
replaces theirs. The sign-off configuration of release 2.0 is
``signoff/wfu_900mhz.toml``, which includes the limits of the 900 MHz grade.

14.2 Drop-in Rules
------------------

The items below are kept from release 1.2, so that the chip can take either
release in the same place.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 2.0 against release 1.2
   * - function
     - the same, event counters 9 and 10 included (WFU Interface
       Specification, section 9.3)
   * - outline
     - the same die and core (section 9.1)
   * - signal pins
     - the same pins in the same place, on the same layer, with the same size
       and in the same order (section 9.4)
   * - supply pins
     - the same M9 straps (section 10.2)
   * - macros
     - the same eight ``fakeram_256x64`` macros (section 3.2)
   * - cycle behaviour
     - the same at every port and in every loop (section 14.5)

No layout is committed, so the pins of release 1.2 are kept as a pin table,
``tests/cases/pin_table_1.2.txt``. ``scripts/pin_table.tcl`` generated it from
the release build of 1.2 (commit ``69eb314``), and it holds every signal pin
and every M9 supply strap. The 2.0 layout is checked against this table by
``make check-pins``. Any change to the power grid stays below M9.

14.3 Clocks
-----------

The clocks of release 2.0 are listed below. Uncertainty is 30 ps for setup and
10 ps for hold on both clocks in both modes. Setup is signed off at SS, and
hold at SS and FF, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
   * - ``clk``
     - 1.111 ns
     - 10 ns
   * - ``ring_clk``
     - 10 ns
     - 10 ns

The modes, the scan chains and the clock tree limits of sections 8 and 10.1
stay as they are, and so do the figures of section 7 and the bound of 3,000
hold buffers.

14.4 Timing Budgets
-------------------

The budgets below are derived from the 1,111 ps period in the same way as
those of section 11. The neighbours' budgets stay in absolute time (450 ps for
the rasterizer and the warp bus, 500 ps for the depth unit and 5 ns for the
ring), because the rasterizer, the depth unit and the shader core are no
faster at 900 MHz than their own logic allows. Each port path inside the
block therefore loses the whole 139 ps of the shorter period. The scan flop
figures of section 11 are assumed unchanged, because the flops remain LVT
scan flops at the same corner. They are about 70 ps from clock to output and
about 30 ps of setup, and 120 ps together at higher slew and load.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Path
     - Arithmetic
     - Budget
   * - flop to flop
     - (1,111 - 30) x 0.95 - 120
     - 907 ps
   * - rasterizer or ``warp_ready`` input to first flop
     - 1,111 - 450 - 30 - 30
     - 601 ps
   * - depth-unit input to first flop
     - 1,111 - 500 - 30 - 30
     - 551 ps
   * - last flop to rasterizer or warp output
     - 1,111 - 450 - 30 - 70
     - 561 ps
   * - last flop to depth-unit output
     - 1,111 - 500 - 30 - 70
     - 511 ps
   * - macro read to prefetch register (estimate)
     - (1,111 - 30) x 0.95 - 240 - 30, with 240 ps = 218 ps x 1.1
     - 757 ps
   * - ring ports
     - 10,000 - 5,000 outside the block
     - 5 ns

The block thus keeps about 905 ps of logic between flops, about 600 ps and
550 ps for inputs and about 560 ps and 510 ps for outputs, counted from the
mean clock arrival. The macro read path keeps about 760 ps for the wire and
the bank select. It rests on the typical-only macro view of section 3.4 and
is an estimate. Its line applies the 5% OCV as the flop-to-flop line does.
Section 11 leaves OCV out of that line, and with it the 1.25 ns figure would
be 889 ps rather than 950 ps.

14.5 Cycle Counts
-----------------

No cycle count changes in release 2.0. Every loop of the scoreboard, the
replay unit and the packer keeps its cycle count of release 1.2, and so does
the cycle behaviour of every port. A path that misses at 1.111 ns is closed
within its cycle by restructuring, register duplication, threshold voltage
and placement.

No stage is added to the replay path, although the five-cycle latency limit
of section 7 would allow one. With eligibility and issue in two registers,
head B at a position could be checked against an in-flight table that does
not yet hold head A at that position, so B could be re-tested while A is out
and pass ahead of it in warp order. The testbench of release 1.2 is used
unchanged for release 2.0, and it has no run for that hazard.

14.6 Reset-Gated Outputs
------------------------

``rast_ready``, ``warp_valid`` and ``dep_retest_valid`` are ANDed after their
flops with the core reset (section 6). The gate stays after the flop in
release 2.0, so that the assertion of ``rst_n`` reaches the pins at once. A
reset term ahead of the flop would keep ``rast_ready`` high through the next
edge after ``rst_n`` falls, and the rasterizer would complete a beat into
logic in reset.

The release path of these outputs ran from the core reset synchronizer
through the tree that resets the core's registers to the pins on the north
and east edges. It is taken off that tree. The synchronizer keeps one first
stage, which alone samples ``rst_n``, and gains three copies of its second
stage, one for each pin group (``rast_ready``, ``dep_retest_valid`` and
``warp_valid``). Each group's gate takes ``rst_n``, ``test_mode``, the first
stage and its own copy, so it computes the same term as the synchronizer's
output and stands beside its pins. Each copy samples the first stage on the
same edge as the second stage, so it holds the same value in every cycle,
and the cycle behaviour at the ports does not change. The first stage is not
copied, since two samplers of the asynchronous pin could resolve on
different edges. No multicycle path is used on the release side.

14.7 Threshold Voltage
----------------------

LVT is the main threshold voltage of release 2.0, and the clock network
stays SLVT as in section 8. Synthesis and every repair stage may use LVT and
SLVT cells only. SLVT goes to the cells of the critical paths, for at most
35% of the cells, and the share is reported at every stage of the flow. RVT
cells serve only as hold buffers, because a slower buffer pads more delay a
cell. Releases 1.0 to 1.2 let synthesis choose among all three flavours,
and the 1.2 layout holds 71% RVT, 24% LVT and 5% SLVT cells, taps and
fillers aside.

14.8 Macro Power and IR Drop
----------------------------

A macro at its full access rate makes 900 / 800 = 1.125 times as many
accesses per second at 900 MHz as at 0.8 GHz. The IR analysis of release 2.0
therefore adds the macro power below to the workload's power. The limit on
static IR drop stays at 2% per rail, measured from the block's own M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - 0.8 GHz
     - 900 MHz
   * - each macro at full access rate
     - 3 mW
     - 3 x 1.125 = 3.375 mW
   * - eight macros
     - 24 mW
     - 27 mW
   * - static IR drop per rail
     - at most 2%
     - at most 2%

The drop is first analysed on the placed design, so that the grid's headroom
at the power of release 2.0 is known before routing.

15. Spare Cells and Metal-only ECOs
===================================

15.1 Release 2.1
----------------

Release 2.0 has no spare cells, so a functional fix found late, or on
silicon, would change the base layers and need a new mask set. Release 2.1
is the block of release 2.0 with clusters of spare cells placed in its
layout, so that such a fix can be made by changing metal and vias only. It
is a drop-in for releases 2.0 and 1.2. The RTL (frozen at commit
``3cc7d56``), the function, the outline, the signal pins and their order, the
M9 supply straps and the macros are those of release 2.0, and so are the
sign-off configuration ``signoff/wfu_900mhz.toml``, its locked limits and
the testbench. Section 14 holds for release 2.1, and every target of release
2.0 still applies, the bound of 3,000 hold buffers included. Release 2.2 is
planned as the first metal-only ECO on the 2.1 layout.

15.2 Cluster Mix
----------------

The spare cells stand in clusters of 13 cells, chosen for the fixes that
this design needs most often: a term added to an enable, a state bit, a
counter bit, an inverted condition, a delayed signal and hold padding at a
macro input. The AND-OR and OR-AND gates add a term to an enable or qualify
it, and the NAND and NOR gates combine two signals. A scan flop holds a new
state bit or delays a signal by one cycle, and with the XOR and the AND-OR
gate it makes one counter bit and its carry. The two inverters invert a
condition. The buffer and the delay cell pad hold. The cells of a cluster
are listed below, with the ties of their inputs (section 15.4).

.. list-table::
   :header-rows: 1
   :widths: 18 30 8 44

   * - Role
     - Cell
     - Count
     - Tie
   * - ``nand``
     - ``NAND2x1_ASAP7_75t_L``
     - 1
     - both inputs high
   * - ``nor``
     - ``NOR2x1_ASAP7_75t_L``
     - 1
     - both inputs low
   * - ``inv_0``, ``inv_1``
     - ``INVx1_ASAP7_75t_L``
     - 2
     - input low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - input low
   * - ``and_or``
     - ``AO21x1_ASAP7_75t_L``
     - 1
     - every input low
   * - ``or_and``
     - ``OA21x2_ASAP7_75t_L``
     - 1
     - every input low
   * - ``xor``
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - both inputs low
   * - ``flop_0``, ``flop_1``
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - ``D``, ``SI`` and ``SE`` low, ``CLK`` on its clock (section 15.4)
   * - ``delay``
     - ``HB1xp67_ASAP7_75t_R``
     - 1
     - input low
   * - ``tie_high``
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - drives the cluster's high net
   * - ``tie_low``
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - drives the cluster's low net

Every cell is LVT and of small drive, except the delay cell. That cell is
the kit's RVT ``HB1xp67``, because a fix that drives a macro input from a
new gate can need tens of picoseconds of padding. The kit's RVT delay cells
give about 35 to 38 ps each at FF, against 12 to 14 ps for a small LVT
buffer, and the worst hold path of release 2.0 ends at a macro's write
enable, which has 50 ps of hold, with +11.1 ps at FF (WFU Layout Runs,
run 22). It is the only RVT cell of the cluster, and RVT still serves only
to pad hold (section 14.7).

The 13 cells take 5.832 um of row and 1.575 um2 in all, and stand side by
side in two neighbouring rows.

15.3 Grid and Reach
-------------------

Fixes are expected most often in the control units, so the clusters stand
twice as dense in each direction over them as over wide data registers. The
units are classed by the prefix of their register instance names, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 40 18

   * - Class
     - Units
     - Instance prefixes
     - Reach
   * - control
     - scoreboard, replay unit, packer control, ring registers, reset and
       clock corner
     - ``counts.*``, ``retest.*``, ``packer.*`` except
       ``packer.output_buffer*`` and ``packer.warp_lanes*``, ``node.*``,
       ``crossing.*``, ``core_reset.*``, ``ring_reset.*``
     - 20 um
   * - other
     - pending buffer, packer output and lanes, intake, event counters,
       registers of the top level
     - ``held_quads.*``, ``packer.output_buffer*``, ``packer.warp_lanes*``,
       ``quad_intake.*``, ``counters.*`` and every register without a unit
       prefix
     - 40 um

The core is cut into equal tiles of at most 38 um on a side. A tile in
which control-unit registers are a quarter or more of the registers is
split 2 x 2. Each tile or quarter that holds registers gets one cluster at
the centre of its registers' spread along both diagonals, the point nearest
to the farthest of them, moved to the nearest free place on two
neighbouring rows. No cluster stands on a macro, its halo or a channel
keep-out, on a tap, within 4 um of the core edge where the port buffers
stand, or within 12 um of the ``clk`` pin, where the clock enters. The
farthest register of a quarter then lies about 18 um from its cluster, and
of a whole tile about 35 um. Registers that the placed grid still leaves
beyond 18 um in a control unit or 36 um elsewhere get a cluster of their
own for each quarter tile that holds them, so that the later legalization
of the registers keeps within the reaches below.

The reach of a register is the Manhattan distance from its origin to the
centre of the bounding box of the nearest cluster. Every control-unit
register must lie within 20 um of a cluster and every register within
40 um. The project's spare report (``make layout-spare-report``) gives the
spare cells of the final layout by kind, cluster and unit, with the reach
of every register and the ties and clocks of the spares, and it fails when
a rule of this section or of section 15.4 is broken.

The plan gives about 70 to 80 clusters and about 1,000 cells. At 1.575 um2
a cluster they take 110 to 126 um2, 0.8% to 0.9% of the cell area of
release 2.0. The limit of 1.5% of the cell area would allow about 127
clusters. The figures of the 2.1 layout are given below (WFU Layout Runs,
run 24).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Quantity
     - Plan or limit
     - 2.1 layout
   * - tiles, of which split 2 x 2
     - at most 38 um on a side
     - 28 of 33.6 x 36.7 um, 18
   * - clusters
     - about 70 to 80
     - 81, of which 3 added for reach
   * - spare cells
     - about 1,000
     - 1,053
   * - spare cell area, share of the cell area
     - at most 1.5%
     - 127.5 um2, 0.95%
   * - utilization, flow
     - about 55.4%
     - 55.27%
   * - worst reach, control-unit registers
     - at most 20 um
     - 17.8 um
   * - worst reach, every register
     - at most 40 um
     - 32.0 um

15.4 Ties, Clocks and Names
---------------------------

Every input of a spare cell is tied through its cluster's tie cells, and
every output (``Y``, ``QN``) is left open. The tie-high cell drives
``spare_NNN_high``, which feeds both inputs of the NAND gate, so that one
reconnected input makes the gate an inverter of the new net. The tie-low
cell drives ``spare_NNN_low``, which feeds every other input: those of the
NOR gate, the inverters, the buffer, the AND-OR, OR-AND and XOR gates and
the delay cell, and ``D``, ``SI`` and ``SE`` of both flops. With ``SE`` low
a spare flop loads ``D``, so a fix uses it as a functional flop by
reconnecting ``D`` alone.

The clock pin of every spare flop is joined to the ``clk`` port net in the
spare stage, before the tree is built. The tree builder then takes the
spare flops as sinks and hangs them on ungated leaves, so a fix that needs
a state bit needs no new clock wiring. In the two clusters nearest the ring
node's registers (``node.*``), both flops are joined to ``ring_clk``
instead and become sinks of the ring tree, so that a fix in the ring domain
needs no new crossing. No spare flop is on a scan chain. The stitching by
clock leaf in the clock tree stage orders only the flops already on the
chains, so the spare flops stay off them.

Each spare instance is named ``spare_NNN_ROLE``, where ``NNN`` is the
cluster's number in three digits from ``000`` and ``ROLE`` is the role of
section 15.2 (for example ``spare_012_and_or``). The tie nets are
``spare_NNN_high`` and ``spare_NNN_low``. Checks and ECO scripts find the
spares by these names.

15.5 Order in the Flow
----------------------

The spares are placed in a stage of their own, ``flow/6_1_spares.tcl``,
between global placement and detailed placement. What each stage does with
them is listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Spare cells
   * - ``6_global_place``
     - none yet, the chains are stitched by location without them
   * - ``6_1_spares``
     - clusters placed fixed (``FIXED`` in the DEF), inputs tied, the tie
       nets marked don't-touch, flop clock pins joined to ``clk`` or
       ``ring_clk``, supplies joined, and the list of spare cells written
       with ``6_1_spares.odb``, its DEF and its netlist
   * - ``7_detailed_place``
     - reads ``6_1_spares.odb`` and legalizes the other cells around the
       fixed clusters
   * - ``8_clock_tree``
     - builds both trees with the spare flops as sinks, then marks every
       ``spare_*`` instance don't-touch
   * - ``9_repair`` to ``13_eco``
     - repair neither sizes nor removes the spares, and the final layout
       holds every cell of the list, fixed and don't-touch

The clusters are placed before detailed placement, so that it legalizes the
other cells around them and no later stage moves them. The supplies are
joined and the tree is built before the spares are marked don't-touch,
because the tree builder must reconnect each spare flop's clock pin, which
the database refuses on a don't-touch instance, and the supply connection
skips don't-touch instances. The tie nets are marked in the spare stage
already, so that the repair of detailed placement does not buffer them.
From the tree on, don't-touch keeps repair
from sizing or removing them. An ECO clears it only on the cells that it
uses. Continuous integration runs the flow through the spare stage, so its
placed design gate, its equivalence proof and its early sign-off read the
layout with the spares, and an unconnected spare supply fails there.

15.6 Checks with Spare Cells
----------------------------

The spares lie outside every cone of logic, because their inputs are
constant and their outputs open. Both equivalence proofs, against the
synthesized netlist and against the RTL, therefore keep their scope. The
sign-off's structure check judges constant outputs and unread inputs at the
block's ports only, so the spares need no ``[[allow]]`` entry, and none is
added.

The floorplan and scan check takes the spare flops as a class of their own.
Each must be off every chain, with ``D``, ``SI`` and ``SE`` on its
cluster's low net and its clock pin on an ungated leaf of ``clk``, or of
``ring_clk`` in the two ring clusters, and their number is reported. Every
other scan flop must still be on a chain, so the check still fails on a
functional flop left off a chain, as its self-test
``make selftest-floorplan-chain`` shows.

The spare flops are sinks of the clock tree check, which holds them to the
limits of section 10.1 with every other sink. The spare report gives the
power of the spare flops' clock pins and the leakage of the spare cells at
TT, at the clock's own rate and without the workload, since the spares
switch nothing else. The figures of the 2.1 layout are given below against
those of release 2.0 (WFU Layout Runs, runs 22, 24 and 27).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Release 2.0
     - Release 2.1
   * - spare flops on ``clk``, on ``ring_clk``
     - none
     - 158, 4
   * - sinks of ``clk``, macro clock pins included
     - 12,787
     - 12,945
   * - register clock pins of ``ring_clk``
     - 79
     - 83
   * - insertion delay and skew of ``clk`` at SS
     - 285.0 ps, 31.7 ps
     - 266.7 ps, 23.9 ps
   * - power at TT on the workload run, of which leakage
     - 66.92 mW, 1.20 mW
     - 67.03 mW, 1.20 mW
   * - clock pin power of the spare flops, leakage of the spare cells
     - none
     - 0.183 mW, 0.0011 mW

15.7 Metal-only ECO
-------------------

A metal-only ECO keeps every cell with its master, place and orientation,
the taps, the fillers and the power grid. Only signal wires and vias on M1
to M7 may change, and V7, M8, V8 and M9 stay as built. A fix is made by a
script on a copy of the routed 2.1 database in a build folder of its own.
The script clears don't-touch on the spares that it uses, moves their
inputs from the tie nets to the nets of the fix and joins their outputs to
its loads, and the router's ECO routing then routes only the touched nets,
on M1 to M7. No cell is added, moved, resized or removed.

A functional metal-only ECO, as planned for release 2.2, is otherwise made
by the method of section 13.2, with its RTL and testbench changes as
patches in ``eco/`` and a sign-off configuration of its own beside the
locked limits. Its ``[frozen]`` table is that of the rehearsal below.

15.8 Rehearsal
--------------

Before release 2.1 is signed off, a metal-only ECO is rehearsed once on a
copy of the routed 2.1 database. A spare two-input gate is connected into a
non-critical control net, the router's ECO routing runs on M1 to M7, and
the sign-off command runs ``frozen``, ``routing``, ``lvs`` and ``slack`` on
the result, in an ``--out`` folder of its own. ``make metal-eco`` builds the
rehearsal layout and ``make metal-eco-signoff`` runs the checks. The
rehearsal is not released.

The rehearsal has its own configuration,
``signoff/wfu_900mhz_rehearsal.toml``, because the ``[frozen]`` table of the
release configuration compares with the pin table of release 1.2, and its
keys cannot be set from the command line. Its settings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Setting
     - Value
     - Reason
   * - limits
     - the locked limits of the 900 MHz grade
     - the targets of release 2.1 hold for the changed layout
   * - ``[frozen]`` start
     - the final DEF of the 2.1 build
     - the base of every metal-only ECO
   * - ``keep``
     - ``base_layers``, ``pins``, ``pin_order``, ``outline``
     - the same cells in the same places, fillers included, and the same
       pins and outline
   * - ``layers``
     - V7, M8, V8, M9
     - the via up from M7 and the supply layers above it stay as built
   * - checks
     - ``frozen``, ``routing``, ``lvs``, ``slack``
     - ``frozen`` alone compares cells, places, pin shapes and the outline,
       so an ECO route left open, left with router markers or touching M8
       and M9 would pass it

The record of the rehearsal gives the figures of these checks and says what
the router changed (WFU Layout Runs, run 25). A base that fails the
rehearsal, for example because the router moves or resizes a cell, the
fillers must change or the new connection stays open, is fixed before
release 2.1 is signed off.
