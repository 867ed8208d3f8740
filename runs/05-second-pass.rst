..
   ============================================================================
   05-second-pass.rst    Second pass: tree by gate level, read data by group
   ============================================================================

=======================================
Run 05: second pass to GDS
=======================================

Run 05 took the frozen RTL with the read data reduced by bank group (commit
``6de51fc``) from synthesis to GDS under ``build/flow-pass2`` at eight threads,
with the clock tree, chain order and repairs of commit ``1dc4875``. Its purpose
was to remove the causes of run 04's misses class by class, starting with the
clock tree. The outline is now set by coordinates (312.72 x 196.78 um die,
2 um margin), and the starting utilisation of this RTL is 53.10%.

1. Clock tree
=============

Run 04's tree had 589.9 ps of skew and 818.9 ps of insertion. Eight short
studies on pass 2's placement, each the tree step alone with a measurement of
every register's clock arrival from placement parasitics, found three causes
(figures at SS, func):

- The builder's own balancing put 173 delay buffers in front of whole units
  (registers at 475 to 750 ps). Without it, registers landed at 375 to 590 ps.
- Gates that clock 138 to 310 registers (line buffer entries, egress skid and
  output) got subtrees two levels deeper than the gates of 7 to 24 registers,
  and arrived about 80 ps later.
- The trunk delivered the 400 gates between 250 and 375 ps, depending on
  whether a cluster buffer stood in front of them.

================================================  ===========  ============
Tree (study on pass 2's placement)                Registers    Gate inputs
================================================  ===========  ============
Builder's balancing, BUFx4 root                   475 to 750   183 to 631
No balancing, BUFx16f root, leaves of 30          325 to 506   250 to 350
No balancing, BUFx8 root, leaves of 10            350 to 512   275 to 362
Gates cloned to 24 registers, BUFx8, leaves of 10 375 to 518   300 to 383
Same, then early gates delayed (1,055 BUFx2)      389 to 518   n/a
================================================  ===========  ============

In the last row 98% of the registers lie between 415 and 472 ps. Moving late
gates one level up the trunk instead of delaying early ones loaded the trunk's
long nets and made every other gate later (340 to 586 ps), so it was dropped.
The flow now clones every gate of more than 24 registers (418 clones), puts
the ungated registers behind 26 gate-level buffers, builds the tree without
the builder's balancing, delays early gates, and hangs each bank pair on a
BUFx16f whose tap is chosen by measured arrival.

In the run the bank buffers first missed their offset by up to 67 ps late,
because a BUFx4f into two 25 fF clock pins is slow. With a BUFx16f and the
tap chosen again from the measured delay, all aiming 50 ps ahead of the
register mean, four pairs came within 15 ps of it and the other four lay 29
to 76 ps later, for want of an earlier tap within 60 um. The run offered only
the gates' inputs as taps; commit ``1dc4875`` adds the inputs of the tree's
own buffers, which the run did not have. The chains were reordered by
clock leaf within their strips (9,783 scan inputs moved), 22 scan ports got
buffers, setup repair after the tree ended at -78.4 ps (808 endpoints), and
hold repair met the 15 ps margin with 6,167 buffers (+1.3% area).

2. Routing
==========

Run 04's overflow came from the read data. Synthesis built each bit's
sixteen-way OR tree in a random bank order, and 375 first-level OR cells
combined a west and an east bank, which sent about 700 single-bank read wires
over the east bank rows on M6. On run 04's database the overflow at the stock
reserve was 324 global cells, and 90 with the reduction by group emulated.
Commit ``6de51fc`` puts each group's reduction in its own kept module. Pass
2's placement then routed with no overflow at a fifth of every layer in
reserve, and the run's global route after the tree too:

.. code-block:: text

   Layer  Resource  Demand   Usage   Overflow
   M2     1077064   343057   31.85%  0
   M4     1032935   225781   21.86%  0
   M6     1223566   380886   31.13%  0
   Total  7171237   1662964  23.19%  0

Global routing now stops on overflow. Detailed routing ran without a round
limit: 32,775 violations after the first round (43,231 in run 04), at 16
minutes a round and 31 GB.
Detailed routing ended with no violation after 47.9 minutes (32,775, 5,982
and 4,717 violations after the first three rounds), at 34.0 GB peak.

3. Repair on the routed database
================================

``flow/route_eco.tcl`` was written to move the east bank pairs later, repair
setup and hold from the extracted wires and reroute the changed nets before
the filler cells. Extraction read setup -180.8 ps and hold -65.0 ps on the
routed database. The resizer then stopped each time:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_96196_/Y'
                    and net '_16552_' at grid (265335, 94335): found route to 1 pins, expected 2
   [ERROR EST-0104] inconsistent parasitics state

The first came with the global routes as the source of the changed nets'
parasitics, the second with the extracted parasitics or placement estimates
read before or after ``global_route -start_incremental``. The stage was taken
out of the flow (commit ``5bdcf48``), so run 05 carries no repair after the
tree's.

4. Net names
============

The flow's gate-level, bank pair, delay and scan port buffers gave their
output nets the buffer's own name, and Icarus and Verilator refused the final
netlist (``'clk_bank_pair_0' has already been declared``). Commit
``c275194`` names those nets apart, and run 05's final database had its 920
such nets renamed to the same names by a one-off script, with the netlist,
DEF and SPEF written again, before the sign-off run below.

5. Sign-off
===========

``signoff run signoff/rsm.toml -j 8`` ran whole on the final database in 26
minutes and ended ``SIGNOFF FAIL rsm (not signed off): 21 passed; failed:
structure, routing, drc, lvs; open: slack, clocks, electrical, record``.
Structure, routing, DRC and LVS failed only because their pending rows from
run 04 no longer had anything under them, and the rows were removed. Some of
the tool's lines:

.. code-block:: text

   fail setup/func/SS: -0.17816 ns (at least 0), u_ingress_a.g_port[0].pick_q[0]$_SDFF_PP0_/QN
        to u_payload.u_bank_10.u_ram/wd_in[74]; 1561 of 27689 endpoints miss
   fail hold/func/FF: -0.028641 ns (at least 0), u_ingress_a.g_entry[15].beat[0]$_DFF_P_/QN
        to u_ager.prescale[1]$_SDFF_PP0_/SI; 45 of 27682 endpoints miss
   fail slew/func/TT: 158.77 ps (at most 60), u_ingress_a.g_entry[5].data[16]$_DFF_P_/CLK;
        276 of 12238 pins over
   fail slew/func/SS: 1294 pins over; worst u_egress.u_unit_gate.u_icg_clone_2/SE 0.9739 ns
   note: 71252 markers lie in 17 rules that stock blocks break too, and are not judged

The project's scripts ran on the same database.

=========================  ========  ==============================================
Script                     Result    Figure
=========================  ========  ==============================================
``check_layout.tcl``       pass      utilisation 53.10%, die 312.72 x 196.78 um
``vt_share.tcl``           pass      SLVT 2.05% of cells
``spare_density.tcl``      pass      2.65% of cell area, 75 logic squares covered
``clock_tree.tcl``         fail      clk_core skew 151.3 ps, insertion 557.8 ps
``scan_flush.py``          pass      16 chains
``reset_xcheck.py``        pass      no unknown control output after reset
``idle_power.tcl``         fail      39.06% (6.649 of 17.024 mW, typical corner)
=========================  ========  ==============================================

The table compares run 05 with run 04.

==================================  ==================  ==================
Figure                              Run 04              Run 05
==================================  ==================  ==================
Setup WNS, func, SS                 -168.6 ps           -178.2 ps
Setup failing endpoints             1,112               1,561
Hold WNS, SS / FF                   -371.6 / -316.3 ps  -12.5 / -28.6 ps
Skew, insertion (own script)        589.9 / 818.9 ps    151.3 / 557.8 ps
Clock-pin slew at TT                682 ps              158.8 ps
Global overflow at the reserve      0 at none above M4  0 at a fifth
Router violations                   11,584              0
DRC, LVS                            1,162 markers,      clean
                                    358 shorts
IR drop, VDD                        3.54%               2.24%
Spare squares short                 3 of 64             0 of 75
Idle power                          18.09%              39.06%
Placed cells, cell area             64,819, 10,213 um2  73,251, 11,029 um2
Power, workload                     101.7 mW            110.1 mW
==================================  ==================  ==================

6. Next fixes
=============

- Put each gate's balancing delay after the gate, where it stops in idle,
  and weigh the clones against the skew they remove; together they cost
  idle power 21 points.
- Buffer the test enables of the gate clones (repair after cloning).
- Setup: the write data from the line buffers to the far banks needs the
  east group's later clock from the tree step on (commit ``b9776d3`` sets it
  in ``flow/cts_post.tcl`` for the next run) and a working repair on the
  routed database.
- Hold: 45 endpoints at FF, mostly scan inputs, need a margin above 15 ps
  after the tree.
