..
   ============================================================================
   models.rst    Protocol, pipeline and bank scheduler models
   ============================================================================

===============================
rsm message reassembler: models
===============================

1. Models
=========

The message protocol between the two lines, the merge, the completion loop,
egress retire and the ager is model-checked in Murphi (rumur), and so is the
pipeline that reads and writes the context state. A cycle-level Python model
of the payload bank scheduler runs the traffic patterns of the design review.
All three are run before the RTL of those units, and ``make -C model`` (or
``make model`` at the top) repeats them. The models use the smallest size at
which requests collide: one channel, a window of two contexts, three slots and
messages of one or two fragments.

The table below gives each model with its size, its state count and its run
time on three threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Scope
     - Size
     - States
     - Run time
   * - ``model/messages.m``
     - lines A and B, merge, completion loop, egress, ager, free list
     - 1 channel, window 2, 3 slots, 4 messages of 1 or 2 fragments
     - 3,303,086
     - 125 s
   * - ``model/pipeline.m``
     - merge, C1, C2, landing, egress pick and retire, ager, free list,
       cycle by cycle
     - 1 channel, window 2, 3 slots, 3 messages of 1 or 2 fragments
     - 869,252
     - 188 s
   * - ``model/bank_scheduler.py``
     - write scheduling of both lines, egress reads, 16 banks
     - full size (128 slots, 16-beat line buffer, window 16)
     - not applicable
     - 4 s

Each Murphi model is compiled with ``-O2 -mcx16``. Fields that hold no value
(an empty context, a free slot, an empty stage register) are undefined, so
that states differ only in live data. Slots and lines of the message model
are symmetric (scalarsets). A run that passes five minutes fails the make
target.

2. Properties
=============

Both Murphi models check the properties below. A message that an actor does
not expect in its present state (a verdict for a fragment that the line does
not hold, a landing in a context that is not open, a retire of a context that
is not the head, a clear of a context that was not retired) is an error.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Slot ownership
     - A slot is never popped while allocated and never pushed twice. A slot
       is free exactly when it is in the free list. When the block is idle the
       free list holds every slot.
   * - Context ownership
     - A header never meets a context that holds another message. A context
       is cleared only after egress retires it, and the completion loop never
       writes a context in its clear cycle.
   * - Data
     - Egress reads, for each fragment, the slot that holds that message's own
       fragment, and never a free or unwritten slot. The error flag sent is
       the message's own.
   * - Order
     - Egress sends sequence numbers in order, each once, and a gap record for
       each missing run. A fragment is dropped as a duplicate only if a copy
       of it was accepted or is in C1 or C2.
   * - Loss (message model)
     - A message becomes a gap only if both lines lost one of its fragments
       or a copy was refused for want of a slot.
   * - Deadlock
     - Message model: from every state the idle, drained state can be reached
       (rumur liveness). Pipeline model: no state other than the drained one
       is left unchanged by every input.

3. Message model
================

Each actor takes one step at a time, in any order, so the lines have any skew
and any loss. A line either loses its next fragment or offers it to the merge.
The merge classifies it against its delayed copy of ``next_seq``, holds it
when it is ahead of the window, and issues at most two headers into the
completion loop. The completion loop repeats the window test against
``next_seq``, tests and sets the received bit and pops a slot, and returns the
verdict to the line. A line lands its accepted fragments in order, possibly
with the error flag of a stalled fragment. Egress picks ahead of ``next_seq``,
reads each fragment, frees its slot, retires, and the context is cleared in a
later step, where the merge copy of ``next_seq`` moves as well. The ager times
out incomplete contexts, frees their slots and marks the missing head.

Timeouts are taken only after both lines have passed the message concerned
and no copy of it is still in flight, which stands for a timeout longer than
any A/B skew. Without that assumption a message that a slow line still carries
may become a gap, which the specification allows.

The model leaves out: more than one channel, channel disable, the sequence
wrap at 2\ :sup:`32`, header checks, fragments whose count disagrees, beats
(a landing is one step), the map read port, ``out_tready`` and the ring.

4. Pipeline model
=================

One rule is one clock cycle. Its inputs are chosen freely in each cycle: for
each line, offer the next header, lose the next fragment or stay idle; for
each line, land the oldest accepted fragment or not; and an ager tick, which
lets the context timeout, the head timeout and the timeout of a held header
fire. The registers are the merge register, the C1 register, the verdict
register, the context flops (state, received bits, landed count, picked, slot
map), ``next_seq``, ``next_seq_delayed``, the pending clear, the free list,
the egress pipeline and the ager. Only the stalls and bypasses of the
specification are present: the merge holds headers ahead of the window, the
completion loop never stalls and has no bypass, and egress has priority on
the map read port.

In each cycle the merge classifies against ``next_seq_delayed`` and the
received bits, C1 tests against ``next_seq``, C2 drops a header whose
sequence number ``next_seq`` has passed, and egress and the ager decide on the
registered context state. A retire advances ``next_seq`` at the end of the
cycle and the context is cleared at the end of the next cycle.

Because the ager tick is free, a message may time out while a copy is still
in flight, so the loss property is not checked here. The model leaves out, in
addition to the omissions of the message model, resynchronization (it needs
four messages, and the message model covers it), fragments longer than one
beat, and the map read port.

5. Bank scheduler model
=======================

The scheduler model follows the write path beat by beat. Beat k of slot s is
written to bank (s + k) mod 16, in the north row for an even bank and the
south row for an odd one. A beat becomes eligible in the cycle after its
verdict, and each line writes at most one beat to each row in a cycle, taking
the oldest eligible beat whose bank is free. The egress read is announced one
cycle ahead and masks both lines. The lines pick independently, line A wins a
bank that both pick in one cycle, and line B's losing beat stays in its buffer
for a later cycle. A written beat keeps its buffer entry through its write
cycle. Line A lands a fragment with its last pick, line B one cycle later. A
line lands at most one fragment in a cycle, and its ``tready`` is high while
its 16-beat buffer has room for two more beats.

The table below gives the patterns and their results. Each line and egress
run at one beat per cycle on every pattern, and no ``tready`` falls.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Traffic
     - Line A
     - Line B
     - Result
   * - R8
     - egress drains 32 messages of 64 bytes from consecutive slots while
       each line lands two 8192-byte messages
     - 1.000
     - 1.000
     - no stall, backlog drained without an idle cycle
   * - R9
     - 2000 messages of 16 bytes on one line, free list in order, shuffled,
       and with the bank repeating every 1, 2, 3, 4, 5, 8 and 16 slots
     - 1.000
     - idle
     - no stall
   * - R10
     - 2000 messages of 16 bytes on both lines, B 1, 3 and 20 messages behind
     - 1.000
     - 1.000
     - no stall
   * - workload
     - 1500 messages over four channels, 16 to 8192 bytes, B skew 0, 7 and 100
       cycles, and skew 37 with 2% loss on line A
     - 1.000
     - 1.000
     - no stall

6. Rules for the specification
==============================

Writing the models required the decisions below. Each is a rule that the
RTL must keep.

1. Egress and the ager advance ``next_seq`` at the end of one cycle and clear
   the old context at the end of the next. ``next_seq_delayed`` follows
   ``next_seq`` by one cycle, so the merge sees the advance and the clear
   together.
2. C2 drops as late a header whose sequence number is behind the current
   ``next_seq``, before it sets a bit or pops a slot.
3. A synchronization or resynchronization loads ``next_seq_delayed`` in the
   same cycle as ``next_seq``. With a one-cycle lag the merge would judge the
   other line's headers against the old value, and across the 2\ :sup:`32`
   wrap would drop headers of the new window as late. The window holds no
   context at that point, so no clear is pending.
4. ``channel_open`` counts every context that is not empty (open, freeing,
   gap ready, and a retired context until its clear).
5. A pending resynchronization gap record leaves before any message of its
   channel, and egress picks nothing in that channel while it is pending.
   A second resynchronization cannot occur while one is pending (asserted in
   both models).
6. Egress retires a message only after it has pushed the slot of every
   fragment to the free list.
7. The ager ages every occupied context. A context timeout needs an open,
   incomplete, unpicked context whose accepted fragments have all landed, and
   is refused when C2 writes that context in the same cycle. The head timeout
   needs an empty head and an occupied context that egress has not picked,
   because a retired head keeps its age until its clear. The model has no
   ages and lets any occupied context start the head timeout, which covers
   the RTL's rule. It is refused when C2 or a synchronization touches that
   context.
8. The landed count takes a landing from each line in one cycle.
9. The free list takes one pop and two pushes (egress and ager) in one cycle.
10. The timeout (``TIMEOUT`` times ``TICK`` cycles) must exceed the largest
    A/B skew plus the depth of the pipeline, or a message that the slower line
    delivers may become a gap.

7. Findings and bench tests
===========================

The models as written pass. The counterexamples below were found with the
faults planted, and each should be covered by the bench run named. The R3
trace is the new case: a two-fragment message times out after its first
fragment lands, and egress retires its gap while line B's copy of the second
fragment is in C1. With the clear in the same cycle and no late check in C2,
that copy opens the context again for a message that has already left, and the
first fragment of the message two sequence numbers on is then dropped as a
duplicate.

.. list-table::
   :header-rows: 1

   * - Case
     - Counterexample
     - Bench run
   * - R3, R19
     - retire of a timed-out gap with the second fragment in C1 reopens the
       context
     - ``race``
   * - R16
     - a header held ahead of a full window is dropped as a duplicate in the
       cycle that the window opens
     - ``window``
   * - R15
     - a missing head behind complete messages never times out, and the block
       stops
     - ``window``
   * - R18
     - an immediate resynchronization sends as a gap messages that line A
       still delivers
     - ``window``
   * - R4
     - a complete context timed out while egress reads it, then retired
     - ``timeout``
   * - R17
     - a fragment that never lands holds its context and stops the block
     - ``timeout``
   * - R12
     - two fragments of one message land in the same cycle and the message
       is never sent
     - ``race``
   * - slot pushed twice
     - detected at the push
     - ``timeout``

8. Runs with planted faults
===========================

Each check was seen to fail on a copy of the model with one fault planted.
The copies were made outside the repository and are not kept. The table below
gives the runs.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault planted
     - Result
   * - messages
     - head timeout needs an incomplete context (R15)
     - liveness violated
   * - messages
     - merge classifies against ``next_seq`` (R16)
     - fragment dropped as a duplicate of nothing
   * - messages
     - resynchronization on the first ahead header (R18)
     - message delivered by a line sent as a gap
   * - messages
     - ager times out complete and picked contexts (R4)
     - retire of a context that is not ready
   * - messages
     - egress frees one slot twice
     - slot freed twice
   * - messages
     - error flag not cleared when a context opens
     - read of an undefined flag at the first landing
   * - messages
     - a stalled fragment is discarded without landing (R17)
     - liveness violated
   * - messages
     - completion loop without the window test (R3)
     - no error, because the merge filter alone keeps late copies out at this
       level; the pipeline model covers the case
   * - pipeline
     - context cleared with the advance and no late check in C2 (R3, R19)
     - fragment dropped as a duplicate of nothing
   * - pipeline
     - context cleared with the advance, C2 check kept
     - no error, because the late check in C2 alone keeps the copy out of
       the context; both are kept, since the merge relies on the later clear
   * - pipeline
     - C2 late check removed, clear one cycle later kept
     - no error, because the context is still busy when the copy reaches C2
   * - pipeline
     - merge classifies against ``next_seq`` (R16)
     - fragment dropped as a duplicate of nothing
   * - pipeline
     - landed count takes one landing per cycle (R12)
     - deadlock: the message never becomes ready and never times out
   * - pipeline
     - egress frees one slot twice
     - slot freed twice
   * - pipeline
     - head timeout needs an incomplete context (R15)
     - deadlock
   * - pipeline
     - context timeout accepted while C2 writes the context
     - landing in a free slot
   * - scheduler
     - 5-beat line buffer
     - ``tready`` falls on R8 and R10, exit status 1

9. Running the models
=====================

``make -C model`` builds and runs both Murphi models and prints the states
explored and the run time of each. It fails on any error, a liveness
violation, a deadlock, or a run past 300 s. ``make -C model scheduler`` runs
the scheduler model, which exits non-zero when a pattern stalls. Neither
target runs in CI. The build products and logs are placed in
``build/model/``.
