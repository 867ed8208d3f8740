..
   ============================================================================
   integration.rst    Notes for placing rsm in the chip
   ============================================================================

====================================
rsm message reassembler: integration
====================================

1. Block
========

``rsm`` is a flat ASAP7 block with one core clock (``clk_core``, 900 MHz), one
register ring clock (``clk_ring``, 100 MHz, asynchronous to the core) and a
scan interface of sixteen chains. The chip holds eight copies, one for each
pair of snapshot and recovery feeds. Each copy is a node of the register ring.
The interface description gives every port, the ring frame and the register
map. This note gives what the chip must provide around the block.

2. Clocks and resets
====================

The clocks and resets are connected as listed below.

==============  ==========================================================
Port            Connection
==============  ==========================================================
``clk_core``    900 MHz, from the south-centre pin
``clk_ring``    100 MHz ring clock, no phase relation to ``clk_core``
``rst_core_n``  core reset, any phase, synchronised inside the block
``rst_ring_n``  ring reset, any phase, synchronised inside the block
==============  ==========================================================

Each reset must stay low for at least 4 ``clk_ring`` cycles and 8
``clk_core`` cycles. Power-up must reset both domains together, because a ring
reset alone keeps the state of the ring handshake. The specification gives
what each reset alone does at the ports.

3. Port timing
==============

The port budgets are counted from the mean clock arrival at the block's
registers. The ingress parsers are adjacent to the west edge and the book
builder is across the die from the east edge, which sets the budgets below.

======================  ===========  ============  ================================
Ports                   Input (ps)   Output (ps)   Note
======================  ===========  ============  ================================
``ina_*``, ``inb_*``    440          440           parsers adjacent
``out_*``               550          550           output registers drive the pins
``ring_*``              4,500        4,500         45% of the ring period
scan and test           45%          45%           of the clock in each mode
======================  ===========  ============  ================================

Every input is modelled as driven by a BUFx2_ASAP7_75t_L and every output as
loaded with 4 fF.

4. Pins
=======

Line A enters on the north half of the west edge and line B on its south half.
Egress leaves on the east edge, the ring on the north edge near the centre, and
clocks, resets and the scan interface on the south edge. Signals use metal up
to M7. M8 and M9 hold only the supply mesh.

5. Power
========

The supply mesh on M8 and M9 takes the chip's bumps on its top straps at a
50 um pitch for each rail, each bump's pad (16 um square as a planning figure)
shorting the M9 straps under it. The static drop limit of 3% per rail is the block's
own share; the chip's drop to the block comes on top of it. The payload banks
draw 3 mW each and the two-port macros 1.5 mW each in the drop analysis.

6. Configuration
================

After reset every channel is enabled, the timeout is 64 ticks and a tick is
256 ``clk_core`` cycles. The shortest expiry of the timeout, (TIMEOUT - 1) x
TICK + 1 cycles, must be longer than the largest skew between lines A and B
plus 5 cycles. A shorter timeout turns messages that the slower line still
delivers into gap records.

7. Scan
=======

``test_mode`` high bypasses the reset synchronisers and ``scan_en`` high
shifts the chains. The chains are stitched by location after global
placement. Chains 0 to 14 hold about 812 ``clk_core`` registers each and chain
15 the 54 ``clk_ring`` registers. Every register of the kit's scan flops has
only an inverted output, so each stage inverts the shifted data, and a chain
of odd length delivers the pattern inverted. Every clock gate passes the clock
while ``scan_en`` is high. Spare flops are on the chains, so a respin that
uses one changes the chain's contents but not its length.

The capture mode times ``scan_en`` as a ``clk_core`` input with the scan
budget of section 3, so its change between shift and capture must reach the
block within 45% of the test period.

8. Spare cells
==============

Spare modules of a scan flop and eight gates (two NAND2, NOR2, AOI22, OAI22,
AO22 used as a multiplexer, inverter, buffer and XOR2) stand on a 25 um grid,
with two more modules in each square within 30 um of the merge and of the
register block. Their inputs are tied low through one tie cell for each
square, and their flops are clocked below the nearest always-open pair of
gate cells, two gate cells deep like every other register. ``make spare-density`` writes
the spare-cell map (instance, cell, position and square) of each revision to
``build/checks/base/spare_map.csv`` and ``build/checks/respin/spare_map.csv``,
so that the two maps show which spares the respin used.

9. Hand-off views
=================

``make views`` builds the views of both revisions, the base into
``build/views/base`` and the respin into ``build/views/respin``. Each comes
from its flow's results folder (``VIEWS_RESULTS``) into an output folder of its
own (``VIEWS_OUT``). The timing, power and IR reports are taken
from the sign-off run of the same revision (``VIEWS_SIGNOFF``), and the build
stops if that run read another database than the one in the results folder.
The file ``MANIFEST`` in the output folder gives one line for each view, with
the first 16 digits of its SHA-256, its corner, its mode and its source.

The views of release 1.0 were built by ``make views`` at commit ``c23d447``,
revision 1.0 from run 07 and revision 1.1 from run 13, the respin on run 07's
database. Sections 9.4 and 9.5 give their figures.

9.1 Views
---------

The views are listed below. CORNER stands for ``slow``, ``typical`` and
``fast``, and MODE for ``func``, ``shift`` and ``capture``.

=============================  ========  ========  ==============================================
File                           Corner    Mode      Content
=============================  ========  ========  ==============================================
``gds/rsm.gds``                all       all       layout, the flow's final GDS
``lef/rsm.lef``                all       all       abstract for placement and routing
``netlist/rsm.v``              all       all       final netlist, without supply connections
``lib/rsm_CORNER.lib``         each      func      timing model
``spef/rsm_CORNER.spef``       each      all       parasitics of the final layout
``sdc/MODE.sdc``               all       each      block constraints as signed off
``sdc/common.sdc``             all       all       port groups, loads and derates of every mode
``sdc/6_final.sdc``            all       func      constraints as the layout flow wrote them
``timing/``                    each      each      worst setup and hold slack and paths
``power/``                     typical   func      power of the sustained workload
``ir/``                        typical   func      static drop of each rail
``spare/*_spare_map.csv``      all       all       spare-cell map of the base, and of the respin
=============================  ========  ========  ==============================================

The abstract is written by OpenROAD from the final database. M1 to M7 are
obstructed over the whole outline. The signal pins lie on M4 at the west and
east edges and on M5 at the north and south edges. The straps of the supply
mesh are given as pin shapes of ``VDD`` and ``VSS`` on M8 and M9 instead of
obstructions, so that the chip can join the mesh on either layer and place its
bumps on the M9 straps.

Each timing model is written in an OpenROAD session of its own, in which only
that corner's libraries are loaded, because with several corners loaded the
fast model takes the slow corner's clock-to-output. The session extracts the
corner's SPEF from the final database with the platform's OpenRCX rules and
reads the function constraints through ``constraints/views.sdc``. That file
reads ``func.sdc`` with ``set_driving_cell`` turned off, since the model
generator would otherwise add the delay of the BUFx2 that drives every input,
the clock ports included, to each arc. The chip's own drivers are timed
against the pin capacitances of the model instead. With ``scan_en`` held low
as ``func.sdc`` holds it, OpenSTA passes no rising edge through the always-open
cells, and the registers below them (``out_tvalid`` and ``out_tlast`` among
them) would get no arcs. The file therefore releases the case on ``scan_en``
and cuts the pin from the model by a false path. The models include the block's 5% derate and the 10%
derate of the typical-only macros. ASAP7 has one set of extraction rules, so
the three SPEF files carry the same values.

``make views`` loads each model in OpenSTA and compares its pins with the
ports of the final netlist. It stops unless, at every corner, each output has
a clock-to-output arc and each input has setup and hold arcs, with three
exceptions. The resets need a setup arc only, ``test_mode`` and ``scan_en``
must have no arc, and the clocks and the unread ``tkeep`` inputs need none. It
also stops unless the nominal supply rises and the clock-to-output of every
output falls from slow to typical to fast. ``lib/clock_to_output.txt`` lists
these delays at the 4 fF port load.

The mode constraints are read from the block's root, because they source
``common.sdc`` and the sign-off tool's clock arrival helper. The copies in
``sdc/`` record what was signed off. ``6_final.sdc`` is the function mode with
``scan_en`` left free, as the layout flow used it, with every port delay
written against a fixed register clock pin, so that it reads without the
helper. ``timing/summary.txt`` gives the sign-off verdict and, for each mode
and corner, the worst setup and hold slack with the count of endpoints that
miss. The power and IR reports carry the sign-off's notes, and both are
estimates, because the macros' power comes from their typical Liberty views.

9.2 Corners
-----------

The corners of the views are listed below. The macros have a typical view only,
which serves every corner under the derate of ``common.sdc``.

=========  ==========  ======  ===========  ========
Corner     Libraries   Supply  Temperature  Sign-off
=========  ==========  ======  ===========  ========
slow       SS          0.63 V  100 C        SS
typical    TT          0.70 V  25 C         TT
fast       FF          0.77 V  0 C          FF
=========  ==========  ======  ===========  ========

9.3 Use in the chip
-------------------

The chip places the same abstract eight times and reads the same model for
every copy. Flat timing reads the netlist once and the SPEF of the corner for
each copy under that copy's instance path. The chip must not derate the
models' arcs again, because they already carry the block's derate.

``clk_core`` runs at 900 MHz and ``clk_ring`` at 100 MHz, asynchronous to each
other. Every port is timed on one of the two clocks, as section 3 lists, and
the paths between the clocks lie inside the block, where its own constraints
bound them. The chip therefore needs no exception between the clocks for the
block. Each model gives the insertion delay of its clock pins as
``min_clock_tree_path`` and ``max_clock_tree_path``. The chip's clock tree must
reach each copy's clock pins early by that delay, so that the block's registers
see the edge together with the chip's registers.

The port budgets of section 3 count from that common edge and give the chip's
share of each port path, 440 ps at the ingress ports and 550 ps at the egress
ports. An input may arrive that long after the launching clock edge, the chip
register's clock-to-output included. An output must reach its capturing
register within that time, setup included. A signed-off revision meets hold
with 0 ps of external delay on every input, so the chip needs no hold delay in
front of it. A ring hop between two copies has 4.5 ns on each side and is timed
on ``clk_ring`` by the two models. The models check these paths directly at the
chip, and the budgets show how each path is shared.

The resets of every copy are asynchronous and pass a two-flop synchroniser of
their own clock, so the chip can drive them without a timing relation to
either clock. The models give the reset pins only the one-period bound of the
block's constraints. The minimum length and the joint reset at power-up are
given in section 2. A core reset of one copy leaves its ring node passing
frames, but a ring reset of any copy holds its ``ring_out_valid`` low and loses
the frames that reach it (interface description, section 8). The chip should
therefore reset the ring of all eight copies together, or keep the ring idle
while one of them is in reset. In the shift and capture modes ``test_mode``
bypasses the synchronisers, and the tester drives both resets as ordinary
inputs of the 10 ns test clocks.

The models describe the function mode only, in which ``test_mode`` and
``scan_en`` are low, so they carry no arcs from those two pins. The chip times
the shift and capture modes flat, with the netlist, the SPEF and the block's
``shift.sdc`` and ``capture.sdc``. The power report covers one copy, and the
chip's package budget counts eight.

9.4 Views of revision 1.0
-------------------------

The views of revision 1.0 were built by ``make views`` from run 07's
results folder, its sign-off run and its spare-cell map, and the ``MANIFEST``
lists 42 views. The sign-off verdict that ``timing/summary.txt`` carries is
FAIL, because run 07 misses setup and hold among other limits, so the views
describe a block that is not signed off.

The abstract holds the database's 695 terminals, which are 693 signal pins
and ``VDD`` and ``VSS``. The signal pins are placed as listed below.

=========  ======  ====
Edge       Layer   Pins
=========  ======  ====
west       M4      408
east       M4      213
north      M5      34
south      M5      38
=========  ======  ====

``VDD`` has 40 and ``VSS`` 41 strap shapes on M8 and M9. Each model has 446
input and 247 output pins, and every output has a clock-to-output arc. The
figures of run 07's models and of its sign-off in the function mode are listed
below for each corner. The insertion delay is that of the rising edge of
``clk_core`` at the earliest and the latest register.

=========  ==============  ================  ================  =========  =========
Corner     Conditions      Clock-to-output   clk_core          Setup      Hold
                           at 4 fF (ps)      insertion (ps)    WNS (ps)   WNS (ps)
=========  ==============  ================  ================  =========  =========
slow       0.63 V, 100 C   288.9 to 771.3    269.8 to 430.4    -130.9     6.4
typical    0.70 V, 25 C    213.8 to 581.6    210.7 to 342.0    120.9      -2.1
fast       0.77 V, 0 C     170.1 to 476.9    177.8 to 293.5    208.1      -8.8
=========  ==============  ================  ================  =========  =========

The latest outputs are ``inb_tready`` and ``ina_tready`` (771.3 and 749.6 ps
at slow), and the egress outputs reach at most 712.7 ps. Setup misses at slow
on 550 endpoints, and hold on 7 endpoints at typical and 40 at fast. In the
shift and capture modes hold misses by 23.0 to 26.3 ps at every corner, with
the worst path on the first stage of the core reset synchroniser. The power
report gives 108.2 mW for the workload at the typical corner, of which the
macros draw 94.2 mW, and the static drop is 1.70% on ``VDD`` and 2.22% on
``VSS``.

The three SPEF files hold 73,490 nets and differ only in their date line. The
spare-cell map lists 1,750 spare cells in 175 modules, all free, and 86 tie
cells. The base's GDS was streamed again from the same DEF after the sign-off,
so the SHA-256 of ``gds/rsm.gds`` differs from the one that the sign-off
recorded, although the two files differ only in their date records.

9.5 Views of revision 1.1
-------------------------

The views of revision 1.1 come from run 13's results folder and sign-off run,
and its ``MANIFEST`` lists 43 views, the base's 42 and the respin's spare-cell
map. The abstract is the base's, byte for byte, because the respin changes no
pin, obstruction or outline. The respin's map marks 42 of the 1,750 spare
cells as used, and the base's map marks all of them free. The figures of run
13's models and of its sign-off in the function mode are listed below.

=========  ================  =========  =========
Corner     Clock-to-output   Setup      Hold
           at 4 fF (ps)      WNS (ps)   WNS (ps)
=========  ================  =========  =========
slow       289.3 to 771.7    -159.6     7.0
typical    214.2 to 581.9    121.1      -2.1
fast       170.4 to 477.2    206.2      -8.8
=========  ================  =========  =========

The sign-off verdict in ``timing/summary.txt`` is OPEN, and the views
describe a revision that is not signed off. In the shift and capture modes
hold is met at slow, and misses at fast by 16.8 ps on 69 registers behind the
test-mode reset bypass. Power (108.2 mW for the workload) and the static drop
(1.70% on ``VDD``, 2.22% on ``VSS``) are those of the base.
