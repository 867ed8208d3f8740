..
   ============================================================================
   19-repaired-base.rst    Layout of the repaired RTL and test-mode flow
   ============================================================================

==========================================
Run 19: the repaired RTL laid out again
==========================================

Run 19 lays out the RTL of commit ``babca3d`` from synthesis, at eight
threads. That RTL carries four repairs made after run 16: the ring node takes
word 0 only after a low cycle, each line's header queue holds the traffic
envelope's excess in five entries, a disabled channel keeps its
``next_seq`` as a floor for the timeout, and the head timeout leaves picked
contexts out. The flow of ``babca3d`` also times ``scan_en`` in the capture
mode and lets the hold repair after global route see every test-mode path.
The first global route step was stopped, and the step was run again with
the flow of ``4f51945`` (section 3). Synthesis, placement and the tree step
are the same for both.

1. Synthesis and placement
==========================

Synthesis gave 58,553 cells (run 16: 58,696), and placement 73,430
instances with 10,318 um2 of standard cells. The floor adds 36 flops, and each
of the three new queue entries of a line 61 flops of header and tag.
``signoff run --early`` on the
placement passed its sdc, constrained and exceptions checks with 96,933
timed endpoints, and ``scripts/check_layout.tcl`` passed with 12,671 scan
flops on 16 chains.

2. Tree step
============

The tree is the committed one of ``51c3a93`` (attempt 17 of run 16's record),
which had not been routed before. The flow's own figures at the tree step,
with the M5 and M6 clock wire estimate, are compared below with run 14's
tree on the earlier RTL.

=====================================  =======================  =======================
Figure at SS                           Run 14                   Run 19
=====================================  =======================  =======================
Register arrival, min / max            277.3 / 347.4 ps         280.3 / 350.4 ps
Pin to unit gate, min / max            137.8 / 205.3 ps         142.7 / 208.2 ps
Unit gate to entry gate, min / max     58.0 / 132.1 ps          52.0 / 107.8 ps
Entry gate to register, min / max      19.1 / 69.2 ps           17.0 / 79.7 ps
Setup after the tree, before repair    -259 ps                  -209.9 ps, 1,046 ends
Setup after the tree's repair          -54.6 ps                 -21.8 ps, 26 ends
Hold buffers of the tree's repair      6,689                    6,300
=====================================  =======================  =======================

The worst setup endpoint after the tree is the enable of a header queue gate
of line B (``u_ingress_b.g_queue[4].u_queue_gate``), which the merge's take
reaches through the queue's push. The queue now has five such gates, so the
take drives five enables where it drove two.

3. Global route and repair
==========================

The first try of the step ran the repair of ``babca3d``. Up to the hold
repair in func it ran as the table below shows. It then read the test modes
and found hold misses at every input of the block.

==========================================  ====================  ====================
Step (minutes into the repair)              Setup at SS           Hold at FF
==========================================  ====================  ====================
Global route, no repair (0.0)               -54.9 ps, 207 ends    -0.6 ps, 2 ends
Setup, first pass (44.6)                    +36.4 ps              -2.4 ps, 3 ends
Legalised (45.0)                            +29.9 ps              -2.4 ps, 3 ends
Setup, second pass (49.8)                   +50.0 ps              -2.4 ps, 3 ends
Hold in func (60.9)                         +50.0 ps              +15.0 ps
Shift read, before its repair (61.0)        n/a                   -201.0 ps, 2,132 ends
==========================================  ====================  ====================

The flow's lines at that point were::

   [INFO FLW-1101]  61.0 min  test    shift   slow hold  worst   -297.2 ps  TNS  -187371.2 ps   1863 endpoints
   [INFO FLW-1101]  61.0 min  test    shift   fast hold  worst   -201.0 ps  TNS  -160084.6 ps   2132 endpoints

and the repair began on ``u_core_reset.stage1``, the reset pin's first
stage. The shift file held ``scan_en`` at 1 while it computed the mean clock
arrival that its port delays count from. With SE held at 1 the kit's ICG
passes no rising edge in OpenSTA, so no clk_core register had an arrival, the
port delays counted from the ideal clock, about 300 ps early, and every input
path of the test modes read a hold miss of about that size. Releasing the
case after the file was read, as ``babca3d`` did, came too late. The repair
would have delayed every input path, so the run was stopped at 62 minutes.

Commit ``4f51945`` holds ``scan_en`` at 1 in ``shift.sdc`` only outside the
layout flow, as ``func.sdc`` does. On the tree database with placement
parasitics, the flow's reading of the shift mode then gave -20.2 ps at SS (12
endpoints) and -56.6 ps at FF (1,668 endpoints), before any hold repair. The
step was run again from the tree database with that flow.

The second try repeated the first step for step up to the hold repair in
func, which is expected at a fixed thread count, and then repaired the test
modes as below.

==========================================  ====================  ====================
Step (minutes into the repair)              Setup at SS           Hold at FF
==========================================  ====================  ====================
Hold in func (49.9)                         +50.0 ps              +15.0 ps
Shift read, before its repair (50.4)        n/a                   -9.0 ps, 2 ends
                                                                  (-7.6 ps at SS)
Hold in shift (51.5)                        n/a                   +15.0 ps
Capture read and repaired (52.4)            n/a                   +15.0 ps
Final legalisation (53.5)                   +37.9 ps              +12.3 ps
==========================================  ====================  ====================

The repair added 1,076 cells and resized 1,594, and global routing ended with
no overflow (21.7% of the tracks used). The step took 67 minutes. Against run
16 the repair started 105 ps closer (-54.9 against -159.9 ps), reached its
50 ps setup margin, and kept 12.3 ps of hold at FF through the final
legalisation, where run 16 lost 24.9 ps there and ended at -9.9 ps. In the test
modes the repair now reads every register below a clock gate, and after the
hold repair in func only 2 endpoints of the shift reading were short.

4. Not run
==========

Detailed routing from the repaired database at eight threads ended with no
violation after 65.8 minutes, at a peak of 31.4 GB with jemalloc preloaded.
The flow's final report, on its own extraction and not sign-off, read
-7.8 ps of setup (TNS -35 ps), worst from ``u_ingress_a.hdr[5]`` to the
enable of a header queue gate clone of line B, and -7.1 ps of hold, worst
from ``scan_in[7]`` to a spare flop. The final steps and the GDS took 5
minutes more. ``signoff`` and the project scripts have not been run on the
final database. Its
RTL is also not main's: commit ``114f75a`` mended two faults that a review of
the repairs found (R32 and R33 of the design review), one of which puts two
more cells on the merge's take path. The next layout of the base starts from
that RTL. The respin's script was proved on this run's tree database without
routing (``77d9c2f``), and no respin was routed.
