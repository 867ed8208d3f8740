..
   ============================================================================
   20-main-base.rst    Layout and sign-off of main's base
   ============================================================================

================================
Run 20: main's base laid out
================================

Run 20 lays out the RTL of commit ``218bdb8`` from synthesis, at eight
threads, with the flow of ``4f51945``, which has not changed since. The RTL
is run 19's with three more changes: the two mends of the review of the
repairs (R32 and R33 of the design review, ``114f75a``) and the header queue
entry gates opened on the allocate rather than on the push (``218bdb8``).

1. Header queue gate enables
============================

Run 19's worst setup path in the flow's final report (-7.8 ps) ended at the
enable of a header queue entry gate of line B. The enable was the queue's
push, which waits for the merge's ``hdr_take``, and an entry gate's enable is
required about 100 ps before the registers of its unit. R32 adds two cells to
that take path. An allocate already needs room at the queue's write
position, so that entry is free whenever a header is allocated and may take
it whether or not the offer register does. The entry gate is now enabled by
the allocate and the write pointer, and ``queue_valid`` alone records the
push. ``signoff run --only lock,design,bench,coverage,mutants`` on that RTL
gave the bench 16 of 16 (115.21 Gb/s, latency 12), coverage 100% of lines
and 98.7% of branches, and mutants 27 of 30 and 19 of 20 control with the
same survivors as before.

2. Synthesis, placement and tree
================================

Synthesis gave 58,459 cells (run 19: 58,553), and placement 73,556
instances at 56% utilisation of the core. ``signoff run --early`` on the
placement passed its sdc, constrained and exceptions checks with 96,933
timed endpoints, and ``scripts/check_layout.tcl`` passed with 12,669 scan
flops on 16 chains. At placement, with ideal clocks, the worst path was
from ``ina_tvalid`` to ``u_ingress_a.ready_q`` through the stall timer's
expiry (-45.3 ps, run 19: -29.4 ps at its worst path).

The tree is the committed one of ``51c3a93``. Its figures at the tree step,
with the flow's M5 and M6 clock wire estimate, are close to run 19's.

=====================================  =======================  =======================
Figure at SS                           Run 19                   Run 20
=====================================  =======================  =======================
Register arrival, min / max            280.3 / 350.4 ps         281.1 / 351.2 ps
Pin to unit gate, min / max            142.7 / 208.2 ps         145.5 / 208.1 ps
Unit gate to entry gate, min / max     52.0 / 107.8 ps          54.6 / 119.3 ps
Entry gate to register, min / max      17.0 / 79.7 ps           18.2 / 79.2 ps
Setup after the tree, before repair    -209.9 ps, 1,046 ends    -210.7 ps, 1,318 ends
Setup after the tree's repair          -21.8 ps, 26 ends        -49.0 ps, 307 ends
Hold buffers of the tree's repair      6,300                    6,634
=====================================  =======================  =======================

After the tree's repair the worst endpoint was ``u_ingress_a.ready_q``
again, from the line's ``tvalid`` input. No header queue gate enable was
among the worst endpoints.

3. Global route and repair
==========================

The repair after global route read as below (the flow's ``FLW-1101`` lines,
on global-route parasitics).

==========================================  ====================  ====================
Step (minutes into the repair)              Setup at SS           Hold at FF
==========================================  ====================  ====================
Global route, no repair (0.0)               -68.3 ps, 413 ends    -5.9 ps, 9 ends
Setup, first pass (10.6)                    +30.2 ps              -5.9 ps, 9 ends
Legalised (10.9)                            +11.7 ps              -5.9 ps, 9 ends
Setup, second pass (15.7)                   +41.2 ps              -5.9 ps, 9 ends
Hold in func (21.4)                         +30.1 ps              +15.0 ps
Shift read, before its repair (21.7)        n/a                   -2.9 ps, 2 ends
                                                                  (-6.1 ps at SS)
Hold in shift and capture (23.4)            n/a                   +15.0 ps
Final legalisation (24.1)                   +32.3 ps              +9.8 ps
==========================================  ====================  ====================

The repair added 1,124 cells and resized 1,651, and global routing ended with
no overflow (22.15% of the tracks used). The step took 32 minutes, against
67 for run 19, whose setup repair took 50 minutes to reach its margin where
this one stopped 9 ps short of it after 16.

4. Routing and final report
===========================

Detailed routing at eight threads converged in 13 rounds, from 36,457
violations after the first to none, in 51 minutes at a peak of 30.9 GB. The
whole flow from synthesis to GDS took 121 minutes. The flow's final report,
on its own extraction, read -5.5 ps of setup on one endpoint, 11 hold
violations and 5 slew violations. Sign-off's figures follow in section 5.

5. Sign-off
===========

``signoff run signoff/rsm.toml -j 8`` on the final database took 28 minutes
and ended::

   SIGNOFF FAIL rsm (not signed off): 24 passed; failed: record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run was made in a copy of the repository at ``218bdb8`` without the
locked limits beside it, so ``lock`` read N/A. The open groups read:

.. code-block:: text

   fail setup/func/SS: -0.005522 ns (at least 0), u_complete.g_ctx[9].received[4]$_SDFF_PP0_/QN to u_complete.g_ctx[31].u_gate_mark.u_icg_clone_1/ENA; 1 of 29934 endpoints miss
   fail hold/func/FF: -0.008107 ns (at least 0), scan_in[9] to u_egress.m_tuser[13]$_DFF_P_/SI; 15 of 29927 endpoints miss, by 0.04206 ns in all
   fail hold/shift/FF: -0.007704 ns (at least 0), scan_in[9] to u_egress.m_tuser[13]$_DFF_P_/SI; 13 of 28732 endpoints miss, by 0.03919 ns in all
   fail slew/func/FF: 7 pins over; worst u_complete.g_ctx[42].u_gate_mark.u_icg_clone_1/SE 0.3365 ns (at most 0.32)
   fail slew/func/TT: 66.033 ps (at most 60), u_complete.g_ctx[9].received[12]$_SDFF_PP0_/CLK; 69 of 12669 pins over

``record`` failed because ``runs/signoff.csv`` holds release 1.0's figures.
Every other group passed: size, placement, structure, grid, design,
crossings, LVS, parasitics, corners, bench (16 of 16), coverage, macros,
power, routing, IR drop (2.20% on VSS, 1.71% on VDD), gate simulation (24 of
24), exceptions, constrained, sdc, DRC (128 of 640 windows), equivalence,
rtl, mutants and goals. The port registers, which run 16 had up to 65.2 ps
from the mean, now all lie within 55.6 ps.

The project's scripts on the final database gave:

======================================  ==================================================
Script                                  Result
======================================  ==================================================
``scripts/check_layout.tcl``            pass, 12,669 scan flops on 16 chains
``scripts/scan_flush.py``               pass, 16 chains
``scripts/reset_xcheck.py``             pass, no unknown control output
``scripts/vt_share.tcl``                pass, SLVT 2.87% of cells
``scripts/spare_density.tcl``           pass, 2.66% of cell area, 68 logic squares
``scripts/clock_tree.tcl``              fail, skew 120.7 ps, insertion 388.2 ps
``scripts/idle_power.tcl``              fail, 31.50% (5.675 of 18.019 mW)
======================================  ==================================================

Against run 16, skew fell from 150.0 to 120.7 ps and insertion from 416.7 to
388.2 ps with the same tree, and clock-pin slew is about the same (66.0
against 66.5 ps on 69 pins). In the clock script the pin to unit gate level
reaches 253.4 ps against its 150 ps budget and the unit gate to entry gate
level 121.7 ps against 100.

A trace of the clock pins over 60 ps at TT, with OpenSTA on the flow's own
extraction (101 pins, among them clock pins of unit gate clones, which
sign-off's count of 12,669 register pins leaves out), put every register pin
over the limit below an
ICGx1 clone of an entry gate: u_complete's C1 stage and verdict gate clones
drive 10 registers each within 10 um (60.3 to 63.8 ps), and context mark gate
clones drive 2 to 5 registers spread over up to 20 um. The trunk taps reach
the unit gate clones with up to 102 ps.

A trace of every clock gate's enable over the bench's idle window, on this
RTL and on run 19's netlist, found each unit gate shut in every idle cycle
except the two lines', which ``ready_q`` holds open, as the specification,
section 9.3, intends. Below each line gate about 520 second-level gate cells,
some 390 of them the tree step's clones of the line's 16 entry gates, and 75
to 90 buffers take the clock in every cycle. On run 19's netlist those two
trees drew 2.59 of the 2.63 mW of the unit gates and the tree below them,
where the budget of section 9.3 allows 0.21 mW for all gate cells.

The remaining misses are small: one setup endpoint by 5.5 ps, 15 hold
endpoints by up to 8.1 ps, and seven scan enable pins by up to 16.5 ps of
slew. They stand in ``tb/pending``. No repair on the routed database was
tried on this run.
