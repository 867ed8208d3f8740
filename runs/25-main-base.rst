..
   ============================================================================
   25-main-base.rst    Layout of a draft of main's merge, stopped at global route
   ============================================================================

========================================================
Run 25: a draft of main's merge, stopped at global route
========================================================

Run 25 laid out a draft of the merge change that commit ``a3a1ce5`` holds,
from synthesis, at eight threads, with the flow of ``a22127f``. The draft
differed from the committed RTL in the lower synchronisation two cycles
after a first one, where the review of design review section 8 found three
faults (R39 to R41). The run stopped at global route, and it was not made
again on the draft.

1. Synthesis and placement
==========================

Synthesis gave 31,443.8 um2 of standard cells for the module ``rsm`` and
31,627.4 um2 for the top with its two read groups. Placement gave 33,969 um2
of cells and macros at 57% of the core, and the tree step ended as in
run 24.

2. Global route
===============

Global routing keeps a fifth of every layer in reserve and must end with no
overflow. It stopped with ``GRT-0116`` after its 10 rounds of rip-up and
reroute:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1071706        357277           33.34%             1 /  0 /  3
   M4             1032935        263847           25.54%             1 /  0 /  1
   M6             1223566        404894           33.09%             1 /  0 /  1
   Total          7165879       1849109           25.80%             3 /  0 /  5
   [ERROR GRT-0116] Global routing finished with congestion.

The five overflowing global cells each hold one wire over capacity (for
example 23 on 22 tracks), all in the east band between x = 209 and 240 um
and y = 53 and 108 um, among nets of the egress and the east read group. The
rounds were still clearing them when the limit stopped them: the congestion
reports list 41 cells after round 5, 9 after round 10 and 5 at the end. The
usage of every layer is at most 34%, so the overflow is local to those cells.

3. Fix
======

``flow/config.mk`` gives the global router 30 rounds instead of 10. Run 26
lays out the committed RTL with it (``runs/26-main-base.rst``).
