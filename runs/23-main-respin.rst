..
   ============================================================================
   23-main-respin.rst    Respin on run 22
   ============================================================================

==================================
Run 23: the respin on run 22
==================================

Run 23 applies the respin to run 22's repaired routed database
(``5_2_route_eco.odb``): ``eco/rtl.patch`` and ``eco/tb.patch`` on a copy of
the RTL of ``46fb1e5``, synthesis of the copy, and ``eco/eco.tcl`` of
``15bd5de`` with ``eco/eco.mk`` of ``d19bd3f``. The commands were those of
``make eco``, with the synthesis of the patched copy taken from an earlier
``make eco-synth`` of the same patch on the same RTL.

1. The tie rule in the new netlist
==================================

The script of ``f31d7f4`` stopped at its first check on run 22's netlist
(``FLW-1006``, no active-high net in the core reset tree): repair had
resized the tree's inverter to a CKINVDCx8 behind a buffer, and the script
took only INV cells for inverters. The new synthesis also rebuilt the tie
logic of the merge around the key mismatch and the turn term of the
alternation (specification, section 14.3). With ``ECO_SKIP_ROUTE=1`` on run
22's global-route database, ``signoff --only equiv`` proved 12,965 of 12,965
registers against the synthesis of the patched RTL, also on a copy with
buffers added, cells resized and inputs swapped on the found gates. On the
repaired routed database the script found the same structure:

.. code-block:: text

   [INFO FLW-1010] core reset behind _056775_, 30 nets active high and 35 active low
   [INFO FLW-1014] winner gate _075607_, inverted select _031073_, key mismatch net14164, turn _031072_, issuable A net13491, issuable B inverted net13617
   [INFO FLW-1040] _086560_/B takes a copy of _084094_ with the new select for the wait timer
   [INFO FLW-1019] tie term _098393_/B of line B's duplicate and drop
   [INFO FLW-1051] reset pin's first stage behind spare_6_0_buf0_1 and spare_6_0_buf0_0
   [INFO FLW-1031] 52 spare cells used, 102 nets touched

2. Routing
==========

The script routes every net again from global routing (80,972 nets), in a
session of its own that extracts nothing. The router reached no violation in
8 rounds and 52 minutes, at a peak of 32.4 GB under jemalloc (run 21:
34.7 GB under glibc). The GDS merge gave no "Joining path" warning, where
run 22's base gave 14. The flow's final report read setup -11.8 ps at SS
(7 endpoints, 43 ps in all), hold +9.2 ps and no slew, capacitance or
fanout over its limit.

3. Sign-off
===========

``signoff run signoff/rsm_respin.toml`` ran at four jobs in the same
checkout as run 22's sign-off, with nothing else routing beside it.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 137 s
   PASS  lvs          7 of 7 items passed, 312 s
   FAIL  electrical   19 of 20 items passed, 795 s
           fail pending/*: nothing fails under the pending row rsm_respin:electrical: remove the row
   OPEN  slack        53 of 54 items passed, 796 s
           fail setup/func/SS: -0.011822 ns (at least 0), u_ingress_a.hdr[0]$_DFF_P_/QN to u_merge.issue[45]$_DFF_P_/D; 7 of 30977 endpoints miss
   PASS  routing      5 of 5 items passed, 2031 s
   PASS  drc          3 of 3 items passed, 2920 s
   OPEN  clocks       21 of 24 items passed, 2946 s
           fail slew/func/TT: 64.491 ps (at most 60), u_complete.g_ctx[1].received[13]$_SDFF_PP0_/CLK; 28 of 13045 pins over
   PASS  equiv        6 of 6 items passed, 3058 s
   PASS  mutants      2 of 2 items passed, 3079 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL rsm_respin (not signed off): 26 passed; failed: electrical; open: slack, clocks, record; ...

==============================  =====================  =====================
Figure                          Run 21                 Run 23
==============================  =====================  =====================
Setup at SS                     -17.4 ps, 23 ends      -11.8 ps, 7 ends
Hold at FF                      -11.4 ps, 66 ends      +12.1 ps
Hold at SS                      -3.6 ps                +27.5 ps
Signal slew                     0.3271 ns on 5 pins    met
Clock-pin slew at TT            67.3 ps, 85 pins       64.5 ps, 28 pins
DRC, LVS, routing               pass                   pass
Equivalence, registers          12,592 of 12,592       12,965 of 12,965
==============================  =====================  =====================

Routing, DRC and LVS pass on the respin, whose router ran in a session that
extracts nothing, while run 22's base, written after an extraction of its
second routing, fails DRC and LVS on the same netlist; this supports the
cause given in ``runs/22-main-base.rst``, section 5. The setup miss lies on
the merge's winner path, from line A's offer register through the inverted
select and the winner gate to the merge register, which the tie rule's spare
gates load and which the respin routed again; the base's worst endpoint,
elsewhere, reads -0.007 ps. The respin carries the base's HB hold cells,
so the layout check of its final database fails as the base's does, and its
scripts read 104.5 ps of skew, 382.1 ps of insertion and 34.14% idle power.
The scan flush, the reset check, the SLVT share (4.00%) and the spare
density (2.55%) pass. ``make views`` was not run.
