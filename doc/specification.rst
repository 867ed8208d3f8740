..
   ============================================================================
   specification.rst    Function, sizes, clocking and floorplan of rsm
   ============================================================================

======================================
rsm message reassembler: specification
======================================

1. Design
=========

``rsm`` takes the A and B copies of one market-data feed from two packet
parsers, keeps the first copy of every message fragment, rebuilds each message
in a 64 KiB payload store and sends complete messages in sequence order on one
egress stream. It is built flat in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) with
about 50,000 standard cells and 19 SRAM macros. A chip holds eight copies, one
for each pair of snapshot and recovery feeds, so area and idle power count
eight times.

A fragment enters its line (``rsm_ingress``), where the header is checked and
the beats wait in a 16-beat line buffer. The merge (``rsm_merge``) classifies
the head header of each line, drops late headers and known copies at once, and
issues at most one header per cycle into the completion pipeline
(``rsm_complete``). Its single-cycle loop sets the fragment's received bit,
takes a payload slot from the free list (``rsm_freelist``) and returns the
verdict to the line, which then writes the beats to the banks (``rsm_payload``).
Egress (``rsm_egress``) sends each complete message once all its fragments have
landed, and the ager (``rsm_ager``) turns lost messages into gap records. The
registers (``rsm_regs``) are reached through the ring node (``rsm_ring_node``)
on clk_ring.

What is seen at the ports, the register map and the outcome wherever requests
meet are given in the interface description. This document gives the internal
rules and derives the sizes, margins, clocking and floorplan.

2. Parameters
=============

The sizes below are fixed in the package ``rsm_pkg``.

=====================  ========  ==============================================
Parameter              Value     Note
=====================  ========  ==============================================
``CONTEXTS``           64        in-flight messages, a power of two
``CHANNELS``           4
``WINDOW``             16        ``CONTEXTS/CHANNELS``, contexts per channel
``SLOTS``              128       payload slots of 512 bytes (32 beats)
``BANKS``              16        fakeram_256x128, 256 rows of 128 bits
``FRAGS``              16        fragments per message, 8192 bytes at most
``LINE_DEPTH``         16        line buffer beats, also fragment table entries
=====================  ========  ==============================================

The plan allowed ``CONTEXTS`` of 32 after the first synthesis, provided the
rate does not change. The first synthesis gave 60,341 cells at 64 and 51,657 at
32 against the estimate of 50,000, but at 32 egress drains a backlog of one-beat
messages on one channel at 0.86 beats per cycle. A window of 8 is shorter than
the loop from the retirement of a message to the readiness of the message 8
places later (about 9 cycles), so ``CONTEXTS`` stays 64 (run record 01).

3. Units
========

The units and their main state are listed below. SRAMs, clock gates and
synchronisers are reached only through the wrappers ``rsm_bank``,
``rsm_regfile``, ``rsm_clock_gate``, ``rsm_sync`` and ``rsm_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Function
     - Main state
   * - ``rsm_ingress`` (two)
     - Input register, header checks, line buffer, bank write scheduling,
       landing, line stall timer
     - 16-beat line buffer, 16-entry fragment table, offer register and
       5-entry header queue
   * - ``rsm_merge``
     - Classification, hold of headers ahead of the window,
       synchronisation, arbitration
     - Merge register and its synchronisation flags, late and order flags
       of the next heads, wait timer of each line, ``last_winner``
   * - ``rsm_complete``
     - C1 window test, C2 loop, outstanding counts, ``next_seq`` of each
       channel, context macros
     - Context flops, slot map and context info macros
   * - ``rsm_freelist``
     - Free payload slots
     - 128-bit free map and head register
   * - ``rsm_ager``
     - Tick prescaler, ages, context and head timeouts, slot release
     - 8-bit age of each context
   * - ``rsm_egress``
     - Channel scheduler, reads ahead of ``next_seq``, in-order retire
     - Issue pointer of each channel, read stages, output register and
       4-entry skid buffer
   * - ``rsm_payload``
     - 16 banks, bank input registers, write multiplexers, read bus
     -
   * - ``rsm_regs``, ``rsm_ring_node``
     - Core registers and counters, ring transport and handshake
     -

Every unit registers its event pulses, one cycle after the cause, and the
register block registers them once more before the counters and STATUS.

4. Merge and window
===================

4.1 Window test
---------------

Each channel holds ``next_seq``, the oldest sequence number it has not sent.
A header is tested against a value N of ``next_seq`` by the modular difference
d = (seq − N) mod 2\ :sup:`32`:

* d < ``WINDOW`` (16): in the window;
* d ≥ 2\ :sup:`31`: late;
* otherwise: ahead.

A message in the window uses context {channel, seq[3:0]}. Contexts never
alias, because the window holds exactly the 16 contexts of its channel.

4.2 Synchronisation
-------------------

A channel is unsynchronised after a core reset. The first header of an
enabled, unsynchronised channel synchronises it, which sets ``next_seq`` to the
header's sequence number. When both lines hold a first header of one channel at
their heads, the one with the smaller sequence number is used, so that the
other is not made late. With equal numbers the lines are arbitrated as in
section 4.6. Headers of one fragment are a tie, won by line A in revision 1.0
and by the last winner in revision 1.1 (section 14.1).

A synchronisation, and a resynchronisation (section 4.5), is decided and
issued in the same cycle. Its header enters the merge register with
``issue_sync`` and competes for it as any issuable header does
(section 4.6), so at most one synchronisation is issued per cycle. The late
test and the order of the two lines' numbers that a synchronisation needs are
computed one cycle ahead, for the headers that will be at the heads, so that
no carry chain lies on the issue path. The late test uses ``next_seq``, which
``next_seq_delayed`` equals one cycle later. A header dropped as late is not
compared with the other line's first header, so a run of late copies on one
line does not delay a synchronisation on the other.

A header of the channel whose number lies 1 to 15 below a synchronising
first header, and that is not late against a floor, is a lower header. It is
issuable and synchronises the channel again at its own number when it is
issued, if it reaches its line's head

* in the cycle after the synchronisation, on either line, or
* two or three cycles after it, on the other line, when the merge register
  has taken no other header of the channel since the synchronisation.

The synchronising header then lies in the new window, and no other header of
the channel has been issued. On the other line a lower header is always
issued. In the cycle after the synchronisation the merge alternates
(section 4.6), and later a lower header goes first. On the synchronising
header's own line a lower header competes with the other line as any header
does, and if it loses it is late in the next cycle. When the leading line
loses the first message of a session, the other line's copy of it is
therefore used if it reaches the merge up to three cycles after the leading
line's next message of the channel, unless another header of the channel is
issued in between. A lower number that comes later, or lies further below, is late.
A lower header is not a first header, so no header below it is a lower header,
and at most one lower header is issued after a first header.

A lower header three cycles after the synchronisation moves ``next_seq`` back
after the context of the synchronising header has opened. That context can be
ready two cycles later at the earliest, when egress's issue pointer still
names it, so egress picks no message of a channel while its pointer differs
from ``next_seq`` (section 6.3). The floor that a synchronisation ends is kept
for the lower header as its depth below the synchronising header.

The completion unit loads ``next_seq`` while the synchronising header is in
the merge register, and ``next_seq_delayed`` takes the new value one cycle
later. In these two cycles the merge tests the channel's headers against the
synchronising header's number, which is in the merge register and then in
the C1 register, instead of ``next_seq_delayed``. The channel's next headers
are therefore classified from the cycle after the synchronisation and never
against a value older than it. With the old value, headers of the new window
could be judged late, for example across the 2\ :sup:`32` wrap. At a
synchronisation by a first header the channel holds no occupied context, so
no received bit is set and no clear is pending.

A channel becomes unsynchronised again when it is disabled, holds no occupied
context and has no header in the merge register or the C1 register. It then
keeps its ``next_seq`` as a floor until a timer of the channel, started in that
cycle, expires as the timers of section 7.1 do. While the floor is kept, a
header that is late against it (section 4.1) is dropped as late, and any other
header synchronises the channel as a first header does, without a gap record.
A synchronisation ends the floor, and a ``TIMEOUT`` of 0 keeps none.

The floor keeps a disable from sending a message twice. Every copy that the
slower line still carries of a message sent before the disable reaches the
merge within the A/B skew of the first copy, which is shorter than the
shortest expiry, so it is dropped as late even when the channel has been
enabled again. A new session can start as soon as the channel is enabled when
its numbers lie ahead of the floor, and with any numbers once the floor has
expired.

4.3 Classification at the merge
-------------------------------

In every cycle the merge classifies the head header of each line by the first
rule below that applies:

1. channel disabled: dropped as late;
2. channel unsynchronised, and the header not late against a floor kept
   after a disable: synchronisation (section 4.2);
3. channel synchronised by a first header one cycle before, or two or three
   cycles before on the other line with no other header of the channel
   issued since, and the header 1 to 15 below that header and not late
   against a floor: issuable as a synchronisation (section 4.2);
4. late: dropped as late;
5. in the window, with the fragment's received bit set, or with the same
   {channel, seq, index} in the merge register, the C1 register or the
   verdict register: dropped as a duplicate;
6. in the window: issuable;
7. ahead: held at the head of its line (section 4.5).

A dropped header is answered in the cycle of its classification and takes no
pipeline slot, so both lines can be answered in one cycle. The line applies a
merge drop one cycle later, and beats of the fragment stored in that cycle are
freed with the rest. A held header is classified again in every cycle, and the
headers behind it on its line wait, whatever their channel.

4.4 Delayed ``next_seq``
------------------------

The merge tests the window against ``next_seq_delayed``, which follows
``next_seq`` by one cycle. When egress advances ``next_seq`` at the end of
cycle T−1, the old head context is cleared at the end of cycle T, so the merge
sees the new window and the cleared received bits together from cycle T+1.
With the current value, a header held ahead would enter the window in cycle T
while the received bits of the retired message were still set, and every copy
of it would be dropped as a duplicate. C1 tests against the current value.

4.5 Held headers and resynchronisation
--------------------------------------

A header ahead of the window waits at the merge, and its line stalls once its
buffer or header queue fills. The window moves when egress sends its head or
the ager times it out. The channel resynchronises to the held header only when
all of the following hold:

* no context of the channel is occupied (``channel_open`` = 0);
* no header of the channel is in the merge register, the C1 register or the
  verdict register;
* the other line holds no header of the channel in the window that is not a
  duplicate;
* both lines hold an ahead header of the channel at their heads, or the held
  header's wait timer expired in an earlier cycle (section 7.5).

A resynchronisation is decided and issued in one cycle, as a synchronisation
is (section 4.2). A timer that expires allows it from the next cycle, so a
header that reaches the other line's head in that cycle is weighed with the
held header.

``channel_open`` counts every context of the channel that is not EMPTY: OPEN,
GAP_FREEING, GAP_READY, and a retired context until its clear one cycle after
the advance. When both lines hold ahead headers, the one with the smaller
sequence number is used, and equal numbers are arbitrated as at a
synchronisation (section 4.2). Waiting for both lines keeps a slower line from
losing a burst that it still delivers.

The resynchronisation sets ``next_seq`` to the header's sequence number and
posts one gap record for egress. The completion unit takes the first missing
number (the old ``next_seq``) in the cycle in which it applies the
resynchronisation and computes the count, (seq − old ``next_seq``) mod
2\ :sup:`32`, in the next cycle, when the record is posted. A second
resynchronisation of the channel before egress has taken the record widens it.
The record keeps its first missing number, and its count becomes the new
``next_seq`` less that number.

4.6 Arbitration
---------------

One header per cycle enters the merge register. Two headers of the same
fragment in one cycle are a tie: line A is issued and line B is dropped as a
duplicate. Between two issuable headers of different fragments, the line that
was not issued in the previous cycle goes first, and line A goes first when
nothing was issued in the previous cycle. A lower header two or three cycles
after a synchronisation (section 4.2) goes first whatever line was issued.

The merge keeps ``last_winner``, the line of the most recently issued header
(line A after reset). It has no load in the base design. The respin's tie rule
is built from it (section 14).

5. Completion pipeline
======================

5.1 Stages
----------

The pipeline has two stages after the merge and never stalls. C1 works on the
merge register. It repeats the window test against the current ``next_seq``,
forms the context index and decodes it into the C1 register. A header that is
late or ahead, or whose message retires in that cycle (d = 0 while its channel
advances), is marked late. C2 works on the C1 register and is the
single-cycle loop. It reads the context flops, tests and sets the received bit,
decides the verdict, pops a slot and writes everything back in the same cycle,
so the next header sees the result without a bypass. The verdict, slot and
context index are registered in the verdict register at the end of C2, with the
fragment-table tag decoded one-hot (``verdict_select``). During C2 the lines
also see the header in C2 and the slot that it will take, so each buffered beat
of that fragment notes its verdict and loads its slot in the same cycle. A beat
of a rejected fragment keeps a slot that is never used. This keeps the tag
comparison and the slot multiplexer out of the cycle that picks the bank write.

5.2 Verdicts
------------

C2 gives the first verdict below that applies:

1. late, when the header was marked late in C1;
2. late, when the context is timed out (GAP_FREEING or GAP_READY);
3. duplicate, when the context is open and the received bit is set;
4. duplicate, when the context is open and the fragment count differs from
   the count stored for the message;
5. no slot, when the free list is empty (nothing changes);
6. accept.

Rule 1 also drops a header whose sequence number ``next_seq`` passed while the
header was in C1, before it sets a bit or pops a slot. An accept pops the free
list, sets the received bit and adds one to the context's outstanding count.
An accept into an empty context opens it with the header's count and length and
clears its error flag. The slot of fragment 0 is also kept in flops. The
context is complete when its received bits equal the count. Verdicts other than
accept drop the fragment, whose beats leave the line buffer without a bank
access.

The stored length is that of the first accepted fragment. A later fragment of
the same count and another length is accepted, the message leaves with the
stored length, and bytes that its last fragment did not write are unspecified.

5.3 Context state
-----------------

Each context holds the state below in flops.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - state
     - EMPTY, OPEN, GAP_FREEING (timed out, slots being freed) or GAP_READY
       (gap record to send)
   * - received[16]
     - Fragments accepted
   * - count
     - Fragments of the message
   * - outstanding
     - Fragments accepted and not yet landed
   * - pending
     - Outstanding count not zero, loaded with the count
   * - complete, picked, error
     - All fragments received, taken by egress, a fragment padded or cut
   * - slot0
     - Slot of fragment 0

A context is occupied in every state but EMPTY, and it has landed when its
outstanding count is zero. It is ready for egress when it is OPEN, complete,
landed and not picked, or when it is GAP_READY and not picked. The outstanding
count is needed because the completing header can pass C2 before an earlier
fragment's beats are written. It takes a landing from each line and an accept
in one cycle.

5.4 Advance and clear
---------------------

Egress retires the head message of a channel by adding one to its ``next_seq``
at the end of a cycle. The old head context is cleared to EMPTY at the end of
the next cycle exactly, and ``next_seq_delayed`` changes with it. A late copy
that passed C1 against the old value is late in C2 by verdict 1. An assertion
holds this order.

5.5 Context memories
--------------------

The slot map and the context info are written one cycle after C2, from the
verdict register. The slot map has one row per context in two macros,
fragments 0 to 7 in the low macro and 8 to 15 in the high macro, with one byte
for each fragment. The byte format is listed below.

======  ==================================================================
Bits    Content
======  ==================================================================
[7]     1 when the fragment was received
[6:0]   Slot of the fragment
======  ==================================================================

The first accepted fragment of a message writes the whole row of both macros,
with zero in every other byte, so marks left by the previous message are
cleared. Later fragments write their own byte with the bit mask. The context
info row is written when a context opens, and is laid out as shown below.

==========  ==============================================================
Bits        Content
==========  ==============================================================
[63:32]     seq
[31:30]     channel
[29:16]     length in bytes
[15:0]      arrival stamp
==========  ==============================================================

The arrival stamp is a free-running 16-bit count of clk_core cycles, 0 in the
first cycle after the core leaves reset, sampled in the cycle of the info
write. Egress has the map read port first, and the ager uses it in cycles that
egress leaves free. A row is never read in the cycle in which it is written
(assertion).

5.6 Free list
-------------

The free list is a 128-bit map of free slots and a head register that holds
the next slot to hand out. C2 pops the head, and in the same cycle the lowest
slot of the map refills it. Egress and the ager push one slot each per cycle
into the map. After reset the head holds slot 0 and the map the rest, so slots
are handed out 0, 1, 2 and so on. A slot pushed in cycle T can be handed out
from cycle T+2. The list is empty when the head is empty, and a header that
meets an empty list is dropped as no-slot even if a slot is pushed in that
cycle. A map cannot hold a slot twice, and an assertion catches the push of a
slot that is already free.

6. Payload and egress
=====================

6.1 Payload layout
------------------

Beat k of slot s lies in bank (s + k) mod 16, row {s, k[4]}. Fragments start in
every bank, and consecutive beats alternate between even and odd banks. The
even banks form the north row and the odd banks the south row. Each line has
one write port to each row, and egress has one read port.

6.2 Bank writes and landing
---------------------------

Each line picks its writes on its own. In every cycle it takes, for each row,
the oldest accepted beat in its buffer whose bank egress does not read in the
next cycle (``busy_read``). It registers a one-hot select of the buffer entry
with the bank and row, and in the next cycle the write data is taken from the
held entry and written. An entry is freed only when its write is performed.
Padding beats are written as zero.

``busy_read`` is decoded from a copy of egress's read request (``rd_valid``
and ``rd_bank``) held in the west band beside the lines. The copy loads
egress's next value on the same edge as ``rd_bank`` itself, so it equals
``rd_bank`` in every cycle (assertion) and the write choice is the one that a
decode of ``rd_bank`` would give. Only egress's pick logic then crosses the
core in one cycle, to the copy's inputs. A copy loaded from ``rd_bank`` would
name the bank read one cycle earlier and let a line write the bank being read.

Line A has priority at a bank. When both lines write one bank in one cycle, the
payload writes line A's beat and drops line B's. Line B finds the loss itself in
the write cycle by comparing its registered pick with line A's ``wr_valid`` and
``wr_bank``, keeps the beat in its buffer, and can pick it again in that cycle.
A bank takes at most one access per cycle (assertion).

A fragment has landed when its last beat is written. Each line reports its
landings in arrival order, at most one per cycle. Line A reports a landing with
the pick of the last beat, at the end of the pick cycle. Line B reports it one
cycle later, at the end of the write cycle, once the write is known to have
been performed. The landing error flag marks a fragment that was padded or cut
at the line.

6.3 Egress
----------

Egress keeps for each channel an issue pointer equal to ``next_seq`` plus the
picks in flight, of which there are at most two. With nothing in flight the
pointer follows ``next_seq`` one cycle late, which matters only after a
resynchronisation or a synchronisation by a lower header (section 4.2). A
channel is eligible when a resynchronisation gap record is pending for it, or
when the context at its issue pointer is ready and the pointer equals
``next_seq`` or a pick is in flight. Eligible
channels are picked round robin by message. A pending resynchronisation gap
record leaves before any message of its channel, and egress picks no message of
that channel while the record is pending. The record is posted at least two
cycles before the first message of the new window can be ready.

A pick is the first read of a message, and a gap record is picked without a
read. One-beat messages can be picked in consecutive cycles, because the length
is decoded from the info macro in the cycle after the pick. The slot of
fragment 0 comes from flops. The slot of fragment j+1 is read from the slot map
at beat 29 of fragment j. A read request registered at the end of a cycle is
copied into the bank input register in the next cycle, the bank is read in the
cycle after, and its data is on the read bus in the third cycle. The read bus
is zero when no read is selected.

Egress counts the beats held between the read request and the pins: three read
stages, the output register and four skid entries. A new read is issued only
while fewer than five beats are held, so ``out_tready`` low never stops the
read pipeline and no beat is lost.

After a fragment's last beat is read, egress pushes its slot to the free list,
one slot per cycle. It retires a message in the cycle in which it pushes the
slot of its last fragment, never before the slots of all its fragments have
been pushed, so a context is never cleared while it still holds a slot. A gap
record of a timed-out context or of a missing head retires in the same way,
without a slot. A resynchronisation gap record retires nothing, because
``next_seq`` has already moved. Egress takes it with ``resync_gap_taken`` in
the pick cycle and copies its fields at once.

7. Timeouts
===========

7.1 Tick and configuration
--------------------------

A prescaler raises ``tick`` for one cycle every ``TICK`` clk_core cycles (a
value of 0 acts as 1). After a write to ``TICK`` the period in progress may end
with the old or the new value. Every timer below counts ticks and expires when
its count reaches ``TIMEOUT``, so an expiry comes between
(``TIMEOUT`` − 1) · ``TICK`` + 1 and ``TIMEOUT`` · ``TICK`` cycles after the
timer starts. The reset values (64 ticks of 256 cycles) give 16,384 cycles, or
18.2 µs. A ``TIMEOUT`` of 0 expires every timer at once and is meant for test.

The shortest expiry must be longer than the largest A/B skew plus the pipeline
depth, or a message that the slower line still delivers can become a gap and
its late copies are dropped. The skew here runs from the first copy of a
message's first fragment at a port to the last copy of any of its fragments at
the other port, and the pipeline depth is the 5 cycles from the port to the
verdict (section 8.1).

7.2 Ages
--------

Each context has an 8-bit age that adds one on every tick while the context is
occupied, complete or not, and saturates at 255. The age is cleared when the
completion unit reports the open (``open_valid``, one cycle after C2), and in
that cycle the context is not counted as expired. A complete message that waits
behind a lost one therefore ages, which lets the head timeout of section 7.3
fire.

7.3 Context and head timeouts
-----------------------------

A context times out when it is OPEN, incomplete and not picked, its age is at
least ``TIMEOUT`` and it has landed. The ager takes one at a time, lowest index
first. A channel's head times out when the context at ``next_seq`` is EMPTY and
some occupied context of the channel that egress has not picked has an age of
at least ``TIMEOUT``, lowest channel first. Picked contexts are left out
because a retired head stays occupied with its own age until its clear one
cycle after the advance (section 5.4), and that age would time out the new
head at once. Both requests are registered, and the completion unit checks
them again in the cycle in which they are presented:

* a context timeout is refused when C2 writes that context in that cycle or
  wrote it in the previous cycle;
* a head gap is refused when the channel then has no occupied context, when
  the head context is occupied, or when the header in C2 is for the head
  context.

A refused request is made again later. An accepted context timeout makes the
context GAP_FREEING. The ager then reads its slot map row in every cycle in
which egress leaves the port free, returns one slot per cycle to the free list,
lowest fragment first, and pulses ``freed_valid`` after the last, which makes
the context GAP_READY. No new context timeout is requested during a release. An
accepted head gap makes the head context GAP_READY and frees nothing. The ager
never frees a complete or picked context.

7.4 Line stall
--------------

Each line times its open fragment. The timer counts ticks only while a
fragment has begun and not ended, ``tready`` is high, the input register is
empty and ``tvalid`` is low. It is cleared by every transfer and when the
fragment ends, and holds its count otherwise, so a stall caused by the block
itself is never counted against the line. On expiry the fragment is padded with
zero beats to its expected count and its message error flag is set, and the
line discards beats up to and including the next ``tlast``. The padded fragment
lands, so its context can complete or time out.

7.5 Held header wait
--------------------

Each line has a wait timer for its head header. It counts ticks only while the
header waits ahead of an empty window of an enabled, synchronised channel, and
it is cleared in every other cycle, so it restarts for each header. Its expiry
allows the resynchronisation of section 4.5 from the next cycle.

8. Rates and sizes
==================

8.1 Latency
-----------

The latency target is 12 cycles from the accepted last beat of a
single-fragment message to ``out_tvalid`` of its first beat, with no contention.
The budget below is for a message that lands from line A. Each step's result is
registered at the end of its cycle.

=====  ========================================================================
Cycle  Step
=====  ========================================================================
0      Last (only) beat accepted at the port
1      Input register, header checks, beat into the line buffer, header into
       the offer register
2      Merge classification against ``next_seq_delayed``, arbitration, merge
       register
3      C1 window test against ``next_seq``, context index, decode
4      C2 loop, verdict register
5      Line sees the verdict and picks the beat for its row, map and info
       writes, line A registers the landing
6      Bank write from the held entry, outstanding count updated
7      Egress sees the context ready, picks the channel, registers the read
       with the slot from flops
8      Read request masks the bank for the lines' picks, bank input register
9      Bank captures the read
10     Bank output (218 ps + 10%) through the 16:1 read bus into the egress
       output register
11     ``out_tvalid`` high
=====  ========================================================================

Line B registers its landing at the end of cycle 6, after the write, so a
message whose last fragment lands from line B reaches ``out_tvalid`` in cycle
12. The target is therefore met from either line, with one cycle spare from
line A and none from line B. Because fragment 0's slot is held in flops, a
single-fragment message needs no slot map read.

8.2 Line buffer depth
---------------------

A beat is written into the line buffer at the end of cycle 1 and leaves it when
its bank write is performed at the end of cycle 6, so every beat holds its
entry for five cycles. The registered ``tready`` stays high only while at least
two entries are free, for the beat in the input register and the one that can
pass the port while ``tready`` falls. The occupancy of a line at full rate is
built up as shown below.

=================================================  =====
Cause                                              Beats
=================================================  =====
Verdict and write, cycles 2 to 6                   5
Wait behind 4 headers of excess at the merge       4
One cycle lost to a busy bank, or to line A        1
Entries kept free behind ``tready``                2
**Total**                                          **12**
=================================================  =====

Sixteen beats leave 4 spare. The fragment table also has 16 entries, one for
each fragment from its header to its landing, and a line holds at most six
headers for the merge, in the offer register and the 5-entry header queue.
``tready`` is high only while the buffer, the fragment table and the header
queue all have room. For one-beat fragments the header queue is the tighter
limit (section 8.3).

8.3 Header rate and traffic envelope
------------------------------------

The completion pipeline takes one header per cycle. The merge drops late
headers and copies before they use it. When both lines carry one feed, a copy
is caught whatever its delay behind the first copy:

* in the same cycle by the tie rule;
* one to three cycles later by the match against the merge register, the C1
  register or the verdict register;
* later by the received bit, or as late once the message has retired.

Only first copies are issued, at the fragment rate of the leading line, which
is one per cycle at most for any fragment length. No line stalls while all of
the following hold:

* first copies from both lines together stay within one per cycle, allowing
  bursts of up to 4 cycles in which both lines offer one;
* every channel's headers stay within 16 messages of its ``next_seq``;
* the messages open or waiting for egress fit in the 128 payload slots.

Each cycle in which both lines offer a first copy leaves one header of excess,
because the merge issues one header per cycle. The merge alternates while both
lines have an issuable header, but the excess stays with the line that goes on.
When the leading line loses a burst that the other line fills while the
leading line goes on, the other line is served in every second cycle until its
headers are gone. The leading line is then served once per cycle while it still
receives one header per cycle, and the whole excess waits behind its offer
register until its traffic pauses. A burst after which both lines go quiet
splits the excess between them instead.

A synchronisation or a resynchronisation is issued in the cycle in which it is
decided, and the channel's next headers are classified from the next cycle
(section 4.2), so it takes no cycle from its line and adds no excess, however
many channels start their sessions together.

A line must therefore hold 4 headers of excess and still take one header per
cycle. A header enters the offer register or the header queue in cycle 1. The
queue's room for it is judged before the pop of that cycle, which keeps the
merge's take out of the header checks. The headers of a line at full rate with
the whole excess are counted below.

=================================================  =======
Held in                                            Headers
=================================================  =======
Offer register, taken in this cycle                1
Header queue, excess of a burst                    4
Header queue, header entering while one leaves     1
**Total**                                          **6**
=================================================  =======

The registered ``tready`` is judged on the queue as it stands after this
cycle's push and pop, and it is high while the entry that the next header
takes is free. With 4 headers of excess the queue holds 4 of its 5 entries at
the end of each cycle, so ``tready`` stays high. A burst of 5 cycles can fill
the queue of the line that goes on and stall it for a cycle, and in longer
bursts both lines stall in turn and run at half rate or better. Nothing is
dropped, and a stall ends when the excess is back within 4.

The other limits of a line do not bind inside the envelope. A one-beat
fragment holds its fragment table entry for 4 cycles on line A and 5 on
line B, and each header of excess adds one, so a line uses at most 9 of the 16
entries. Each header of excess also keeps one beat in the line buffer, which
section 8.2 counts. Fragments of two or more beats cannot exceed the bound,
since two lines then offer one header per cycle at most.

When the second bound is broken, for example by a long message followed by
short ones on its channel, the line with the ahead header stalls until the
window moves. When the third is broken, further fragments are dropped as
no-slot and their messages become gap records. With ``out_tready`` low for long,
the windows fill and the lines stall, or for large messages the slots run out.

8.4 Bank write bandwidth
------------------------

Each line receives at most one beat per cycle, and consecutive beats alternate
between the rows, so a line needs half a write per row per cycle against the
one write per row per cycle of its ports. Egress reads one beat per cycle,
announces each read a cycle ahead, and never loses a cycle. A line's pick in a
row is blocked only when every ready beat it holds for that row lies in the
bank being read. Line B also loses a write when line A writes the same bank in
the same cycle. Because each line can write at twice its arrival rate, a lost
write is made up in the next cycle, which is the one beat of the budget in
section 8.2.

The rule was chosen with the cycle model of the bank scheduler (models
document, section 5), which follows both lines and egress beat by beat. With
the rule as built, both lines and egress carry 1.000 beats per cycle on the R8,
R9 and R10 patterns of the design review and on the workload, with the free
list in order and shuffled. The two other rules that were tried are listed
below with their result on R9 with a shuffled free list.

=========================================================  ============  =============================
Rule                                                       Beats/cycle   Result
=========================================================  ============  =============================
Each line picks alone, line A wins a shared bank (built)   1.000         no stall
A line waits while the bank of its beat is busy            0.927         ``tready`` low 157 cycles
Banks split between the lines by cycle                     0.825         below line rate
=========================================================  ============  =============================

8.5 Rates
---------

Each ingress line and the egress carry 128 bits per clk_core cycle, 115.2 Gb/s
at 900 MHz. The payload store holds 128 slots of 512 bytes (64 KiB), which is
two slots for each of the 64 contexts, so every context can hold a message of
up to 1024 bytes at once, or eight messages of 8192 bytes.

9. Clocks
=========

9.1 Clock plan
--------------

The clocks and their uncertainties are listed below. Hold uncertainty is 8 ps
for every clock.

==========  ============  ============  =============  ========================
Clock       Func period   Setup unc.    Shift/capture  Relation
==========  ============  ============  =============  ========================
clk_core    1.111 ns      33.3 ps       10 ns, 300 ps  asynchronous to clk_ring
clk_ring    10 ns         300 ps        10 ns, 300 ps  asynchronous to clk_core
==========  ============  ============  =============  ========================

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0), ``shift`` (1, 1)
and ``capture`` (1, 0), each with its own constraints. The capture mode does
not hold ``scan_en`` but times it as a ``clk_core`` input with the scan
budget, because its change between shift and capture must reach the scan
flops and the clock gates within one test period. At the clk_ring flops it is
bounded to one period, as the ring handshake is. Otherwise the only paths
between the clocks are those of the ring handshake and the core reset. The two
toggles cross through ``rsm_sync``, the address, data and read data are held
stable while the toggle that qualifies them crosses, and the core reset reaches
the ring node through an ``rsm_sync``.

The clk_core tree is driven from the south-centre pin and its clock gates
stand in two levels. The root reaches only the first level: the unit gates of
line A, line B, the merge, the completion pipeline, the free list, the ager,
egress and the register block, the payload's two bank group gates, and the
first cell of each of two always-open pairs. Every entry, context, slot and skid
gate takes its unit gate's clock, and each unit's own registers hang below a
second-level cell under their unit gate, so every clk_core register sits
exactly two gate cells below the root. The layout clones a gate by where its
registers lie and builds the buffers between the levels. The budget at the slow
corner is given by level below.

=====  =========================  ===============================  ========
Level  From                       To                               Budget
=====  =========================  ===============================  ========
1      ``clk_core`` pin           first-level gate clock pin       150 ps
2      first-level gate output    second-level gate clock pin      100 ps
3      second-level gate output   register clock pin               100 ps
=====  =========================  ===============================  ========

Insertion delay is at most 350 ps and skew at most 80 ps over every clk_core
register, at the slow corner in every mode. Equal depth comes from the two
levels, and registers are clustered where they lie rather than evened out by
delay buffers.

The banks hang below their group gate, one clock buffer for each facing pair.
The west group's banks are clocked 50 ps ahead of the register mean, so that
the 50 ps hold time on their inputs is met by the clock plan and not by
buffers. The east group's banks are clocked 40 ps after the mean, because their
write data comes from the line buffers in the west band across the whole core,
and that long path also keeps their input hold. The east group's delay stands
below its gate, so it stops with the gate in idle. The two-port macros' read
and write gates hang below the completion unit gate.

9.2 Port timing
---------------

The port budgets leave the internal time shown below at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - External delay
     - Internal time
   * - ``ina_*``, ``inb_*`` inputs
     - 440 ps
     - 1111 − 440 − 33 = 638 ps plus the capture clock's insertion, to a
       register placed at the pins with no logic before it
   * - ``out_*`` outputs
     - 550 ps
     - 1111 − 550 − 33 = 528 ps, of which the insertion delay takes 368 ps
       with 5% derate, leaving 160 ps for the register's clock-to-output and
       the wire, so the output registers sit at the east edge and drive the
       pins directly
   * - ``ring_*``
     - 4.5 ns (45%)
     - 10 − 4.5 − 0.3 = 5.2 ns

Inputs have a minimum external delay of 0 ps, so a path from an input pin to its
register must be longer than the clock insertion delay at that corner plus the
8 ps hold uncertainty. About 370 line inputs are expected to need hold delay
cells in front of their input registers.

9.3 Clock gating and idle
-------------------------

Every clock gate is an ``rsm_clock_gate`` whose enable is the functional
enable ORed with the domain's synchronised reset, and whose test enable is
``scan_en``. An always-open cell is an ``rsm_clock_open``, an ICG whose enable
is ``!scan_en`` and whose test enable is ``scan_en``, so it passes every edge in
every mode. Its enable is never tied high, because OpenSTA passes no rising
edge through an ICG whose enable or test enable is held at 1, and the layout
flow, which times the functional mode with ``scan_en`` free, would leave its
registers untimed.

A unit gate is open in every cycle in which any register or macro below it may
load, during reset and while ``scan_en`` is high. Its enable is the OR of what
opens the gates below it, taken from registers only, so that it does not lengthen
another unit's paths, and each unit asserts that its unit gate is open whenever
a gate below it is enabled. The unit gates add no cycle to any message. The
first-level cells are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - First-level cell
     - Enable, from registers
     - Below it
   * - ``u_ingress_a``, ``u_ingress_b`` unit gate
     - ``ready_q`` (the registered ``tready``), input valid, parse mode,
       fragments live, queue not empty, landing pending, write valids, event
       registers
     - 16 entry and 16 slot gates, 5 queue gates, input and offer gates, and
       ``u_own_gate`` for the line's own registers
   * - ``u_merge`` unit gate
     - head header valid, input valid of each line, issue valid,
       synchronisation state, event registers
     - issue gate, always-open cell
   * - ``u_complete`` unit gate
     - C1, C2, issue, retire and clear valids, synchronisation and gap
       state, the tick while a floor is kept (section 4.2), occupied
       contexts, landings, egress pick and map read, ager free and head gap
     - 64 mark, 64 slot and 64 state gates, sequence and gap gates, stage
       gates, the read and write gates of the three two-port macros
   * - ``u_freelist`` unit gate
     - C1 valid, egress and ager free valids, head empty
     - map and head gates
   * - ``u_ager`` unit gate
     - occupied contexts, candidate, head gap, slot release state
     - 64 age gates, always-open cell
   * - ``u_egress`` unit gate
     - output valid, stage valids, read valid, ready contexts
     - 4 skid gates, output, resynchronisation and stage gates,
       always-open cell
   * - ``u_payload`` group gates (banks 0 to 7, 8 to 15)
     - a read of the group, the group's read stages, both lines' registered
       write valids to the group
     - 8 banks, 8 bank input register gates, always-open cell
   * - ``u_regs`` unit gate
     - event registers of the units, C2 valid, request toggle against
       acknowledge
     - event, configuration, status, read and 17 counter gates
   * - ``u_open_root``
     - always open
     - ``u_open_core``: reset synchroniser, tick prescaler, arrival stamp,
       core side of the ring handshake
   * - ``u_open_west_root``
     - always open
     - ``u_open_west``: the west copy of the read request (section 6.2)

A line must be able to take a beat in any cycle in which ``tready`` is high,
so its unit gate is open whenever the line is ready, in idle too. Its own
registers therefore hang below ``u_own_gate``, which opens only on an accepted
beat or pending work, rather than below an always-open cell, and they keep
still in idle. The banks write with no read, so the group gates also open on
the lines' write valids. Spare flops hang below the always-open pairs
(section 13.2).

With no traffic every gate below the first level closes, and of the first level
only the two line gates and the always-open pairs stay open. The idle power
must stay within 15% of the standard-cell power of the sustained workload. The
budget below is shared out by part at the typical corner, against the 15.1 mW
of run 07's ``workload`` run, so the limit is 2.27 mW. The parts that the
gating does not move are taken from run 07's ``idle`` run.

============================================================  ===========
Part                                                          Budget
============================================================  ===========
Trunk to the first level, always-open group, macro clock      0.75 mW
buffers
Gate cells                                                    0.21 mW
Registers                                                     0.38 mW
Other cells                                                   0.92 mW
Total, 15% of full load                                       2.27 mW
============================================================  ===========

Release 1.0 drew 3.51 mW of clock power in idle (run 07), because every
entry, context, slot and skid gate took the root clock and the trunk reached
about 580 gate clock pins over the whole core.

10. Resets
==========

10.1 Reset of each domain
-------------------------

Each reset pin passes an ``rsm_reset_sync`` of two flops in its own domain, so
the reset takes effect two to three edges of that clock after the pin falls and
ends two to three edges after it rises. The reset is synchronous, because ASAP7
scan flops have no asynchronous reset. ``test_mode`` selects the pin directly.
Every clock gate is opened by its domain's synchronised reset, so a register
behind a closed gate is still reset.

A core reset alone resets every clk_core register that has a reset value,
keeps the read result ``ack_rdata``, and leaves the ring node running. The lines stop taking beats and
egress stops sending, and the ring node answers accesses to its registers with
status 3 and issues no request. A ring reset alone clears the ring node and
loses the frames that pass it, while the core keeps its registers and traffic.
The port view of both is given in the interface description, section 8.

10.2 Ring handshake across resets
---------------------------------

The ring node holds the request in ``req_toggle``, ``req_write``,
``req_addr`` and ``req_wdata``. The core synchronises ``req_toggle``, performs
the access when the synchronised toggle differs from ``ack_toggle``, loads the
read data into ``ack_rdata`` and flips ``ack_toggle``. The ring node
synchronises ``ack_toggle``, and an access is outstanding while the two toggles
differ. The handshake synchronisers are never reset. The rules below keep any
access from being repeated or invented:

* ``ack_toggle`` loads the synchronised request toggle in every cycle, and the
  core performs no access while it is in reset, so a request that arrives
  during a core reset is absorbed and never performed;
* the ring node issues no request while it sees the core in reset, and a frame
  whose word 1 arrives after that is not performed, even when its word 0 was
  answered with status 1;
* a ring reset alone holds ``req_toggle``, ``req_write``, ``req_addr`` and
  ``req_wdata``, so a request already issued is performed once;
* while the ring node is in reset and also sees the core in reset, it clears
  all four, which turns the held request into a read of CONTROL with the
  toggle at 0.

The ring node sees the core reset through an ``rsm_sync``, two to three
clk_ring cycles late on each edge. A clear made after the core has already left
reset can reach the core as a new access. It is then a read of CONTROL, which has
no side effect, where a held write would have been repeated. The ring node
drops its held read result on either reset, so no result from before a reset is
returned.

10.3 Minimum reset lengths
--------------------------

The needs of the logic are listed below as the time that each pin must stay
low. The synchronisers add two to three cycles of their own clock on each edge,
and the counts include them.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Case
     - Pin low for at least
     - Covers
   * - ``rst_core_n`` alone
     - 3 clk_core and 2 clk_ring cycles
     - Core synchroniser and every gated register take the reset, and the
       ring node sees it, so it drops its held read result
   * - ``rst_ring_n`` alone
     - 2 clk_ring cycles
     - Ring synchroniser and every gated ring register take the reset
   * - Both together
     - ``rst_core_n``: 4 clk_ring plus 5 clk_core cycles (45.6 ns)
     - The ring node sees the core reset while it is itself in reset and
       clears its request, and the cleared toggle passes the core's
       synchroniser and loads ``ack_toggle`` before the core leaves reset.
       The chain takes up to 3 clk_core cycles in the core synchroniser,
       3 clk_ring cycles in the ring node's synchroniser of the core reset,
       1 clk_ring cycle for the clear and 4 clk_core cycles for the toggle
       synchroniser and the load of ``ack_toggle``, less the 2 clk_core
       cycles by which the core synchroniser delays the end of the reset.

Both pins have one minimum length, which covers the largest of these needs
with a margin of three clk_core cycles: **4 clk_ring cycles plus 8 clk_core
cycles**, 48.9 ns with the nominal clocks. It applies to
each pin alone and to both together. When both pins are low at once,
``rst_core_n`` must stay low for this time after the later of the two falls.
At power-up both pins are applied together for at least this time, because only
a joint reset defines both handshake toggles.

11. Floorplan
=============

11.1 Core size
--------------

The core holds standard cells and macros at 53% utilisation and is 1.6 times
as wide as it is high. The cell area is taken as an estimate of 8,000 µm²
until the first synthesis replaces it. The derivation is shown below.

============================================  ==============
Item                                          Area or size
============================================  ==============
Payload banks, 16 x 16.72 x 84.0 µm           22,471.7 µm²
Two-port macros, 3 x 8.36 x 28.0 µm           702.2 µm²
Standard cells (estimate)                     8,000.0 µm²
Total                                         31,173.9 µm²
Core at 53%                                   58,818 µm²
Height, (58,818 / 1.6)\ :sup:`1/2`            191.7 µm
Width, 1.6 x height                           306.8 µm
============================================  ==============

The core is therefore about 307 x 192 µm. With another cell area A the height
is ((A + 23,174) / 0.53 / 1.6)\ :sup:`1/2`, and the spine of section 11.2 is
the height less 168 µm.

11.2 Placement
--------------

The banks sit in two rows flush with the north and south edges of the core,
the even banks in the north row and the odd banks in the south row, so
consecutive beats of a slot land one in each row. Each row has four facing
pairs, a mirrored bank and an upright bank with their M4 pins facing across a
channel of at least 14 µm, which holds each bank's write multiplexer, address
and read gating. A pair is 2 x 16.72 + 14 = 47.4 µm wide, and the four pairs of
a row take 189.8 µm. The two rows take 168 µm of height, which leaves a
horizontal spine of 24 µm (500 M4 and 375 M6 tracks) for the read bus from the
banks to egress. The write buses of each line run on M6 over their own row, so
the spine carries the read bus alone. Each bank group reduces its own read data
(``rsm_read_group``, kept whole by synthesis), so the west group sends one
128-bit bus east along the spine. Reduced flat, the read OR trees paired west
and east banks and sent about 700 single-bank read wires over the east bank
rows, which overflowed global routing (run 04).

The 117 µm of width beside the banks forms three bands of about 39 µm that run
the full height. The banks form a west group and an east group of two pairs in
each row. The bands hold the following:

* west band: the two ingress units beside their pins (line A north, line B
  south) with the merge between them;
* centre band, between the bank groups: the completion pipeline, free list,
  ager, the three two-port macros with their pins facing that logic, the
  register block under the ring pins, and the clock root above the clock pins;
* east band: egress, with its output registers against the east edge.

11.3 Pins
---------

The pins are placed by edge as listed below.

==========================================  ============  =====
Interface                                   Edge          Pins
==========================================  ============  =====
Line A ingress                              west, north   204
Line B ingress                              west, south   204
Egress                                      east          213
Register ring                               north centre  34
Clocks, resets, test                        south centre  36
==========================================  ============  =====

12. Power grid and IR drop
==========================

The grid has M1 and M2 rails, M5 and M6 straps with a macro grid over the
banks, and an M8 and M9 mesh. Signals route up to M7, so M8 and M9 carry power
alone. The M9 straps are 1.6 µm wide, and each rail has one every 12.5 µm.

12.1 Bumps
----------

The supply comes from the chip's bumps. Until the chip's bump map is fixed,
the drop analysis uses the planning figures below.

==========================================  ================================
Planning figure                             Value
==========================================  ================================
Bump pitch, each rail                       50 µm
VSS array offset from the VDD array         25 µm in x and in y
First VDD bump from the core origin         12.5 µm in x and in y
Pad, centred on its bump                    16 µm square
==========================================  ================================

Each bump is modelled as its pad, with source points along every M9 strap of
its rail that the pad spans. The pad shorts those straps, and M9 is thin
(0.4 Ω per square at sign-off), so a single point on one strap would force the
whole current of a bump through the strap around it. On run 04's database the
VDD drop falls from 3.54% with one point a bump to 2.42% with the pads. A
16 µm pad spans one or two straps of its rail, depending on where the bump
array falls on the grid. With the offsets above, each VDD pad spans two straps
and each VSS pad one. With the VDD array moved by 6.25 µm so that each of its
pads spans one strap, VDD reads 2.57% on the same database. Only bumps centred on the die are counted, and a bump
whose pad spans no strap of its rail stops the generation of the sources.

12.2 Static drop
----------------

The inputs of the static drop analysis are listed below. The drop is judged at
the typical corner, where the power of the workload is computed.

===========================================  =============================
Input                                        Value
===========================================  =============================
Supply, typical corner                       0.70 V
Limit, each rail (3%)                        21.0 mV
Each payload bank                            3 mW above its Liberty power
Each two-port macro                          1.5 mW above its Liberty power
Standard cells                               workload activity, from the
                                             power report
===========================================  =============================

The drop of run 04's database with the pads as sources is given below for
both corners. Except for VSS at the slow corner, the peak lies on the M1 and M2
rails under the clock buffer ``clkbuf_2_2_1_clk_core`` at (273.7, 83.4). It
sits at the west end of a short row beside bank 15, 4.6 µm from the nearest M5
strap, so its current runs along the thin rails. The slow corner's VSS peak is
at the two-port macro ``u_complete.u_map_low.u_ram``.

=================================  ================  ================
Corner                             VDD               VSS
=================================  ================  ================
Typical, 0.70 V                    2.42% (16.9 mV)   2.46% (17.2 mV)
Slow, 0.63 V                       2.45% (15.5 mV)   2.66% (16.8 mV)
=================================  ================  ================

13. Scan and spare cells
========================

13.1 Scan
---------

Scan has 16 chains stitched by location. No chain mixes clock domains. Chains
0 to 14 hold the clk_core flops, balanced in length, and chain 15 holds the
clk_ring flops. Every clock gate passes the clock while ``scan_en`` is high,
and ``test_mode`` bypasses the reset synchronisers. The cells are LVT, with
SLVT on at most 28% of them.

13.2 Spare cells
----------------

Spare cells take at least 2% of the cell area (160 µm² at the estimate). A
spare set is one scan flop (SDFHx1), a NAND2, a NOR2, an inverter and an AO22,
which serves as a multiplexer, together about 0.66 µm². Every 25 µm square of
logic holds at least one spare flop and four spare gates. The core has at most
13 x 8 = 104 such squares, so the density rule needs about 68 µm² and the
area rule governs, with about 240 sets. The surplus goes beside the merge (at
least 2 flops and 15 gates) and the register block (at least 4 flops and 20
gates), where the respin needs them. Spare flops are clocked by clk_core below
the second cell of the nearest always-open pair, so they sit two gate cells
deep like every other register, sit on its scan chains, and have their inputs
tied low.

14. Respin
==========

The respin changes two things, with no instance added, removed, resized or
moved. Only spare-cell connections and interconnect change. The base design is
revision 1.0 and the respin revision 1.1.

14.1 Tie rule
-------------

A same-cycle tie goes to the line that won last, and the other copy is dropped
at the merge as the losing side of a tie and counted as a duplicate of its
line. The rules below define "won last".

* ``last_winner`` holds the line of the most recent header loaded into the
  merge register, that is, issued into the completion pipeline. It is line A
  after a core reset, so a tie in the first cycle after the reset goes to A.
* A header counts as won when it is issued, whatever C1 or C2 then decides.
  A winner that C1 finds late, or that C2 drops as a duplicate or for want of
  a slot, still sets ``last_winner``.
* A header dropped at the merge (late, a known duplicate, a disabled channel,
  the losing side of a tie) or held there ahead of the window is not issued,
  so it leaves ``last_winner`` unchanged. When both copies of a tied fragment
  are dropped or held, nothing is issued and ``last_winner`` keeps its value.
* Headers of different fragments are arbitrated as in the base design
  (section 4.6). Only the choice within a tie changes.

The rule takes one spare flop and fewer than 15 gates in the merge.

14.2 Timeout flags
------------------

STATUS[15:12] become write-one-to-clear flags. Bit 12 + ch is set when the ager
times out a message of channel ch, by a context timeout or a head timeout
(section 7.3). The completion unit reports each timeout that it accepts from
the ager to the register block as an event of its channel, and the flag is set
at the end of that clk_core cycle. This is two cycles earlier than a counter or
a registered STATUS bit, because four flops cannot hold the event for two more
cycles. The other rules follow STATUS[11:0].

* A ring write to STATUS with a 1 in bit 12 + ch clears the flag, and a 0
  leaves it.
* A timeout of channel ch and a clear of bit 12 + ch in the same cycle leave
  the flag set, so no timeout is lost.
* A core reset clears the four flags. A ring reset alone leaves them.

The flags take four clk_core spare flops and 22 gates, two of them buffers
that the four flags share, and spare buffers on long new wires. The reserved bits
already reach the read multiplexer as wires tied low, and the timeout events
and the status write strobe already exist, so only spare connections change.
Each flag's flop and set gates use the spares beside the ager's event gates,
because a branch from the event nets to the register block cost run 08 up to
175 ps. Only the flag's read wire, its clear data and the status write
strobe, through one spare buffer, cross to the register block.

14.3 Implementation
-------------------

The respin's RTL and testbench changes are patches in ``eco/``, applied by
make to a copy of the design. The layout change is a script on the base's
routed database before its fill cells. It reconnects spare cells, routes
every net again from global routing as the base's route stage does, and
places the fill cells as the base's fill step does, so no instance is
added, removed, resized or moved. The respin is proved equivalent to the
synthesised patched RTL and is signed off to the same limits as the base.

The script finds the tie rule's gates in the base's netlist by their
structure, from the winner's gate, line B's select and the key mismatch of
the two line heads, and classifies every load of the select by the
registers that it reaches. The merge register and the synchronisation state
take a new winner from a spare inverter and AOI22, in which a tie that B won
last selects B. Their other loads of the select take line B's pick from a
spare AO22 of the same rule, and line A's pick from a spare inverter and
AOI22, which clear it on a tie that B won last. Both lines' takes keep the
base's terms, since a line takes its head on every tie whether it wins or
loses. Line B's tie term, which serves its duplicate count and its drop,
comes from one spare AO22 of the base's duplicate term, the tie and A's last
win. Line A's duplicate count and drop add the tie when B won last. Two
spare buffers in front of the first stage of the core reset synchroniser
repair the base's hold miss on ``rst_core_n`` in shift and capture (26 ps at
SS in run 07).
