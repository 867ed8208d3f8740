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

The picture shows the final placement of run 20 as the flow draws it
(`make picture`): payload banks in facing pairs flush with the north and
south core edges, the three context macros in the centre band, standard
cells (grey) in the west, centre and east bands and along the spine, and the
pins (triangles) on the core's edges.

## Status

Neither revision is **signed off**. Main's base is run 20, the RTL of
`218bdb8` laid out from synthesis with the flow of `4f51945`, and main's
respin is run 21, `eco/` of `f31d7f4` applied to run 20's routed database.
Release 1.0 is commit `c23d447` (runs 07 and 13). The table below gives the
figures of all four.

`signoff` on run 20 ended `SIGNOFF FAIL rsm (not signed off): 24 passed;
failed: record; open: slack, clocks, electrical`. Setup misses by 5.5 ps on
one endpoint, hold by up to 8.1 ps at FF on 15, clock-pin slew reads 66.0 ps
at TT on 69 pins against 60, and seven scan enable pins of context mark gate
clones read up to 0.3365 ns of slew against 0.32. `record` fails because
`runs/signoff.csv` still holds release 1.0's figures, which only a release
run with `--record` replaces. Every other group passed, among them routing,
DRC, LVS, IR drop, equivalence, clock-domain crossings, the bench on RTL and
netlists, coverage and mutants. The project's scripts pass on run 20 for
the layout checks, scan flush, the reset check, the SLVT share and the spare
density, and fail for the clock tree (120.7 ps of skew and 388.2 ps of
insertion against 80 and 350) and idle power (31.50% against 15%).

`signoff` on run 21 ended `SIGNOFF FAIL rsm_respin (not signed off): 26
passed; failed: record; open: slack, clocks, electrical`. Its `frozen` check
passed with no change to placement, base layers, ports, pins, pin order,
outline or clock tree, the goals with 0 cells added, removed, resized or
moved, and equivalence with the synthesised patched RTL with 12,592 of
12,592 registers. The router stopped when it rerouted only the touched nets
on the base's wires (`DRT-1231`, `runs/21-main-respin.rst`), so the respin
now routes every net
again from global routing, which changed 43,425 nets. Setup misses by
17.4 ps on 23 mark gate enables, hold by up to 11.4 ps at FF on 66 endpoints,
clock-pin slew reads 67.3 ps on 85 pins, and five scan enable pins read up to
0.3271 ns. The respin's scripts read 123.6 ps of skew, 391.0 ps of insertion
and 31.50% idle power, and its layout checks, scan flush, reset check, SLVT
share and spare density pass. Both sign-offs' `record` misses now stand in
`tb/pending` with the rest.

Since release 1.0 the RTL nests every entry, context, slot and skid clock
gate below its unit gate (commit `c7a20a7`), so that the clk_core root
reaches only twelve first-level cells and every register sits exactly two
gate cells deep, and the lines choose their bank writes from a west copy of
egress's read request. The flow builds the two-level tree (`flow/cts_pre.tcl`)
and repairs timing after global route in every mode with margins of its own
(`flow/global_route_post.tcl`), and routes the result once.

Four faults of the RTL, present since release 1.0, were then repaired, each
with its reason in its commit. The ring node took a third valid word in a
run as a new frame (`babca3d`). A line dropped `tready` inside the traffic
envelope of the specification, section 8.3, because its header queue was
judged before the pop and held two headers; it now holds five and is judged
after the pop (`4c65933`). After a disable and enable, a copy of a sent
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
branches and mutants 27 of 30 and 19 of 20 control (run 20's sign-off).

The constraints time `scan_en` in the capture mode against the test clock
with the scan port budget (`a6e4626`), the flow's hold repair after global
route reads both test modes with `scan_en` free, so that it sees every
register below a clock gate (`a6e4626`, `4f51945`), and the timing models of
`make views` keep the arcs of the registers below the always-open cells and
are checked against the final netlist's ports (`a6e4626`).

The respin's script finds the tie rule's gates in the base's netlist by their
structure, which each new synthesis of the merge changes. Its earlier
versions, which run 20 no longer needs, stay in `eco/former/`, outside the
build and CI, each named by the commit at which it runs: `eco_c23d447.tcl`
made run 13 on run 07 (release 1.0), and `eco_bfce81d.tcl` and
`eco_77d9c2f.tcl` were proved without routing on run 16 and on run 19's tree
database. The last stops at its first check on run 20 (`FLW-1011`).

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
results. Figures of run 20 come from `signoff` and the project scripts on its
final database at `218bdb8` (`runs/20-main-base.rst`), and figures of run 21
from the same on the respin (`runs/21-main-respin.rst`).

| Target | Limit | Revision 1.0 (run 07) | Revision 1.1 (run 13) | Main base (run 20) | Main respin (run 21) |
|---|---|---|---|---|---|
| Clock, clk_core | 1.111 ns at SS | setup WNS -130.9 ps, TNS -24.8 ns, 550 endpoints | setup WNS -159.6 ps, TNS -28.2 ns, 617 endpoints | setup WNS -5.5 ps, TNS -0.006 ns, 1 endpoint | setup WNS -17.4 ps, TNS -0.131 ns, 23 endpoints |
| Hold | 0 ps at SS and FF | -8.8 ps at FF in func (40 endpoints); -26.3 ps at SS in shift and capture on the reset pin's first stage | -8.8 ps at FF in func (39 endpoints); met at SS in shift and capture, -16.8 ps at FF there on 69 registers behind the test-mode reset bypass | -8.1 ps at FF in func and capture (15 endpoints), -7.7 ps at FF in shift (13); -1.4 ps at SS (1) | -11.4 ps at FF in func and capture (66 endpoints) and in shift (59); -3.6 ps at SS (1) |
| Line rate, each ingress | 115 Gb/s | 115.21 Gb/s, no tready drop (bench `workload`) | 115.21 Gb/s with the patched bench, all runs pass | 115.21 Gb/s; bench on RTL and netlist passes | 115.21 Gb/s with the patched bench; bench on RTL and netlist passes |
| Egress rate | 115 Gb/s | 115.21 Gb/s (bench `backlog`) | 115.21 Gb/s | 115.21 Gb/s | 115.21 Gb/s |
| Latency, single-fragment message | at most 12 cycles | 12 cycles (bench `latency`) | 12 cycles | 12 cycles | 12 cycles |
| Cells | about 50,000 | 58,550 at synthesis, 73,306 placed with spares, tree and hold buffers | unchanged | 58,459 at synthesis, 73,986 in the final layout, 11,459 um2 of cells | unchanged |
| Starting utilisation | 53% | 53.10% with macros, outline set by coordinates | unchanged | unchanged outline | unchanged |
| Outline | 1.6:1, at most 61,600 um2 | die 312.72 x 196.78 um (1.589, 61,537 um2) | unchanged | unchanged | unchanged |
| Pin sides | ingress west, egress east, ring north | all 693 signal pins on their sides | unchanged | unchanged, layout checks pass | unchanged |
| Port budgets | 440 ps in, 550 ps out, ring 45% | in the SDC from the mean arrival; 1 of 690 port registers 62.5 ps from the mean against 55.6 ps | as the base (tree frozen) | in the SDC from the mean arrival; every port register within 55.6 ps of the mean | as the base (tree frozen) |
| SLVT share | at most 28% | 2.26% of cells | 2.26% | 2.87% of cells | 2.87% of cells |
| Signal routing | up to M7 | M2 to M7, no global overflow at a fifth reserve, no router violation, DRC and LVS clean | 42 spare cells reconnected, 82 nets rerouted to no violation, DRC and LVS clean | M2 to M7, no global overflow (22.15% of tracks), no router violation, DRC (128 of 640 windows) and LVS pass | 53 spare cells reconnected, every net routed again to no violation (43,425 changed), DRC and LVS pass |
| Skew, insertion delay | 80 ps, 350 ps at SS | 138.8 ps, 503.2 ps (`scripts/clock_tree.tcl`) | 138.7 ps, 503.2 ps (tree unchanged) | 120.7 ps, 388.2 ps; every register two gates deep | 123.6 ps, 391.0 ps (tree cells unchanged, wires routed again) |
| Clock-pin slew | 60 ps at TT | 184.4 ps (377 of 12,238 pins) | as the base (tree frozen) | 66.0 ps (69 of 12,669 pins) | 67.3 ps (85 of 12,669 pins) |
| Signal slew | 320 ps | 529 ps on one net of 106 loads (230 pins at SS) | 529 ps on the base's net (235 pins at SS), among them two flag clear data inputs at 424 and 344 ps and three scan enable pins at 320.3 ps | 336.5 ps at FF on 7 scan enable pins of context mark gate clones (330.4 ps at SS on 5) | 327.1 ps at FF on 5 scan enable pins of the base's mark gate clones (321.3 ps at SS on 2) |
| Idle standard-cell power | at most 15% of full load | 31.62% (4.788 of 15.145 mW at TT) | 31.61% (4.788 of 15.147 mW) | 31.50% (5.675 of 18.019 mW) | 31.50% (5.679 of 18.026 mW) |
| Static IR drop | 3% per rail | 2.22% (15.5 mV on VSS), bumps modelled as 16 um pads | 2.22% | 2.20% (15.4 mV on VSS), 1.71% on VDD | 2.20% (15.4 mV on VSS), 1.71% on VDD |
| Spare cells | 2% of cell area, a flop and four gates per 25 um square | 2.66%, all 75 logic squares covered | 2.66%; 42 spares used (1 flop and 14 gates for the tie rule, 4 flops and 21 gates for the flags, 2 buffers for the reset pin's hold) | 2.66%, all 68 logic squares covered | 2.66%; 53 spares used for the tie rule, the flags, the reset pin's hold and repeaters on long new wires |
| Scan | 16 chains, no mixed domains | 16 chains flushed on the final netlist | 16 chains flushed, the used spare flops still on their chains | 16 chains flushed on the final netlist (12,669 flops) | 16 chains flushed, the used spare flops still on their chains |
| Reset to known outputs | no unknown control output | passes on the final netlist | passes | passes on the final netlist | passes |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | 100% lines, 98.7% branches | 100% lines, 98.7% branches | 100% lines, 98.7% branches |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 control | 27 of 30, 18 of 20 control | 27 of 30, 19 of 20 control | 27 of 30, 17 of 20 control; the respin's configuration runs no extra bench, so two survivors that the base's repair bench catches remain |
| Equivalence, metal-only change | proved against the patched RTL, placement unchanged | n/a | 12,142 of 12,142 registers proved against the patched RTL; frozen placement, ports, pins, outline and tree unchanged, 0 cells added, removed, resized or moved | n/a (base proved against its own RTL) | 12,592 of 12,592 registers proved against the patched RTL; frozen placement, ports, pins, outline and tree cells unchanged, 0 cells added, removed, resized or moved |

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
`eco/rtl.patch` applies to the repaired RTL unchanged but for hunk line
numbers.

## Open items

`tb/pending` lists every open item of both revisions with its figure, from
run 20 for the base and run 21 for the respin.

- Setup misses by 5.5 ps on one endpoint, the enable of a context mark gate
  clone, whose enable is required a gate delay before its registers' clock.
  Hold misses by up to 8.1 ps at FF on 15 endpoints, most of them scan
  inputs, after the repair at global route had met hold with +9.8 ps by its
  own estimate. A repair on the routed database would close the rest, but
  its router diverged on this design in runs 09 and 12, so it is not in the
  flow.
- Seven scan enable pins of context mark gate clones read up to 0.3365 ns of
  slew at FF against 0.32, on a branch that the repair at global route judged
  within its 25% margin.
- The tree misses 80 ps of skew (120.7 ps) and 350 ps of insertion
  (388.2 ps) in `scripts/clock_tree.tcl`, and its trunk and unit level miss
  their 150 and 100 ps budgets. On this floorplan the trunk from the
  south-edge clock pin along the spine takes over 150 ps at any cell size,
  and three attempts missed it by 49 to 55 ps at the tree step
  (`runs/16-two-level-base.rst`, section 5).
- Clock-pin slew reads 66.0 ps at TT on 69 of 12,669 register clock pins
  against 60. Every pin over the limit lies below an ICGx1 clone of an
  entry gate that drives 10 registers (u_complete's C1 stage and verdict
  gates) or 2 to 5 registers spread over up to 20 um (context mark gates).
- Idle power is 31.50% against 15%. In the idle run every unit gate is shut
  but the two lines', which `ready_q` holds open, as the specification,
  section 9.3, intends. Below each line gate, however, about 520
  second-level gate cells, some 390 of them the tree step's clones of the
  line's 16 entry gates, and 75 to 90 buffers take the clock in every cycle,
  where the budget of section 9.3 counted 0.21 mW for all gate cells. The
  trunk and the always-open group take 1.469 mW against their 0.75 mW
  budget.
- The respin misses as the base does, by a little more, because it routes
  every net again: setup by 17.4 ps on 23 mark gate enables, hold by up to
  11.4 ps at FF on 66 endpoints, clock-pin slew at 67.3 ps on 85 pins, and
  five scan enable pins at up to 0.3271 ns. Routing only the touched nets on
  the base's wires, as the respin of release 1.0 did, stopped in the router
  with no access point on an untouched register pin (`DRT-1231`), and the
  cause inside the router was not found.
- The respin's sign-off configuration runs the patched locked bench alone,
  without the extra benches, so two control mutants of the completion unit
  (90 and 109) that the base's repair bench catches survive there, and its
  draw reads 17 of 20 control against the base's 19 of 20.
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
- Four mutants of the two draws survive; none changes a port in a simulation
  without delays (the egress unit gate's enable held at 1 in two places, the
  clock of one line buffer slot gate inverted, and the ring node's sample of
  the core reset inverted for its write data). The test that catches the
  pipeline term of a disable hits its one-cycle window by sweeping the
  CONTROL write a cycle at a time, so a change of one cycle in the ring's
  latency to the core could let one channel's sweep miss it.
- Under the floor rule the locked bench's errors run restarts channel 0 at
  sequence 77777 about 110 cycles after the floor has expired, and the floor
  expires only 9 cycles before the enable write. The run passes, but with
  the floor still held the restart would be dropped as late about half the
  time, since that run's sequence before the restart is random in gate
  simulation.
- `record` fails in both sign-offs because `runs/signoff.csv` holds release
  1.0's figures, which only the release run (`make signoff
  SIGNOFF_FLAGS=--record` from a clean checkout) replaces. That run has not
  been made on main. `make views` was run on runs 20 and 21, and its Liberty
  check passed for both, with all 693 ports and no arc missing at any corner,
  `out_tvalid` and `out_tlast` among them; the views of release 1.0 come from
  runs 07 and 13.
- The sign-off of run 20 ran in a copy of the repository without the locked
  limits beside it, so its `lock` check read N/A. The same limits and
  testbench passed `lock` in the function run of `218bdb8` in the repository
  itself, and in run 21's sign-off.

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
