..
   ============================================================================
   24-main-base.rst    Layout of the RTL of 7472208, stopped in the routed repair
   ============================================================================

========================================================
Run 24: the RTL of 7472208, stopped in the routed repair
========================================================

Run 24 laid out the RTL of commit ``7472208`` from synthesis, at eight
threads, with the flow of ``5db94d0``, which holds the repair on the routed
database with the database written before any extraction (``9754782``) and
the dont-use list in that repair (``f97a6ff``). Commit ``a22127f`` changes
no synthesised logic, so the run also stands for it. The run stopped when the
machine that ran it was replaced, during the second detailed routing of the
repair on the routed database. No final database, GDS or sign-off exists, and
every figure below is the flow's own, read from its logs before it stopped.

1. Synthesis and placement
==========================

Synthesis gave 31,441 um2 of standard cells in 61,307 instances (run 22:
31,551 um2). With the macros this starts the core at 53.71% utilisation,
which the layout check of the placed database reports against the
specification's 53% (``tb/pending``).

2. Repair and routing
=====================

The figures below are the repair steps' own lines (``FLW-1101``), on
global-route parasitics and then on the extraction of
``flow/route_eco.tcl``.

===============================================  ===============  ========================
Step                                             Setup at SS      Hold
===============================================  ===============  ========================
Repair after global route, legalised             +15.3 ps         met, FF +6.8 ps
Repair on the routed database, all modes         +8.1 ps          met, FF +15.0 ps,
                                                                  SS +22.8 ps
Second detailed routing                          stopped at 20%   n/a
===============================================  ===============  ========================

The first detailed routing ended with no violation. The repair on the routed
database met setup and hold in every mode on its own extraction. The second
detailed routing had reached 20% when the run stopped.

3. What was not run
===================

The GDS, the sign-off of the base and the respin on it were not made. Run
25 lays out the RTL that follows (``runs/25-main-base.rst``).
