.. ==========================================================================
.. models.rst: Murphi models of the ordering and replay rules
.. ==========================================================================

=====================================
WFU Ordering Models
=====================================

1. Overview
===========

The ordering and replay rules of the WFU Interface Specification, section 7,
are checked in two Murphi models before the scoreboard, replay unit and packer
are trusted. The message model (``models/wfu_messages.m``) follows every quad
as a message between the depth unit, the intake, the pending FIFO, the replay
side and the packer, in any order that the rules allow. The pipeline model
(``models/wfu_pipeline.m``) steps the scoreboard and the replay pipeline one
clock cycle at a time, with its tables and only the stalls and bypasses that
the specification states. Both run at the smallest sizes at which requests
meet on one position.

``make model`` generates each verifier with rumur, compiles it with
``-O2 -mcx16`` and runs it on two threads with a limit of 300 seconds. The
target fails when rumur is missing, when a model reports an error or an
unreached cover, and when a run crashes or times out.

2. Checked Properties
=====================

Both models check the properties below. A message or event that the receiving
state does not expect is an error in both.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - order at each position
     - quads of one tile at one position reach the warp stream in intake order
   * - no lost or repeated quad
     - from every reachable state, a state is reachable in which every quad
       has left or was dropped by rule and every credit is back (rumur
       liveness), and each step checks the quad's state
   * - direct staleness
     - a direct early quad was early-tested after the depth write of every
       earlier quad of its tile at its position
   * - re-test staleness
     - a re-test is issued only after every earlier quad of its tile at its
       position has made its last depth write
   * - counts
     - L, P and the releases on their way equal the quads they count, and
       never pass their limits or fall below zero
   * - unexpected messages
     - a retire at L of zero, a result for an entry that is not in flight and
       a credit above the limit are errors
   * - deadlock
     - no reachable state is stuck, and the liveness check above also rules
       out cycles that never finish

Each model also carries covers, so that a run in which a stall or a meeting
is never reached fails.

3. Message Model
================

3.1 Scope
---------

The depth unit early-tests quads in stream order and numbers them. An early
quad that passes writes depth at its early test. A late quad writes depth
once its warp has left and then retires with the sequence number of the next
quad to be early-tested. A re-test that passes writes depth and returns that
sequence number with its result. Retires, results and credits travel
independently, so retires overtake quads in transit and results return out
of order.

The intake decides each quad in stream order by the rules of section 7.2 and
waits for slot reuse, the P limit, the L limit, a full FIFO and the packer.
The replay side issues or releases the head of each slot's FIFO, and the
in-order stage places survivors and releases in the packer and makes the P
decrement in the same step. The packer follows section 8, and every warp
closing rule is a separate step, so the flush timer can fire at any time.

3.2 Sizes
---------

The sizes are listed below against the block's values.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Block
   * - quads in one run
     - 5
     - unbounded
   * - tiles in one run
     - 3 (slot 0, slot 1, slot 0)
     - unbounded
   * - positions in each slot
     - 1
     - 256
   * - L limit
     - 2
     - 15
   * - P limit
     - 3
     - 7
   * - pending FIFO entries in each slot
     - 2
     - 512
   * - in-flight entries
     - 2
     - 32
   * - re-test credits
     - 1
     - 8
   * - open warps
     - 2
     - 2
   * - lanes in a warp
     - 2
     - 8

3.3 Decisions
-------------

The following choices were made where the specification leaves room.

1. A direct quad is placed in the step that decides it. This stands for a
   direct path that is never slower than the survivor path, which the
   pipeline model checks.
2. The first quad of a tile waits while any P count of its slot is above zero,
   so quads on their way from the replay side also hold the slot.
3. A warp that no longer fits is made room for by closing the oldest open
   warp only when a quad needs a new warp.
4. Sequence numbers are exact and do not wrap. A stale bound expires as soon
   as the intake has decided a quad at or past it.
5. The input stream may stop only after a tile's last quad, which stands for
   the end of a draw.

3.4 Left Out
------------

The model leaves out bank contention (a stall that ends by itself), every
timing figure, the core and ring resets, the rounding of the stale bound to
blocks of 256 sequence numbers and the wrap of 12-bit sequence numbers, and second positions in a
slot, so head-of-line blocking between two positions of one slot is checked
only in the pipeline model.

4. Pipeline Model
=================

4.1 Cycle
---------

Each clock cycle is one step. Between steps the depth unit may early-test
quads, answer requests, write late depth, and drive the retire, result and
credit ports for the next cycle. The pipeline timing is listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Timing in the model
   * - beat register
     - holds up to two quads, and takes a new beat when it is emptied
   * - intake decision
     - reads L, P and the stale bound as they stood at the start of the
       cycle; quad 1 sees quad 0's increments; quad 0 commits when quad 1 waits
   * - count update
     - intake increments, retire decrements, the P decrement and the release's
       L increment are all written at the end of the cycle
   * - retire
     - port, retire register, then applied at the end of the next cycle
       together with its stale bound
   * - result
     - port, result register, then checked against the in-flight table; the
       entry is freed, the stale bound written and the quad queued for the
       in-order stage at the end of that cycle
   * - bank write
     - in the cycle after the decision; a prefetch read wins the bank while
       the prefetch has room, the write waits, and the intake waits in the
       next cycle
   * - replay head
     - reads the registered L, releases on their way, in-flight table and
       credits; one issue or release a cycle; the in-flight entry is written
       at the end of the cycle
   * - in-order stage
     - one quad a cycle, placed in the cycle of its P decrement, after the
       direct quads of that cycle
   * - direct quads
     - placed one cycle after their decision

The packer is reduced to the warp order, because the message model checks
the packer itself. A late quad may write depth and retire at any time after
its placement, which is faster than the real warp path.

4.2 Sizes
---------

The sizes are listed below against the block's values.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Block
   * - quads in one run
     - 4
     - unbounded
   * - slots
     - 1
     - 2
   * - positions
     - 2
     - 512
   * - L limit
     - 2
     - 15
   * - P limit
     - 3
     - 7
   * - pending FIFO entries
     - 3 over two banks
     - 512 over two banks for each slot
   * - prefetch entries
     - 2
     - 3
   * - in-flight entries
     - 2
     - 32
   * - re-test credits
     - 2
     - 8

4.3 Decisions
-------------

The following choices were made where the specification leaves room.

1. Read data from a bank reaches the prefetch in the cycle of the read. The
   one-cycle read latency changes replay latency, not order.
2. A bank takes one write a cycle. Writes to one bank go oldest first, and
   every write that does not get its bank waits and stalls the intake in the
   next cycle.
3. A result and a release that enter the in-order stage in one cycle are
   queued in that order. They can never be at one position.
4. A release raises the count of releases on their way at the head, and that
   count falls, with the L increment, when the release leaves the in-order
   stage.

4.4 Left Out
------------

The model leaves out the second slot, tile boundaries and slot reuse, the
packer's warps and flush timer, the skid buffers, the rounding and wrap of
sequence numbers, and both resets.

5. Runs
=======

The runs of ``make model`` are listed below. Each used two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - message model
     - 2,099,372
     - 7,896,484
     - 115 s
     - no error, every cover reached
   * - pipeline model
     - 2,165,270
     - 5,910,629
     - 117 s
     - no error, every cover reached

Most of each run is the liveness proof that follows the search, and the
whole target takes about four minutes. Each model was also seen to fail on a
deliberate fault, as section 7 describes.

6. Findings
===========

The models found the faults below in an earlier text of the WFU Interface
Specification, and section 7 and the ``FLUSH_INTERVAL`` register now carry
the first, second and fourth fix. Each model keeps a constant at its top that
brings an earlier rule back, so its counterexample can be run again.

6.1 Changes to the Rules
------------------------

1. A held early quad must also wait for late quads at its position that have
   been released and have not yet left the replay side. The earlier rule 5
   checked only L and the in-flight table, and L counted a release only once
   it left the replay side. Constant ``COUNT_RELEASES`` in both models.
2. The flush timer must not be turned off. A held early quad waits for the
   retire of a late quad, which never comes while that quad's warp stays
   open. Closing a warp that holds a late quad once its tile has ended is not
   enough, because the intake can wait for FIFO room or the P limit before
   the tile's last quad. Constant ``FLUSH_TIMER`` in the message model.
3. The intake must also wait when the packer cannot place a direct quad,
   because every open warp is in use and the oldest cannot leave. Section 7.2
   rule 4 does not list this wait, and the message model reaches it.
4. The first quad of a tile must wait until every P count of its slot is
   zero, so that a quad still on its way from the replay side also holds the
   slot, as section 8 assumes.

6.2 Stale Bound
---------------

The stored form of the bound is not modeled. Working the numbers for a
stored absolute bound showed that an expired bound must lose the comparison
with a new one, or be cleared before the intake is 768 sequence numbers past
it; otherwise a quad in transit below the new bound escapes. The block stores
the bound instead as a distance ahead of the intake's block of 256, which
falls to zero as the intake passes it, so no expired bound can compare as
later.

7. Counterexamples
==================

Every counterexample below is a testbench scenario. The quads of a scenario
are at one position X of one tile, unless stated.

7.1 Early Re-test Ahead of a Release
------------------------------------

This trace is found by both models with ``COUNT_RELEASES`` false.

1. The depth unit early-tests late quad A, early quad C, late quad D and
   early quad E, in that order.
2. A goes to the packer and L is 1. C is stale and held, D is held behind C,
   and E is held behind D.
3. A's warp leaves, A retires and L is 0. C is re-tested.
4. C's result returns and C enters the in-order stage. D is released behind
   it.
5. E reaches the head while D is still in the in-order stage. Nothing at X is
   out for re-test and L is 0, so E's re-test is issued before D has left in
   a warp and written its depth.

In the pipeline model, E's request is registered in the cycle in which D
leaves the in-order stage, because the head reads L before that cycle's
increment. The testbench should send A, C, D and E as above with
``warp_ready`` high, credits returned at once and C's result returned within
two cycles, and check that E's request comes only after D's retire.

7.2 Flush Timer Off
-------------------

This trace is found by the message model with ``FLUSH_TIMER`` false.

1. Late quad A and early quad B, the last quad of its tile, are sent, and
   then nothing more.
2. A goes to the packer and opens a warp. B is held because L is 1.
3. The warp is not full, no quad needs a new warp, and the tile can still take
   quads because P is 1. No step can follow.

The testbench should write 0 to ``FLUSH_INTERVAL``, send A and B, keep the
intake idle, and check that both quads leave within the 256-cycle interval
that 0 stands for. A second run should hold seven
early quads at X behind A in the middle of a tile, so that the eighth quad at
X waits for the P limit with A's warp still open.

7.3 Deliberate Faults
---------------------

Each model was run once on a copy with one rule removed, and failed as
listed below.

.. list-table::
   :header-rows: 1

   * - Model and fault
     - Failure
     - Testbench scenario
   * - message model, head issued while an earlier quad at its position is
       out for re-test
     - quads at one position leave out of intake order (1,073,948 states)
     - two held early quads at X re-tested back to back, with the second
       result returned first
   * - pipeline model, accepted result writes no stale bound
     - a direct early quad missed an earlier write (1,440,353 states)
     - a held quad B at X passes its re-test, and early quad E at X,
       early-tested before B's result sequence, reaches the intake after B
       has left the replay side and must be held
   * - pipeline model, quad 1 reads the counts without quad 0
       (``FORWARD_QUAD0`` false)
     - a direct early quad missed an earlier write (1,966 states)
     - one beat with late quad 0 and early quad 1 at X, where quad 1 must be
       held
