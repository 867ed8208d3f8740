..
   ============================================================================
   01-trial-synthesis.rst    First synthesis and the choice of CONTEXTS
   ============================================================================

=====================================
Run 01: trial synthesis and CONTEXTS
=====================================

The full RTL was synthesised twice with the project's flow settings (Yosys
through ORFS, ASAP7 LVT at the slow corner, ``-noabc``, no adder map, the clock
gates of the RTL kept), once with ``CONTEXTS`` = 64 and once with 32, with only
the package value changed. The 64-context run used the RTL of commit
``f135c7f``; the 32-context run was taken a few minutes earlier, while the last
change of that commit to the ingress was being made, so its ingress count may
differ from ``f135c7f`` by a few hundred cells.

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

The specification's estimate is about 50,000 cells, and the requirements accept
32 contexts only with no change in rate. At 32 contexts the count is 1,657 over
the estimate, at 64 contexts 10,341 over, so 32 was tried first. The bench then
showed the rate change: with 32 contexts the backlog run drains one-beat
messages of one channel at 1,607 beats in 1,873 cycles (0.86 beats per cycle,
``FIGURE egress_gbps 98.85``), against one beat per cycle at 64. The window of a
channel (8 messages at 32 contexts) is shorter than the loop from the
retirement of a message, through the advance of ``next_seq``, the merge, C1, C2,
the bank write and the landing, to the readiness of the message 8 places later.
``CONTEXTS`` therefore stays 64, at 60,341 cells.

The difference between the two sizes is almost all in the completion unit and
the ager (per-context state, outstanding counts, ages and their comparators),
which shrink from 23,734 to 15,733 cells at 32 contexts.

Not checked in this run: timing (see the placement runs).
