..
   ============================================================================
   design_review.rst    Review findings on the rsm plan and their fixes
   ============================================================================

======================================
rsm message reassembler: design review
======================================

1. Scope
========

The plan was reviewed twice before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and recomputed its budgets. The first review gave R1 to R14
and the second R15 to R20. Every finding was fixed in the plan, and the
specification carries the fix. The respin was reviewed on its own (R21 to R23),
and so were the closure plan after release 1.0 (R24 to R28) and its RTL change,
the clock gates in two levels (R29 to R31).

2. Findings
===========

Each finding is listed below with its failing case, its severity, the fix and
the bench run (``+test=NAME``), model or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 37 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A first header far from the reset value of ``next_seq``, or a message
       lost on both lines, left the window stuck and the channel dropped all
       later traffic.
     - serious
     - A channel starts unsynchronised and its first header sets
       ``next_seq``. Headers ahead of the window wait at the merge, and the
       channel resynchronises with one gap record.
     - window
   * - R2
     - Short messages behind one long message of the same channel fell beyond
       the window and were dropped.
     - serious
     - Headers ahead of the window are held and the line stalls. The traffic
       envelope without stalls is stated.
     - window
   * - R3
     - A late copy judged in C1 against the old ``next_seq`` reached C2 after
       the clear and reopened its message, which was then sent twice while a
       later one was lost.
     - serious
     - C1 repeats the window test against the current ``next_seq``, the
       context is cleared exactly one cycle after the advance, and C1 to C2
       never stalls. An assertion holds the order.
     - race
   * - R4
     - The ager freed the slots of a complete message that egress was still
       reading, so one slot entered the free list twice.
     - serious
     - The ager frees only incomplete, unpicked contexts. The head timeout
       frees nothing.
     - timeout
   * - R5
     - After a reset of one domain, the ring handshake repeated the last
       access or performed one that nobody issued.
     - serious
     - The handshake synchronisers are not reset, the core loads its
       acknowledge from the synchronised request during its reset, and the
       ring node issues no request while the core is in reset (completed by
       R20).
     - resets
   * - R6
     - Registers behind a closed clock gate missed the synchronous reset, so
       the free list lost slots and ``out_tvalid`` stayed high.
     - serious
     - Every clock gate is also opened by its domain's reset, and the minimum
       reset length counts the gate's latch cycle.
     - resets
   * - R7
     - Egress lost two cycles between messages, so one-beat messages left at
       a third of line rate.
     - serious
     - Egress issues ahead of ``next_seq`` and retires in order.
     - backlog
   * - R8
     - A line writing in order stalled behind egress reads of the same bank
       pair until its buffer filled.
     - serious
     - Each line picks on its own the oldest ready beat of each row whose
       bank egress does not read. Line A wins a bank that both lines write,
       and line B retries the beat. Waiting for a busy bank and a split of
       the banks by cycle were rejected on the scheduler model.
     - workload, scheduler model
   * - R9
     - With every beat 0 in an even bank, lone beats collided with egress
       reads and cost about 10% of line rate.
     - serious
     - Beat k of slot s lies in bank (s + k) mod 16, and a line writes one
       beat to each row per cycle.
     - rates, scheduler model
   * - R10
     - One-beat fragments on both lines offered two headers per cycle, and
       copies took pipeline slots before being found, which halved each line.
     - serious
     - The merge drops late headers and known copies before the pipeline.
       The bound for distinct fragments on both lines is stated.
     - rates, scheduler model
   * - R11
     - The window test read literally was empty near the 2\ :sup:`32` wrap.
     - minor
     - The test is the modular difference, late from 2\ :sup:`31`.
     - window
   * - R12
     - Both lines landed fragments of one message in one cycle, one increment
       was lost, and the message never became ready.
     - minor
     - The outstanding count of a context takes a landing from each line in
       one cycle.
     - race
   * - R13
     - The spine between the bank rows had too few tracks for five 128-bit
       buses.
     - minor
     - Each line's write buses run on M6 over their own bank row, and the
       spine carries the read bus alone. Each bank group reduces its own
       read data, since flat synthesis paired west and east banks in the
       read OR trees and sent about 700 read wires over the east banks.
     - run 04, global route: 304 overflowing cells at the west edge of the
       east bank group with a quarter of each layer in reserve. Run 05,
       with the read data reduced by group: no overflow with a fifth of
       every layer in reserve
   * - R14
     - The two-port macros drew about 4.8 mW each with free-running clocks,
       against 1.5 mW.
     - minor
     - Their read and write clocks are gated by their enables.
     - sign-off: power
   * - R15
     - A message lost on both lines hung the block, because the complete
       messages behind it never aged and the head timeout never fired.
     - serious
     - Every occupied context ages. Complete and picked contexts are only
       exempt from being freed.
     - window
   * - R16
     - A header held ahead was dropped as a duplicate in the cycle in which
       the window opened for it, since the retired message's received bits
       were still set.
     - serious
     - The merge tests the window against ``next_seq`` delayed by one cycle,
       which changes with the context clear.
     - window
   * - R17
     - A line that stopped in mid-fragment left an accepted fragment that
       never landed, which blocked its channel and then both lines.
     - serious
     - Each line times its open fragment, pads it on expiry, sets the error
       flag and discards its beats up to the next ``tlast``.
     - timeout
   * - R18
     - Resynchronising at once on an ahead header discarded a burst that the
       slower line was still delivering.
     - serious
     - A channel resynchronises only with no occupied context, none of its
       headers in the pipeline and no in-window first copy on the other
       line, and only when both lines hold an ahead header or the held
       header has waited for the timeout.
     - window
   * - R19
     - A header that passed C1 just before its absent message timed out found
       an empty context in C2 and opened a message behind ``next_seq``.
     - serious
     - C2 drops as late a header that ``next_seq`` passed while it was in C1,
       and any header for a timed-out context.
     - race
   * - R20
     - A request toggle loaded from the acknowledge during a ring reset
       followed an acknowledge still in flight and repeated the access every
       three ring cycles.
     - serious
     - The request is held through a ring reset alone. While the ring node
       also sees the core in reset it clears the toggle, write flag, address
       and data, so a clear that reaches a core already out of reset is a
       read of CONTROL, which has no side effect. Only the acknowledge loads
       from the other side.
     - resets

3. Respin review (revision 1.1)
===============================

The respin's tie rule and timeout flags were reviewed by a reader who had no
part in them, against the specification and the patched RTL and testbench.
Cases worked without a fault were a tie in the first cycle after a core reset,
repeated ties with and without a single-line issue between them, ties whose
winner is dropped in C2, ties dropped at the merge or held ahead of the window,
tied first and resynchronising headers, the loser counted as a duplicate of its
line, a timeout and a clear in one cycle, a timeout in the cycle in which a
core reset starts or ends and during a ring reset, a STATUS write with ones in
both fields, the reset and scan of the five new flops, and traffic without
ties (the base runs ``workload``, ``race``, ``window``, ``timeout``,
``errors``, ``ring``, ``resets`` and ``random`` pass on the patched copy).
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 37 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - A timeout accepted by the completion unit in cycle N sets its flag at
       the end of cycle N, because ``channel_timeout`` is combinational from
       ``timeout_accept`` and the flag takes it unregistered. The
       specification's respin section gives the end of cycle N + 2, like the
       other STATUS bits, while the interface gives the end of cycle N, so a
       ring read in cycle N + 1 or N + 2 returns 1 by the RTL and the
       interface and 0 by the specification.
     - minor
     - The specification states the interface's timing. The RTL stays.
     - probe on the patched copy, ``timeout`` run (event in one cycle, flag
       read 1 in the next). The bench also passes with the flag set two
       cycles later, so no case checks the cycle.
   * - R22
     - The clear sweep passes whichever side wins when a timeout and a clear
       of one flag meet in one cycle. With the clear winning, the trial at
       the meeting offset ends clear instead of set, the first set offset
       moves by one, and the check (exactly one change between neighbouring
       offsets) still holds.
     - minor
     - An assertion in the register block that a timeout event leaves its
       flag set in the next cycle. The sweep then repeats the trials at its
       last clear and first set offsets with a STATUS read in place of the
       clear. The read must see the flag in the first of them only, and
       their gap records must leave one cycle apart, so the first set trial
       is the one in which the timeout and the clear meet.
     - ``timeout``, case "timeout flags: clear of channel 2 swept across
       its timeout". A mutant with the clear winning fails the assertion
       and the read check
   * - R23
     - The bench has no case of a tie winner that C1 finds late or that C2
       drops for want of a slot, and no timeout during a ring reset. A
       timeout in the cycle in which a core reset ends cannot occur, because
       the reset empties every context.
     - minor
     - Cases for the three are added to the respin's bench patch.
     - ``race``, cases "tie rule: a tie winner found late in C1 still
       counts as won" and "tie rule: a winner dropped in C2 for want of a
       slot still counts as won". ``timeout``, case "timeout flags: set by a
       timeout during a ring reset"

4. Closure plan review (release 2.0)
====================================

The plan for closure after release 1.0 (clock gates in two levels, the tree's
budget by level, repair before routing and the west copy of the read bank) was
reviewed by one reader who had no part in it, against the requirements, the
whole plan and the RTL and records of release 1.0. The findings are listed
below with the run or test that covers each. The extra bench is
``tests/rsm_gating_tb.sv``, whose runs are named below as ``gating:NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 37 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - A one-beat message lands after idle while egress reads nothing, so a
       group gate that opens only for reads is closed, the bank gets no edge
       and egress sends the slot's old contents. Landings while
       ``out_tready`` is low fail the same way.
     - serious
     - Each group gate also opens on both lines' registered write valids to
       its banks.
     - ``gating:idle_first``, ``gating:stalled_landing``, every payload
       byte checked at egress
   * - R25
     - A west copy registered from ``rd_bank`` names the bank read one cycle
       earlier, so a line writes the bank that egress reads and the write is
       dropped.
     - serious
     - The copy loads egress's next value on the same edge as ``rd_bank``;
       an assertion in the payload holds it equal to ``rd_valid`` and
       ``rd_bank`` in every cycle.
     - ``gating:backlog_landing``, ``backlog``, ``latency`` (12 cycles)
   * - R26
     - A unit gate enabled from C2's accept, the end of the single-cycle loop,
       with the gate clocked up to 100 ps before the gates below it.
     - serious
     - Unit gate enables come from registers; the free list opens on C1's
       valid.
     - run 14 at placement, every first-level enable at +225 ps or more with
       ideal clocks (``runs/14-two-level-gates.rst``)
   * - R27
     - Banks hung one level above their neighbouring registers make the east
       group early again, and line A's write data to bank 10 misses setup.
     - serious
     - Two bank offsets, the west group 50 ps ahead of the register mean and
       the east group 40 ps behind it, the east delay below its gate.
     - the tree step of run 14 (bank offsets by group)
   * - R28
     - Registers one gate deep beside registers two gates deep (egress's unit
       gate clocking ``out_tvalid`` while its output gate clocks
       ``out_tdata``) put port registers out of their 55.6 ps band.
     - serious
     - Each unit's own registers hang below a second-level cell under their
       unit gate, and never-gated registers below a pair of always-open
       cells.
     - synthesis of run 14 (12,016 of 12,016 clk_core registers two cells
       deep), ``scripts/clock_tree.tcl`` on the layout

5. Review of the clock gates in two levels
==========================================

The RTL change was reviewed by one reader who had no part in it, against the
requirements, the plan and the specification. The reader worked the cases
below through the RTL by hand and in simulation, and ran the gated RTL in
lockstep with a copy whose first-level gates and line own gates were forced
open, comparing every port in every cycle of the eight ``gating`` runs
(198,351 cycles, no mismatch; a planted fault in egress's enable failed on the
first message). Cases worked without a fault were the depth of every register,
the test enable and reset of every gate, a line's ready falling while it idles,
the line own registers while their gate is closed, the west copy in reset, in
the first cycle after it and with ``out_tready`` low, free list pops and
pushes, the completion unit's enable against every read and write of its
macros, ager ticks and timeouts while the lines idle, ring accesses while the
core idles, writes with no read, and the merge's renamed synchronisation flag.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 37 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - In a small netlist built like the RTL, OpenSTA under the mode
       constraints passes no rising edge through an always-open cell, whose
       enable is then held at 1, nor in shift through any gate, so the
       registers below would go untimed.
     - serious
     - None in the design. The sign-off command times registers behind a gate
       whose enable or test enable is held at 1, and the layout flow times
       the func mode with ``scan_en`` free. ``scripts/clock_tree.tcl`` lifts
       the case on ``scan_en`` to measure the tree.
     - ``signoff run --early`` on run 14's placement: constrained 26 of 26,
       81,596 timed endpoints
   * - R30
     - The respin's RTL patch did not apply to the new merge, and its tie
       flop and timeout flags sat on the root clock, no gate deep.
     - serious
     - The patch was made again: both take the always-open clock, as the
       spare flops that carry them do.
     - the respin's bench on the patched copy (12 runs pass)
   * - R31
     - Some first-level enables are decodes of another unit's registers
       (egress's ready contexts from the completion unit's state) or cross
       the core (the group gates from egress's read request and the lines'
       write valids). No failing case was shown.
     - minor
     - None. Each is a shallow decode of registers, and its slack is read at
       placement and at the tree step.
     - run 14 at placement (egress +225 ps, west group +628 ps, east group
       +512 ps with ideal clocks)

6. Review of the repairs of the ring framing, line ready, floor and head timeout
================================================================================

The four RTL repairs of commits ``4c65933`` and ``babca3d`` were reviewed by
one reader who had no part in them, against the requirements, the
specification and the interface description. The reader reproduced each
finding below in a simulation of the block. Cases worked without a fault
were a second disable while the floor counts, TIMEOUT raised while a floor is
held, floors across the 2\ :sup:`32` wrap, a core reset during the floor, a
drain with a header in the merge register, C1 or C2, the head timeout with
only the retiring context picked, frames one low cycle apart, runs of three
and four words for another node, a frame cut by a ring reset, and the header
queue's pointer wrap, full queue and ready rule.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 37 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R32
     - After a disable and enable that keep a floor, line B sends N copies
       of sent messages back to back while line A starts new messages of the
       channel at full rate. The late copies still hold back line A's first
       header, so line A's ``tready`` falls for N - 1 cycles.
     - minor
     - The merge lets a header that is dropped as late neither defer nor
       cancel the other line's synchronisation.
     - ``rsm_repair_tb``, run ``kept_floor`` (2, 4 and 8 copies)
   * - R33
     - With a floor held, TIMEOUT is written to 0 and the channel enabled.
       The floor stays until the next tick, up to TICK cycles, and a new
       session behind it is dropped as late, while the specification
       expires every timer at once when TIMEOUT is 0.
     - minor
     - The floor compares its count with TIMEOUT in every cycle, as the
       other timers do.
     - ``rsm_repair_tb``, run ``kept_floor``
   * - R34
     - A ring run of 0x0400, 0x0005, 0x1234 with no low cycle after word 1
       writes CONTROL, while the interface description said that words which
       do not form a frame are not acted on.
     - minor
     - None in the RTL, whose framing is intended. The interface
       description, sections 5.1 and 5.2, now says that such a run is framed
       by its first two words and that later words pass unchanged.
     - ``rsm_repair_tb``, run ``ring_runs``
   * - R35
     - A session start on the leading line, followed by up to 4 losses
       that the other line fills, stalls the leading line for 1 to 2
       cycles, and several session starts between pauses, as after a core
       reset, for longer. The merge took no header from a line in the cycle
       in which it decided a synchronisation, and no header of the channel
       in the two cycles after it, so each synchronisation added up to 3
       headers to the 4 of excess that a burst inside the envelope of
       section 8.3 leaves.
     - minor
     - A synchronisation is issued in the cycle in which it is decided, from
       late and order flags computed a cycle ahead, and the channel's next
       headers are tested against the synchronising header's number until
       ``next_seq_delayed`` follows (section 4.2). A lower header that
       follows it as section 4.2 states synchronises the channel again. The
       header queue keeps 5 entries.
     - ``rsm_envelope_tb``, runs ``session_burst``, ``session_skip``,
       ``reset_sessions`` and ``restart_sessions``

7. Review of the synchronisation in one cycle
=============================================

The merge change that mends R35 was reviewed by one reader who had no part in
it, against the requirements, the specification and the interface
description, in a simulation of the block with its assertions on. Cases
worked without a fault were a lower synchronisation across the
2\ :sup:`32` wrap, four channels starting back to back with every first
message lost on line A and brought by line B a cycle later, a lower header
below a floor, a restart with a floor, the bypass of ``next_seq_delayed`` in
the two cycles after a synchronisation, ``next_seq`` set in two consecutive
cycles, the flags of the next heads, the merge's gate enable and a
resynchronisation right after a first synchronisation.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 37 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - After a core reset, line A offers seq 101 and then 100 of channel 0
       while line B offers a first header of channel 1. In the cycle after
       101 synchronises the channel, 100 is a lower synchronisation on the
       same line and loses the merge register to line B by alternation, so
       the merge's assertion that a lower synchronisation is issued fires,
       and 100 is late in the next cycle while section 4.2 said it
       synchronises the channel.
     - minor
     - The specification, section 4.2, rule 3 of section 4.3 and the
       interface description now say that the lower header is issuable,
       always issued on the other line and late if it loses on the first
       header's own line, as the stored decision of release 1.0 also left
       it. The assertion covers the other line alone.
     - ``rsm_envelope_tb``, run ``lower_sync``
   * - R37
     - Line A loses the first message S of a session and offers S+1 while
       line B offers a message of another channel, and then its copy of S.
       S+1 takes the merge register, line B's header waits a cycle, and S
       reaches the merge two cycles after the synchronisation and is late,
       so the message is lost with no gap record, although line B
       delivered it.
     - serious
     - A lower header on the other line two or three cycles after the
       synchronisation, with no other header of the channel issued since,
       synchronises the channel again and goes first at the merge. Egress
       picks no message of a channel while its issue pointer differs from
       ``next_seq`` (sections 4.2 and 6.3).
     - ``rsm_envelope_tb``, runs ``first_behind`` and ``restart_sessions``

8. Review of the later lower synchronisation and the resynchronisation in one cycle
===================================================================================

The merge change that mends R37 and R38 was reviewed in a draft by one reader
who had no part in it, against the requirements, the specification and the
interface description, in directed simulations of the block with its
assertions on and in the locked testbench with four seeds. The draft allowed
a lower header two cycles after a synchronisation only directly behind the
header that lost the merge register to it. Cases worked without a fault were
lower headers across the 2\ :sup:`32` wrap, a lower header 15 below, the wait
timer with ``TIMEOUT`` 0 and with ``TICK`` above 1, a held header timed out
behind an open message, and a resynchronisation near a first
synchronisation of another channel. The three findings of the draft below
were mended before the change was committed.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 37 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R38
     - All channels synchronised, both lines hold the same ahead header of
       channel 1, and line A then loses four messages that line B fills.
       The merge took no header from line A in the cycle in which it decided
       the resynchronisation, which left a header of excess beside the
       burst's 4, and ``ina_tready`` fell for a cycle inside the envelope of
       section 8.3.
     - minor
     - A resynchronisation is decided and issued in one cycle, from a late
       flag computed a cycle ahead against ``next_seq``. A wait timer counts
       as expired from the cycle after it reaches ``TIMEOUT``, so a header
       that enters the other line's head in that cycle is weighed as before
       (section 4.5).
     - ``rsm_envelope_tb``, run ``resync_burst``; the locked testbench's
       stored synchronisation cases
   * - R39
     - After a disable that keeps floor 13, line A starts a session at 14
       while line B's head, of another channel, loses the merge register,
       and behind it line B holds a stale copy of 12. The floor ended as the
       synchronisation was applied, so 12 synchronised the channel again two
       cycles later and was sent a second time.
     - serious
     - The floor is kept for the lower header: as the late flag two cycles
       after the synchronisation, and as its depth below the synchronising
       header three cycles after it.
     - ``rsm_envelope_tb``, run ``lower_floor``
   * - R40
     - The header that lost to a first synchronisation at 100 is dropped by
       a disable in the next cycle, while line A issues 101. Line B's 85
       then synchronises the channel again, 101 lies 16 above it and shares
       its context, and egress sends 101's payload as 85.
     - serious
     - A later lower header needs the merge register to have taken no other
       header of the channel since the synchronisation.
     - ``rsm_envelope_tb``, run ``lower_between``
   * - R41
     - The header that lost to a first synchronisation is not always taken
       in the next cycle, for example when the other line's next header is
       an earlier first header of its channel, so the draft's assertion
       that it is taken fired on legal input.
     - minor
     - The assertion and the draft's rule that depended on it are gone.
     - none, the assertion is gone

