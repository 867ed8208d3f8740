..
   ============================================================================
   07-release.rst    Third pass of the closure and the release run
   ============================================================================

==============================================
Runs 07 and 08: third pass and release run
==============================================

Run 07 is the third pass of the base's closure, and run 08 the respin on it.
Both come from the release run, ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout at eight threads, which rebuilt the base from synthesis to GDS,
signed it off and ran the project's scripts on it, then applied the respin
with ``make eco`` and signed that off too.

The checkout was made at commit ``a6c395d``, and moved to ``178472d`` before
``make eco`` began. On run 07's database ``make eco`` stopped with FLW-1020,
because repair had put buffers between the status write strobe and two STATUS
bits, out of the script's three-net search. The run was stopped there, the
script was fixed in commit ``d3bd079``, and the respin half of ``make signoff``
(``make eco``, the respin's sign-off with ``--record`` and its scripts) ran on
the same checkout moved to ``d3bd079``, with the changes that section 4
gives. Commits ``a6c395d`` to ``d3bd079`` change ``eco/eco.tcl`` only, so
the base's inputs are the same and ``d3bd079`` is the release commit.

1. Changes to the tree
======================

Run 05's idle power was 39.06% against 15%. A power report by cell kind on
run 05's ``idle`` activity showed where the 6.65 mW of standard-cell power
went:

========================================  ======  ========
Cells                                     Count   Idle mW
========================================  ======  ========
Trunk buffers that run in idle            225     2.85
Balance delays in front of the gates      862     1.56
Clock gates and clones                    819     0.28
Bank pair buffers                         8       0.24
Registers                                 12,238  0.38
Other cells                               55,886  1.01
========================================  ======  ========

Pass 3 changed the tree step in three ways (commit ``a6c395d``):

- each balance delay now sits between its gate and the gate's subtree, so it
  stops with the gate;
- only gates over 48 registers are cloned, which halves the clones (182
  against 418) and the trunk sinks that they add, and leaves subtrees that
  differ by a level at most, which the balance takes up;
- ``repair_design`` runs after the tree, so the test enables that the clones
  joined are buffered.

The tree step was first run twice from run 05's placement: once with the
delays kept in front of any gate whose enable had less than 30 ps of setup
slack, which put 720 of 940 delays in front, and once with every delay after
its gate. Both were judged at the tree, with placement parasitics:

==================================  ==========  ===========  ===========
Figure at the tree step             Run 05      Enable rule  All after
==================================  ==========  ===========  ===========
Setup WNS after repair              -78.4 ps    -64.3 ps     -74.3 ps
Setup endpoints missing             808         157          269
Skew, insertion (own script)        130.9 /     127.2 /      131.3 /
                                    526.0 ps    505.5 ps     507.2 ps
Idle, share of full load            n/a         35.67%       32.25%
Idle clock power                    n/a         4.45 mW      3.52 mW
==================================  ==========  ===========  ===========

Run 05's netlist of that step has nets named like instances and does not
simulate, so it has no idle figure. The delays after the gates cost 10 ps of
setup at the tree, which the repair after routing is meant to take up, and
the run keeps them all after the gates. With every delay after its gate, the
delays draw 0.05 mW in idle, and the trunk is the rest:

========================================  ======  ========
Cells (all after, tree step)              Count   Idle mW
========================================  ======  ========
Trunk buffers that run in idle            182     2.67
Balance delays after the gates            894     0.05
Clock gates and clones                    583     0.21
Bank pair buffers                         8       0.24
Registers                                 12,238  0.38
Other cells                               66,835  0.92
========================================  ======  ========

The trunk reaches 583 gate clock pins over the whole core, and the 2.55 mW of
the idle budget cannot hold it. The gates are not nested in the RTL: every
line buffer entry, context and skid entry gate takes the root clock. Only
nesting the entry gates under their unit gates, so that the trunk in idle
reaches some twenty unit gates, can bring the figure near the budget, and
that is an RTL change that this pass does not make.

2. Base layout
==============

Synthesis, floorplan and placement matched run 05's, since their inputs had
not changed. The tree step made 182 clones and balanced the gates in three
rounds (461, 334 and 99 delays), and its repair left setup at -74.4 ps with
hold met at 15 ps. Global routing ended with no overflow at a fifth of every
layer in reserve:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          7171602       1657217           23.11%             0 /  0 /  0

At global route, setup read -150.4 ps and TNS -23.8 ns against run 05's
-199.7 ps and -93.4 ns. Detailed routing ended with no violation in 50
minutes at 34.1 GB peak (33,278 and 5,939 violations after the first two
rounds), and the final report read setup -130.9 ps.

3. Base sign-off
================

``signoff run signoff/rsm.toml -j 8 --record`` ran whole on the final
database in 26 minutes and ended ``SIGNOFF FAIL rsm (not signed off): 25
passed; failed: record; open: slack, clocks, electrical``. Record failed only
because its pending row had nothing under it once the figures were written,
and the row is removed. Routing, DRC, LVS, equivalence (12,138 of 12,138
registers), the bench on RTL and netlists, coverage (100% lines, 98.7%
branches), mutants (27 of 30, 18 of 20 control), IR (2.22% on VSS) and power
pass. Some of the tool's lines:

.. code-block:: text

   fail setup/func/SS: -0.13092 ns (at least 0), u_egress.rd_bank[1]$_SDFFE_PP0P_/QN
        to u_ingress_a.g_fragment[2].live$_SDFFE_PP0P_/D; 550 of 27453 endpoints miss, by 24.82 ns in all
   fail hold/func/FF: -0.008826 ns (at least 0), u_egress.stage2_count[21]$_SDFF_PN0_/QN
        to u_egress.stage3_count[21]$_DFF_P_/D; 40 of 27446 endpoints miss
   fail hold/shift/SS: -0.026252 ns (at least 0), rst_core_n to u_core_reset.stage1$_DFF_P_/D
   fail slew/func/TT: 184.38 ps (at most 60), u_ingress_a.g_entry[2].data[112]$_DFF_P_/CLK;
        377 of 12238 pins over
   fail port_skew/func/SS/clk_core: 0.062454 ns (at most 0.05555), spare_8_0_flop0_0/CLK
   fail slew/func/SS: 230 pins over; worst _62731_/A3 0.5291 ns (at most 0.32)

The test enables of the clones now pass. The worst clock-pin slew sits on a
leaf net of a line buffer entry's clone whose eleven registers span 72 by
62 um, because an entry's registers lie across the west band beside their
bits' pins. The signal slew is on one net from placement repair, a BUFx5 to
106 inputs, which the repair after the tree read within limits from
placement estimates.

The project's scripts ran on the same database.

=========================  ========  ==============================================
Script                     Result    Figure
=========================  ========  ==============================================
``check_layout.tcl``       pass      placed and final: utilisation 53.10%, 1.589:1
``vt_share.tcl``           pass      SLVT 2.26% of cells
``spare_density.tcl``      pass      2.66% of cell area, 75 logic squares covered
``clock_tree.tcl``         fail      clk_core skew 138.8 ps, insertion 503.2 ps
``scan_flush.py``          pass      16 chains, 12,238 flops
``reset_xcheck.py``        pass      no unknown control output after reset
``idle_power.tcl``         fail      31.62% (4.788 of 15.145 mW, typical corner)
=========================  ========  ==============================================

The table compares run 07 with run 05.

==================================  ==================  ==================
Figure                              Run 05              Run 07
==================================  ==================  ==================
Setup WNS, func, SS                 -178.2 ps           -130.9 ps
Setup TNS, failing endpoints        -73.3 ns, 1,561     -24.8 ns, 550
Hold WNS, worst mode and corner     -28.6 ps (FF)       -26.3 ps (SS, shift)
Skew, insertion (own script)        151.3 / 557.8 ps    138.8 / 503.2 ps
Clock-pin slew at TT                158.8 ps            184.4 ps
Signal slew misses at SS            1,294 pins          230 pins
Gate clones                         418                 182
Router violations                   0                   0
IR drop, worst rail                 2.24%               2.22%
Idle power                          39.06%              31.62%
Placed cells, cell area             73,251, 11,029 um2  73,306, 10,985 um2
Power, workload                     110.1 mW            108.2 mW
==================================  ==================  ==================

4. Run 08: the respin
=====================

``make eco`` on run 07's database stopped first with FLW-1020, as told above.
With commit ``d3bd079`` the script found its nets, used 38 spare cells (one
flop and 13 gates for the tie rule, four flops and 20 gates for the flags)
and touched 72 nets:

.. code-block:: text

   [INFO FLW-1043] sync arming of line A at _80914_/B, issue term _40385_
   [INFO FLW-1021] status write _37990_
   [INFO FLW-1031] 38 spare cells used, 72 nets touched

The first router at eight threads was ended by the kernel's out-of-memory
killer at 39 GB, while run 09 and a bench build shared the machine. At four
threads it reached no violation in three rounds (711, 56 and 72 violations
before the last), 41 minutes at 39.2 GB peak. The final report read setup
-260.4 ps against the base's -130.9 ps.

The respin's sign-off, ``signoff run signoff/rsm_respin.toml -j 11
--record``, ran beside its project scripts to save time, where the Makefile
runs them one after the other. It ran in 23 minutes and ended ``SIGNOFF FAIL
rsm_respin (not signed off): 21 passed; failed: equiv, rtl, routing, drc,
lvs, record; open: slack, clocks, electrical``. Equivalence, rtl, routing,
DRC, LVS and record failed only because run 06's pending rows for them had
nothing under them any more, and those rows are removed:

.. code-block:: text

   pass equiv registers: 12141 of 12141 registers' next states proved equal to the synthesised netlist
   pass rtl registers: 12172 of 12172 registers' next states proved equal to the RTL
   pass frozen: placement, base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
   pass goals: cells_added, cells_removed, cells_resized, cells_moved: 0
   fail setup/func/SS: -0.26044 ns (at least 0), u_complete.g_channel[2].value[1]$_SDFF_PP0_/QN
        to u_complete.g_ctx[62].u_gate_state.u_icg/ENA; 770 of 27458 endpoints miss, by 49.59 ns in all
   fail slew/func/SS: 249 pins over; worst spare_5_7_nor0_1/A 0.6145 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _94052_/Y 49.53 fF (at most 46.08)

The patched bench (all runs, 115.21 Gb/s, latency 12), coverage (100% lines,
98.7% branches), mutants (27 of 30, 18 of 20 control), gate simulation,
crossings, IR (2.22%) and power pass. The respin's scripts gave the base's
figures where the tree decides them (skew 138.8 ps, insertion 503.2 ps, idle
31.61%), and scan flush, the reset check, SLVT share and spare density pass.

The respin's worst setup path lies in the completion unit, away from the
spare gates, and the tree is unchanged. Which change of wiring or load moved
that path by 130 ps against the base was not found, and no repair with spares
and wiring was tried.

The release run used the bench patch of ``d3bd079``. Commit ``c4d2c41`` then
added the cases that reach line A's synchronisation arming after a lost tie,
the review's R22 assertion and clear check and the R23 cases. On that commit
``signoff run signoff/rsm_respin.toml --only bench,coverage,mutants -j 4``
passed on the patched RTL: all 16 bench items, 100% lines and 98.7%
branches, 27 of 30 and 18 of 20 mutants.

5. Run 09: repair on the routed database
========================================

``flow/route_eco.tcl`` was rewritten after run 05's attempt: it extracts the
routed database's parasitics itself at both corners, repairs slew and then
setup with the clock tree held, and reroutes only the changed nets
(``make route-eco``, not part of ``make signoff``). Its extraction read
exactly what sign-off read on run 07:

.. code-block:: text

   [INFO FLW-0974] routed       slow setup worst   -130.9 ps  TNS   -24828.9 ps    550 endpoints
   [INFO FLW-0974] routed       fast hold  worst     -8.8 ps  TNS     -138.3 ps     41 endpoints

Run 09 ran it on run 07's database at four threads, beside the respin's
router. Setup repair, by resizing alone, took WNS from -130.9 to -20.4 ps and
the endpoint TNS from -24.8 to -1.8 ns in 1,050 iterations and 35 minutes.
Memory then ran short on the machine, and run 09 was stopped before its
detailed routing, so it has no routed result and no sign-off.

The same script on run 05's database repaired setup from -178.2 to -1.3 ps,
hold at both corners to +10.2 ps and the slew misses from 1,294 pins to 3,
with 386 cells added (280 hold and 106 slew buffers) and 1,461 resized, by
placement estimates before routing. Its detailed routing never ended. Two
attempts were ended by the out-of-memory killer at 27 to 29 GB, beside other
runs, and a third, resumed from the database saved before the router, reached
2,010,448 violations at 60% of its first round, where the respin's router
had 609, and was stopped. 4,151 nets had no wires when it started, against
the 1,580 that the script freed, and why the router then diverged is not
established. The next attempt runs alone on the machine, in one session,
first with one round only.

6. Next fixes
=============

- Put ``make route-eco`` into ``make signoff`` between the base's final
  stage and its sign-off, and run its router alone on the machine, since a
  router on this design peaks at 34 to 39 GB.
- Split line buffer entry clones by their registers' place rather than by
  count, so that no leaf net spreads over 20 um, and resize a balance delay
  by its load.
- Repair hold on the reset pin's first stage under the test modes'
  constraints.
- Find what moved the respin's completion-unit paths, and repair the respin
  with spare cells and wiring.
- Nest the entry clock gates under their unit gates in the RTL, which the
  idle budget needs, as a reviewed architecture change.
