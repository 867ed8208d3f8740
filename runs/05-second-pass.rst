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
because a BUFx4f into two 25 fF clock pins is slow; with a BUFx16f and the
tap chosen again from the measured delay, six of eight pairs came within
20 ps of their aim and one stayed 26 ps late. The chains were reordered by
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
