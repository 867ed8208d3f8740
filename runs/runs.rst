..
   ============================================================================
   runs.rst    Table of the layout runs of rsm
   ============================================================================

=======
Runs
=======

Each run that decided something has a record beside this table. Slack figures
are at the slow corner (SS, 0.63 V, 100 C) in the func mode unless a record says
otherwise. Area is standard cells and macros. From run 04 on, slack and DRC
come from ``signoff`` on the final database, and the DRC column counts the
markers that a stock block does not have. Runs 09 and 12 stopped before
routing ended, so their figures are the repair's own estimates before it. Run
15 is the repair after global route on run 07's tree, routed, with the
figures of the flow's own final report. Run 16 continues from run 14's
placement and the tree of ``58e0262``, and runs 17 and 18 are tree attempts
judged at the tree step alone (``runs/16-two-level-base.rst``). Run 19 lays
out the repaired RTL of ``babca3d`` from synthesis and was routed with no
violation, and its figures are those of the flow's own final report
(``runs/19-repaired-base.rst``). Run 20 lays out main's RTL of ``218bdb8``
from synthesis and is the base that ``signoff`` judged
(``runs/20-main-base.rst``), and run 21 is the respin on it
(``runs/21-main-respin.rst``). Run 22 lays out the RTL of ``46fb1e5`` from
synthesis with the repair on the routed database, and its DRC figure counts
the markers that the repair step's extraction caused
(``runs/22-main-base.rst``). Run 23 is the respin on run 22
(``runs/23-main-respin.rst``). Run 24 lays out the RTL of ``7472208`` and
stopped in the routed repair when its machine was replaced, so its figures
are the repair's own (``runs/24-main-base.rst``). Run 25 lays out a draft of
``a3a1ce5``'s merge and stopped at global route (``runs/25-main-base.rst``).
Run 26 lays out the RTL of ``a3a1ce5`` with the flow of ``f82a091``
(``runs/26-main-base.rst``), and runs 27 to 29 the RTL of ``fe6843b``,
``cdad2a4`` and ``29b0aed`` with the same flow (``runs/27-main-base.rst``
to ``runs/29-main-base.rst``). The figures of runs 26 to 29 are the
resizer's own at the point where each was stopped, with the TNS of its
endpoints.

====  ==========  =========================  =========  ==========  ========  =========  =========  ============
Run   Commit      Stage reached              WNS (ps)   TNS (ns)    Hold      Overflow   DRC        Area (um2)
====  ==========  =========================  =========  ==========  ========  =========  =========  ============
01    f135c7f     synthesis                  n/a        n/a         n/a       n/a        n/a        30,035
02    d0a9ab0     placement (ideal clocks)   -34.3      -0.60       +11.3     n/a        n/a        33,255
03    170af96     placement (ideal clocks)   +4.7       0           n/a       n/a        n/a        32,965
04    30c1675     GDS, whole sign-off        -168.6     -33.9       -371.6    0          1,162      33,387
05    6de51fc     GDS, whole sign-off        -178.2     -73.3       -28.6     0          0          34,203
06    0c52923     respin GDS, sign-off       -207.9     -95.3       -28.7     0          2          34,203
07    a6c395d     GDS, whole sign-off        -130.9     -24.8       -26.3     0          0          34,159
08    d3bd079     respin GDS, sign-off       -260.4     -49.6       -25.3     0          0          34,159
09    250f914     routed repair, stopped     -20.4      -1.8        n/a       n/a        n/a        n/a
10    1e30d5e     respin GDS, sign-off       -184.2     -30.1       -16.2     0          0          34,159
11    eca1350     respin GDS, sign-off       -159.2     -28.2       -16.2     0          0          34,159
12    1352c33     routed repair, stopped     -3.2       -0.01       +10.0     n/a        n/a        n/a
13    c23d447     respin GDS, sign-off       -159.6     -28.2       -16.8     0          0          34,159
14    7a062e2     placement (ideal clocks)   -0.3       -0.00       n/a       n/a        n/a        33,277
15    58e0262     routed, flow report        -51.1      -0.65       -6.4      0          n/a        n/a
16    43080f3     GDS, whole sign-off        -4.8       -0.01       -10.9     0          0          34,487
17    51c3a93     tree step                  n/a        n/a         n/a       n/a        n/a        n/a
18    n/a         tree step, not kept        n/a        n/a         n/a       n/a        n/a        n/a
19    4f51945     GDS, flow report           -7.8       -0.04       -7.1      0          n/a        n/a
20    218bdb8     GDS, whole sign-off        -5.5       -0.01       -8.1      0          0          34,939
21    f31d7f4     respin GDS, sign-off       -17.4      -0.13       -11.4     0          0          34,939
22    50128c7     GDS, whole sign-off        -0.007     -0.00       +7.3      0          30,667     35,706
23    d19bd3f     respin GDS, sign-off       -11.8      -0.02       +12.1     0          0          35,706
24    7472208     routed repair, stopped     +8.1       0           +15.0     0          n/a        n/a
25    n/a         global route, stopped      n/a        n/a         n/a       5          n/a        n/a
26    f82a091     route repair, stopped      -79.7      -46.2       n/a       0          n/a        n/a
27    fe6843b     route repair, stopped      -49.8      -8.0        n/a       0          n/a        n/a
28    cdad2a4     route repair, stopped      -117.7     -36.4       n/a       0          n/a        n/a
29    29b0aed     route repair, stopped      -67.0      -13.2       n/a       0          n/a        n/a
====  ==========  =========================  =========  ==========  ========  =========  =========  ============
