..
   ============================================================================
   26-main-base.rst    Layout of main's RTL of a3a1ce5, stopped in the repair after global route
   ============================================================================

=========================================
Run 26: main's RTL of a3a1ce5, unfinished
=========================================

Run 26 lays out the RTL of commit ``a3a1ce5`` from synthesis, at eight
threads, with the flow of ``f82a091``, which gives the global router 30
rounds (``runs/25-main-base.rst``) and holds the repair on the routed
database with the mends ``9754782`` and ``f97a6ff``. The run was stopped in
the setup repair after global route, and no final database, GDS or sign-off
exists. Every figure below is the flow's own, read from its logs
and reports.

1. Synthesis and placement
==========================

Synthesis gave 31,490.1 um2 of standard cells for the module ``rsm`` and
31,673.7 um2 for the top with its two read groups (run 25's draft:
31,443.8 and 31,627.4 um2). ``scripts/check_layout.tcl`` on the placed
database passed with one open item, the starting utilisation of 54.10% of
the 59,421 um2 core against 53% within 0.5 (``tb/pending``), and
``signoff run --early`` on it passed its five groups.

2. Global route
===============

Global routing ended with no overflow at 24.62% of the tracks, with a fifth
of every layer in reserve. The congestion reports list 12 overflowing cells
after round 5 and 6 after round 10, and the rounds that followed cleared
them.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1071393        357524           33.37%             0 /  0 /  0
   M6             1223566        390121           31.88%             0 /  0 /  0
   Total          7165566       1764212           24.62%             0 /  0 /  0

3. Repair after global route
============================

The repair on global-route parasitics read as below (``FLW-1101`` lines).

==========================================  ====================  ====================
Step (minutes into the repair)              Setup at SS           Hold at FF
==========================================  ====================  ====================
Global route, no repair (0.0)               -272.0 ps, 1739 ends  -45.8 ps, 200 ends
Slew and capacitance (2.6)                  -202.2 ps, 1715 ends  -45.8 ps, 223 ends
Setup, first pass, stopped (49.0)           -79.7 ps              n/a
==========================================  ====================  ====================

Run 22 started the same repair at -117.2 ps on 354 endpoints and ended its
first setup pass at +20.1 ps. Run 26's first pass had taken 1170
iterations and reached -79.7 ps by its 716th, after which the worst slack
stayed there while the total fell to -46.2 ns. Its worst
endpoint throughout was the enable of a clone of line A's offer register
gate (``u_ingress_a.u_offer_gate``).

On the tree database, with placement parasitics, that enable misses by
127.6 ps. The path runs from line A's offer register (``u_ingress_a.hdr[0]``)
through 28 stages: the header's compare with the keys in the merge register,
the C1 register and the verdict register, the merge's issue and take terms,
and the take's buffer tree to the gate. The gate's clock arrives 236.9 ps
after the root against 359.5 ps at the offer register, since a gate enable
must settle before the gate's own clock. The merge of ``a3a1ce5`` adds the
resynchronisation and the later lower synchronisations to the issue terms
that the take reads, and the first pass could not recover that depth. The
path has not been traced to the RTL term by term.

4. What was not run
===================

The rest of the repair, detailed routing, the repair on the routed
database, the GDS, the sign-off of the base and the respin on it were not
made. The respin's script was proved on a copy of this run's tree database
without routing (``f364e29``).
