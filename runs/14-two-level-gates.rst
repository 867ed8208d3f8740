..
   ============================================================================
   14-two-level-gates.rst    Clock gates in two levels, from synthesis to the tree
   ============================================================================

============================================
Run 14: clock gates in two levels
============================================

Run 14 is the first layout of the RTL in which every entry, context, slot and
skid gate hangs below its unit gate (commit ``c7a20a7``, flow of ``7a062e2``).
It was taken through placement with the released flow at four threads, and
judged there before any tree or routing. The tree step for the new structure
is recorded in section 4.

1. Synthesis
============

Synthesis gives the cells below, against the release run's netlist.

==========================  ===========  ===========
Figure                      Run 07       Run 14
==========================  ===========  ===========
Cells                       58,569       58,715
Flip-flops                  12,063       12,070
Clock gate cells            401          417
clk_core registers 2 deep   0            12,016 of 12,016
First-level cells           401          12
==========================  ===========  ===========

The seven new flops are the west copy of the read request (5) and one start
flag in each line (2). The first level holds the ten unit and group gates and
the two always-open pairs' first cells. No gate has a constant enable or test
enable.

2. Placement
============

Placement ends at 33,277 µm² of standard cells (56% of the core with macros),
with -0.29 ps of setup slack and -0.29 ps of TNS under ideal clocks and
placement parasitics (run 07 at the same stage: +0.34 ps). ``signoff run
--early`` on the placed database passed its ``constrained``, ``sdc`` and
``exceptions`` checks with 81,596 timed endpoints, so the registers below the
always-open cells are timed in every mode.

The slack of each first-level enable is listed below, at the gate's ``ENA``
pin with ideal clocks. After the tree a first-level gate is clocked about
100 ps before the registers that launch its enable, so each figure shrinks by
about that much. The least, egress at +225 ps, leaves about 125 ps.

========================================  =========  ================================
First-level cell                          Slack      Start of the worst path
========================================  =========  ================================
``u_egress`` unit gate                    +225.4 ps  ``u_core_reset.stage2``
``u_complete`` unit gate                  +363.2 ps  ``u_core_reset.stage2``
``u_ager`` unit gate                      +379.3 ps  ``u_complete.g_ctx[59].state[1]``
``u_ingress_a`` unit gate                 +433.7 ps  ``u_core_reset.stage2``
``u_regs`` unit gate                      +475.4 ps  ``u_core_reset.stage2``
``u_ingress_b`` unit gate                 +487.8 ps  ``u_core_reset.stage2``
``u_payload`` east group gate             +512.3 ps  ``u_payload.g_group[1].valid_q[5]``
``u_freelist`` unit gate                  +533.0 ps  ``u_core_reset.stage2``
``u_merge`` unit gate                     +591.0 ps  ``u_core_reset.stage2``
``u_payload`` west group gate             +627.7 ps  ``u_core_reset.stage2``
always-open pairs                         none       enable from ``scan_en`` only
========================================  =========  ================================

3. The cross-die path
=====================

Release 1.0's worst path ran from ``u_egress.rd_bank`` in the east band to line
A's write choice. At run 07's placement it read +20.7 ps with ideal clocks
(``u_egress.rd_bank[1]`` to ``u_ingress_a.g_fragment[6].live``), and -130.9 ps
after routing. In run 14 the write choice reads the west copy, and the path
that crosses the core ends at the copy's inputs.

=================================================  =========  ===========
Path at placement, ideal clocks                    Run 07     Run 14
=================================================  =========  ===========
Egress read bank to line A's write choice          +20.7 ps   not present
West copy to line A's write choice (local)         n/a        +24.0 ps
Egress pick logic to the west copy (crossing)      n/a        +77.5 ps
=================================================  =========  ===========

The crossing path starts at a context's outstanding count in the completion
unit, runs through egress's pick (arrival 741 ps) and two BUFx6f repeaters
across the core, and reaches ``u_payload.west_read_bank[3]`` at 977 ps against
1,054 ps required. Its budget is the cycle less setup and uncertainty, with
50 ps kept at placement for the wire that routing adds; it keeps 77.5 ps.

4. Tree step
============

The tree for the two levels is built by ``flow/cts_pre.tcl``,
``flow/clock_balance.tcl`` and ``flow/cts_post.tcl`` from run 14's RTL and
flow, placed again with spare flops below the always-open pairs. Every entry
gate is cloned by where its registers lie, one clone to a leaf of at most 16
clock pins within 20 µm with no buffer. Each unit gate feeds branch buffers,
one to eight entry gates within 30 µm, and is cloned by region, each clone at
the centre of the entry gates that it feeds. A root buffer, two hubs and 23
taps along the spine feed the 120 unit gates and clones, each level sized so
that its arrivals agree. The banks hang below their group gate with the
plan's offsets, a copy of the group gate for each west pair and a branch
buffer and a delay chain for each east pair.

The step was run on a copy of run 07's placement with its clock net rebuilt
into two levels while the scripts were written, then six times (B1 to B6)
from one placement of the new RTL, at four threads and 16 to 21 minutes
each. B4 and B5 tried smaller cells within a few ps at each level and were
reverted; the committed scripts give B3, and B6 repeated it exactly. Each
attempt was judged by the flow's own figures, which estimate clock wires with
the M5 and M6 values, and by ``scripts/clock_tree.tcl``, which estimates them
with the platform's clock wire (51 Ω/µm) and adds the 5% late derate.

The figures of the committed tree are listed below at SS with placement
parasitics, in func (shift and capture read the same).

===========================================  ======================  ======================
Figure                                       Flow (M5/M6 wire)       Project script
===========================================  ======================  ======================
Register arrival, min / max                  277.3 / 347.4 ps        293.8 / 489.2 ps
Skew over clk_core registers                 70.1 ps                 195.4 ps
Pin to unit gate, min / max                  137.8 / 205.3 ps        162.7 / 351.3 ps
Unit gate to entry gate, min / max           58.0 / 132.1 ps         64.3 / 140.2 ps
Entry gate to register, min / max            19.1 / 69.2 ps          19.1 / 69.0 ps
Registers two gates deep                     12,191 of 12,191        12,191 of 12,191
West bank pairs against the register mean    -29.9 to -49.8 ps       -52.0 to +13.6 ps
East bank pairs against the register mean    +38.4 to +46.4 ps       +43.4 to +62.4 ps
Clock-pin slew at TT, worst                  59.7 ps, none over 60   n/a
Port registers, worst from the mean          33.8 ps (663)           n/a
Entry gate clones                            1,863                   n/a
Unit gate clones, branch buffers             104, 454                n/a
Trunk to the unit gates                      26 cells, 748 fF        n/a
Always-open group                            164 cells, 886 fF       n/a
Balance delays                               58                      n/a
===========================================  ======================  ======================

Release 1.0 needed 894 balance delays; the two levels need 58. By the flow's
estimate the tree meets skew, insertion, clock-pin slew and the port register
window, but not the level budgets: the trunk takes up to 205 ps against 150
at the ends of the spine, and the unit level up to 132 ps against 100,
because each unit's registers spread over the die and its gate is cloned into
60 µm regions. The project script reads up to 140 ps more at the latest
register, because the trunk's long nets dominate the insertion delay and
their resistance depends on the layer that routing gives them. The figure
that counts is the extracted one, so the trunk must be routed on M5 and M6.
The east banks, 40 ps after a mean of 319 ps, arrive at 359 to 366 ps,
over the 350 ps that the script holds macros to.

The repair after the tree then found 1,399 setup endpoints at up to -259 ps,
mostly the enables of entry gate clones whose clock arrives up to 100 ps
before their registers', and ended at -54.6 ps (48 register inputs and 165
clone enables). Hold repair inserted 6,689 buffers (+1.4% of area), against
about 800 in run 07. Every unit gate enable keeps +52.8 ps and every path from
the line buffers to the east banks +89.2 ps. A rough power report at TT with
default activity, not the idle run, gave 0.54 mW for the trunk and 0.87 mW
for the always-open group, about 1.6 mW with the unit gates against the
0.75 mW budget; the spare flops in every tile spread the open group over the
whole die. ``scripts/idle_power.tcl`` was not run on this tree.

5. Repair after global route (run 15)
=====================================

The repair on global-route parasitics (``flow/global_route_post.tcl``) was
tried on run 07's tree, before the new tree existed: run 07's placed and
tree databases were copied and only the global route step was run, at six
threads, with the tree's 4,693 cells and 3,852 nets and the 16,997 cells that
they clock held in place. Global routing kept no overflow at the fifth held in
reserve. The script's own lines give the repair's course at SS (setup) and at
SS and FF (hold).

==========================================  ====================  ===================
Step (minutes into the repair)              Setup at SS           Hold, worst corner
==========================================  ====================  ===================
Global route, no repair (0.0)               -150.4 ps, 633 ends   func -9.1 ps at FF
Slew and capacitance (2.0)                  -149.5 ps, 504 ends   func -9.1 ps at FF
Setup, first pass (48.0)                    -16.2 ps, 11 ends     unchanged
Setup, second pass, legalised               -0.6 ps, 1 end        unchanged
Hold in func, 759 buffers                   unchanged             func +15.0 ps
Hold in shift, 13 buffers                   unchanged             shift +15.9 ps
Hold in capture                             unchanged             capture +15.0 ps
Final legalisation (61.6)                   -2.1 ps, 1 end        +15.0 ps
==========================================  ====================  ===================

Before the repair, shift mode read -29.2 ps of hold at SS on the two registers
that ``rst_core_n`` reaches through the test-mode bypass, which the func
constraints hide. One pin stays over the slew limit. The repair took an hour
at six threads, most of it in the first setup pass over 621 endpoints, so the
tree must start closer to timing than run 07's did.

The repaired result was then routed once from its guides, at six threads with
jemalloc preloaded. The router ended with no violation and no antenna in 58
minutes, and the flow's final report (its own extraction, not sign-off) read
the figures below.

==========================================  ==================  ==================
Figure                                      Run 07              Run 15
==========================================  ==================  ==================
Setup at SS, flow's final report            -130.9 ps (signoff) -51.1 ps
Setup TNS                                   -24.8 ns            -0.65 ns
Worst setup path                            egress read bank    line B header to
                                            to line A's state   line A's queue gate
Hold at FF, worst                           -8.8 ps (signoff)   -6.4 ps (bank 9 input)
Router violations, last round               0                   0
Router time, threads                        50 min, 8           58 min, 6
Router peak memory                          34.9 GB             30.9 GB
==========================================  ==================  ==================

Setup lost 49 ps between the repair's estimate and the routed extraction,
so the repair's margin must grow or its estimate follow the routed wires more
closely. Run 07, without the repair, went from -150.4 ps at global route to
-130.9 ps signed off. The
router's memory fell by 4 GB only: jemalloc does not return what the router
keeps in use, and 31 GB still leaves no room for a placement beside it. Run
15 was not signed off, and its hold at FF shows that the repair's fast
estimate was 21 ps more optimistic than the extraction at one bank input.

6. Next steps
=============

The two levels are in the RTL and pass every bench, and the repair before
routing works on run 07's tree. What remains before a release run is the tree:

- route the trunk's nets on M5 and M6, as the flow's estimate assumes, and
  judge the tree again with both estimates, then with global-route
  parasitics;
- bring the trunk to the unit gates within 150 ps and the unit gate to entry
  gate level within 100 ps, and the east banks within 350 ps;
- bring the always-open group, which the spare flops spread over the whole
  die, within the idle budget;
- give the entry gate clones' enables the time that their early clock takes,
  so that the repair after the tree does not start at -259 ps and hold repair
  does not add 6,700 buffers;
- check the resized gate cells (ICGx1 to ICGx5) by equivalence, and add a
  case under ``tests/cases/`` for the tree's depth guard (FLW-1061 to 1064),
  which fired as expected on the rebuilt copy of run 07.
