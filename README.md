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

The picture shows the final placement of run 22 as the flow draws it
(`make picture`): payload banks in facing pairs flush with the north and
south core edges, the three context macros in the centre band, standard
cells (grey) in the west, centre and east bands and along the spine, and the
pins (triangles) on the core's edges.

## Status

Neither revision is **signed off**. Main's base is run 22, the RTL of
`46fb1e5` laid out from synthesis with the flow of `50128c7`, and main's
respin is run 23, `eco/` of `d19bd3f` applied to run 22's routed database.
Release 1.0 is commit `c23d447` (runs 07 and 13). The table below gives the
figures of all four; runs 20 and 21, main's layouts before run 22, are in
`runs/20-main-base.rst` and `runs/21-main-respin.rst`.

`signoff` on run 22 ended `SIGNOFF FAIL rsm (not signed off): 22 passed;
failed: routing, drc, lvs, electrical; open: slack, clocks, record`. Hold
passes at every corner and mode (+7.3 ps at FF), no signal pin is over the
slew limit, and setup misses by 0.007 ps on one endpoint, the enable of an
always-open cell clone that `inb_tvalid` reaches through its input budget.
Clock-pin slew reads 63.4 ps at TT on 28 pins against 60. `electrical`
fails only because its pending row, which run 20's scan enable slew needed,
must now be removed. The layout regressed against run 20 in DRC (30,667
markers of rules that stock blocks do not break) and LVS (13 wire ends
missing from the GDS), because the repair step extracted its second routing
in the session that then placed the fill cells and the extractor rewrote
the wires; the step also ran without the flow's dont-use list and put 1,226
barred HB cells in, which the layout check of the final database reads as
cut scan enables and broken chains. Both faults are fixed in the script
(`9754782`, `f97a6ff`), and run 22 has not been made again with the fixes.
The routing group ended in an error, its tile check killed by the kernel
while the respin's router ran beside it. Lock, equivalence, IR drop, power,
crossings, the bench on RTL and netlists, coverage and mutants passed. The
project's scripts on run 22 pass for the placed layout check, scan flush,
the reset check, the SLVT share (4.00%) and the spare density (2.55%), and
fail for the layout check of the final database (the HB cells above), the
clock tree (105.2 ps of skew and 382.5 ps of insertion against 80 and 350)
and idle power (34.15% against 15%, worse than run 20's 31.50%).

`signoff` on run 23 ended `SIGNOFF FAIL rsm_respin (not signed off): 26
passed; failed: electrical; open: slack, clocks, record`, where `electrical`
fails only because its pending row of run 21 must now be removed. Its `frozen` check passed with
no change to placement, base layers, ports, pins, pin order, outline or
clock tree, and equivalence with the synthesised patched RTL passed
(12,965 of 12,965 registers), with 0 cells added, removed, resized or
moved. The respin's router took every net again in a session that
extracts nothing, and routing, DRC and LVS pass, which supports the cause of
run 22's DRC and LVS misses. Hold passes at every corner and mode and no
signal pin is over the slew limit, where run 21 missed hold by up to 11.4 ps
and slew on five pins. Setup misses by 11.8 ps on 7 endpoints (run 21:
17.4 ps on 23), on the merge's winner path from line A's offer register to
the merge register, whose select the tie rule's spare gates now load and
whose wires the respin routed again. Clock-pin slew reads 64.5 ps at TT on
28 pins. The respin's scripts read 104.5 ps of skew, 382.1 ps of insertion
and 34.14% idle power, pass for the scan flush, the reset check, the SLVT
share and the spare density, and fail the layout check of the final
database as the base does.

Since release 1.0 the RTL nests every entry, context, slot and skid clock
gate below its unit gate (commit `c7a20a7`), so that the clk_core root
reaches only twelve first-level cells and every register sits exactly two
gate cells deep, and the lines choose their bank writes from a west copy of
egress's read request. The flow builds the two-level tree (`flow/cts_pre.tcl`),
repairs timing after global route in every mode with margins of its own
(`flow/global_route_post.tcl`) and routes the result. It then repairs the
last paths on the routed database with extracted parasitics and routes the
block again before the fill cells (`flow/route_eco.tcl`, `9f40055` and
`50128c7`).

Four faults of the RTL, present since release 1.0, were then repaired, each
with its reason in its commit. The ring node took a third valid word in a
run as a new frame (`babca3d`). A line dropped `tready` inside the traffic
envelope of the specification, section 8.3, because its header queue was
judged before the pop and too short for the excess of a burst (`4c65933`) or
of a synchronisation (`46fb1e5`); it now holds eight headers and is judged
after the pop. After a disable and enable, a copy of a sent
message on the slower line started a new session and was sent a second
time; a disabled channel now keeps its `next_seq` as a floor for the timeout
(`babca3d`). A head that retired with an old age timed out the next head at
once; the head timeout now leaves picked contexts out (`babca3d`). A review
of these repairs found that late copies against the floor still held back
the other line and that a floor ignored a lowered TIMEOUT until the next
tick, and both were mended (`114f75a`, `doc/design_review.rst`, section 6).
Last, a header queue entry's clock gate is enabled by the allocate rather
than by the push, so that the merge's take no longer reaches the gate
enables, which held run 19's worst setup path (`218bdb8`). The extra benches
`tests/rsm_envelope_tb.sv` and `tests/rsm_repair_tb.sv` hold a run for each
fault, and every one of those runs fails on the RTL before its mend. The
locked testbench passes unchanged on the repaired RTL (line and egress
115.21 Gb/s, latency 12 cycles), with coverage of 100% of lines and 98.7% of
branches and mutants 26 of 30, one more proved equivalent, and 19 of 20
control (run 22's sign-off).

The constraints time `scan_en` in the capture mode against the test clock
with the scan port budget (`a6e4626`), the flow's hold repair after global
route reads both test modes with `scan_en` free, so that it sees every
register below a clock gate (`a6e4626`, `4f51945`), and the timing models of
`make views` keep the arcs of the registers below the always-open cells and
are checked against the final netlist's ports (`a6e4626`).

The respin's script finds the tie rule's gates in the base's netlist by their
structure, which each new synthesis of the merge changes (`15bd5de` for run
22's netlist). Its earlier versions, which run 22 no longer needs, stay in
`eco/former/`, outside the build and CI, each named by the commit at which
it runs: `eco_c23d447.tcl` made run 13 on run 07 (release 1.0),
`eco_bfce81d.tcl` and `eco_77d9c2f.tcl` were proved without routing on run
16 and on run 19's tree database, and `eco_f31d7f4.tcl` made run 21 on run
20. The last stops at its first check on run 22's netlist (`FLW-1006`).

Run 20 laid out the RTL of `218bdb8` and was judged by `signoff`, and run 21
is the respin on it; both missed hold at FF and signal slew on scan enable
pins after routing, which the repair on the routed database now closes.
Run 19 laid out the RTL of `babca3d` and reached its GDS, but was not signed
off (`runs/19-repaired-base.rst`). Run 16, the last layout before the
repairs, is recorded in `runs/16-two-level-base.rst`.

For release 1.0, the base (run 07, `runs/07-release.rst`) passes routing,
DRC, LVS, IR drop, structure, crossings, equivalence, the bench on RTL and
netlists, coverage, mutants and power, and misses setup (-130.9 ps), hold,
clock-pin slew, one port register's skew and the slew of one signal net, and
skew, insertion delay and idle power in the project's scripts. Its respin
(run 13, `runs/10-respin-timing.rst`) ended `SIGNOFF OPEN rsm_respin (not
signed off): 26 passed; open: slack, clocks, electrical`, with no cell added,
removed, resized or moved and equivalence with the patched RTL proved.
`runs/signoff.csv` holds the figures that `signoff run --record` wrote for
runs 07 and 13, and `make views` built release 1.0's hand-off views from
them (`doc/integration.rst`).

The table compares the targets of the specification with the measured
results. Figures of run 22 come from `signoff` and the project scripts on its
final database at `85fc481` (`runs/22-main-base.rst`), and figures of run 23
from the same on the respin (`runs/23-main-respin.rst`).

| Target | Limit | Revision 1.0 (run 07) | Revision 1.1 (run 13) | Main base (run 22) | Main respin (run 23) |
| Clock, clk_core | 1.111 ns at SS | setup WNS -130.9 ps, TNS -24.8 ns, 550 endpoints | setup WNS -159.6 ps, TNS -28.2 ns, 617 endpoints | setup WNS -0.007 ps, 1 endpoint | setup WNS -11.8 ps, 7 endpoints (21.7 ps in all) |
| Hold | 0 ps at SS and FF | -8.8 ps at FF in func (40 endpoints); -26.3 ps at SS in shift and capture on the reset pin's first stage | -8.8 ps at FF in func (39 endpoints); met at SS in shift and capture, -16.8 ps at FF there on 69 registers behind the test-mode reset bypass | met at every corner and mode: +7.3 ps at FF, +19.5 ps at TT, +29.5 ps at SS | met at every corner and mode: +12.1 ps at FF, +20.2 ps at TT, +27.5 ps at SS |
| Line rate, each ingress | 115 Gb/s | 115.21 Gb/s, no tready drop (bench `workload`) | 115.21 Gb/s with the patched bench, all runs pass | 115.21 Gb/s; bench on RTL and netlists passes | 115.21 Gb/s with the patched bench; bench on RTL and netlists passes |
| Egress rate | 115 Gb/s | 115.21 Gb/s (bench `backlog`) | 115.21 Gb/s | 115.21 Gb/s | 115.21 Gb/s |
| Latency, single-fragment message | at most 12 cycles | 12 cycles (bench `latency`) | 12 cycles | 12 cycles | 12 cycles |
| Cells | about 50,000 | 58,550 at synthesis, 73,306 placed with spares, tree and hold buffers | unchanged | 61,815 at synthesis, 80,073 in the final layout, 12,225 um2 of cells | unchanged |
| Starting utilisation | 53% | 53.10% with macros, outline set by coordinates | unchanged | 53.89% of the frozen outline (53.46% before the deeper header queues), open | unchanged |
| Outline | 1.6:1, at most 61,600 um2 | die 312.72 x 196.78 um (1.589, 61,537 um2) | unchanged | unchanged | unchanged |
| Pin sides | ingress west, egress east, ring north | all 693 signal pins on their sides | unchanged | unchanged, layout checks pass | unchanged |
| Port budgets | 440 ps in, 550 ps out, ring 45% | in the SDC from the mean arrival; 1 of 690 port registers 62.5 ps from the mean against 55.6 ps | as the base (tree frozen) | in the SDC from the mean arrival; func port registers within 49.6 ps of the mean at SS (at most 55.6) | as the base (tree frozen) |
| SLVT share | at most 28% | 2.26% of cells | 2.26% | 4.00% of cells | 4.00% of cells |
| Signal routing | up to M7 | M2 to M7, no global overflow at a fifth reserve, no router violation, DRC and LVS clean | 42 spare cells reconnected, 82 nets rerouted to no violation, DRC and LVS clean | M2 to M7, no global overflow, no router violation; DRC fails with 30,667 markers and LVS with 13 wire ends missing from the GDS, both from the repair step's extraction | 52 spare cells reconnected, every net routed again to no violation; routing passes, LVS passes, DRC passes (128 of 640 windows) |
| Skew, insertion delay | 80 ps, 350 ps at SS | 138.8 ps, 503.2 ps (`scripts/clock_tree.tcl`) | 138.7 ps, 503.2 ps (tree unchanged) | 105.2 ps, 382.5 ps; every register two gates deep | 104.5 ps, 382.1 ps (tree cells unchanged, wires routed again) |
| Clock-pin slew | 60 ps at TT | 184.4 ps (377 of 12,238 pins) | as the base (tree frozen) | 63.4 ps (28 of 13,045 pins) | 64.5 ps (28 of 13,045 pins) |
| Signal slew | 320 ps | 529 ps on one net of 106 loads (230 pins at SS) | 529 ps on the base's net (235 pins at SS), among them two flag clear data inputs at 424 and 344 ps and three scan enable pins at 320.3 ps | met, no pin over 320 ps at any corner | met, no pin over 320 ps at any corner |
| Idle standard-cell power | at most 15% of full load | 31.62% (4.788 of 15.145 mW at TT) | 31.61% (4.788 of 15.147 mW) | 34.15% (6.563 of 19.217 mW at TT) | 34.14% (6.560 of 19.216 mW) |
| Static IR drop | 3% per rail | 2.22% (15.5 mV on VSS), bumps modelled as 16 um pads | 2.22% | 2.18% (15.2 mV) | 2.18% (15.2 mV) |
| Spare cells | 2% of cell area, a flop and four gates per 25 um square | 2.66%, all 75 logic squares covered | 2.66%; 42 spares used (1 flop and 14 gates for the tie rule, 4 flops and 21 gates for the flags, 2 buffers for the reset pin's hold) | 2.55%, all 74 logic squares covered | 2.55%; 52 spares used for the tie rule, the flags, the reset pin's hold and repeaters on long new wires |
| Scan | 16 chains, no mixed domains | 16 chains flushed on the final netlist | 16 chains flushed, the used spare flops still on their chains | 16 chains flushed on the final netlist; the layout check of the final database counts every scan enable as cut and the chains as broken, because of 1,226 barred HB hold cells | 16 chains flushed, the used spare flops still on their chains; the layout check of the final database fails as the base's |
| Reset to known outputs | no unknown control output | passes on the final netlist | passes | passes on the final netlist | passes |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | 100% lines, 98.7% branches | 100% lines, 98.7% branches | 100% lines, 98.7% branches |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 control | 27 of 30, 18 of 20 control | 26 of 30 (one more proved equivalent), 19 of 20 control | 27 of 30 (one more proved equivalent), 17 of 20 control; the respin's configuration runs no extra bench |
| Equivalence, metal-only change | proved against the patched RTL, placement unchanged | n/a | 12,142 of 12,142 registers proved against the patched RTL; frozen placement, ports, pins, outline and tree unchanged, 0 cells added, removed, resized or moved | n/a (base proved against its own RTL) | 12,965 of 12,965 registers proved against the patched RTL; frozen placement, ports, pins, outline and tree cells unchanged, 0 cells added, removed, resized or moved |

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
only in `eco/rtl.patch`. Commits `4c65933` and `babca3d` repair four faults
found after release 1.0 (ring framing, the line's header queue, the floor
after a disable and the head timeout), each with its reason and its failing
test in the commit, and `114f75a` mends two faults that a review of those
repairs found. Commit `218bdb8` enables each header queue entry's clock gate
from the allocate, for run 19's worst setup path, with no change of function.
Commit `46fb1e5` deepens each line's header queue from five to eight entries,
because a synchronisation leaves up to three headers of excess on its line
besides a burst's four, with its reason and its failing tests in the commit.
`eco/rtl.patch` applies to the repaired RTL unchanged but for hunk line
numbers.

## Open items

`tb/pending` lists every open item of both revisions with its figure, from
run 22 for the base and run 23 for the respin.

- Run 22's layout fails DRC (30,667 markers of rules that stock blocks do
  not break, most of them V1 enclosure by M2) and LVS (13 wire ends on M2
  missing from the GDS), where run 20 passed both. The repair on the routed
  database extracted its second routing before the fill cells were placed
  in the same session, and the extractor rewrote the wires. The same step
  ran without the flow's dont-use list, so 1,226 of its hold cells are HB
  cells that the flow bars, 670 of them on scan inputs, and the layout check
  of the final database counts every scan enable as cut and every chain as
  broken (the scan flush on the netlist passes). Commits `9754782` and
  `f97a6ff` fix both in `flow/route_eco.tcl`; the base and its respin have
  not been made again with them, which takes about four hours with both
  sign-offs.
- The routing group of run 22's sign-off ended in an error: its tile check
  was killed by the kernel while the respin's router held 30 GB beside it.
  It has not run again on run 22.
- Setup misses by 0.007 ps on one endpoint, the enable of an always-open
  cell clone of line B that `inb_tvalid` reaches through its 440 ps input
  budget. Hold and signal slew are met at every corner and mode.
- Clock-pin slew reads 63.4 ps at TT on 28 of 13,045 register clock pins
  against 60, below ICGx1 clones of entry gates that drive up to 10
  registers or registers spread over up to 20 um.
- The tree misses 80 ps of skew (105.2 ps) and 350 ps of insertion
  (382.5 ps) in `scripts/clock_tree.tcl`, and its trunk and unit level miss
  their 150 and 100 ps budgets. On this floorplan the trunk from the
  south-edge clock pin along the spine takes over 150 ps at any cell size,
  and three attempts missed it by 49 to 55 ps at the tree step
  (`runs/16-two-level-base.rst`, section 5).
- Idle power is 34.15% against 15%, worse than run 20's 31.50%. In the
  idle run every unit gate is shut but the two lines', which `ready_q` holds
  open, as the specification, section 9.3, intends, and the clock tree
  below the unit gates takes 3.314 mW (run 20: 2.585 mW). The tree step
  built 2,124 entry gate clones, 129 unit gate clones and 540 branch buffers
  for 12,997 clock pins, against 1,862, 102 and 448 for 12,621 in run 20,
  after the deeper header queues added 6 entry gates and 376 registers to
  the lines, whose gates stay open in idle. The trunk and the always-open
  group take 1.552 mW against their 0.75 mW budget.
- The starting utilisation reads 53.89% of the frozen outline against 53%
  within 0.5, because the eight-entry header queues add 256 um2 of
  synthesised cells and the specification's die area of at most 61,600 um2
  leaves no room to grow the outline.
- Several synchronisations between pauses of a line's traffic add their
  excess beyond what the header queue holds, so after a core reset with four
  channels, or with four channels enabled together, a filled burst of 4
  stalls the leading line for 1 or 2 cycles inside the traffic envelope.
  `make envelope-open` runs the two runs that show it (`reset_sessions`,
  16 of 16 events fail, and `restart_sessions`, 21 of 24), which stay out of
  the sign-off. A deeper queue has no room in the 16-beat line buffer, and
  a synchronisation that costs its line no cycle needs a change of the
  merge.
- The router cannot take only the changed nets on a routed database: with
  the wires in place it stopped with no access point on an untouched pin
  (`DRT-1231`, run 21) or read 1.47 million violations in its first round
  (run 20, with only the changed nets' guides). The repair step and the
  respin therefore route every net again, and a second routing moved hold
  at FF by up to 10.5 ps in run 22.
- The respin misses setup by 11.8 ps on 7 endpoints of the merge's winner
  path (from `u_ingress_a.hdr[0]` to `u_merge.issue[45]`), which the tie
  rule's spare gates load and which its routing of every net changed; no
  endpoint of the base reads below -0.007 ps. Its clock-pin slew reads 64.5 ps on 28 pins.
  It carries the base's HB cells and idle power.
- The respin's sign-off configuration runs the patched locked bench alone,
  without the extra benches, so control mutants that the base's repair bench
  catches can survive there.
- The capture mode times `scan_en` to the clk_core registers and clock gates
  with its port budget, but to the 54 clk_ring flops of chain 15 only under
  the ring handshake's 10 ns bound, with no hold check. The flow reads
  `func.sdc` again after the test modes, and OpenSTA cannot replace an input
  delay that has a reference pin, so a second delay against clk_ring was not
  kept.
- The locked testbench applies its shortest resets for 40.1 ns, while the
  specification's minimum reset length is 48.9 ns, so its reset runs test
  shorter pulses than the stated minimum but never the minimum itself. The
  extra bench applies each reset at the specification's length.
- Five mutants of the two draws survive; none changes a port in a
  simulation without delays. Four are the egress unit gate's enable held at
  1 in two places, the clock of one line buffer slot gate inverted, and the
  ring node's sample of the core reset inverted for its write data. The
  fifth inverts the equality test of the merge's `other_earlier` for line
  B; the run `first_pair` drives the case that it would break and passes on
  it too, because two first-header decisions of one channel are stored
  together only when nothing was issued in the deciding cycle, so line A,
  with the smaller number, always wins the next cycle in revision 1.0. The
  test that catches the pipeline term of a disable hits its one-cycle window
  by sweeping the CONTROL write a cycle at a time, so a change of one cycle
  in the ring's latency to the core could let one channel's sweep miss it.
- Under the floor rule the locked bench's errors run restarts channel 0 at
  sequence 77777 about 110 cycles after the floor has expired, and the floor
  expires only 9 cycles before the enable write. The run passes, but with
  the floor still held the restart would be dropped as late about half the
  time, since that run's sequence before the restart is random in gate
  simulation.
- `record` fails in both sign-offs because `runs/signoff.csv` holds release
  1.0's figures, which only the release run (`make signoff
  SIGNOFF_FLAGS=--record` from a clean checkout) replaces. That run has not
  been made on main. `make views` has not been run on runs 22 and 23; the
  views of release 1.0 come from runs 07 and 13.

## Using the repository

The project needs the `signoff` command (the sign-off tool of this project),
OpenROAD, Yosys with its slang front end, OpenROAD-flow-scripts under
`$FLOW_HOME`, Verilator, and the ASAP7 platform of the flow. `make picture`
also needs ImageMagick. The route step
preloads jemalloc (Debian's `libjemalloc2`). `make model` also needs rumur
and a C compiler.

| Command | What it does |
|---|---|
| `make test` | the test command: lock, design, bench, coverage and mutants by `signoff` |
| `make model` | the Murphi models of the message protocol and the completion pipeline |
| `make scheduler` | the cycle model of the bank write scheduler on the review patterns |
| `make envelope-open` | the two envelope runs that the design still fails, outside the sign-off; fails while they fail |
| `make place` | synthesis, floorplan and placement with ORFS under `build/flow`, at eight threads |
| `make early` | `signoff --early` on the placed database |
| `make check-layout` | floorplan, pin, macro, supply, scan chain and layer targets on the placed database |
| `make ci` | what CI runs: test, place, early, check-layout |
| `make finish` | the layout through clock tree, routing, fill and GDS |
| `make signoff` | rebuilds the base layout to GDS and the respin from it, runs `signoff` and every project check below on both, and fails if any fails |
| `make eco` | the respin: patches a copy of the RTL and testbench from `eco/`, synthesises it, and applies `eco/eco.tcl` to the base's routed database before its fill cells |
| `make views` | the hand-off views of both revisions under `build/views` (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode, reports, spare-cell maps) |
| `make scan-flush`, `reset-xcheck` | scan shift through every chain, and the four-state reset check, on the final netlist |
| `make clock-tree`, `vt-share`, `spare-density`, `idle-power` | skew and insertion, SLVT share, spare density and the spare-cell map, idle against full-load power |
| `make power-sources` | writes `signoff/power_sources.toml`, the bump feed points of the drop analysis |
| `make picture` | the README's picture, from the flow's drawing of the final placement |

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and bump feed points |
| `tests/` | the extra bench of idle, gating and reset cases |
| `tests/cases/` | generators of damaged inputs that show each project check failing |
| `doc/` | specification, interface, design review and models |
| `eco/` | the respin's RTL and testbench patches, make targets and ECO script, and in `eco/former/` the script's versions for earlier bases |
| `runs/` | table and records of the runs |
