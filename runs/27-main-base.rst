..
   ============================================================================
   27-main-base.rst    Layout of main's RTL with the offer registers loaded by multiplexer
   ============================================================================

=====================================================
Run 27: main's RTL of fe6843b, take path shortened
=====================================================

Run 27 lays out the RTL of commit ``fe6843b`` from synthesis, at eight
threads, with the flow of ``f82a091``. The RTL differs from run 26's
(``a3a1ce5``) in two commits. ``dca4efe`` accepts a lower header only below
a first synchronisation (specification, section 4.2), with one new register
in the merge. ``fe6843b`` loads each line's offer register through an input
multiplexer on ``offer_free``, and its gate opens on ``next_valid`` alone.

1. The take path of run 26
==========================

Run 26 stopped its first setup pass after global route at -79.7 ps on the
enable of a clone of line A's offer register gate (``runs/26-main-base.rst``).
The enable was ``offer_free && next_valid``, and ``offer_free`` is
``!hdr_valid || hdr_take``. On run 26's tree database the path ran from the
offer register through the header's key compares with the merge register,
C1 and C2 (``in_flight``, then ``duplicate``), the merge's candidate terms
(``normal``, ``resync_wanted``, ``lower_sync``, then ``issuable``), the
arbitration (``winner``, ``issued``) and the take's buffer tree to the gate.

``a3a1ce5`` put two terms on this path. A resynchronisation is decided and
issued in one cycle, so ``resync_wanted``, which reads the other line's
``in_window`` and ``duplicate``, enters ``issuable`` directly instead of
from the registered ``sync_armed``. The later lower synchronisations
(``lower_second``, ``lower_third``) add their window compares with C1 and C2
to ``issuable`` and a priority term to ``winner``. The merge synthesised
alone (Yosys mapping to the LVT cells at SS, then OpenROAD placement,
``repair_design`` and ``repair_timing`` with placement parasitics, an input
delay of 60 ps) gives these arrivals at ``hdr_take[0]``:

=============  =========================================  ============
Merge of       Change                                     Arrival
=============  =========================================  ============
``a22127f``    before the one-cycle resynchronisation     918.8 ps
``a3a1ce5``    resynchronisation and later lower syncs    989.6 ps
``dca4efe``    ``issue_first`` for the mend of 4.2        1027.7 ps
=============  =========================================  ============

``dca4efe`` adds one register whose input reads ``first_sync[winner]``,
which puts one more load on ``winner``. Its 38 ps against ``a3a1ce5`` in
this estimate has not been traced further, and each synthesis maps the
cone anew. The estimate has no clock tree, so it does not show the larger
cost, which lay at the end of the path. A gate enable must settle before
the gate's own clock, and on run 26's tree the offer gate's clock arrived
236.9 ps after the root against 359.5 ps at the offer registers.

``fe6843b`` therefore moves the end of the path from the gate to the
registers' inputs, with no change of function: the registers load the same
values in the same cycles. The gate opens in more cycles only while a
header waits behind a full offer register, never in idle. The key compares
and the candidate terms were not shortened.

2. Synthesis, placement and tree
================================

Synthesis gave 31,404.0 um2 of standard cells for the module ``rsm`` (run
26: 31,490.1 um2). ``scripts/check_layout.tcl`` on the placed database
passed with one open item, the starting utilisation of 53.95% of the 59,421
um2 core against 53% within 0.5 (run 26: 54.10%), and ``signoff run
--early`` on it passed its five groups. The tree step read as below
(``FLW-1070`` and ``FLW-1074``).

.. code-block:: text

   clk_core: 12 unit gates, 409 entry gates, 12637 clock pins below them
   1870 entry gate clones for 2279 leaves of at most 16 pins within 20 um
   arrival targets at SS: hubs 55.4, taps 122.4, unit gates 192.9, branch buffers 229.8,
     entry gates 274.4, registers 310.2 ps
   pin to unit gate 145.2 / 182.7 / 214.4 ps, unit gate to entry gate 60.5 / 88.9 / 108.0 ps,
     entry gate to register 17.2 / 39.2 / 78.0 ps

On the tree database with placement parasitics, setup at SS read -120.8 ps
(TNS -20.0 ns). The offer gate is not among the 30 worst endpoints. The
worst offer register input misses by 73.8 ps, against the gate enable's
127.6 ps in run 26. The worst endpoints are the slot gates of line A's
buffer entries (-120.8 ps, from the input register's header checks through
``allocate`` and the tag compare of ``judged_next``), ``head_late[0]``
(-103.8 ps, the late test of the next header against ``next_seq``) and the
completion unit's mark gates (-90.4 ps).

3. Global route and its repair
==============================

Global routing ended with no overflow at 23.50% of the tracks (run 26:
24.62%).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1071832        343785           32.07%             0 /  0 /  0
   M6             1223566        365978           29.91%             0 /  0 /  0
   Total          7166005       1684303           23.50%             0 /  0 /  0

The repair on global-route parasitics read as below (``FLW-1101`` lines, and
the resizer's own table for the setup pass).

==========================================  ====================  ====================
Step (minutes into the repair)              Setup at SS           Hold at FF
==========================================  ====================  ====================
Global route, no repair (0.0)               -154.3 ps, 1013 ends  -86.4 ps, 350 ends
Slew and capacitance (2.8)                  -153.0 ps, 760 ends   -86.4 ps, 356 ends
==========================================  ====================  ====================

Run 26 started the same repair at -272.0 ps on 1,739 endpoints. The setup
pass, with the flow's 50 ps margin, counted 1,597 endpoints to repair. Its
own table read as below, and the run was stopped after 550 iterations (51
minutes), since the worst slack had stayed within 0.2 ps of -49.8 ps from
the 360th.

.. code-block:: text

      Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
         0 | ... | -153.028 |   -76806.2 |   -30838.1 |   1597 | u_egress.u_unit_gate.u_icg_clone_3/ENA
       100 | ... |  -82.363 |   -61380.9 |   -17540.8 |   1597 | u_complete.g_ctx\[7\].u_gate_mark.u_icg_clone_1/ENA
       200 | ... |  -57.916 |   -42410.5 |   -13403.4 |   1597 | u_complete.g_ctx\[32\].u_gate_mark.u_icg/ENA
       360 | ... |  -49.924 |   -37222.7 |   -10175.0 |   1597 | u_egress.rd_bank\[3\]$_DFF_P_/D
       550 | ... |  -49.765 |   -31484.0 |    -8044.5 |   1597 | u_ingress_a.g_entry\[2\].u_entry_gate.u_icg_clone_17/

4. The entry gate enable
========================

The endpoint on which the pass stalled is the enable of a clone of a line
buffer entry gate. On the tree database the path runs from the input
register's header (``in_header``) through the header checks
(``header_ok``) and the parse decision (``allocate``, ``store``) to
``store_here`` and a chain of six repeaters to the gate clones, which
arrive 1,444.2 ps after the launch edge against a required time that the
gate's early clock sets (-48.9 ps). The slot gate of each entry reads the
same ``store`` through ``tag_next`` and the tag compare of
``judged_next``, and was the worst endpoint on the tree database (-120.8 ps).
Run 28 opens both gates of the entry at the tail from registers alone.

5. What was not run
===================

The rest of the repair after global route, detailed routing, the repair on
the routed database, the GDS, the sign-off of the base and the respin on it
were not made. The respin's script was ported to this run's netlist and
proved on a copy of its tree database without routing (``db9fc49``).
