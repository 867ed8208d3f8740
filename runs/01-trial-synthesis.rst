..
   ============================================================================
   01-trial-synthesis.rst    First synthesis and the choice of CONTEXTS
   ============================================================================

=====================================
Run 01: trial synthesis and CONTEXTS
=====================================

The full RTL was synthesised twice with the project's flow settings (Yosys
through ORFS, ASAP7 LVT at the slow corner, ``-noabc``, no adder map, the clock
gates of the RTL kept), once with ``CONTEXTS`` = 64 and once with 32. Both runs
used the RTL of commit ``f135c7f`` with only the package value changed.

The two netlists compare as follows.

==========================  ============  ============
Figure                      64 contexts   32 contexts
==========================  ============  ============
Cells                       60,341        51,657
Cells less BUFx2            55,124        47,177
Flip-flops                  12,015        10,437
Clock gates                 402           274
Standard-cell area (um2)    8,073         6,875
Macro area (um2)            23,160        23,160
==========================  ============  ============

The specification's estimate is about 50,000 cells. At 32 contexts the count
is 1,657 over it, at 64 contexts 10,341 over, so ``CONTEXTS`` is set to 32. The
difference is almost all in the completion unit and the ager (per-context
state, outstanding counts, ages and their comparators), which shrink from
23,734 to 15,733 cells. The line rate does not depend on the number of
contexts. The window of a channel drops from 16 to 8 messages, which halves
the traffic envelope of one channel behind a long message.

With the planned 53% utilisation counted with macros, 32 contexts give a core
of about 56,700 um2, 301 x 188 um at 1.6:1.

Not checked in this run: timing (see the placement runs) and the bench at 32
contexts, which follows in the next landing.
