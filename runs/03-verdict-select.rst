..
   ============================================================================
   03-verdict-select.rst    Verdict decoded one-hot, placement meets 1.111 ns
   ============================================================================

============================================
Run 03: verdict decoded one-hot
============================================

Run 02 missed the clock by 34.3 ps on 35 endpoints, all on the path from the
completion unit's verdict register through the tag comparison against the
sixteen fragment-table entries of a line into the same cycle's bank pick.

The completion unit now registers the verdict's tag decoded one-hot
(``verdict_select``), with the decode in the C2 cycle beside the loop. It also
shows the lines the header now in C2 (``verdict_valid_next``,
``verdict_tag_next``) and the slot it will take (``verdict_slot_next``). Each
buffered beat notes during C2 whether that header is its fragment and loads the
slot speculatively, so the slot multiplexer and the bank adder leave the pick
cycle. A rejected header leaves a slot that is never used. The pick takes its
bank straight from the chosen entry. The latency is unchanged (11 cycles when
line A lands a message, 12 when line B does).

The new RTL ran in lockstep with the old one on the same inputs for all twelve
bench runs, and every output matched in every cycle of both clocks.

The placement (``make place``, four threads) compares with run 02 as follows.

==================================  ============  ============
Figure                              Run 02        Run 03
==================================  ============  ============
WNS, slow corner, ideal clocks      -34.3 ps      +4.7 ps
TNS                                 -0.60 ns      0
Failing endpoints                   35            0
Worst path into a bank pick         -34.3 ps      +76.2 ps
Placed cell area                    33,255 um2    32,965 um2
==================================  ============  ============

The worst path is now line A's landing in its pick cycle (+4.7 ps):
``u_complete.c2_issue`` line bit, ``verdict_accept`` with its fan-out, entry
ready, oldest pick, ``land_tag``. Registering a per-line accept bit in the
completion unit is the next step if the clock tree and routing take the margin.

Not checked in this run: hold, the clock tree, routing.
