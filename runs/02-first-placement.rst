..
   ============================================================================
   02-first-placement.rst    First placement at 1.111 ns with 64 contexts
   ============================================================================

===========================================
Run 02: first placement at 1.111 ns
===========================================

The full RTL (``CONTEXTS`` = 64) was taken through synthesis, floorplan and
placement with the project's flow (``make place FLOW_THREADS=8``, 14 minutes).
Timing is at the slow corner with ideal clocks and placement parasitics, scan
flops swapped in, clock gates in, 5% derate on cells and nets, 10% on the
macros, and the 33.3 ps setup uncertainty. An earlier placement of a previous
RTL snapshot with 32 contexts met the clock with 1.2 ps to spare, and one of
an earlier 64-context snapshot missed it by 149 ps over 1,402 endpoints.

The floorplan came out as the plan draws it.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Cells after synthesis           59,921 (19 macros)
Core                            309.15 x 193.05 um, ratio 1.601
Starting utilisation            53.08%, cells and macros over the core
Spine between the bank rows     25.03 um
Narrowest bank channel          14.00 um
Scan flops                      12,015 (no plain flop left)
==============================  ==============================================

The repair in detailed placement left 35 endpoints failing.

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
      0*| ... |  -91.251 |   -28084.7 |    -3766.1 |    108 | u_ingress_a.g_fragment[13].live/D
   final| ... |  -34.362 |   -27008.0 |     -575.5 |     35 | u_ingress_a.g_port[0].bank_q[1]/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path starts at the completion unit's verdict register, matches the
verdict tag against the sixteen entries of line A's fragment table, marks the
fragment accepted, and in the same cycle makes its beats eligible for the
oldest-beat pick of each row and the bank register of the pick (30 cells,
1,088 ps against 1,053 ps required). The next paths end in the same pick
registers of both lines and in line A's landing tag. This is the cycle that
lets a beat be written in the cycle after its verdict (c5 of the latency
budget), which the 12-cycle latency of line B needs.

The fix that follows is to cut the tag comparison out of that cycle: the
verdict can carry its tag decoded one-hot from the completion unit, or the
fragment table can take the verdict in a register of its own and let the pick
use a bypass from it.

The layout check (``scripts/check_layout.tcl``) found that the buffers added
by timing-driven placement and by the repair had no supply connection (17,012
supply pins). The repair hook now runs ``global_connect``. ``signoff run
--early`` on the placed database passed lock, placement (taps), constrained,
exceptions and sdc.

Not checked in this run: hold (the clocks are ideal), routing congestion, and
every later stage.
