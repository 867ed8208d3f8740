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
50 um pitch for each rail. The static drop limit of 3% per rail is the block's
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

8. Spare cells
==============

Spare modules of a scan flop and eight gates (two NAND2, NOR2, AOI22, OAI22,
AO22 used as a multiplexer, inverter, buffer and XOR2) stand on a 25 um grid,
with two more modules in each square within 30 um of the merge and of the
register block. Their inputs are tied low through one tie cell for each
square, and their flops take the root clock. ``make spare-density`` writes
the spare-cell map (instance, cell, position and square) to
``build/checks/spare_map.csv``.
