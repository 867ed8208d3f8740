..
   ============================================================================
   29-main-base.rst    Layout of main's RTL with the context gates opened on C1
   ============================================================================

==================================================
Run 29: main's RTL of 29b0aed
==================================================

Run 29 lays out the RTL of commit ``29b0aed`` from synthesis, at eight
threads, with the flow of ``f82a091``. The RTL differs from run 28's
(``cdad2a4``) only in the completion unit, whose mark, slot and state gates
open on C1's context select instead of on the completion loop's accept
(``runs/28-main-base.rst``, section 4).

1. Synthesis and placement
==========================

Synthesis gave 31,705.5 um2 of standard cells for the module ``rsm`` (run
28: 31,414.7 um2). The select of the accept at the inputs of the received
bits, the count and the first slot of 64 contexts adds about 290 um2.
``scripts/check_layout.tcl`` on the placed database passed with one open
item, the starting utilisation of 54.46% of the 59,421 um2 core against 53%
within 0.5 (run 28: 53.97%).

The repair on the legal placement, with ideal clocks, started at -151.6 ps
on 928 endpoints (worst ``u_ingress_b.ready_q``) and ended at +1.3 ps.

2. Tree
=======

The tree step read as below (``FLW-1066`` to ``FLW-1074``).

.. code-block:: text

   1834 entry gate clones for 2243 leaves of at most 16 pins within 20 um
   94 unit gate clones, 435 branch buffers
   arrival targets at SS: hubs 55.4, taps 125.2, unit gates 189.4, branch buffers 228.9,
     entry gates 274.6, registers 309.2 ps
   clk_core registers (min / mean / max): 278.9 / 313.0 / 348.8 ps, 12636 pins
   pin to unit gate 141.5 / 183.5 / 209.4 ps, unit gate to entry gate 53.6 / 90.7 / 108.4 ps,
     entry gate to register 18.4 / 37.8 / 64.8 ps

On the tree database with placement parasitics, setup at SS read -91.2 ps
with a TNS of -3.2 ns (run 28: -119.0 ps, -21.4 ns). No mark gate is among
the worst endpoints any more. The table below gives the worst endpoint of
each kind among the 40 worst.

=====================================================  ===========  ===============================
Endpoint                                               Slack (ps)   Path
=====================================================  ===========  ===============================
``u_complete.g_ctx[57].u_gate_state.u_icg/ENA``        -91.2        loop accept, timeout accept
``u_complete.g_ctx[52].outstanding[4]/D``              -89.6        loop accept, count adder
``u_egress.u_unit_gate.u_icg_clone_1/ENA``             -53.1        core reset tree, demand OR
``u_complete.g_ctx[17].received[0]/D``                 -45.9        loop accept
``u_egress.rd_bank[2]/D``                              -40.6        ready contexts, egress pick
``u_egress.stage1_slot[2]/D``                          -34.2        egress pick
``u_ingress_b.g_port[1].row_q[2]/D``                   -33.9        bank choice of line B
``u_merge.head_earlier[0]/D``                          -31.3        line A queue read, key compare
=====================================================  ===========  ===============================

The state gate's enable is the OR of the context's events, among them the
ager's accepted timeout. ``timeout_accept`` turns down an ager request for
the context that C2 writes in the same cycle, so it holds the loop's
``accept``, and the loop's decision reached all 64 state gate enables
through it (arrival 1,359.7 ps against a required time of 1,268.5 ps, which
the gate's clock 227.6 ps after the edge sets). The outstanding count added
``write_hit`` into its sum, so the accept ran through the adder.

3. Global route and its repair
==============================

Global routing ended with no overflow at 25.48% of the tracks (run 28:
23.93%).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1071878        361880           33.76%             0 /  0 /  0
   M3             1358746        486816           35.83%             0 /  0 /  0
   M6             1223566        396540           32.41%             0 /  0 /  0
   Total          7166051       1825872           25.48%             0 /  0 /  0

The repair on global-route parasitics read as below (``FLW-1101`` lines, and
the resizer's own table for the setup pass).

==========================================  ====================  ====================
Step (minutes into the repair)              Setup at SS           Hold at FF
==========================================  ====================  ====================
Global route, no repair (0.0)               -334.4 ps, 2486 ends  -100.1 ps, 675 ends
Slew and capacitance (10.0)                 -189.6 ps, 1820 ends  -100.1 ps, 756 ends
Setup pass, iteration 230 (about 45)        -67.0 ps              not reached
==========================================  ====================  ====================

.. code-block:: text

      Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
         0 | ... | -189.554 |   -90527.9 |   -83408.2 |   3301 | u_complete.g_ctx\[23\].u_gate_state.u_icg/ENA
        20 | ... | -144.295 |   -76116.5 |   -52455.0 |   3301 | u_egress.rd_row\[4\]$_SDFFE_PP0P_/D
       100 | ... |  -99.816 |   -52332.3 |   -29473.4 |   3301 | u_merge.issue\[56\]$_DFF_P_/D
       230 | ... |  -66.987 |   -45336.5 |   -13186.0 |   3301 | u_complete.g_ctx\[49\].u_gate_state.u_icg/ENA

Run 28 stood at -117.7 ps after 220 iterations of the same pass. The
state gate enables were the worst endpoint at 18 of the 24 reports, and
egress's read row and first-stage slot, the merge register and an
outstanding count at the rest.

4. Change that followed
=======================

``49f4c93`` opens a context's state gate on the ager's request
(``timeout_valid`` and its context), from registers, while the state
registers still select on the accepted timeout, and lets the outstanding
count take the landings first and the accept last, as a select at its
register input. The registers load the same values in the same cycles, and
the function groups of ``signoff`` pass on it (bench 16 of 16, coverage
100% of lines and 98.78% of branches, mutants 27 of 30 and 20 of 20
control). No layout has this change.

Egress's read bank, row and first-stage slot, and its unit gate enable,
read the ready contexts, whose landed term was a compare of the five-bit
outstanding count (an AND5 and an inverter, about 100 ps at the start of
the read bank's path). ``f8f2a3a`` keeps a flag of the nonzero count, loaded
with the count (the accept selects between its two compares at the
register input), and the ready contexts then start at registers. An
assertion holds the flag equal to the compare in every run. The merge's
key compare and line B's bank choice were not changed.

Main's RTL of ``f8f2a3a``, with both changes, was synthesised and placed at
eight threads as CI makes it (``make place``, ``make early`` and ``make
check-layout`` passed). It gave 31,761.2 um2 of cells and a starting
utilisation of 54.55%. The repair on the legal placement, with ideal clocks,
read as below against run 29.

==========================  ==============================  ==============================
Figure                      Run 29 (``29b0aed``)            ``f8f2a3a``
==========================  ==============================  ==============================
Start of the repair         -151.6 ps, 928 ends             -257.4 ps, 2723 ends
Worst endpoint at start     ``u_ingress_b.ready_q``         ``g_ctx[45].outstanding[4]``
End of the repair           +1.3 ps                         +0.6 ps
Read bank after repair      +68.2 ps                        +87.1 ps
==========================  ==============================  ==============================

In that netlist the accept still passes five gates of the outstanding
count's adder after its buffer tree (OR2, AOI21, AND4, OAI21, AOI21), so the
select that ``49f4c93`` writes at the count's register input does not
stand after synthesis, and the outstanding counts lead the repair's start.
The tree step and global route of ``f8f2a3a`` were not run.

5. Respin script
================

The respin's script stopped on this netlist at ``FLW-1011``, since the
merge's winner is now an OAI21 of B's issue term, A's no-issue term and B's
select. ``b50d6ec`` ports it. On a copy of this run's tree database, without
routing (``ECO_SKIP_ROUTE=1``), it used 46 spare cells on 88 nets, and
``signoff run signoff/rsm_respin.toml --only equiv,frozen`` passed both
groups (6 of 6 equivalence items, 12,606 of 12,606 register next states;
7 of 7 frozen items, 0 cells added, removed, resized or moved). Run
without routing on the placed database of ``f8f2a3a`` (section 4), the same
script stops at ``FLW-1011`` on the winner's gate ``_081378_``, which is not
an OAI21 there, so main's RTL needs another port.

6. What was not run
===================

The run was stopped in the first setup pass after global route, after about
230 iterations (about 45 minutes), since its worst endpoints were those that
``49f4c93`` removes. The rest of the repair, detailed routing, the repair on
the routed database, the GDS, the sign-off of the base and the routed
respin were not made.
