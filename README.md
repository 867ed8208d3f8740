# rsm: A/B-line message reassembler

`rsm` takes the A and B copies of one market-data feed from two packet parsers
as 128-bit AXI4-Stream, keeps the first copy of every message fragment,
rebuilds each message in a 64 KiB payload store of sixteen single-port banks,
and sends complete messages in sequence order per channel on one 128-bit
egress stream, with gap records for messages lost on both lines. A register
ring on its own 100 MHz clock holds the channel enables, the timeout and the
counters. The block is implemented flat in ASAP7 at 900 MHz (SS, 0.63 V,
100 C), with 64 in-flight contexts and 19 SRAM macros. Revision 1.0 is the
base design. Revision 1.1, the respin, gives a same-cycle tie to the line that
won last and adds four sticky timeout flags, as a metal-only change on the
base's routed database.

![Routed rsm: banks in facing pairs along the north and south edges, logic in the west, centre and east bands and along the spine](runs/pictures/routed.png)

The picture shows the routed database of run 07: payload banks (hatched) in
facing pairs flush with the north and south core edges, the three context
macros in the centre band, standard cells (blue) and the signal pins (red).

## Status

Neither revision is **signed off**. Release 1.0 is commit `c23d447`, and the
table below gives its figures. Main has moved on since then towards release
2.0, and no layout of main's RTL has been routed or signed off yet.

Since release 1.0 the RTL nests every entry, context, slot and skid clock gate
below its unit gate (commit `c7a20a7`), so that the clk_core root reaches
only twelve first-level cells and every register sits exactly two gate cells
deep (12,016 of 12,016 in synthesis), and the lines choose their bank writes
from a west copy of egress's read request. The released testbench is now
locked and passes unchanged on this RTL (line and egress 115.21 Gb/s, latency
12 cycles), as do the eight runs of the extra bench `tests/rsm_gating_tb.sv`
(idle, gating and reset cases), coverage (100% lines, 98.7% branches) and
mutants (27 of 30, 18 of 20 control), by `make test` at `c7a20a7`. The
respin's RTL patch was made again for it and passes the respin's bench.
The flow builds the new two-level tree (`flow/cts_pre.tcl`) and repairs
timing after global route in every mode (`flow/global_route_post.tcl`). Run
14 took the new RTL through placement (-0.3 ps of setup with ideal clocks,
every unit gate enable at +225 ps or more) and the tree step, whose level
budgets are not met yet: the trunk to the unit gates takes up to 205 ps
against 150 by the flow's estimate, skew reads 195 ps and insertion 489 ps by
`scripts/clock_tree.tcl` with the platform's clock wire estimate, and hold
repair after the tree adds 6,700 buffers. Run 15 showed the repair after
global route on run 07's tree taking setup from -150.4 to -2.1 ps and hold
to +15 ps in func, shift and capture; routed once with no violation, it read
-51.1 ps of setup in the flow's final report, against run 07's -130.9 ps
signed off, and its router peaked at 30.9 GB. Both records are in
`runs/14-two-level-gates.rst`. These figures come from the flow's own
estimates at placement, the tree, global route and its final report, not
from sign-off.

The rest of this section describes release 1.0. Its base
is run 07, built by the release run (`make signoff SIGNOFF_FLAGS=--record`
from a clean checkout, `runs/07-release.rst`), and its respin is run 13,
made by `make eco` on run 07's database at `c23d447` and signed off with
`--record` (`runs/10-respin-timing.rst`).

For the base (run 07), routing, DRC, LVS, IR drop, structure, crossings,
equivalence, the bench on RTL and netlists, coverage, mutants and power pass.
Setup (-130.9 ps), hold, clock-pin slew, one port register's skew and the slew
of one signal net miss, and so do skew, insertion delay and idle power in the
project's own scripts. This was the third of three full passes at closure
(runs 04, 05 and 07), so each miss stands in `tb/pending` with its best
figure and cause.

For the respin (run 13), `make eco` reconnected 42 spare cells and rerouted 82
nets on run 07's database, and sign-off ended with the base's open items,
`SIGNOFF OPEN rsm_respin (not signed off): 26 passed; open: slack, clocks,
electrical`. Its `frozen` check passed with no change to placement, base
layers, ports, pins, pin order, outline or clock tree, and the goals with 0
cells added, removed, resized or moved. Equivalence with the synthesised
patched RTL (12,142 of 12,142 registers), routing, DRC, LVS, the patched
bench, coverage, mutants, gate simulation, IR and power pass. Setup misses by
159.6 ps, 28.7 ps more than the base, because the tie rule's spare gates load
the merge's latest net. Two spare buffers repair the base's hold miss on the
reset pin's first stage in the test modes. Hold at FF, clock-pin slew, port
skew and the slew of the base's net miss as in the base, and two of the
flags' clear data wires read 0.424 and 0.344 ns of slew.

The release run's respin half was made four times on run 07's database. Run
08 came from the release run itself at `d3bd079`, and runs 10, 11 and 13
from later versions of `eco/eco.tcl` that recovered its timing. Between
`a6c395d` and `c23d447` the base's flow changed only in a comment of
`flow/config.mk`, in the new `make route-eco` target, which `make signoff`
does not call, in the `finish` target of `flow/flow.mk`, which now keeps a
GDS that is newer than the final database, and in the message of
`scripts/check_layout.tcl`, so run 07 stands for the base of `c23d447`. Run 07's GDS had been streamed again by the project's
checks after its sign-off, which changed only its date records.

`runs/signoff.csv` holds the figures that `signoff run --record` wrote for
run 07 and run 13. `make views` built the hand-off views of both revisions
from runs 07 and 13 (`doc/integration.rst`).

Figures of revision 1.0 come from run 07 (commit `a6c395d`, whose RTL and flow
the release commit keeps) and figures of revision 1.1 from run 13 (eco/ of
commit `c23d447` on run 07's database).

The table compares the targets of the specification with the measured results.

| Target | Limit | Revision 1.0 (run 07) | Revision 1.1 (run 13) |
|---|---|---|---|
| Clock, clk_core | 1.111 ns at SS | setup WNS -130.9 ps, TNS -24.8 ns, 550 endpoints | setup WNS -159.6 ps, TNS -28.2 ns, 617 endpoints |
| Hold | 0 ps at SS and FF | -8.8 ps at FF in func (40 endpoints); -26.3 ps at SS in shift and capture on the reset pin's first stage | -8.8 ps at FF in func (39 endpoints); met at SS in shift and capture, -16.8 ps at FF there on 69 registers behind the test-mode reset bypass (base: -23.0 ps, 71) |
| Line rate, each ingress | 115 Gb/s | 115.21 Gb/s, no tready drop (bench `workload`) | 115.21 Gb/s with the patched bench, all runs pass |
| Egress rate | 115 Gb/s | 115.21 Gb/s (bench `backlog`) | 115.21 Gb/s |
| Latency, single-fragment message | at most 12 cycles | 12 cycles (bench `latency`) | 12 cycles |
| Cells | about 50,000 | 58,550 at synthesis, 73,306 placed with spares, tree and hold buffers | unchanged |
| Starting utilisation | 53% | 53.10% with macros, outline set by coordinates | unchanged |
| Outline | 1.6:1, at most 61,600 um2 | die 312.72 x 196.78 um (1.589, 61,537 um2) | unchanged |
| Pin sides | ingress west, egress east, ring north | all 693 signal pins on their sides | unchanged |
| Port budgets | 440 ps in, 550 ps out, ring 45% | in the SDC from the mean arrival; 1 of 690 port registers 62.5 ps from the mean against 55.6 ps | as the base (tree frozen) |
| SLVT share | at most 28% | 2.26% of cells | 2.26% |
| Signal routing | up to M7 | M2 to M7, no global overflow at a fifth reserve, no router violation, DRC and LVS clean | 42 spare cells reconnected, 82 nets rerouted to no violation, DRC and LVS clean |
| Skew, insertion delay | 80 ps, 350 ps at SS | 138.8 ps, 503.2 ps (`scripts/clock_tree.tcl`) | 138.7 ps, 503.2 ps (tree unchanged) |
| Clock-pin slew | 60 ps at TT | 184.4 ps (377 of 12,238 pins) | as the base (tree frozen) |
| Signal slew | 320 ps | 529 ps on one net of 106 loads (230 pins at SS) | 529 ps on the base's net (235 pins at SS), among them two flag clear data inputs at 424 and 344 ps and three scan enable pins at 320.3 ps |
| Idle standard-cell power | at most 15% of full load | 31.62% (4.788 of 15.145 mW at TT) | 31.61% (4.788 of 15.147 mW) |
| Static IR drop | 3% per rail | 2.22% (15.5 mV on VSS), bumps modelled as 16 um pads | 2.22% |
| Spare cells | 2% of cell area, a flop and four gates per 25 um square | 2.66%, all 75 logic squares covered | 2.66%; 42 spares used (1 flop and 14 gates for the tie rule, 4 flops and 21 gates for the flags, 2 buffers for the reset pin's hold) |
| Scan | 16 chains, no mixed domains | 16 chains flushed on the final netlist | 16 chains flushed, the used spare flops still on their chains |
| Reset to known outputs | no unknown control output | passes on the final netlist | passes |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | 100% lines, 98.7% branches |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 control | 27 of 30, 18 of 20 control |
| Equivalence, metal-only change | proved against the patched RTL, placement unchanged | n/a | 12,142 of 12,142 registers proved against the patched RTL; frozen placement, ports, pins, outline and tree unchanged, 0 cells added, removed, resized or moved |

## RTL freeze

The RTL was frozen at commit `965f281`. One change followed, with its reason
in its commit: commit `6de51fc` reduces the read data inside each bank group,
because flat synthesis paired west and east banks in the read OR trees and
sent about 700 read wires over the east bank rows (run 04's overflow). The
function is unchanged. After release 1.0, commit `c7a20a7` nests the clock
gates in two levels and adds the west copy of the read request, for the tree
and idle targets and the worst path of release 1.0. It changes no function,
port, memory, rate or latency, and it was reviewed as an architecture change
(`doc/design_review.rst`, sections 4 and 5). The respin's RTL changes live
only in `eco/rtl.patch`.

## Open items

The main misses of run 07 and their causes (records in `runs/07-release.rst`):

- Setup misses by 131 ps, worst from the egress read bank select to line A's
  fragment state, then on the write data to the far banks and on the context
  state's gate enables. Main's flow now repairs timing after global route in
  every mode and routes the result once: on run 07's tree (run 15) that
  routed with no violation and read -51.1 ps in the flow's final report,
  not yet signed off. The repair on the routed database has never finished on this design (its
  router diverged in runs 09 and 12 and again on run 15's result), so it was
  removed from the flow, and the last paths must close before routing. After
  routing, run 15 lost up to 62 ps against the global-route estimate, so the
  repair's 10 ps margin is too small for this block.
- Hold misses by 9 ps at FF in func on 40 egress counter bits, and in the
  test modes by 26 ps at SS on the reset pin's first stage and by 23 ps at FF
  on 71 registers that the pin reaches through the test-mode bypass, which
  the flow's hold repair does not see under the func constraints. The
  respin's two spare buffers repair the first stage only.
- The tree meets neither 80 ps of skew nor 350 ps of insertion delay, and the
  leaf nets of the line buffer entries' clones spread up to 72 by 62 um,
  which sets the clock-pin slew at 184 ps.
- Idle power is 31.6% against 15%. With the balance delays after the gates,
  the trunk that reaches some 580 gate clock pins is what remains. Main's
  RTL now nests the entry gates under their unit gates, and its tree is the
  next work: the trunk's nets must be routed on M5 and M6, as the flow's
  estimate assumes, the two upper levels brought within their budgets, and
  the entry gate clones' enables given the time that their early clock takes
  (`runs/14-two-level-gates.rst`, section 6).
- The locked testbench applies its shortest resets for 40.1 ns, while the
  specification's minimum reset length is 48.9 ns, so its reset runs test
  shorter pulses than the stated minimum but never the minimum itself. The
  extra bench applies each reset at the specification's length.
- One net from placement repair drives 106 inputs at 0.53 ns of slew.
- One spare flop on a scan port path lies 62.5 ps from the mean arrival.
- Five mutants of the two draws survive; none changes a port in a simulation
  without delays (the egress unit gate's enable held at 1 in two places, the
  clock of one line buffer slot gate inverted, the ring node's sample of the
  core reset inverted for its write data, and one pick decode held at 0).
- The respin's setup misses by 28.7 ps more than the base's, on line B's
  queue gate, because the tie rule's spare gates, 14 to 17 um away, load the
  AO21x1 that drives issuable A and its buffered copy. Two of the flags'
  clear data wires, some 200 um from the register block to the flags beside
  the ager, read 0.424 and 0.344 ns of slew at SS from a spare INVx4; a spare
  repeater halfway is the next fix. The respin's records are in
  `runs/10-respin-timing.rst`.

## Using the repository

The project needs the `signoff` command (the sign-off tool of this project),
OpenROAD, Yosys with its slang front end, OpenROAD-flow-scripts under
`$FLOW_HOME`, Verilator, and the ASAP7 platform of the flow. The route step
preloads jemalloc (Debian's `libjemalloc2`). `make model` also needs rumur
and a C compiler.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants by `signoff` |
| `make model` | the Murphi models of the message protocol and the completion pipeline |
| `make scheduler` | the cycle model of the bank write scheduler on the review patterns |
| `make place` | synthesis, floorplan and placement with ORFS under `build/flow`, at eight threads |
| `make early` | `signoff --early` on the placed database |
| `make check-layout` | floorplan, pin, macro, supply, scan chain and layer targets on the placed database |
| `make ci` | what CI runs: test, place, early, check-layout |
| `make finish` | the layout through clock tree, routing, fill and GDS |
| `make signoff` | rebuilds the base layout to GDS and the respin from it, runs `signoff` and every project check below on both, and fails if any fails |
| `make eco` | the respin: patches a copy of the RTL and testbench from `eco/`, synthesises it, and applies `eco/eco.tcl` to the base's final database |
| `make views` | the hand-off views of both revisions under `build/views` (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, reports, spare-cell maps) |
| `make scan-flush`, `reset-xcheck` | scan shift through every chain, and the four-state reset check, on the final netlist |
| `make clock-tree`, `vt-share`, `spare-density`, `idle-power` | skew and insertion, SLVT share, spare density and the spare-cell map, idle against full-load power |
| `make power-sources` | writes `signoff/power_sources.toml`, the bump feed points of the drop analysis |

`build/` holds every generated file and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the two SRAM macros |
| `tb/` | locked testbench, reference model and the open items |
| `model/` | Murphi models and the bank scheduler model |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS configuration and hooks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and bump feed points |
| `tests/` | the extra bench of idle, gating and reset cases |
| `tests/cases/` | generators of damaged inputs that show each project check failing |
| `doc/` | specification, interface, design review and models |
| `eco/` | the respin's RTL and testbench patches, make targets and ECO script |
| `runs/` | table and records of the runs |
