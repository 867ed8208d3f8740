..
   ============================================================================
   06-respin.rst    Respin as a metal-only change on run 05's base
   ============================================================================

=======================================
Run 06: the respin on run 05's base
=======================================

Run 06 applied the respin (revision 1.1) to run 05's final database with
``make eco``: a copy of the RTL and testbench patched from ``eco/``, its
synthesis with the base settings, and ``eco/eco.tcl`` on the base's
``6_final.odb``, written as the flow variant ``eco`` under ``build/eco/flow``.
The ECO script of commit ``0c52923`` ran at six threads.

1. Edits
========

The script found the nets by query on the base: the core reset, the merge's
winner gate, select, key match and line A's take gate from the merge
registers, line B's tie terms, the status write strobe, and the inputs of
the four OR cells that drove ``u_regs.timeout_event`` in the base's
synthesized netlist, which the floorplan had removed as unloaded:

.. code-block:: text

   [INFO FLW-1014] winner gate _72223_, select _31898_, key match _31897_, issuable A _31805_, take of line A _39084_
   [INFO FLW-1027] u_regs.timeout_event[0] input A is _51092_ from _94866_, 22 loads agree
   [INFO FLW-1031] 37 spare cells used, 70 nets touched

The tie rule took one spare flop and 12 gates beside the merge, and the
timeout flags four flops and 20 gates beside the register block. No instance
was added, removed, resized or moved.

2. Routing
==========

Global routing ran incrementally on the 70 touched nets, and detailed routing
took 27 minutes at 35.0 GB peak. The script capped it at three rounds, which
left 39 violations (664, 55 and 39 after each round). Commit ``c6657c2`` lets
the router run to completion in the next respin run. The final report read
setup -207.9 ps from the flow's own extraction, against -180.8 ps on the base
with the same report: the new select gate sits on the base's worst merge
paths.

3. Sign-off
===========

``signoff run signoff/rsm_respin.toml -j 8`` ran whole on the respin's final
database in 42 minutes and ended ``SIGNOFF FAIL rsm_respin (not signed off):
21 passed; failed: equiv, rtl, routing, drc, lvs, slack, clocks, electrical,
record``. The frozen check passed with no change to placement, base layers,
ports, pins, pin order, outline or clock tree, and the goals with 0 cells
added, removed, resized or moved. The patched bench passed all runs (115.21
Gb/s, latency 12), as did coverage, mutants, gate simulation, structure,
crossings, IR (2.24%) and power. Some of the tool's lines:

.. code-block:: text

   fail registers: 1 of 12141 registers' next states differ from the synthesised netlist:
        u_merge.sync_armed[0]
   fail setup/func/SS: -0.20791 ns (at least 0), u_ingress_a.hdr[3]$_DFF_P_/QN to
        u_ingress_a.u_offer_gate.u_icg_clone_3/ENA; 1757 of 27694 endpoints miss
   fail shorts: 7 shorts: VDD to _50833_, net16594 to net16604 to net19018 to net19023, ...
   fail capacitance/func/SS: 1 pins over; worst _94052_/Y 54.89 fF (at most 46.08)

The equivalence miss is the ECO's: line A's synchronisation arming in the
merge reads whether line A takes its header, and the script changed that take
for the new tie rule only where it feeds the header's issue and drop, not
where it arms the synchronisation. The patched bench does not reach the
case, so a bench case for a tie on a channel's first header after a gap is
needed as well as the fix. The project's scripts on the respin: the layout
check, SLVT share (2.05%), spare density (37 spares in use, all squares still
covered), scan flush and reset check pass; skew (151.7 ps), insertion
(558.2 ps) and idle power (39.06%) fail as on the base.

Not run: the respin's routing to completion, a timing repair with spares,
and a second sign-off of the respin.
