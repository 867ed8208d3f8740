..
   ============================================================================
   interface.rst    Ports, ring frames and registers of rsm
   ============================================================================

==================================
rsm message reassembler: interface
==================================

1. Design
=========

``rsm`` receives the A and B copies of one market-data feed on two AXI4-Stream
ingress lines, keeps the first copy of every message fragment and sends every
complete message once, in sequence order for each of its four channels, on one
AXI4-Stream egress. Lost messages leave as gap records. The data ports run on
clk_core at up to one 128-bit beat per cycle each (115.2 Gb/s at 900 MHz). The
registers are reached over a daisy-chained register ring on clk_ring, which is
asynchronous to clk_core.

The internal rules (window, merge, completion, ager and timers) are given in the
specification. This document gives what can be seen at the ports.

2. Ports
========

The block has the ports listed below. Every port name starts with the prefix of
its interface. The side of the die for each interface is given in the specification,
section 11.3.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns)
   * - ``clk_ring``
     - in
     - 1
     -
     - Ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronised inside to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low, synchronised inside to ``clk_ring``
   * - ``ina_tvalid``
     - in
     - 1
     - clk_core
     - Line A beat valid
   * - ``ina_tready``
     - out
     - 1
     - clk_core
     - Line A ready, registered
   * - ``ina_tdata``
     - in
     - 128
     - clk_core
     - Line A payload, byte 0 in bits [7:0]
   * - ``ina_tkeep``
     - in
     - 16
     - clk_core
     - Line A byte enables, not used
   * - ``ina_tlast``
     - in
     - 1
     - clk_core
     - Last beat of a fragment
   * - ``ina_tuser``
     - in
     - 57
     - clk_core
     - Fragment header, read on the first beat of each fragment (section 3.1)
   * - ``inb_*``
     - 
     - 
     - clk_core
     - Line B, the same six ports as line A
   * - ``out_tvalid``
     - out
     - 1
     - clk_core
     - Egress beat valid
   * - ``out_tready``
     - in
     - 1
     - clk_core
     - Egress ready from the consumer
   * - ``out_tdata``
     - out
     - 128
     - clk_core
     - Message payload, or the count of a gap record
   * - ``out_tkeep``
     - out
     - 16
     - clk_core
     - Byte enables (section 4.1)
   * - ``out_tlast``
     - out
     - 1
     - clk_core
     - Last beat of a message or gap record
   * - ``out_tuser``
     - out
     - 66
     - clk_core
     - Message descriptor, the same on every beat (section 4.1)
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - Ring word valid from the previous node
   * - ``ring_in_data``
     - in
     - 16
     - clk_ring
     - Ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - Ring word valid to the next node, registered
   * - ``ring_out_data``
     - out
     - 16
     - clk_ring
     - Ring word to the next node, registered
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects the reset pins directly, bypassing the reset synchronisers
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs, chains 0 to 14 on clk_core and chain 15 on clk_ring
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs

In the function mode ``test_mode`` and ``scan_en`` are held at 0.

3. Ingress lines
================

3.1 Fragments and header
------------------------

A message of 1 to 8192 bytes is sent as 1 to 16 fragments. Every fragment but
the last carries exactly 512 bytes (32 beats). The last fragment carries the
remaining r = length − 512·(count − 1) bytes in ceil(r/16) beats. A line sends
one fragment after another and never interleaves two. Fragments of different
messages and channels may come in any order, and so may the fragments of one
message. Either line may lead.

The first beat of a fragment carries the header on ``tuser`` as shown below.
``tuser`` of later beats is ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Legal values
   * - [1:0]
     - channel
     - 0 to 3
   * - [33:2]
     - seq
     - message sequence number, any 32-bit value
   * - [37:34]
     - index
     - 0 to count − 1
   * - [42:38]
     - count
     - 1 to 16, and equal to ceil(length/512)
   * - [56:43]
     - length
     - message length in bytes, 1 to 8192

``tkeep`` is not used. Byte counts follow from the header alone. Bytes of the
last beat beyond the message length are stored and sent with their ``tkeep``
bits low.

3.2 Handshake
-------------

A beat is transferred at a rising edge of clk_core with ``tvalid`` and
``tready`` both high. ``tready`` is a register output and never depends on
``tvalid`` in the same cycle. It is high only while all of the following hold:

* the core is out of reset, and not in its first cycle after a reset;
* the 16-beat line buffer has room for two more beats;
* the next entry of the 16-entry fragment table, which is used in turn, is
  free (an entry is held by a fragment from its header until it has landed
  or been dropped);
* the header queue of the line has room (the line holds at most six headers
  waiting for the merge);
* the line is not padding a fragment (section 3.3).

A line takes one beat per cycle while ``tready`` is high. The specification
(section 8.3) gives the traffic in which ``tready`` stays high.

3.3 Faults at the line
----------------------

A faulty fragment is handled at its line as the following table shows. The
message error flag is ``out_tuser.error`` of every beat of that message.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault
     - Action
     - Reported in
   * - Header outside the legal values of section 3.1
     - Beats discarded through ``tlast``, the header is not classified
     - malformed counter of the line, STATUS[9]
   * - ``tlast`` before the expected beat count
     - Fragment padded with zero beats to its expected count, message error
       flag set
     - STATUS[10], also when the fragment is dropped
   * - No ``tlast`` on the expected last beat
     - Fragment ends at its expected count, later beats discarded through the
       next ``tlast``, message error flag set
     - STATUS[10], also when the fragment is dropped
   * - Line silent while a fragment is open (specification, section 7.4)
     - Fragment padded with zero beats to its expected count, message error
       flag set, later beats discarded through the next ``tlast``
     - STATUS[11]

Beats that are discarded are still accepted at the port. Headers inside
discarded beats are not seen and not counted. While a fragment is padded,
``tready`` is low.

4. Egress
=========

4.1 Messages
------------

A message leaves as ceil(length/16) beats in byte order, once, whether one line
or both delivered it. Within a channel, messages and gap records leave in
sequence order. Channels take turns round robin by message. When several
channels hold a ready message, each of the others sends at most one message or
gap record between two messages of one channel.

``out_tuser`` is the same on every beat of a message and is laid out as shown
below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - error
     - A fragment of the message was padded or cut at its line (section 3.3)
   * - [1]
     - gap
     - 1 for a gap record, 0 for a message
   * - [3:2]
     - channel
     - Channel of the message
   * - [35:4]
     - seq
     - Sequence number of the message, or the first missing one
   * - [49:36]
     - length
     - Message length in bytes, 0 for a gap record
   * - [65:50]
     - timestamp
     - Arrival stamp of the message (specification, section 5.5), 0 for a
       gap record

``out_tkeep`` is 16'hFFFF on every beat but the last. On the last beat its low
(length mod 16) bits are set, or all 16 when the length is a multiple of 16.

4.2 Gap records
---------------

A gap record is one beat with ``tlast`` and ``tuser.gap`` set. Its fields are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - ``tdata[31:0]``
     - Number of missing messages
   * - ``tdata[127:32]``
     - 0
   * - ``tkeep``
     - 16'h000F
   * - ``tuser.seq``
     - First missing sequence number
   * - ``tuser.channel``
     - Channel
   * - ``tuser.length``, ``tuser.timestamp``, ``tuser.error``
     - 0

A gap record is sent in three cases:

* an incomplete message timed out (count 1);
* the message at the head of a channel never arrived while later ones waited
  (count 1);
* the channel resynchronised past a run of sequence numbers (count = new
  sequence number − old ``next_seq``, modulo 2\ :sup:`32`).

Gap records of timed-out and missing messages are never merged, so a run of
them gives one record each. A resynchronisation gap record leaves before any
message of the new window of its channel. When a channel resynchronises a
second time before its first record has been picked, one record covers both
runs, from the first missing number up to the new ``next_seq``.

4.3 Handshake
-------------

``out_tvalid`` never falls without a transfer, and ``tdata``, ``tkeep``,
``tlast`` and ``tuser`` hold while ``out_tvalid`` is high and ``out_tready`` is
low. ``out_tready`` may be held low for any time without loss. The other egress
ports are unspecified while ``out_tvalid`` is low.

5. Register ring
================

5.1 Frames
----------

A frame is two words on consecutive clk_ring cycles with ``ring_in_valid``
high, followed by at least one cycle with ``ring_in_valid`` low. A node takes
the first valid word after a low cycle as word 0 and the valid word in the next
cycle as word 1. Word formats are given below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - [15:12]
     - hop
     - Nodes still to pass before the target
   * - 0
     - [11:10]
     - op
     - 0 idle, 1 write, 2 read request, 3 read result
   * - 0
     - [9:8]
     - status
     - Set by the target node (table below), sent as 0
   * - 0
     - [7:0]
     - addr
     - Register address
   * - 1
     - [15:0]
     - data
     - Write data, or the read data of a read result

The status codes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - Not answered (no target on the way, or op 0)
   * - 1
     - Done: a write or read request was accepted, or a read result carries
       data
   * - 2
     - Busy: an earlier access of this node is still outstanding, nothing done
   * - 3
     - Refused: the core is in reset, or a read result finds no result held,
       nothing done

5.2 Hop counting and transport
------------------------------

Each node registers both words once, so a frame leaves a node one clk_ring cycle
after it arrives. Every node forwards every frame with hop decreased by one,
modulo 16. The node that receives a frame with hop 0 is its target and acts on
it. The controller sends hop n to reach the n-th node after it (counting from
0), so a chain holds at most 16 nodes, and a frame returns to the controller
with hop (n − number of nodes) mod 16.

A run of valid words without the low cycle after word 1 is framed by its first
two words alone. Every node forwards them as a frame, and the target answers
and performs the access, while the third and later words of the run pass
every node unchanged. For example, the run 0x0400, 0x0005, 0x1234 writes
0x0005 to CONTROL at node 0 and leaves that node as 0xF500, 0x0005, 0x1234.
A run of one word is a word 0 without word 1. It leaves with its hop
decreased, and at its target with its status set (section 5.3), but no node
performs it. A frame cut after word 0 by a reset is such a run.

5.3 Target node
---------------

An idle frame (op 0) is never answered and passes with its status unchanged.
The target node answers ops 1 to 3 as shown below, taking the first row that
applies. Data passes unchanged except in a read result with status 1.

.. list-table::
   :header-rows: 1
   :widths: 18 32 10 40

   * - Op
     - Condition at the node
     - Status
     - Effect
   * - any
     - core in reset, as seen by the node
     - 3
     - None
   * - any
     - an access outstanding
     - 2
     - None, the controller repeats the frame
   * - read result
     - no read result held
     - 3
     - None
   * - read result
     - a read result held
     - 1
     - Data word replaced with the result
   * - write
     - otherwise
     - 1
     - Write to ``addr`` is issued to the core when word 1 passes
   * - read request
     - otherwise
     - 1
     - Read of ``addr`` is issued to the core when word 1 passes

An access is outstanding from the clk_ring edge at which word 1 of its frame is
taken until its acknowledge returns, and a read stays busy until its result is
held. With the nominal clocks the acknowledge is seen at the second clk_ring
edge after word 1, and a completed read is held as a result from the third. A
read result frame whose word 0 reaches the node at edge W + n, where word 1 of
the read was taken at edge W, therefore gets status 2 for n ≤ 3 and status 1
for n ≥ 4. After a write whose word 1 was taken at edge W, a frame whose word 0
reaches the node at edge W + n gets status 2 for n ≤ 2 and is answered by the
other rows of the table from n = 3. A held result is dropped when word 1 of the
next accepted access passes, and by either reset.
A read result after a write therefore gets status 3.

6. Registers
============

6.1 Register map
----------------

Registers are 16 bits wide and listed below. Bits not named read as 0 and
ignore writes. Writes to read-only registers and to unused addresses are
ignored, and unused addresses read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 12 12 40

   * - Addr
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - CONTROL
     - [3:0]
     - RW
     - 4'hF
     - ``channel_enable``, one bit per channel
   * - 0x01
     - TIMEOUT
     - [7:0]
     - RW
     - 8'd64
     - Timeout in ticks
   * - 0x02
     - TICK
     - [15:0]
     - RW
     - 16'd256
     - Tick period in clk_core cycles, 0 acts as 1
   * - 0x03
     - STATUS
     - [11:0]
     - W1C
     - 0
     - Sticky event flags (section 6.2)
   * - 0x03
     - STATUS
     - [15:12]
     - RO
     - 0
     - Reserved, read as 0 (revision 1.0)
   * - 0x03
     - STATUS
     - [15:12]
     - W1C
     - 0
     - Sticky timeout flags, one per channel (revision 1.1, section 6.2)
   * - 0x10 + 4·line + n
     - line counters
     - [15:0]
     - RO
     - 0
     - n = 0 accepted, 1 duplicate, 2 late, 3 malformed (line A = 0, B = 1)
   * - 0x18 + ch
     - SENT
     - [15:0]
     - RO
     - 0
     - Messages sent on channel ch
   * - 0x1C + ch
     - GAPS
     - [15:0]
     - RO
     - 0
     - Gap records sent on channel ch
   * - 0x20
     - NO_SLOT
     - [15:0]
     - RO
     - 0
     - Fragments dropped for want of a payload slot

A write to CONTROL, TIMEOUT or TICK takes effect in the clk_core cycle after
the core performs it. Headers already past the merge when a channel is
disabled are still processed, and complete messages of the channel are still
sent. Fragments that reach the merge after the disable are dropped as late,
and a message that is still incomplete then leaves as a gap record of count 1
after its timeout.

A disabled channel becomes unsynchronised as soon as it holds no message,
which is at the latest when the last beat of its last message or gap record
has been transferred. It keeps its ``next_seq`` as a floor for
(TIMEOUT − 1)·TICK + 1 to TIMEOUT·TICK cycles from then (specification,
sections 4.2 and 7.1). While the floor is kept, a header with
(seq − floor) mod 2\ :sup:`32` ≥ 2\ :sup:`31` is dropped as late, also after
the channel is enabled again, so a copy from the slower line of a message
already sent never leaves a second time. After the enable, the first other
header starts a new session at its own number without a gap record. A new
session numbered behind the floor can therefore start only once the floor has
expired. A TIMEOUT of 0 keeps no floor.

6.2 STATUS bits
---------------

A STATUS bit is set by its event and cleared by a ring write with a 1 in that
bit. The bits are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Set when
   * - [3:0]
     - A gap record of channel 0 to 3 leaves the egress port
   * - [7:4]
     - Channel 0 to 3 resynchronises to a header ahead of its window
       (specification, section 4.5). The synchronisation after a core reset
       or a disable does not set it.
   * - [8]
     - A fragment is dropped for want of a payload slot
   * - [9]
     - A malformed header is seen on either line
   * - [10]
     - A fragment of either line has a ``tlast`` mismatch
   * - [11]
     - A fragment of either line is closed by the line stall timer
   * - [15:12]
     - Revision 1.0: never (reserved)
   * - [15:12]
     - Revision 1.1: a message of channel 0 to 3 is timed out by the ager,
       by a context timeout or a head timeout (specification, section 7.3)

6.3 Counters
------------

Counters are 16 bits and wrap. Each counts the events shown below. The line
counters add the merge's drops and the completion pipeline's verdicts, so one
counter can advance by 2 in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Counter
     - Advances by one for each
   * - accepted
     - fragment of the line accepted by the completion pipeline
   * - duplicate
     - header of the line dropped as a copy: at the merge (received already, a
       copy in the pipeline, or the losing side of a tie), or in the pipeline
       (received already, or a fragment count that differs from the message's)
   * - late
     - header of the line dropped as late: at the merge (behind the window, or
       channel disabled), or in the pipeline
   * - malformed
     - malformed header of the line
   * - SENT
     - message whose last beat is transferred at the egress port
   * - GAPS
     - gap record transferred at the egress port
   * - NO_SLOT
     - fragment of either line dropped because the free list was empty

Every header that a line classifies is counted exactly once, so for each line
the header total is accepted + duplicate + late + malformed + its share of
NO_SLOT.

Each event is registered in its unit and once more before the counters and
STATUS. A counter or STATUS bit therefore changes at the end of the second
clk_core cycle after the cycle in which its unit decides the event. For SENT,
GAPS and STATUS[3:0] that is the cycle in which the last beat is transferred at
the egress port, and for a drop or a verdict it is the cycle of the merge
classification or of C2. The timeout flags of revision 1.1 take the ager's
event without these registers, so STATUS[15:12] change at the end of the
clk_core cycle in which the completion unit accepts the timeout. A read returns the
register value at the start of the clk_core cycle in which the core performs
it.

7. Where requests meet
======================

The following table gives the outcome wherever two requests can meet on one
address or resource in one clk_core cycle. "Cannot meet" means that the rules
of the specification exclude the case, and an assertion in the RTL checks it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Resource
     - Requests
     - Outcome
   * - Merge
     - Two headers of one fragment (same channel, seq and index), one per line
     - Tie, revision 1.0. Line A is issued and line B is dropped as a
       duplicate in the same cycle.
   * - Merge
     - Two headers of one fragment (same channel, seq and index), one per line
     - Tie, revision 1.1. The line of the header last issued into the merge
       register wins, line A when nothing was issued since the core reset.
       The winner is issued and the other line is dropped as a duplicate in
       the same cycle. A header counts as issued whatever the completion
       pipeline then decides, and a header dropped or held at the merge does
       not count.
   * - Merge
     - Two issuable headers of different fragments
     - The line that was not issued in the previous cycle goes first, line A
       when nothing was issued, except that a lower header two or three
       cycles after a synchronisation goes first (rows below). The other waits. Nothing
       is dropped.
   * - Merge
     - One header dropped and one issued
     - Both lines are answered in the same cycle.
   * - Merge
     - First headers of one unsynchronised channel on both lines
     - The header with the smaller sequence number synchronises the channel
       in that cycle. With equal numbers, headers of one fragment are a tie
       (rows above), and headers of different fragments are arbitrated as
       two issuable headers. A header that neither synchronises the channel
       nor loses a tie is classified against the new ``next_seq`` from the
       next cycle. A header behind the floor kept after a disable
       (section 6.1) is dropped as late and is not a first header.
   * - Merge
     - Synchronisation by a first header on one line, and a header of the
       same channel 1 to 15 below it, not behind a floor, at either line's
       head in the next cycle, or at the other line's head two or three
       cycles later with no other header of the channel issued since
     - The lower header synchronises the channel again at its own number,
       and the first header stays in the window. On the other line it is
       always issued. On the first header's line it waits if the other line
       is issued, and is then dropped as late in the next cycle. A lower
       number that comes in a later cycle, or lies further below, is dropped
       as late, and so is a header below the lower header.
   * - Merge
     - Ahead headers of one channel with an empty window on both lines
     - The header with the smaller sequence number resynchronises the
       channel. Equal numbers are arbitrated as for first headers of an
       unsynchronised channel.
   * - Merge
     - Ahead header on one line and an in-window first copy of the same
       channel on the other
     - No resynchronisation. The in-window header is issued.
   * - Merge
     - Ahead header held until its wait timer expires, and a header of the
       same channel at the other line's head in the next cycle
     - Both are weighed in that cycle, as if both had been held. An
       in-window header is issued and the channel does not resynchronise.
       A smaller ahead header resynchronises it.
   * - Merge filter
     - Header classified while the other copy of its fragment is in the
       merge register, the C1 register or the verdict register
     - Dropped as a duplicate, whatever verdict the other copy then gets. If
       that copy is dropped in C2 (no slot), the fragment is lost on both
       lines.
   * - Line fragment table
     - Merge drop and C2 verdict for the same line
     - Both are applied, to their own entries.
   * - Context state
     - C2 header and ager timeout of one context, or a timeout presented in
       the cycle after C2 wrote the context
     - C2 wins. The timeout is refused and asked again later.
   * - Context state
     - C2 header and head gap of one context
     - C2 wins. The head gap is refused and asked again later.
   * - Context state
     - Synchronisation of a channel and a head gap of that channel
     - Cannot meet. A head gap needs an occupied context in the channel, and
       a synchronisation needs none.
   * - Context state
     - C2 header and egress clear of one context
     - Cannot meet with a write. A header for a context being cleared is
       always late in C2 and changes nothing.
   * - Context state
     - Ager timeout and egress pick or clear
     - Cannot meet. The ager times out only incomplete, unpicked contexts.
   * - Outstanding count, error flag
     - Landings of line A and line B on one context
     - Both count. The error flag is the OR of both.
   * - Outstanding count, error flag
     - A landing and a C2 accept on one context
     - Both apply.
   * - Outstanding count, error flag
     - A landing and an egress clear or ager free
     - Cannot meet. A context is cleared or freed only when all its accepted
       fragments have landed.
   * - ``next_seq``
     - Egress advance and synchronisation of one channel
     - Cannot meet. A channel synchronises only with no occupied context.
   * - ``next_seq``
     - Window tests in the merge and in C1 during an advance
     - The merge sees the new value one cycle after C1, in the cycle in which
       the old context reads clear.
   * - Resynchronisation gap record
     - A second resynchronisation of the channel before egress picks the
       record
     - One record covers both runs (section 4.2).
   * - Resynchronisation gap record
     - Egress pick of the record and a new resynchronisation of the channel
     - The picked record leaves as it was, and the new one is posted as a
       separate record.
   * - Free list
     - C2 pop, egress push and ager push
     - All three happen. The pop takes the head, which is refilled with the
       lowest free slot. A slot pushed in cycle T can be handed out from
       cycle T+2.
   * - Free list
     - C2 pop with the list empty
     - The header is dropped as no-slot, even if a slot is pushed in that
       cycle.
   * - Slot map read port
     - Egress and ager
     - Egress wins. The ager waits.
   * - Context macros
     - Write from the verdict register and an egress or ager read of one row
     - Cannot meet. Rows are read only for complete or timed-out contexts.
   * - Bank
     - Egress read and writes of line A and line B
     - The read wins, because the lines do not pick a bank that egress reads
       in the write cycle. When line A and line B write one bank in one
       cycle, line A's beat is written. Line B's beat stays in its buffer and
       is retried from the same cycle, without loss. A bank never takes two
       accesses in one cycle.
   * - Age of a context
     - Tick and open of one context
     - The open wins and the age is 0.
   * - Register
     - Ring write and counter increment
     - The write is ignored (read-only). The increment happens.
   * - Register
     - Ring read and counter increment
     - The read returns the value before the increment.
   * - Register
     - STATUS set and ring clear of one bit
     - Set wins and the bit stays 1.
   * - Ring handshake
     - Access issued and a reset
     - See section 8.3.

The order of verdicts across lines, the order in which timed-out slots return
to the free list, and the order of simultaneous ager and head-gap requests of
different contexts are free and not visible at the ports.

8. Resets
=========

8.1 Minimum lengths
-------------------

``rst_core_n`` and ``rst_ring_n`` are asynchronous and may be asserted alone or
together, at any time. Their common minimum length is derived in the
specification, section 10.3. At power-up both are applied together, because
only a joint reset sets both sides of the ring handshake.

Each reset takes effect inside the block at the second or third rising edge of
its own clock after the pin falls, and ends at the second or third edge after
the pin rises. "In reset" below means this interval.

8.2 Ports during and after a reset
----------------------------------

A core reset alone clears the core and leaves the ring node running. A ring
reset alone clears the ring node and leaves the core running with its register
values. What each port shows is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - Core reset (``rst_core_n``)
     - Ring reset (``rst_ring_n``)
   * - ``ina_tready``, ``inb_tready``
     - Low while the core is in reset and in the first clk_core cycle after
       it. Beats accepted before the reset are discarded.
     - No effect.
   * - ``out_tvalid``
     - Low while the core is in reset, and after it until a message is ready.
       Beats not yet transferred are lost.
     - No effect.
   * - ``ring_out_valid``, ``ring_out_data``
     - Frames pass. Accesses to this node get status 3 from at most four
       clk_ring cycles after the pin falls until at most four clk_ring cycles
       after it rises.
     - ``ring_out_valid`` low from the first clk_ring edge in reset until the
       reset ends. Frames that arrive meanwhile are lost. Words of a frame cut
       by the reset leave or arrive as one-word frames, which no node
       performs. After the reset the first valid word is taken as word 0.
   * - Registers
     - Back to their reset values. Counters and STATUS read 0.
     - Keep their values. Counters keep counting.

After a core reset every channel is unsynchronised, all 128 payload slots are
free, and no message is held. The first beat offered after the reset is taken in
the first cycle in which ``tready`` is high, as the first beat of a fragment,
and its ``tuser`` is read as a header.

8.3 Ring accesses across a reset
--------------------------------

The outcome of an access that meets a reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Core reset alone, access issued before the node saw the reset
     - The access is performed at most once. If it was performed, the reset
       then restores the register values. It is never performed after the
       reset ends. A read result afterwards gets status 3.
   * - Core reset alone, word 0 answered with status 1 and word 1 arriving
       after the node saw the reset
     - The access is not issued.
   * - Ring reset alone, access in flight
     - The held request survives the reset and the core performs it exactly
       once. A read result afterwards gets status 3.
   * - Joint reset of at least the minimum length
     - Registers hold their reset values afterwards, no access is performed
       after it ends, and both handshake toggles end at 0.
   * - Ring reset that starts while the node still sees the core in reset,
       up to three clk_ring cycles after the core reset ends
     - The core may perform one read of CONTROL after it has left reset. It
       changes nothing at the ports, and no read result is held.
   * - Ring reset alone from an unknown state
     - The core may perform up to three accesses of unknown content before the
       toggles agree, so this is not a power-up reset.
