..
   ============================================================================
   21-main-respin.rst    Respin on main's base
   ============================================================================

==================================
Run 21: the respin on run 20
==================================

Run 21 applies the respin to run 20's routed database: ``eco/rtl.patch`` and
``eco/tb.patch`` on a copy of the RTL of ``218bdb8``, synthesis of the copy,
and ``eco/eco.tcl`` of ``f31d7f4`` on the base's database. The commands were
those of ``make eco``, and the synthesis of the patched copy came from an
earlier ``make eco`` of the same patch on the same RTL.

1. The tie rule in the new netlist
==================================

The merge's synthesis changed with R32 (``114f75a``), so the script of
``77d9c2f``, written for run 19's netlist, stopped at its first check on run
20 (``FLW-1011``, the winner's gate is an AOI21 rather than an OAI22). In run
20's netlist the line bit of the merge register takes the winner from an
AOI21 whose AND pair holds line A's issuable and the inverted select, and
line B's take reads the key mismatch of the two line heads directly. The
script now works from the select and the key mismatch (specification,
section 14.3). It was proved with ``ECO_SKIP_ROUTE=1`` on run 20's placed
and tree databases before routing: ``signoff --only equiv,frozen`` passed on
both against the synthesis of the patched RTL.

On the routed database the script used 53 spare cells and touched 108 nets:

.. code-block:: text

   [INFO FLW-1014] winner gate _73884_, select _32854_, key mismatch _32853_, issuable A net12903, issuable B inverted _34079_
   [INFO FLW-1040] _83805_/A takes a copy of _81374_ with the new select for the wait timer
   [INFO FLW-1019] tie term _95565_/B of line B's duplicate
   [INFO FLW-1019] _95529_/A2 takes line B's drop term from a copy of _93420_
   [INFO FLW-1051] reset pin's first stage behind spare_6_1_buf0_0 and spare_6_1_buf0_1
   [INFO FLW-1031] 53 spare cells used, 108 nets touched

2. Routing
==========

The script rerouted only the touched nets on the base's wires, as it had for
run 13. On run 20's final database the router stopped in its first round:

.. code-block:: text

   Completing 30% with 185 violations.
   [ERROR DRT-1231] Pin u_ingress_b.g_entry\[10\].data\[80\]$_DFF_P_/D does not have access point

That pin's net was not touched, and the same stop came on the database
before the fill cells. Keeping the base's access points
(``detailed_route -no_pin_access``) crashed the router in its guide
processing. The cause inside the router was not found. The script now
removes every wire and routes every net again from global routing, as the
base's route stage does, on the database before the fill cells, and then
places the fill cells as the base's fill step does. No instance changes,
but the respin's wires are not the base's.

With every wire removed (74,929 nets), the router converged in 10 rounds,
from 35,913 violations after the first to none, in 59 minutes at eight
threads and a peak of 34.7 GB, against 13 rounds and 51 minutes for run 20.
The fill step placed 126,119 fill cells, as run 20's did.

3. Sign-off
===========

``signoff run signoff/rsm_respin.toml -j 8`` took 29 minutes and ended::

   SIGNOFF FAIL rsm_respin (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults

``frozen`` passed 7 of 7 (placement, base layers, ports, pins, pin order,
outline and clock tree cells unchanged), the goals read 0 cells added,
removed, resized or moved and 43,425 nets rerouted, and ``equiv`` proved
12,592 of 12,592 registers and 231 of 231 outputs equal to the synthesis of
the patched RTL. Routing, DRC, LVS, IR drop (2.20% on VSS), the patched bench
on RTL and netlists, coverage (100% of lines, 98.7% of branches) and mutants
(27 of 30, 17 of 20 control) passed. The open groups read:

.. code-block:: text

   fail setup/func/SS: -0.017442 ns (at least 0), u_complete.g_ctx[9].received[4]$_SDFF_PP0_/QN to u_complete.g_ctx[31].u_gate_mark.u_icg_clone_1/ENA; 23 of 29939 endpoints miss, by 0.1308 ns in all
   fail hold/func/FF: -0.011406 ns (at least 0), u_complete.g_ctx[61].received[11]$_SDFF_PP0_/QN to u_complete.g_ctx[12].received[10]$_SDFF_PP0_/SI; 66 of 29932 endpoints miss, by 0.2367 ns in all
   fail slew/func/FF: 5 pins over; worst u_complete.g_ctx[42].u_gate_mark.u_icg_clone_1/SE 0.3271 ns (at most 0.32)
   fail slew/func/TT: 67.338 ps (at most 60), u_complete.g_ctx[26].received[11]$_SDFF_PP0_/CLK; 85 of 12669 pins over

The setup misses lie at mark gate enables, as in the base, and the tie rule's
paths are not among them. Against run 20 every miss grew a little (setup
-5.5 to -17.4 ps, hold -8.1 to -11.4 ps, clock-pin slew 66.0 to 67.3 ps),
with every net routed again, while the scan enable slew fell from 0.3365 to
0.3271 ns. The two control
mutants 90 and 109 survive because the respin's configuration runs no extra
bench.

The project's scripts on the respin gave the layout checks, scan flush,
reset check, SLVT share (2.87%) and spare density (2.66%, 68 squares) as
passing, the clock script 123.6 ps of skew and 391.0 ps of insertion, and
idle power 31.50% (5.679 of 18.026 mW).

``make views`` on runs 20 and 21 then built both revisions' views, and its
Liberty check passed for each (``Liberty check: all passed``, 693 ports, no
arc missing at the slow, typical or fast corner, clock-to-output falling from
slow to typical to fast on all 247 outputs).
