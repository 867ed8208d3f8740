..
   ============================================================================
   16-two-level-base.rst    First routed base of the two-level RTL
   ============================================================================

===========================================
Run 16: the two-level RTL routed and signed
===========================================

Run 16 is the first layout of the two-level RTL (commit ``c7a20a7``) taken to
GDS and through ``signoff``. It continues from run 14's placement and the
tree step of the committed tree scripts of ``58e0262`` (section 4 of the run
14 record), and runs the repair after global route, detailed routing and the
final steps with the flow of ``43080f3`` at eight threads. Sections 5 and 6
record two tree attempts made beside it, which were not routed.

1. Repair after global route
============================

Run 15 lost 49 ps of setup between the repair's estimate and the routed
extraction, and 21 ps of hold at FF at one bank input, so the repair was given
margins of its own (``RSM_GRT_SETUP_MARGIN`` and ``RSM_GRT_HOLD_MARGIN`` in
``flow/config.mk``). The global route step was started three times from the
same tree database, and the first two were stopped in the hold repair.

==========  ============  ===========  ===============================================
Try         Setup margin  Hold margin  Course of the hold repair in func
==========  ============  ===========  ===============================================
1           50 ps         35 ps        14,341 endpoints, TNS -3,996 to -331 ps after
                                       1,640 iterations, stopped at 35 minutes
2           50 ps         25 ps        10,760 endpoints, about 20 iterations a minute,
                                       stopped
3           50 ps         15 ps        1,200 endpoints, ended at +15.0 ps at FF
==========  ============  ===========  ===============================================

The third try is run 16. Its repair took 61 minutes, and the script's own
lines give its course at SS (setup) and FF (hold) below.

==========================================  ====================  ====================
Step (minutes into the repair)              Setup at SS           Hold at FF
==========================================  ====================  ====================
Global route, no repair (0.0)               -159.9 ps, 676 ends   -37.7 ps, 297 ends
Slew and capacitance (1.6)                  -94.2 ps, 608 ends    -37.7 ps, 298 ends
Setup, first pass (31.2)                    +20.4 ps              unchanged
Legalised (31.7)                            -0.6 ps, 2 ends       unchanged
Setup, second pass (38.5)                   +39.4 ps              unchanged
Hold in func (57.7)                         +11.1 ps              +15.0 ps
Hold in shift, capture (59.6)               unchanged             shift +15.7, capture +15.0 ps
Final legalisation (60.5)                   +10.4 ps              -9.9 ps, 4 ends
==========================================  ====================  ====================

The repair added 2,003 cells and resized 1,428, and global routing ended with
no overflow at the fifth held in reserve (22.5% of the tracks used). The
setup repair never reached its 50 ps: it stalled, as in run 15, on the
entry gate clones' enables, whose clock arrives about 100 ps before their
registers'. Each legalisation cost about 20 ps of setup, and the hold repair
in func took another 28 ps. The hold repair needed its margin cut to the tree
step's 15 ps, because on the two-level tree the global-route estimate puts
many more registers near the hold limit at FF than run 07's tree did: at
placement a path from ``u_egress.stage2_user[27]`` to
``u_egress.incoming_entry[27]``, whose clocks come from two taps of the east
half of the spine, kept +20.5 ps of hold at FF, and at global route it read
-33.7 ps.

2. Routing and the final steps
==============================

The repaired result was routed once from its guides at eight threads with
jemalloc preloaded. The router ended with no violation after 57.5 minutes
(61.6 for the step) at a peak of 31.6 GB, and the final steps and the GDS
took 8 minutes more. The global route step took 74 minutes.

3. Sign-off
===========

``signoff run signoff/rsm.toml -j 8`` read run 16's final database, GDS and
netlist. The table compares its figures with run 07's, the base of release
1.0.

==========================================  ==========================  ==========================
Figure                                      Run 07                      Run 16
==========================================  ==========================  ==========================
Setup at SS, func                           -130.9 ps, 550 endpoints    -4.8 ps, 4 endpoints
Setup TNS                                   -24.8 ns                    -0.008 ns
Worst setup path                            egress read bank to line    c1_ctx_onehot[31] to the
                                            A's fragment state          gate enable of context 30
Hold at FF, func and capture                -8.8 ps, 40 endpoints       -10.9 ps, 10 endpoints
Hold at FF, shift                           -23.0 ps                    -4.0 ps, 5 endpoints
Hold at SS, shift and capture               -26.3 ps                    met
Signal slew and capacitance                 0.529 ns on one net         met (electrical passes)
Cells, SLVT share                           73,306, 2.26%               73,623, 3.07%
Clock-pin slew at TT                        184.4 ps, 377 pins          66.5 ps, 69 pins
Port registers from the mean                62.5 ps, 1 of 690           65.2 ps, 8 of 689
==========================================  ==========================  ==========================

The run ended in ``SIGNOFF FAIL rsm (not signed off): 25 passed; failed:
electrical, record; open: slack, clocks``. DRC (on 128 of the 640 windows),
LVS, equivalence (6 of 6), IR drop (2.17% on VSS, 1.70% on VDD), the bench on
RTL and netlists, gate simulation, coverage, mutants (the same five
survivors) and power passed. ``electrical`` failed only on its pending row,
which no longer had a miss to cover, and ``record`` because
``runs/signoff.csv`` holds release 1.0's figures.

The cross-die path of release 1.0 is gone from the report. The worst setup
paths end at entry gate enables, as at every step since the tree, and the
worst hold path runs from ``out_tready`` to ``u_egress.tvalid_q``. The
``electrical`` group now passes, so its pending row was removed.

4. Project scripts
==================

Each project script was run on run 16's final database, netlist and SPEF.

=========================  =======  ==========================================================
Script                     Verdict  Figures
=========================  =======  ==========================================================
check_layout (placement)   pass     floorplan, pins, macros, supply, scan and layers
check_layout (final)       pass     12,245 scan flops on 16 chains, no route above M7
scan_flush                 pass     12,245 flops on 16 chains, 139 s
reset_xcheck               pass     no unknown control output after reset
clock_tree                 fail     skew 150.0 ps, insertion 416.7 ps (80, 350); pin to unit
                                    gate 133.1 to 263.1 ps (150), unit gate to entry gate
                                    59.0 to 132.3 ps (100), entry gate to register 19.1 to
                                    72.9 ps (100); 12,191 of 12,191 registers two gates deep;
                                    banks -72.8 to +67.3 ps from the mean, latest 423.9 ps
vt_share                   pass     SLVT 3.07% of cells (28%)
spare_density              pass     2.58% of the area, 71 squares, 175 spare flops on chains
idle_power                 fail     idle 5.737 of 17.890 mW, 32.07% (15%); trunk, always-open
                                    group and macro buffers 1.437 mW (0.75)
=========================  =======  ==========================================================

Routed, the trunk reached the unit gates up to 58 ps later than the flow's
M5 and M6 estimate at the tree step (263.1 against 205.3 ps), so skew grew
from 70.1 to 150.0 ps, while insertion fell from run 07's 503.2 to 416.7 ps.
The idle figure did not move from run 07's 31.62%: the trunk and the
always-open group take 1.437 mW, and the unit gates and the tree below them
2.730 mW in the idle run, against 6.529 mW at full load, so several unit
gates stay open while the block is idle. Which unit gates those are was not
traced in this run.

5. Tree attempts 17 and 18
==========================

Two more attempts at the tree's level budgets were made at the tree step
alone, from run 14's placement at four threads, while run 16 was routed. The
cause of each miss was first measured on copies of the placed database, with
the trunk and levels built but no builder, repair or routing:

- The trunk is at its fastest with every cell at its fastest size, and still
  reaches the unit gates at 138 to 205 ps. The rise from the pin to the spine
  costs 21 ps and leaves 69 ps of slew, each hub 45 ps, the far ends of each
  150 µm half of the spine 32 ps more at 100 to 111 ps of slew, and the
  columns out to unit gates up to 100 µm from the spine another 28 ps.
- Two other trunks were slower: two roots feeding hubs at the quarter
  points reached the unit gates at 186 to 226 ps, and four hubs on inner and
  outer halves of the spine at 141 to 214 ps.
- Smaller unit regions trade one level for the other. Regions of four gates
  within 40 µm brought the unit level to 92 ps on average and the trunk to
  222 ps at most, and three within 30 µm gave 84 and 228 ps. With every
  cell at its fastest, the entry gates are reached at a median of 266 ps,
  against the 250 ps of the two budgets together, so no split of this tree
  meets both on this floorplan.
- The unit level reached 132 ps because every level was balanced to the 80th
  percentile of its arrivals, so the unit gates and branch buffers took up the
  trunk's 67 ps of spread, and their slowed cells also set the latest
  registers.

Attempt 17 caps the sizing of every level below the trunk by its budget less
10 ps (a unit gate 50 ps to its branch buffers and 90 ps to its entry gates,
an entry gate 90 ps to its registers) and balances those levels to the 60th
percentile. Attempt 18 adds a spine tap of its own to each west bank copy and
lets the 350 ps insertion limit come before the east banks' 40 ps offset. The
table gives the flow's figures (M5 and M6 wire) and, where named, those of
``scripts/clock_tree.tcl``.

=============================================  ====================  ====================  ====================
Figure at SS, placement parasitics             Committed (run 16)    Attempt 17            Attempt 18
=============================================  ====================  ====================  ====================
Register arrival, min / mean / max             277.3 / 319.2 / 347.4 267.9 / 310.1 / 337.9 269.8 / 313.5 / 339.8
Skew                                           70.1 ps               70.0 ps               70.0 ps
Pin to unit gate, min / mean / max             137.8 / 179.4 / 205.3 137.8 / 179.4 / 205.3 152.7 / 180.4 / 198.8
Unit gate to entry gate, min / mean / max      58.0 / 98.5 / 132.1   58.0 / 90.6 / 111.8   58.0 / 91.2 / 111.8
Entry gate to register, max                    69.2 ps               58.1 ps               58.1 ps
Latest bank, project script with M5/M6 wire    365.6 ps              355.1 ps              348.0 ps
West / east bank pairs against the mean        -29.9..-49.8 /        -20.8..-40.7 /        -46.3..-47.1 /
                                               +38.4..+46.4 ps       +33.4..+44.6 ps       +26.6..+34.5 ps
Skew, project script with platform wire        195.4 ps              202.9 ps              220.0 ps
Setup repair after the tree, start / end       -259.1 / -54.6 ps     -253.1 / -39.4 ps     -246.1 / -34.7 ps
Hold buffers after the tree                    6,689                 6,303                 6,475
Balance delays                                 58                    18                    17
Register clock-pin slew at TT, worst           59.7 ps               59.0 ps               58.3 ps
Port registers, worst from the mean            26.5 ps               14.3 ps               19.5 ps
Step time at four threads                      17.7 min              20.7 min              26.2 min
=============================================  ====================  ====================  ====================

The port register figures come from one script for all three trees; run 14's
record gave 33.8 ps for the committed tree, counted over 663 registers.

Attempt 17 is kept on main (``51c3a93``), together with the depth guard in a
file of its own (``flow/clock_levels.tcl``) and a case that shows it stopping
at FLW-1062 (``tests/cases/clock_levels_one_gate.tcl``, run on run 14's
placement). Attempt 18 was not kept: it puts the east banks 27 to 35 ps after
the mean instead of the specification's 40 ps, moves the earliest unit gate
15 ps later, adds 172 hold buffers and raises the far tap's slew at TT from
110 to 127 ps. Neither attempt changes the entry gate clones' enables, whose
worst path starts at 321 ps and is captured by a clone clocked at 222 ps,
with 62 ps of gate setup at a 301 ps enable slew.

With the committed tree (B1 to B6 of run 14) and attempts 17 and 18, three
different attempts miss the trunk's 150 ps budget by 49 to 55 ps and the unit
level's 100 ps by 12 to 32 ps. Both stay open in ``tb/pending`` with the
cause above: on this floorplan the trunk from the south-edge pin along the
spine and out to the bands takes longer than 150 ps at any size.

6. The respin on run 16
=======================

``eco/eco.tcl`` was brought to the two-level netlist (``bfce81d``) and run on
run 16's final database without routing: it reconnects 58 spare cells (5
flops and 53 gates, 15 of them repeaters on new wires over 100 µm) and
touches 114 nets. On that result ``signoff``'s ``equiv`` passed against the
synthesised patched RTL and ``frozen`` passed with no cell added, removed,
resized or moved, and a wrong tie-term connection made ``equiv`` fail on two
registers. With placement parasitics the respin keeps the base's worst
setup, but line A's take loses about 54 ps and ``u_merge.resync[3]`` goes from
+16.2 to -2.4 ps. The respin was not routed, signed off or checked by the
project scripts in this run, so ``tb/pending`` keeps run 13's figures for it.

7. Not run
==========

The respin's routing and sign-off, ``make views`` and the release run from a
clean checkout were not run. Run 16's base is built from run 14's placement
and the tree of ``58e0262``; main's tree scripts since ``51c3a93`` give
attempt 17's tree, which was not routed.
