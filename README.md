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
table below gives its figures beside those of run 16, the last base that was
routed and put through `signoff`. Run 16 has the RTL of `c7a20a7`, from
before the four repairs below. Release 2.0 has not been made.

Since release 1.0 the RTL nests every entry, context, slot and skid clock gate
below its unit gate (commit `c7a20a7`), so that the clk_core root reaches
only twelve first-level cells and every register sits exactly two gate cells
deep, and the lines choose their bank writes from a west copy of egress's
read request. The flow builds the two-level tree (`flow/cts_pre.tcl`) and
repairs timing after global route in every mode with margins of its own
(`flow/global_route_post.tcl`), and routes the result once.

Four faults of the RTL, present since release 1.0, were then repaired, each
with its reason in its commit. The ring node took a third valid word in a run
as a new frame (`babca3d`). A line dropped `tready` inside the traffic
envelope of the specification, section 8.3, because its header queue was
judged before the pop and held two headers; it now holds five and is judged
after the pop (`4c65933`). After a disable and enable, a copy of a sent
message on the slower line started a new session and was sent a second time;
a disabled channel now keeps its `next_seq` as a floor for the timeout
(`babca3d`). A head that retired with an old age timed out the next head at
once; the head timeout now leaves picked contexts out (`babca3d`). A review
of these repairs found that late copies against the floor still held back
the other line and that a floor ignored a lowered TIMEOUT until the next
tick, and both were mended (`114f75a`, `doc/design_review.rst`, section 6).
The extra benches `tests/rsm_envelope_tb.sv` and `tests/rsm_repair_tb.sv`
hold a run for each fault, and every one of those runs fails on the RTL
before its mend. The released testbench is locked and passes unchanged on
the repaired RTL (line and egress 115.21 Gb/s, latency 12 cycles), with
coverage of 100% of lines and 98.7% of branches and mutants 27 of 30 and 19
of 20 control (`signoff run --only lock,design,bench,coverage,mutants` at
`114f75a`).

The constraints now time `scan_en` in the capture mode against the test
clock with the scan port budget (`a6e4626`), the flow's hold repair after
global route reads both test modes with `scan_en` free, so that it sees every
register below a clock gate (`a6e4626`, `4f51945`), and the timing models of
`make views` keep the arcs of the registers below the always-open cells and
are checked against the final netlist's ports (`a6e4626`).

Run 19 lays out the RTL of `babca3d`, before the two mends of `114f75a`,
with the flow of `4f51945`, from synthesis (`runs/19-repaired-base.rst`).
Its repair after global route reached +37.9 ps of setup at SS and +12.3 ps
of hold at FF in func, and met hold in shift and capture at both corners
before the final legalisation, by the flow's own estimate on global-route
parasitics, with no overflow (run 16 at the same point: +10.4 and -9.9 ps).
Detailed routing then ended with no violation after 65.8 minutes, and the
flow's final report, on its own extraction, read -7.8 ps of setup (worst at
a header queue gate enable of line B) and -7.1 ps of hold (worst from
`scan_in[7]` to a spare flop). The run reached its GDS, but `signoff` and
the project scripts have not been run on it, so the table below has no column
for it.

Run 16 took the RTL of `c7a20a7` to GDS from run 14's placement and the tree of
`58e0262`, with the repair and routing of `43080f3`, and `signoff` read
-4.8 ps of setup at SS on 4 endpoints (run 07: -130.9 ps on 550), -10.9 ps of
hold at FF on 10 endpoints in func and capture and -4.0 ps on 5 in shift, no
signal slew or capacitance miss, 66.5 ps of clock-pin slew at TT on 69 pins
against 60, and 8 port registers up to 65.2 ps from the mean against 55.6. Scan flush, the reset check, the layout checks,
the SLVT share and the spare density pass on it. The project's clock script
reads 150.0 ps of skew and 416.7 ps of insertion against 80 and 350, because
the routed trunk reaches the far unit gates 58 ps later than the tree step
estimated, and idle power is still 32.07% against 15%. Three tree attempts
miss the trunk's 150 ps and the unit level's 100 ps budgets, so both stay in
`tb/pending` (`runs/16-two-level-base.rst`, section 5); main keeps attempt
17 (`51c3a93`), which was not routed. The respin's script was brought to the
new netlist (`bfce81d`) and proved equivalent on run 16 without routing; the
respin has not been routed or signed off on run 16.

Figures of run 16 come from `signoff` and the project scripts on its final
database (records in `runs/16-two-level-base.rst`). That sign-off ended in
`SIGNOFF FAIL`: slack and clocks are open, `electrical` failed only because
its pending row was still listed although it passes (the row is now gone),
and `record` failed because `runs/signoff.csv` holds release 1.0's figures,
which only a release run with `--record` replaces. Every other group passed,
among them DRC, LVS, equivalence, IR drop, the bench on the netlists,
coverage and mutants. Runs 14 and 15 are in
`runs/14-two-level-gates.rst`.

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

The table compares the targets of the specification with the measured results of
release 1.0 and of main's base (run 16, no respin yet).

| Target | Limit | Revision 1.0 (run 07) | Revision 1.1 (run 13) | Main base (run 16) |
|---|---|---|---|---|
| Clock, clk_core | 1.111 ns at SS | setup WNS -130.9 ps, TNS -24.8 ns, 550 endpoints | setup WNS -159.6 ps, TNS -28.2 ns, 617 endpoints | setup WNS -4.8 ps, TNS -0.008 ns, 4 endpoints |
| Hold | 0 ps at SS and FF | -8.8 ps at FF in func (40 endpoints); -26.3 ps at SS in shift and capture on the reset pin's first stage | -8.8 ps at FF in func (39 endpoints); met at SS in shift and capture, -16.8 ps at FF there on 69 registers behind the test-mode reset bypass (base: -23.0 ps, 71) | -10.9 ps at FF in func and capture (10 endpoints), -4.0 ps at FF in shift (5); met at SS |
| Line rate, each ingress | 115 Gb/s | 115.21 Gb/s, no tready drop (bench `workload`) | 115.21 Gb/s with the patched bench, all runs pass | 115.21 Gb/s (`make test` at `c7a20a7`); bench on RTL and netlist passes |
| Egress rate | 115 Gb/s | 115.21 Gb/s (bench `backlog`) | 115.21 Gb/s | 115.21 Gb/s |
| Latency, single-fragment message | at most 12 cycles | 12 cycles (bench `latency`) | 12 cycles | 12 cycles |
| Cells | about 50,000 | 58,550 at synthesis, 73,306 placed with spares, tree and hold buffers | unchanged | 58,696 at synthesis, 73,623 in the final layout, 11,313 um2 of cells |
| Starting utilisation | 53% | 53.10% with macros, outline set by coordinates | unchanged | unchanged outline |
| Outline | 1.6:1, at most 61,600 um2 | die 312.72 x 196.78 um (1.589, 61,537 um2) | unchanged | unchanged |
| Pin sides | ingress west, egress east, ring north | all 693 signal pins on their sides | unchanged | unchanged, layout checks pass |
| Port budgets | 440 ps in, 550 ps out, ring 45% | in the SDC from the mean arrival; 1 of 690 port registers 62.5 ps from the mean against 55.6 ps | as the base (tree frozen) | in the SDC from the mean arrival; 8 of 689 port registers up to 65.2 ps from the mean against 55.6 ps |
| SLVT share | at most 28% | 2.26% of cells | 2.26% | 3.07% of cells |
| Signal routing | up to M7 | M2 to M7, no global overflow at a fifth reserve, no router violation, DRC and LVS clean | 42 spare cells reconnected, 82 nets rerouted to no violation, DRC and LVS clean | M2 to M7, no global overflow at a fifth reserve, no router violation, DRC (128 of 640 windows) and LVS pass |
| Skew, insertion delay | 80 ps, 350 ps at SS | 138.8 ps, 503.2 ps (`scripts/clock_tree.tcl`) | 138.7 ps, 503.2 ps (tree unchanged) | 150.0 ps, 416.7 ps; every register two gates deep |
| Clock-pin slew | 60 ps at TT | 184.4 ps (377 of 12,238 pins) | as the base (tree frozen) | 66.5 ps (69 of 12,245 pins) |
| Signal slew | 320 ps | 529 ps on one net of 106 loads (230 pins at SS) | 529 ps on the base's net (235 pins at SS), among them two flag clear data inputs at 424 and 344 ps and three scan enable pins at 320.3 ps | met |
| Idle standard-cell power | at most 15% of full load | 31.62% (4.788 of 15.145 mW at TT) | 31.61% (4.788 of 15.147 mW) | 32.07% (5.737 of 17.890 mW) |
| Static IR drop | 3% per rail | 2.22% (15.5 mV on VSS), bumps modelled as 16 um pads | 2.22% | 2.17% (15.2 mV on VSS), 1.70% on VDD |
| Spare cells | 2% of cell area, a flop and four gates per 25 um square | 2.66%, all 75 logic squares covered | 2.66%; 42 spares used (1 flop and 14 gates for the tie rule, 4 flops and 21 gates for the flags, 2 buffers for the reset pin's hold) | 2.58%, all 71 logic squares covered |
| Scan | 16 chains, no mixed domains | 16 chains flushed on the final netlist | 16 chains flushed, the used spare flops still on their chains | 16 chains flushed on the final netlist |
| Reset to known outputs | no unknown control output | passes on the final netlist | passes | passes on the final netlist |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | 100% lines, 98.7% branches | 100% lines, 98.7% branches |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 control | 27 of 30, 18 of 20 control | 27 of 30, 18 of 20 control (same survivors) |
| Equivalence, metal-only change | proved against the patched RTL, placement unchanged | n/a | 12,142 of 12,142 registers proved against the patched RTL; frozen placement, ports, pins, outline and tree unchanged, 0 cells added, removed, resized or moved | not routed; unrouted on run 16, equiv and frozen pass with 58 spares |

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
test in the commit; `eco/rtl.patch` applies to the repaired RTL unchanged
but for two hunk line numbers.

## Open items

Run 19, the layout of the repaired RTL of `babca3d`, had not been signed
off when this commit was made, so the open items of main's base carry run 16's figures
(`runs/16-two-level-base.rst`), on the RTL before the repairs, and
`tb/pending` lists each with its figure.

- Setup misses by 4.8 ps on 4 endpoints, at entry gate enables whose clock
  arrives about 100 ps before their registers'. Hold misses by up to 10.9 ps
  at FF on 10 endpoints in func and capture, which legalisation after the
  repair at global route left, and by 4.0 ps on 5 in shift. The shift
  endpoints lie below clock gates, on paths that run 16's hold repair never
  timed, because it read the test modes with `scan_en` held and the kit's ICG
  then passes no edge in OpenSTA. A repair on the routed database would close
  the rest, but its router diverged on this design in runs 09 and 12 and on
  run 15's result, so it is not in the flow.
- The tree misses 80 ps of skew (150.0 ps) and 350 ps of insertion (416.7 ps)
  in `scripts/clock_tree.tcl`, and its trunk and unit level miss their 150 and
  100 ps budgets. On this floorplan the trunk from the south-edge clock pin
  along the spine takes over 150 ps at any cell size, and three attempts
  missed it by 49 to 55 ps at the tree step. Routed, the trunk was another
  58 ps slower than the tree step's M5 and M6 estimate.
- Clock-pin slew reads 66.5 ps at TT on 69 of 12,245 pins against 60, and 8
  of 689 port registers lie up to 65.2 ps from the mean against 55.6. Both
  met at the tree step with placement estimates, and the pins have not yet
  been traced.
- Idle power is 32.07% against 15%. The trunk and the always-open group take
  1.437 mW against their 0.75 mW budget, and the unit gates and the tree below
  them 2.730 mW while idle, so some unit gates stay open in the idle run. That
  cause has not been traced.
- Main's RTL (`114f75a`) has not been laid out. Run 19 has the RTL of
  `babca3d`, without the two mends of the review, one of which lengthens the
  merge's take path by two cells (about 110 ps in a synthesis of the merge
  alone, without placement).
- The respin has not been made on run 16 or on any layout of the repaired
  RTL. Its script applies and proves equivalent on run 16 without routing,
  but line A's take then loses about 54 ps and one merge endpoint goes to
  -2.4 ps with placement parasitics. Its patch applies to the RTL of
  `114f75a`, and the respin's bench passed on the patched copy of
  `babca3d`'s RTL. The script finds the tie rule's gates by their structure,
  which synthesis of the repaired RTL changed, so it was rewritten for
  `babca3d`'s netlist (`77d9c2f`) and proved there on run 19's tree database
  without routing (equivalence and frozen pass, 57 spares, 114 nets). It has
  not been tried on main's RTL. Run 13's figures stand
  for the respin meanwhile: setup 28.7 ps behind its base, and two flag clear
  wires at 0.424 and 0.344 ns of slew, which the new script repeats every
  90 um.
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
- `make views` and the release run from a clean checkout have not been run
  on main; the views of release 1.0 come from runs 07 and 13.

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
