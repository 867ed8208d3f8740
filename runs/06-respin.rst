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
