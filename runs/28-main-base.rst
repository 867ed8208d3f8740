..
   ============================================================================
   28-main-base.rst    Layout of main's RTL with the entry gates opened from registers
   ============================================================================

==================================================
Run 28: main's RTL of cdad2a4
==================================================

Run 28 lays out the RTL of commit ``cdad2a4`` from synthesis, at eight
threads, with the flow of ``f82a091``. The RTL differs from run 27's
(``fe6843b``) only in the line buffer's entry and slot gates, which open for
the entry at the tail on ``buffer_room && (in_valid || mode == MODE_PAD)``,
from registers, instead of on the store that the header checks decide
(``runs/27-main-base.rst``, section 4).

1. Synthesis and placement
==========================

Synthesis gave 31,414.7 um2 of standard cells for the module ``rsm`` (run
27: 31,404.0 um2). ``scripts/check_layout.tcl`` on the placed database
passed with one open item, the starting utilisation of 53.97% of the 59,421
um2 core against 53% within 0.5.
``signoff run --early`` on it passed its five groups.

2. Tree
=======

The tree step read as below (``FLW-1066`` to ``FLW-1074``).

.. code-block:: text

   1835 entry gate clones for 2244 leaves of at most 16 pins within 20 um
   93 unit gate clones, 439 branch buffers
   arrival targets at SS: hubs 55.4, taps 124.5, unit gates 187.5, branch buffers 229.6,
     entry gates 276.1, registers 310.0 ps
   pin to unit gate 145.4 / 180.3 / 215.7 ps, unit gate to entry gate 52.3 / 91.9 / 117.0 ps,
     entry gate to register 17.0 / 38.4 / 79.1 ps

On the tree database with placement parasitics, setup at SS read -119.0 ps
(TNS -21.4 ns). No line buffer entry or slot gate and no offer register is
among the 30 worst endpoints, which are all enables of the completion
unit's mark gates (``u_complete.g_ctx[*].u_gate_mark``), from -119.0 to
-100.5 ps. Their path runs from a context's received bits through the
received bit select of C1's context, the duplicate and accept decision of
the single-cycle completion loop, and the buffer tree of ``accept`` to
``write_hit`` of all 64 contexts, and it arrives at 1,380.0 ps against a
required time that the mark gate's early clock sets. Run 27's repair
brought the same enables above -49.8 ps.

3. Global route and its repair
==============================

Global routing ended with no overflow at 23.93% of the tracks (run 27:
23.50%).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1072061        342001           31.90%             0 /  0 /  0
   M6             1223566        383028           31.30%             0 /  0 /  0
   Total          7166234       1715206           23.93%             0 /  0 /  0

The repair on global-route parasitics read as below (``FLW-1101`` lines, and
the resizer's own table for the setup pass).

==========================================  ====================  ====================
Step (minutes into the repair)              Setup at SS           Hold at FF
==========================================  ====================  ====================
Global route, no repair (0.0)               -255.4 ps, 1369 ends  -70.5 ps, 559 ends
Slew and capacitance (4.5)                  -250.8 ps, 1330 ends  -70.5 ps, 653 ends
==========================================  ====================  ====================

Run 27 started the same repair at -154.3 ps on 1,013 endpoints. The setup
pass counted 1,976 endpoints to repair with the flow's 50 ps margin, and
its worst endpoint was a mark gate enable of the completion unit throughout.

.. code-block:: text

      Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
         0 | ... | -250.816 |  -140555.6 |   -90869.1 |   1976 | u_complete.g_ctx\[47\].u_gate_mark.u_icg/ENA
       100 | ... | -151.028 |  -124096.5 |   -45606.3 |   1976 | u_complete.g_ctx\[34\].u_gate_mark.u_icg/ENA
       150 | ... | -149.878 |  -113764.9 |   -42664.6 |   1976 | u_complete.g_ctx\[47\].u_gate_mark.u_icg/ENA
       220 | ... | -117.694 |  -105019.4 |   -36424.2 |   1976 | u_complete.g_ctx\[18\].u_gate_mark.u_icg/ENA

4. The completion unit's gate enables
=====================================

With the ingress enables off the path, the worst endpoints are the
enables of the context gates in the completion unit. ``write_hit`` of a
context is the loop's ``accept`` and C1's context select, and it enabled
the context's mark, slot and state gates, so the single-cycle decision of
C2 (specification, section 5.1) and the buffer tree of ``accept`` to all
64 contexts had to reach the gates a gate delay before the registers'
clock. On run 28's tree database they read 29 ps lower than on run 27's
(-119.0 against -90.4 ps), the worst slack after global route read 101 ps
lower (-255.4 against -154.3 ps), and the repair moved it by 133 ps in 220
iterations.

``29b0aed`` opens the three gates of a context on C1's valid and
context select (``c1_hit``), from registers, and lets ``write_hit`` select
at the register inputs of the received bits, the fragment count and the
first slot. The state registers already hold unless an event selects them.
The registers load the same values in the same cycles, and the gates stay
shut in idle. They open in more cycles only for headers that C2 does not
accept. No layout has this change.

5. What was not run
===================

The run was stopped in the first setup pass after global route, after 220
iterations (about 45 minutes), when the work moved to the change above. The rest
of the repair, detailed routing, the repair on the routed database, the
GDS, the sign-off of the base and the routed respin were not made. The
respin's script was ported to this run's netlist and proved on a copy of
its tree database without routing (``c442ae6``).
