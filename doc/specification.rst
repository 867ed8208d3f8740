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
``LINE_DEPTH``         16        line buffer beats, also fragment queue entries
=====================  ========  ==============================================

The requirements allow ``CONTEXTS`` of 32 after the first synthesis. The figures
in this document are for 64.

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
     - 16-beat line buffer, 16-entry fragment queue
   * - ``rsm_merge``
     - Classification, hold of headers ahead of the window,
       resynchronisation, arbitration
     - Merge register, wait timer of each line
   * - ``rsm_complete``
     - C1 window test, C2 loop, landed counts, ``next_seq`` of each channel,
       context macros
     - Context flops, slot map and context info macros
   * - ``rsm_freelist``
     - Free payload slots
     - 128 x 7-bit FIFO in flops
   * - ``rsm_ager``
     - Tick prescaler, ages, context and head timeouts, slot release
     - 8-bit age of each context
   * - ``rsm_egress``
     - Channel scheduler, reads ahead of ``next_seq``, in-order retire
     - Issue pointer of each channel, output skid buffer
   * - ``rsm_payload``
     - 16 banks, bank input registers, write multiplexers, read bus
     -
   * - ``rsm_regs``, ``rsm_ring_node``
     - Core registers and counters, ring transport and handshake
     -

4. Merge and window
===================

4.1 Window test
---------------

Each channel holds ``next_seq``, the oldest sequence number it has not sent.
A header is tested against a value N of ``next_seq`` by the modular difference
d = (seq − N) mod 2\ :sup:`32`:

* d < 16: in the window;
* d ≥ 2\ :sup:`31`: late;
* otherwise: ahead.

A message in the window uses context {channel, seq[3:0]}. Contexts never
alias, because the window holds exactly the 16 contexts of its channel.

4.2 Synchronisation
-------------------

A channel is unsynchronised after a core reset, and again whenever it is
disabled and holds no occupied context. The first header of an enabled,
unsynchronised channel is issued with a synchronisation, which sets
``next_seq`` to its sequence number. Only one synchronisation is made per
cycle, line A first. A synchronisation loads ``next_seq`` and the merge's
delayed copy (section 4.4) in the same cycle, because it clears no context.

4.3 Classification at the merge
-------------------------------

In every cycle the merge classifies the head header of each line by the first
rule below that applies:

1. channel disabled: dropped as late;
2. channel unsynchronised: issued with a synchronisation;
3. late: dropped as late;
4. in the window, with the fragment's received bit set, or with the same
   {channel, seq, index} in the merge register, C1 or C2: dropped as a
   duplicate;
5. in the window: issuable;
6. ahead: held at the head of its line (section 4.5).

A dropped header is answered in the cycle of its classification and takes no
pipeline slot, so both lines can be answered in one cycle. A held header is
classified again in every cycle, and the headers behind it on its line wait,
whatever their channel.

4.4 Delayed ``next_seq``
------------------------

The merge tests the window against ``next_seq`` delayed by one cycle. When
egress advances ``next_seq`` at the end of cycle T−1, the old head context is
cleared at the end of cycle T, so the merge sees the new window and the cleared
received bits together from cycle T+1. With the current value, a header held
ahead would enter the window in cycle T while the received bits of the retired
message were still set, and every copy of it would be dropped as a duplicate.
C1 tests against the current value.

4.5 Held headers and resynchronisation
--------------------------------------

A header ahead of the window waits at the merge, and its line stalls once its
buffer fills. The window moves when egress sends or the ager times out its
head. The channel resynchronises to the held header only when all of the
following hold:

* no context of the channel is occupied (``channel_open`` = 0);
* no header of the channel is in the merge register, C1 or C2;
* both lines hold an ahead header of the channel at their heads, or the held
  header has waited for ``TIMEOUT`` ticks (section 7.5).

The header is then issued with a resynchronisation. ``next_seq`` becomes its
sequence number and one gap record of count (seq − old ``next_seq``) mod
2\ :sup:`32` is posted for egress. When both lines hold ahead headers, the one
with the smaller d is used, line A on equal d, so that the other header is not
made late. Waiting for both lines keeps a slower line from losing a burst that
it still delivers.

4.6 Arbitration
---------------

One header per cycle enters the merge register. Two headers of the same
fragment in one cycle are a tie: line A is issued and line B is dropped as a
duplicate. Between two issuable headers of different fragments, the line that
was not issued in the previous cycle goes first.

5. Completion pipeline
======================

5.1 Stages
----------

The pipeline has two stages after the merge register and never stalls. C1
repeats the window test against the current ``next_seq``, forms the context
index and decodes it. A header found late or ahead in C1 goes on, marked late.
C2 is the single-cycle loop. It reads the context flops, tests and sets the
received bit, decides the verdict, pops a slot and writes everything back in
the same cycle, so the next header sees the result without a bypass. The
verdict, the slot map write and the context info write are registered at the
end of C2.

5.2 Verdicts
------------

C2 gives the first verdict below that applies:

1. late, when the header was marked late in C1, or when ``next_seq`` of its
   channel advanced while it was in C1 and it is now behind;
2. late, when the context is timed out (GAP_FREEING or GAP_READY);
3. duplicate, when the context is open and the received bit is set;
4. duplicate, when the context is open and the fragment count differs from
   the count stored for the message;
5. no slot, when the free list is empty (nothing changes);
6. accept.

An accept pops the free list, sets the received bit and writes the slot into
the fragment's byte of the slot map. An accept into an empty context opens it
with the header's count and length, clears its landed count and error flag and
writes the context info with the arrival stamp. The slot of fragment 0 is also
kept in flops. The context is complete when its received bits equal the count.
Verdicts other than accept drop the fragment, whose beats leave the line buffer
without a bank access.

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
   * - count, landed count
     - Fragments of the message, fragments whose beats are all written
   * - complete, picked, error
     - All fragments received, taken by egress, a fragment padded or cut
   * - slot0
     - Slot of fragment 0

A context is occupied in every state but EMPTY. It is ready for egress when it
is OPEN, complete, all accepted fragments have landed and it is not picked, or
when it is GAP_READY and not picked. The landed count is needed because the
completing header can pass C2 before an earlier fragment's beats are written.

5.4 Advance and clear
---------------------

Egress retires the head message of a channel by adding one to its ``next_seq``
at the end of a cycle. The old head context is cleared to EMPTY at the end of
the next cycle exactly, and the merge's copy of ``next_seq`` changes with it.
A late copy that passed C1 against the old value is late in C2 by verdict 1.
An assertion holds this order.

6. Payload and egress
=====================

6.1 Payload layout
------------------

Beat k of slot s lies in bank (s + k) mod 16, row {s, k[4]}. Fragments start in
every bank, and consecutive beats alternate between even and odd banks. The
even banks form the north row and the odd banks the south row. Each line has
one write port to each row.

6.2 Bank writes and landing
---------------------------

In every cycle each line picks, for each row, the oldest accepted beat in its
buffer whose bank is free, and registers the write. A bank is busy when egress
reads it in the next cycle, and for line B also when line A picked it in this
cycle. A fragment has landed when its last beat is written. The landing is
registered with that write, at most one for each line per cycle, and the
landed count of the context takes both lines' landings in one cycle.

6.3 Egress
----------

Egress keeps an issue pointer for each channel, equal to ``next_seq`` while
the channel has nothing picked. A channel is eligible when it has a pending
resynchronisation gap record, or when the context at its issue pointer is
ready. Eligible channels are picked round robin by message.
The pointer runs ahead of ``next_seq``, so the next message's first bank read
follows the last read of the current one with no empty cycle. The slot of
fragment 0 comes from flops, later fragments from the slot map, read one cycle
before needed. A read request registered in one cycle returns its data three
cycles later. The skid buffer holds at least the four beats in flight, so
``out_tready`` low loses nothing.

Messages retire in order. After a message's last read is issued, or its gap
record, egress frees each fragment's slot after the fragment's last beat is
read, one per cycle, and retires the message (section 5.4). A
resynchronisation gap record retires nothing, because ``next_seq`` has already
moved.

The arrival stamp is a 16-bit counter of clk_core cycles, 0 in the first cycle
after the core leaves reset. C2 stores its value when it opens a context.

7. Timeouts
===========

7.1 Tick
--------

A prescaler raises ``tick`` for one cycle every ``TICK`` clk_core cycles (a
value of 0 acts as 1). After a write to ``TICK`` the period in progress may end
with the old or the new value. Every timer below counts ticks and expires when
its count reaches ``TIMEOUT``, so an expiry comes between
(``TIMEOUT`` − 1) · ``TICK`` + 1 and ``TIMEOUT`` · ``TICK`` cycles after the
timer starts. The reset values (64 ticks of 256 cycles) give 16,384 cycles, or
18.2 µs. A ``TIMEOUT`` of 0 expires every timer at once and is meant for test.

7.2 Ages
--------

Each context has an 8-bit age that is cleared when the context opens and adds
one on every tick while the context is occupied, complete or not, saturating at
255. A complete message that waits behind a lost one therefore ages, which is
what lets the head timeout of section 7.3 fire.

7.3 Context and head timeouts
-----------------------------

A context times out when it is OPEN, incomplete and not picked, its age is at
least ``TIMEOUT`` and all its accepted fragments have landed. The ager takes
one at a time, lowest index first. The context becomes GAP_FREEING, the ager
reads its slot map and returns one slot per cycle to the free list, and the
context becomes GAP_READY. The ager never frees a complete or picked context.

A channel's head times out when the context at ``next_seq`` is EMPTY and some
occupied context of the channel has an age of at least ``TIMEOUT``. The head
context becomes GAP_READY and nothing is freed.

7.4 Line stall
--------------

Each line times its open fragment. The timer runs while a fragment has begun
and not ended, ``tready`` is high and no beat is transferred. A transfer, or a
cycle with ``tready`` low, clears it, so a stall caused by the block itself is
never counted against the line. On expiry the fragment is padded with zero
beats to its expected count and its message error flag is set, and the line
discards beats up to and including the next ``tlast``. The padded fragment
lands, so its context can complete or time out.

7.5 Held header wait
--------------------

Each line times the header held at its head. The timer starts when the header
is first held ahead and is cleared when the head changes or is no longer ahead.
Its expiry allows the resynchronisation of section 4.5.

8. Rates and sizes
==================

8.1 Latency
-----------

The latency target is 12 cycles from the accepted last beat of a
single-fragment message to ``out_tvalid`` of its first beat, with no contention.
The budget below takes 11. Each step's result is registered at the end of its
cycle.

=====  ========================================================================
Cycle  Step
=====  ========================================================================
0      Last (only) beat accepted at the port
1      Input register, header checks, beat into the line buffer, header into
       the fragment queue
2      Merge classification against delayed ``next_seq``, arbitration, merge
       register
3      C1 window test against current ``next_seq``, context index, decode
4      C2 loop, verdict, map and info writes
5      Line sees the verdict and picks the beat for its row, write register,
       landing registered
6      Bank write, landed count updated
7      Egress sees the context ready, picks the channel, registers the read
       with the slot from flops
8      Read request masks the bank for the lines' picks, bank input register
9      Bank captures the read
10     Bank output (218 ps + 10%) through the 16:1 read bus into the egress
       output register
11     ``out_tvalid`` high
=====  ========================================================================

One cycle is spare. Because fragment 0's slot is held in flops, a
single-fragment message needs no slot map read.

8.2 Line buffer depth
---------------------

A beat is written into the line buffer at the end of cycle 1 and picked for its
bank in cycle 5, so every beat waits four cycles for its verdict. The
registered ``tready`` stays high only while at least two entries are free, for
the beat in the input register and the one that can pass the port while
``tready`` falls, so 14 entries can hold waiting beats. The occupancy of a line
at full rate is built up as shown below.

=================================================  =====
Cause                                              Beats
=================================================  =====
Verdict latency, cycles 2 to 5                     4
One cycle lost to the other line at the merge      1
One cycle lost to a busy bank                      1
Entries kept free behind ``tready``                2
**Total**                                          **8**
=================================================  =====

Sixteen beats leave 8 spare for bursts in which both lines offer first copies
(section 8.3). A depth of 8 would leave no room beyond one lost arbitration and
one busy bank. The
fragment queue also has 16 entries, so one-beat fragments fill the buffer and
the queue together.

8.3 Header rate and traffic envelope
------------------------------------

The completion pipeline takes one header per cycle. The merge drops late
headers and copies before they use it. When both lines carry one feed, a copy
is caught whatever its delay behind the first copy:

* in the same cycle by the tie rule;
* one to three cycles later by the match against the merge register, C1 or C2;
* later by the received bit, or as late once the message has retired.

Only first copies are issued, at the fragment rate of the leading line, which
is one per cycle at most for any fragment length. No line stalls while all of
the following hold:

* first copies from both lines together stay within one per cycle, allowing
  bursts of up to 16 cycles in which both lines offer one;
* every channel's headers stay within 16 messages of its ``next_seq``;
* the messages open or waiting for egress fit in the 128 payload slots.

The first bound is exceeded when both lines deliver distinct one-beat
fragments at once, for example when the leading line loses a burst that the
other line fills while the leading line goes on. The merge then alternates,
each line is held to one header every two cycles, and each buffer grows by half
a beat per cycle. After about 16 such cycles ``tready`` falls on one line and
then on the other, and the lines run in turn at half rate or better. Nothing is
dropped, and the stall ends when the excess ends. Fragments of two or more beats
cannot exceed the bound, since two lines then offer one header per cycle at
most.

When the second bound is broken, for example by a long message followed by
short ones on its channel, the line with the ahead header stalls until the
window moves. When the third is broken, further fragments are dropped as
no-slot and their messages become gap records. With ``out_tready`` low for long,
the windows fill and the lines stall, or for large messages the slots run out.

8.4 Bank write bandwidth
------------------------

Each line receives at most one beat per cycle, and consecutive beats alternate
between the rows, so a line needs half a write per row per cycle against the
one write per row per cycle of its ports. Egress reads one beat per cycle and
has priority, so it never loses a cycle. A line's pick in a row is blocked only
when every accepted beat it holds for that row lies in a busy bank, which is at
most two banks of the row for line B and one for line A. Because a line picks
any free beat and has twice the write rate it needs, a blocked cycle is made up
in the next one, which is the one beat of the budget in section 8.2. A bank
takes at most one access per cycle (an assertion checks it).

8.5 Rates
---------

Each ingress line and the egress carry 128 bits per clk_core cycle, 115.2 Gb/s
at 900 MHz. The payload store holds 128 slots of 512 bytes (64 KiB), which is
one slot for each of the 64 contexts holding a message of up to 512 bytes, or
eight messages of 8192 bytes.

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
and ``capture`` (1, 0), each with its own constraints. The only paths between
the clocks are those of the ring handshake and the core reset. The two toggles
cross through ``rsm_sync``, the address, data and read data are held stable
while the toggle that qualifies them crosses, and the core reset reaches the
ring node through an ``rsm_sync``.

The clk_core tree is driven from the south-centre pin. Each unit has its clock
gate near the root, and the tree is balanced below the gates. The targets at
the slow corner are 80 ps of skew and 350 ps of insertion delay. The macro
clock pins are hung on the register tree 50 ps early, so that the 50 ps hold
time on every macro input is met by the clock plan and not by buffers.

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
``scan_en``. Large registers (line buffer entries, context state, free list
entries, ages) are gated by their write enables below the unit gates. The
two-port macros have their read and write clocks gated by their enables,
because free-running clocks would draw about 4.8 mW each against 1.5 mW. The
bank clocks run free, and a bank's chip enable saves its power.

With no traffic the unit gates close. The tick prescaler, the arrival stamp
counter, the reset synchronisers and the clock tree above the unit gates keep
running. This sets the idle power, which must stay within 15% of full load.

10. Resets
==========

10.1 Reset of each domain
-------------------------

Each reset pin passes an ``rsm_reset_sync`` of two flops in its own domain.
The reset is synchronous, on assertion and on release, because ASAP7 scan flops
have no asynchronous reset. ``test_mode`` selects the pin directly. Every clock
gate is opened by its domain's synchronised reset, so a register behind a
closed gate is still reset.

A core reset alone clears every register of clk_core and leaves the ring node
running. The lines stop taking beats and egress stops sending, and the ring
node answers accesses to its registers with status 3 and issues no request.
A ring reset alone clears the ring node and loses the frames that pass it,
while the core keeps its registers and traffic. The port view of both is given
in the interface description, section 8.

10.2 Ring handshake across resets
---------------------------------

The ring node holds the request (toggle, write flag, address and data), the
core synchronises the toggle and performs the access when it differs from its
acknowledge toggle, then sets the read data and flips the acknowledge. The
handshake synchronisers are never reset. The rules below keep any access from
being repeated or invented:

* during a core reset, the acknowledge toggle loads the synchronised request
  toggle, so a pending request is absorbed and not performed later;
* during a ring reset, the request toggle, write flag, address and data keep
  their values, so a request already issued is performed once;
* the request toggle is cleared only while the ring node also sees the core in
  reset, so in a joint reset both toggles settle at 0.

A request toggle loaded from the acknowledge during a ring reset would follow
an acknowledge that was still in flight and repeat the access every three ring
cycles, which is why the request holds.

10.3 Minimum reset lengths
--------------------------

The steps that a core reset must cover are listed below, counted from the pin
falling. A two-stage synchroniser changes its output two or three edges after
its input.

==========================================================  ========  ========
Step                                                        clk_core  clk_ring
==========================================================  ========  ========
Reset synchroniser sets ``core_reset``                      2
Clock gate latch passes the enable                          1
Registers take the reset                                    1
First sample of the pin may be metastable                   1
Ring node sees ``core_reset``                                         3
Last request issued before that reaches the acknowledge     3         1
**Minimum**                                                 **8**     **4**
==========================================================  ========  ========

The last row is the request that the ring node may still issue at the edge on
which its view of the reset changes. Two clk_core stages and one loading cycle
fit within the fourth clk_ring cycle. A ring reset covers its own synchroniser
(2 clk_ring cycles), the gate latch (1) and the reset edge (1), which is 4
clk_ring cycles.

The ring node clears its request toggle at the clk_ring edge after it sees both
resets. That edge comes up to 4.3 clk_ring cycles after the later pin falls,
and the core needs up to 4.4 ns more to absorb the change before it leaves
reset. The ring node's view of the core reset also lasts up to 3 clk_ring
cycles after the core has left reset, and a clear in that time would be taken by
the core as a new access. The reset pins must therefore keep to the following
rules:

1. each pin is held low for at least 8 clk_core cycles and at least 4
   clk_ring cycles;
2. whenever both pins are low at once, ``rst_core_n`` stays low for at least 5
   clk_ring cycles after the later of the two falls;
3. ``rst_ring_n`` does not fall within 2 clk_ring cycles after ``rst_core_n``
   rises.

At 900 MHz and 100 MHz the clk_ring counts govern (40 ns alone, 50 ns together).
The power-up reset is a joint reset under rule 2.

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
the spine carries the read bus alone.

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
alone. The supply comes from the chip's bumps, modelled as source points on the
top straps at a 50 µm pitch for each rail. The inputs of the static IR drop
analysis are listed below.

===========================================  =============================
Input                                        Value
===========================================  =============================
Supply, slow corner                          0.63 V
Limit, each rail (3%)                        18.9 mV
Each payload bank                            3 mW (4.8 mA)
Each two-port macro                          1.5 mW (2.4 mA)
All macros                                   52.5 mW (83 mA)
Standard cells                               workload activity, from the
                                             power report
===========================================  =============================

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
gates), where the respin needs them. Spare flops are clocked by clk_core, sit
on its scan chains, and have their inputs tied low.

14. Respin
==========

The respin changes two things, with no instance added, removed, resized or
moved. Only spare-cell connections and interconnect change.

* Tie rule. A same-cycle tie goes to the line that won last, meaning the line
  of the most recent header issued into the completion pipeline (line A after
  reset), and the other copy is dropped as a duplicate. It takes one spare flop
  and fewer than 15 gates in the merge.
* Sticky timeout flags. STATUS[15:12] become write-one-to-clear flags, bit
  12 + ch set when a context timeout or a head timeout of channel ch is
  accepted. They take four clk_core spare flops and about 20 gates beside the
  register block. The reserved bits already reach the read multiplexer as wires
  tied low, and the status register has its write strobe, so only spare
  connections change.

The respin is proved equivalent to the base RTL with these two changes, and is
signed off to the same limits.
