..
   ============================================================================
   22-main-base.rst    Layout and sign-off of main's base, with the repair on the routed database
   ============================================================================

=============================================
Run 22: main's base with the routed repair
=============================================

Run 22 lays out the RTL of commit ``46fb1e5`` from synthesis, at eight
threads, with the flow of ``50128c7``. The RTL differs from run 20's only in
the depth of each line's header queue, eight entries instead of five
(specification, section 8.3). The flow adds a repair on the routed database
before the fill cells (``flow/route_eco.tcl``), for the hold, slew and setup
misses that run 20 left after the repair at global route.

1. Header queue of eight entries
================================

A line dropped ``tready`` inside the traffic envelope after a session start,
because a synchronisation leaves up to three headers of excess on its line
besides the four of a burst, and the offer register with a queue of five
held only the burst's. The extra bench's new runs read as below on the
Verilator build of ``make envelope-open``'s kind.

=====================  ==============================  ==========================
Run                    Queue of 5                      Queue of 8
=====================  ==============================  ==========================
``session_burst``      32 of 32 events fail, 1 cycle   pass
``session_skip``       1 and 2 cycles                  pass
``reset_sessions``     1 to 5 cycles                   16 of 16 events fail,
                                                       1 or 2 cycles
``restart_sessions``   1 to 5 cycles                   21 of 24 events fail,
                                                       1 or 2 cycles
=====================  ==============================  ==========================

The last two runs start several sessions between pauses of the leading
line, whose excess adds up beyond what the queue holds. A deeper queue has
no room in the 16-beat line buffer (section 8.2), so they stay open and out
of the sign-off, and ``make envelope-open`` runs them. The function run of
``signoff`` on ``d19bd3f`` passed (bench 16 of 16, coverage 100% of lines
and 98.7% of branches, mutants 26 of 30 with one more proved equivalent, and
19 of 20 control). The new survivor of the draw inverts the equality test of
the merge's ``other_earlier`` for line B. The run ``first_pair`` drives the
case that it would break, first headers of one session on both lines in one
cycle, and passes on the mutant too: two stored first-header decisions for
one channel exist only when nothing was issued in the deciding cycle, so
line A, with the smaller number, always wins the next, and the mutant
changes no port in revision 1.0.

2. Synthesis, placement and tree
================================

Placement gave 33,904 um2 of cells and macros at 57% of the core. The tree
step built 2,124 entry gate clones for 2,540 leaves and 129 unit gate
clones, with arrival targets at SS of 198.5 ps at the unit gates, 283.0 ps
at the entry gates and 314.7 ps at the registers.

3. Global route and its repair
==============================

Global routing ended with no overflow (23.45% of the tracks). The repair
after it read as below (``FLW-1101`` lines, on global-route parasitics).

==========================================  ====================  ====================
Step (minutes into the repair)              Setup at SS           Hold at FF
==========================================  ====================  ====================
Global route, no repair (0.0)               -117.2 ps, 354 ends   -18.8 ps, 26 ends
Slew and capacitance (1.1)                  -67.5 ps, 249 ends    -18.8 ps, 28 ends
Setup, first pass (17.3)                    +20.1 ps              -18.8 ps, 30 ends
Legalised (17.6)                            +15.0 ps              -18.8 ps, 29 ends
Setup, second pass (22.7)                   +34.5 ps              -18.8 ps, 29 ends
Hold in func (28.9)                         +18.6 ps              +15.0 ps
Shift read, before its repair (29.3)        n/a                   -34.7 ps, 2 ends
Hold in shift and capture (30.2)            n/a                   +15.0 ps
==========================================  ====================  ====================

4. Detailed routing and the repair on the routed database
=========================================================

The first detailed routing ended with no violation. On the extraction of
``flow/route_eco.tcl`` it read setup +6.1 ps at SS, hold +25.0 ps at SS in
func and +23.6 ps in the test modes, hold -4.5 ps at FF on one endpoint in
every mode, and no slew over the limit. One scan enable net of 39 loads
came within 10% of the 320 ps limit and was split into 8 groups.

The repair then read as below (``FLW-1101`` lines of the fill step, on the
script's extraction). The first attempt stopped in the setup repair with
``GRT-0703`` (no segment joins the routing to a pin position) inside the
incremental global route that the script had opened on loading, so the
script now routes globally in whole after the repair (``50128c7``).

==========================================  ====================  ====================  ====================
Step (minutes into the step)                Setup at SS           Hold at SS            Hold at FF
==========================================  ====================  ====================  ====================
First routing, extracted (0.9)              +6.1 ps               +23.6 ps              -4.5 ps, 1 end
Slew split and repair (3.5)                 +6.1 ps               +23.6 ps              -4.5 ps, 1 end
Setup, 10 ps margin (4.7)                   +10.0 ps              +23.6 ps              -4.5 ps, 1 end
Hold in func, 15 ps margin (6.9)            +6.9 ps               +29.7 ps              +15.0 ps
Hold in shift and capture (8.9)             n/a                   +29.7 ps              +15.0 ps
Second routing, extracted (63.5)            +2.2 ps               +29.5 ps              +4.5 ps
==========================================  ====================  ====================  ====================

The hold repair met 1,500 endpoints inside the 15 ps margin with 1,234 new
cells, 1,226 of them HB cells that the flow bars (section 5), and 6 cells
were resized. Global routing of the repaired block ran
without overflow, and the second detailed routing took 79,793 nets again to
no violation in 9 rounds and 65 minutes, at a peak of 35.0 GB (the first:
32.4 GB). The second routing took 10.5 ps of the hold margin at FF and 4.7 ps
of setup, more than run 21 moved, so the respin's routing, a third, can move
the same paths again. The final layout holds 35,706 um2 of cells and macros
(60% of the core).

5. Sign-off
===========

``signoff run signoff/rsm.toml`` ran in a checkout of ``85fc481`` with the
locked limits beside it, at four jobs, while the respin routed beside it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  lvs          6 of 7 items passed, 220 s
           fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 30.897 um, ...
   FAIL  electrical   19 of 20 items passed, 1381 s
           fail pending/*: nothing fails under the pending row rsm:electrical: remove the row
   OPEN  slack        53 of 54 items passed, 1383 s
           fail setup/func/SS: -7e-06 ns (at least 0), inb_tvalid to u_ingress_b.u_own_gate.u_icg_clone_47/ENA; 1 of 30972 endpoints miss
   ERROR routing      4 of 5 items passed, 2268 s
           error rules: openroad exited with -9: ... see .../routing/tile13-2.log
   FAIL  drc          2 of 9 items passed, 3178 s
           fail rule/V1.M2.EN.2: 26789 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
           fail rule/M3.S.6: 3192 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
           fail rule/M2.S.6: 636 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
   OPEN  clocks       21 of 24 items passed, 3676 s
           fail slew/func/TT: 63.4 ps (at most 60), u_complete.g_ctx[1].received[13]$_SDFF_PP0_/CLK; 28 of 13045 pins over
   SIGNOFF FAIL rsm (not signed off): 22 passed; failed: routing, drc, lvs, electrical; open: slack, clocks, record; ...

Timing met what the issue of this round asked. Hold passes at every corner
and mode, +7.3 ps at FF, +19.5 ps at TT and +29.5 ps at SS, where run 20
missed by up to 8.1 ps, and no signal pin is over the slew limit, where
seven scan enable pins were. Setup misses by 0.007 ps on one endpoint, the
enable of an always-open cell clone of line B that ``inb_tvalid`` reaches
through its 440 ps input budget (run 20: -5.5 ps). Clock-pin slew reads
63.4 ps at TT on 28 pins (run 20: 66.0 ps on 69). IR drop is 2.18%, power
and equivalence pass, and the bench passes on RTL and netlists.

The layout itself regressed. DRC and LVS, which run 20 passed, fail, and
the cause was found after the run. The repair script extracted the second
routing in the session that then placed the fill cells, and OpenRCX
rewrites the wires that it reads: a DEF of run 22's first routing written
after ``extract_parasitics`` differs from one written before it in 2.0
million lines. KLayout then joined and shortened 13 paths whose last
segment is 3 nm long with no extension (its 14 "Joining path" warnings in
the merge log, none in run 20's), and the rewritten via ends break the
kit's V1 enclosure and corner spacing rules. Commit ``9754782`` writes the
database straight after routing. The same script ran its repair without
the flow's dont-use list, which the fill step does not load, so 1,226 of
its hold cells are barred HB cells (none in run 20), 670 of them on scan
inputs and one on ``scan_en`` at its port, and the layout
check of the final database counts every scan enable as cut and every
chain as broken (commit ``f97a6ff`` sets the list). The routing check was
killed by the kernel (-9) while the respin's router held 30 GB beside it,
so it did not run to its end. Run 22 is not re-made with these fixes in
this round.
