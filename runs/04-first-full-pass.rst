..
   ============================================================================
   04-first-full-pass.rst    First pass to GDS and whole sign-off run
   ============================================================================

==========================================
Run 04: first full pass to GDS
==========================================

Run 04 took the design of commit ``30c1675`` (RTL of run 03) from synthesis to
GDS with spares, sixteen scan chains, a clock tree and routing to M7, and ran
``signoff run signoff/rsm.toml`` whole on the result. Its purpose was to show
where closure work lies. It does not sign off. The flow ran at eight threads
under ``build/flow-pass1``.

1. Spares and scan
==================

After global placement ``flow/spares.tcl`` placed 165 spare modules (a scan
flop, two NAND2, a NOR2, an AOI22, an OAI22, an AO22 as multiplexer, an
inverter, a buffer and an XOR2) in 64 squares of 25 um, 2.79% of the cell area
at that point, and ``flow/scan_stitch.tcl`` stitched 16 chains of 811 or 812
clk_core flops and one of 54 clk_ring flops. ``scripts/scan_flush.py`` passed
on the stitched placement (641 bits through each chain), and signoff's
``crossings`` check passed on it with the entries in ``signoff/rsm.toml``.

2. Clock tree
=============

The first tree, with the builder's own latency balancing, put 158 delay
buffers (up to 330 ps) in front of the ungated registers to match the
registers two clock gates below the root, and its repair did not converge
(1,190 rounds at -665 ps). The tree of the run turns the balancing off and
uses a BUFx4 root. Three causes keep it far from the targets:

- In the completion unit and the ager every gate sat below the unit gate, so
  their registers were two gates and two subtrees below the root (about 650 ps
  against 450 ps behind one gate). Commit ``965f281`` hangs those gates on the
  root clock, after this run.
- ``flow/cts_post.tcl`` hung each bank on the input net of the nearest ungated
  leaf buffer. Those leaves are few and lie up to 108 um from the banks, so
  the long branches slowed the leaf inputs to over 1 ns of slew, and every
  register behind those leaves arrived late. A buffer of its own for each
  bank pair, driven from a trunk net, is the next design.
- The scan chains follow location and not the tree, so neighbours on a chain
  can sit on branches hundreds of picoseconds apart. After the tree 12,912
  endpoints missed hold, and hold repair made no step in 15 minutes, so it
  was left out of this run.

The bounded setup repair after the tree (worst tenth of the endpoints) ended
at -75.5 ps with 401 failing endpoints, the worst on clock-gate enables of the
ingress queues and the completion unit.

3. Routing
==========

Global routing overflowed along the west edge of the east bank group, where
M6 is the only east-west signal layer over the banks. The router also dropped
the clock nets' double spacing one net a round and restarted its rounds each
time. The table shows the overflow as the reserve was lowered.

======================================  ==========  ==========  ==========
Setting                                 Overflow    M4          M6
======================================  ==========  ==========  ==========
0.25 on every layer                     304         138         98
0.20 on M2 to M4, 0.10 above            29          10          16
0.10 on M2 to M4, none above            0           0           0
======================================  ==========  ==========  ==========

With no overflow, global routing took 67 s, and setup at global route read
-122.8 ps (TNS -18.6 ns) from the router's parasitics.

Detailed routing took 18 minutes a round. After the first round 43,231
violations stood, and about 20,000 well into the second, so the run was
restarted with two rounds (commit ``1387138``) to reach GDS within the day.
The final report, fill and GDS followed without error (52 minutes from global
routing to GDS at eight threads).

4. Sign-off
===========

``signoff run signoff/rsm.toml -j 10`` ran whole on the final database in 22
minutes and ended ``SIGNOFF FAIL rsm (not signed off): 20 passed; failed:
structure, routing, ir, drc, lvs, slack, clocks, electrical, record``. Lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings,
placement, macros, grid, power, corners, parasitics, sdc, constrained,
exceptions and goals passed. Some of the tool's own lines:

.. code-block:: text

   fail setup/func/SS: -0.16863 ns (at least 0), u_ingress_a.hdr[4]$_DFF_P_/QN to
        u_ingress_b.g_queue[0].u_queue_gate.u_icg/ENA; 1112 of 27262 endpoints miss
   fail hold/func/FF: -0.31633 ns (at least 0), scan_in[6] to
        u_payload.g_bank[11].read_row_q[2]$_DFF_P_/SI; 6263 of 27255 endpoints miss
   fail slew/func/SS: 207 pins over; worst clkbuf_leaf_40_clk_core/A 1.103 ns (at most 0.32)
   fail drop/VDD: 3.5411 % (at most 3), 24.8 mV at clkbuf_2_2_1_clk_core (273.726, 83.43)
   fail shorts: 358 shorts: VDD to VSS to _000516_ to _000552_, ...
   fail unread_input: 32 unread inputs ...: ina_tkeep[0], ina_tkeep[10], ...

The project's own scripts ran on the same database.

=========================  ========  ==============================================
Script                     Result    Figure
=========================  ========  ==============================================
``check_layout.tcl``       pass      utilization 53.07%, core 308.72 x 192.78 um
``vt_share.tcl``           pass      SLVT 2.79% of cells
``spare_density.tcl``      fail      2.69% of cell area, 3 of 64 squares short
``clock_tree.tcl``         fail      clk_core skew 589.9 ps, insertion 818.9 ps
``scan_flush.py``          fail      9 of 16 chains shift fewer stages than held
``reset_xcheck.py``        pass      no unknown control output after reset
``idle_power.tcl``         fail      18.09% (2.225 of 12.302 mW, typical corner)
=========================  ========  ==============================================

The scan flush passed on the placed netlist and fails on the final one. Its
simulation has no delays, so registers behind deeper clock buffers sample a
delta cycle after their neighbours, and data passes two stages in one shift.
That is the zero-delay picture of the same tree skew that leaves scan hold
unrepaired, so the failure is not taken as a broken chain, and the trace found
every chain whole.

Summary figures of the run:

==================================  ==================
Figure                              Run 04
==================================  ==================
Setup WNS, func, SS                 -168.6 ps
Setup TNS, func, SS                 -33.9 ns
Hold WNS, SS / FF                   -371.6 / -316.3 ps
Clock latency (mean), skew          471 ps, 557 ps
Router violations                   11,584
DRC markers beyond a stock block    1,162
IR drop, VDD                        3.54%
Power, workload                     101.7 mW (90.5 mW macros)
Placed cells, cell area             64,819, 10,213 um2
Wire length                         895,530 um
==================================  ==================

5. Next fixes
=============

- Build the tree on the RTL of ``965f281``, with each bank pair clocked from
  its own buffer on a trunk net instead of a leaf input, and reorder each
  chain by clock branch within its strip, so that hold can be repaired.
- Keep each spare module inside its square when it is placed.
- Give the VDD feed a second point under each bump, or widen the M9 straps
  near the east bank group, once the tree's buffers there are smaller.
- Give the two unused ``tkeep`` buses and the other unread inputs a reason or
  a use.
- Route to completion once the tree and the congestion at the east bank
  group are mended, and record the figures in ``runs/signoff.csv``.

Not run in this pass: the respin, and the hand-off views other than GDS.
