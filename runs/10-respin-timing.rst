..
   ============================================================================
   10-respin-timing.rst    Respin timing on the release base, and its repair
   ============================================================================

====================================================
Runs 10 to 13: respin timing and the routed repair
====================================================

Runs 10, 11 and 13 apply the respin again to run 07's routed database, each
time with a changed ``eco/eco.tcl``, and sign it off. Run 12 is the repair on
the routed base (``make route-eco``). The base's inputs did not change, so
run 07 stays the base of revision 1.0, and every respin here starts from its
``6_final.odb``.

1. Cause of run 08's loss
=========================

Run 08's worst setup path was 130 ps worse than the base's, in the
completion unit, where no spare gate lay on the path. A comparison of the two
sign-off runs endpoint by endpoint showed 318 failing endpoints at least
20 ps worse than in the base, nearly all state registers and state gate
enables of contexts 32 to 63, and then the merge's and ingress units' issue
logic:

.. code-block:: text

   base      respin    endpoint
   -0.0875   -0.2604   u_complete.g_ctx[62].u_gate_state.u_icg/ENA
   +0.0526   -0.1233   u_complete.g_ctx[39].state[0]$_SDFFE_PP0P_/D
   -0.1218   -0.2442   u_ingress_a.u_offer_gate.u_icg_clone_1/ENA

Both come from the spare wiring. The ager's timeout events of channels 2 and
3 are AND4 outputs that also enable the context state gates of their
channel. The flags' NOR gates sat beside the register block, some 200 um from
those AND4 gates, so each event net gained a 200 um branch:

.. code-block:: text

   2   42.8616    0.4823    0.1833    1.3255 ^ _93599_/Y (AND4x1_ASAP7_75t_SL)

In the merge, line A's take passed an added AO22 after its take gate, and
line B's tie terms read issuable A through another AO22, both on the latest
net of the merge.

2. Changes
==========

The respin's function and RTL patch are unchanged. ``eco/eco.tcl`` changed
in four commits:

=========  ==================================================================
Commit     Change
=========  ==================================================================
325162e    each flag's NOR, flop and gates take the spares nearest the event
           gates; the status strobe crosses through a spare BUFx4f; each gate
           takes the nearest core reset net of its polarity; line A's take
           reads a spare copy of the winner gate; line B's tie terms gate the
           early key match instead of issuable A
1e30d5e    two spare BUFx4f in front of the core reset synchroniser's first
           stage, for the base's hold miss in shift and capture
eca1350    line B's tie gates read the buffered copies of issuable A and B
c23d447    a spare INVx4, not a NAND2x2, drives each flag's clear data
=========  ==================================================================

Each change was first applied with ``ECO_SKIP_ROUTE=1`` and proved with
``signoff run signoff/rsm_respin.toml --only equiv`` before it was routed.

3. Results
==========

Each run ran ``make eco`` at eight threads and then ``signoff run
signoff/rsm_respin.toml -j 8 --record`` on a checkout moved to its commit.
Every router ended with no violation. The table compares them with the base
and with run 08.

================================  ===========  ===========  ===========  ===========  ===========
Figure                            Run 07       Run 08       Run 10       Run 11       Run 13
                                  (base)       (d3bd079)    (1e30d5e)    (eca1350)    (c23d447)
================================  ===========  ===========  ===========  ===========  ===========
Spare cells, nets touched         n/a          38, 72       42, 80       42, 82       42, 82
Router rounds, minutes            n/a          4, 41        5, 23        5, 21        5, 22
Setup WNS, func, SS               -130.9 ps    -260.4 ps    -184.2 ps    -159.2 ps    -159.6 ps
Setup TNS, failing endpoints      -24.8 ns,    -49.6 ns,    -30.1 ns,    -28.2 ns,    -28.2 ns,
                                  550          770          646          617          617
Hold, shift and capture, SS       -26.3 ps     -25.3 ps     met          met          met
Hold, shift and capture, FF       -23.0 ps     -23.3 ps     -16.2 ps     -16.2 ps     -16.8 ps
Slew misses at SS (worst)         230 pins     249 pins     235 pins     235 pins     235 pins
                                  (0.529 ns)   (0.615 ns)   (0.529 ns)   (0.529 ns)   (0.529 ns)
Sign-off verdict                  FAIL         FAIL         OPEN         OPEN         OPEN
================================  ===========  ===========  ===========  ===========  ===========

Run 07's FAIL was on the record item alone, and run 08's on stale pending
rows. Runs 10, 11 and 13 ended ``SIGNOFF OPEN rsm_respin (not signed off):
26 passed; open: slack, clocks, electrical``. Frozen (no change to
placement, base layers, ports, pins, pin order, outline or clock tree), the
goals (0 cells added, removed, resized or moved), equivalence (12,142 of
12,142 registers), routing, DRC, LVS, the patched bench, coverage, mutants,
gate simulation, IR (2.22%) and power passed in each.

Run 10 recovered the context paths: the flags' set paths now have 89 to
135 ps of slack, and the worst context enable lies within 38 ps of the
base's. Its worst path moved to line A's offer gate, at -184.2 ps. There the
ECO's spare loads, 14 to 17 um away, hung on ``_70714_``, the AO21x1 that
drives issuable A, whose delay rose from 24 to 63 ps. Run 11 put line B's
tie gates on the buffered copies, which brought the worst to -159.2 ps on
line B's queue gate, 30.7 ps behind the base's figure for the same endpoint.
What remains is the load of the spare winner copy on ``_70714_`` (15 ps) and
of the tie gate on its BUFx3 copy (12 to 16 ps). The base's worst endpoint,
from the egress read bank select, is unchanged.

Run 11 also showed that two flags' clear data, driven from a NAND2x2 over
some 200 um, read 0.468 and 0.424 ns of slew, and run 13 drives them with a
spare INVx4. That brought them only to 0.424 and 0.344 ns, because the wire's
own resistance sets most of the slew, so a spare repeater halfway is the next
fix. Three scan enable pins of the ager and context 61 read up to 0.3203 ns
against 0.32 in runs 10 to 13, where the base read them just under the limit,
after the router moved neighbouring wires.

The two buffers in front of the reset synchroniser give the reset pin's
first stage about 106 ps more delay. Its hold is met at SS in shift and capture,
and its setup under the func mode's 1.111 ns budget keeps 29.2 ps. The 69
to 70 registers that ``rst_core_n`` reaches through the test-mode bypass
still miss hold at FF by up to 16.8 ps, as in the base (71 endpoints there
with the first stage, at up to 23.0 ps).

Run 13 differs from run 11 only in the four clear data drivers, and its
figures are those of run 11 within 0.6 ps. It is revision 1.1 of release 1.0. Its own
scripts gave the base's figures where the tree decides them (skew 138.7 ps,
insertion 503.2 ps), and the layout check, scan flush through 16 chains, the
reset check, SLVT share (2.26%) and spare density (2.66%, 175 spare flops on
chains) pass.

4. Run 12: repair on the routed base
====================================

Run 12 ran ``make route-eco`` on run 07's database at eight threads, with
nothing else on the machine during its detailed routing. Its extraction read
the base as sign-off did (-130.9 ps, 550 endpoints), and the repair before
routing, by the script's estimates, reached:

.. code-block:: text

   [INFO FLW-0974] setup        slow setup worst     -3.2 ps  TNS      -12.4 ps      6 endpoints
   [INFO FLW-0974] hold         slow hold  worst     13.8 ps  TNS        0.0 ps      0 endpoints
   [INFO FLW-0974] hold         fast hold  worst     10.0 ps  TNS        0.0 ps      0 endpoints
   [INFO FLW-0975] hold         slew 0 pins, capacitance 0 pins over
   [INFO FLW-0979] 256 cells added, 1437 cells resized
   [INFO FLW-0980] 1417 nets changed and 256 nets created by the repair

The setup repair took 2,100 moves and about 45 minutes. A first run 12 was
stopped by hand as its router started, so that the respin's router of run 13
could run alone, and was started again afterwards with the same figures.

The second run's router diverged in its first round, as the resumed run on
run 05's database had. The count jumped in three steps, so a few regions
carry nearly all of it, and the router warned on markers of a handful of
nets (net19504, net19476, spare_5_3_low among them):

.. code-block:: text

   Completing 20% with 0 violations.
   Completing 30% with 1278062 violations.
   Completing 60% with 2052778 violations.
   Completing 80% with 2859911 violations.

The session then held 43.3 GB, with the repair's timing data and both
corners' parasitics still loaded, against the 35 GB of the respin's router.
The run was stopped at 90% of that round. It ran alone in one session, so
neither memory pressure nor a resumed database explains the divergence. The
repair resized 1,437 cells in place and legalised them, while the wires of
every unchanged net stayed, and the regions where resized or moved cells
meet those wires are the likely cause; this was not confirmed. The next
attempt writes the repaired database and its guides, destroys every signal
wire and routes in a session of its own from the guides, as the base's route
stage does, which converged from 33,278 violations in its first round.
