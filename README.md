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

The picture is the flow's drawing of run 22's final placement
(`make picture`): payload banks in facing pairs flush with the north and
south core edges, the three context macros in the centre band, standard cells
(grey) in the west, centre and east bands and along the spine, and the pins
(triangles) on the core's edges.

## Targets and results

The table compares the targets of the specification with release 1.0
(commit `c23d447`, runs 07 and 13) and with the last base and respin that
reached GDS, runs 22 and 23. The figures of runs 22 and 23 come from
`signoff` and the project's scripts on their final databases at `85fc481`
(`runs/22-main-base.rst`, `runs/23-main-respin.rst`), and those of runs 07
and 13 from release 1.0 (`runs/07-release.rst`, `runs/10-respin-timing.rst`).
Main's RTL has no finished layout yet (see the status below).

| Target | Limit | Revision 1.0 (run 07) | Revision 1.1 (run 13) | Base (run 22) | Respin (run 23) |
|---|---|---|---|---|---|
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

## Status

Neither revision of main is signed off. Main's RTL is that of commit
`f8f2a3a`, and it has been laid out only to placement. Runs 27 to 29 laid
out the RTL of `fe6843b`, `cdad2a4` and `29b0aed` from synthesis with the
flow of `f82a091`, and each was stopped in the setup repair after global route, at
-49.8 ps on a line buffer entry gate's enable, at -117.7 ps on the
completion unit's mark gate enables, and at -67.0 ps on its state gate
enables (`runs/27-main-base.rst` to `runs/29-main-base.rst`). `cdad2a4`,
`29b0aed` and `49f4c93` take those decisions off the gate enables, and
`f8f2a3a` starts egress's pick of ready contexts at a register. On main's
RTL, the function groups of `signoff` pass: bench 16 of 16 with line and
egress at 115.21 Gb/s and a latency of 12 cycles, coverage of 100% of
lines and 98.79% of branches with every extra bench, among them
`lower_below_lower`, the test of a header below a lower synchronisation,
and mutants 27 of 30 with one more proved equivalent and 20 of 20 control
with two more proved equivalent.

The last base that reached GDS is run 22, laid out from the RTL of `46fb1e5`
with the flow of `50128c7`, and run 23 is the respin made on it with `eco/`
of `d19bd3f`. `signoff` ended `SIGNOFF FAIL rsm (not signed off)` on run 22, failing
routing, DRC, LVS and electrical with slack, clocks and record open, and
`SIGNOFF FAIL rsm_respin (not signed off)` on run 23, failing electrical with
slack, clocks and record open. Run 20 (RTL `218bdb8`) is the last base that
passed DRC and LVS.

## Open items

`tb/pending` lists every miss of both revisions with its figure. Each item
below is given once.

- Main's RTL has no finished layout, so neither revision of it has been
  judged by `signoff`. Runs 24 to 29 stopped before detailed routing or in
  it (`runs/24-main-base.rst` to `runs/29-main-base.rst`). Each of runs 26
  to 29 stalled in the setup repair after global route on a clock gate
  enable that a long decision reached: line A's offer gate behind the
  merge's take (-79.7 ps, run 26), a line buffer entry gate behind the
  header checks (-49.8 ps, run 27), the completion unit's mark gates behind
  the loop's accept (-117.7 ps when run 28 was stopped), and its state gates
  behind the ager's accept, which holds the loop's accept (-67.0 ps when
  run 29 was stopped). `fe6843b`, `cdad2a4`, `29b0aed` and `49f4c93` take
  those decisions off the gate enables and select at the register inputs,
  with no change of function, and `f8f2a3a` starts egress's pick of ready
  contexts at a register. Main's RTL has been placed only, as CI places it
  (`runs/29-main-base.rst`, section 4): the repair on the legal placement
  started at -257.4 ps on 2,723 endpoints, worst an outstanding count of
  the completion unit, against -151.6 ps on 928 in run 29, and ended at
  +0.6 ps. In that netlist the accept still passes five gates of the
  count's adder after its buffer tree, so the select that `49f4c93` writes
  at the count's register input does not stand after synthesis. Egress's
  unit gate enable behind the core reset tree and the key compares and
  issue terms of the merge, which `a3a1ce5` lengthened, were not shortened,
  and they were among run 29's worst endpoints at the tree step (-31 to
  -53 ps).
- The respin's script, `eco/eco.tcl`, finds the tie rule's gates in the
  base's netlist by their structure, which each synthesis changes. It was
  ported to run 29's netlist (`29b0aed`) and proved there only without
  routing, on a copy of run 29's tree database: equivalence with the
  patched RTL and the frozen check pass, with 0 cells added, removed,
  resized or moved, and 46 spare cells used. On the placed synthesis of
  main's RTL of `f8f2a3a` it stops at `FLW-1011`, since the merge's winner
  there comes from another gate than the OAI21 that it looks for, so it
  needs another port. The routed respin of main, its timing and its
  sign-off have not been made.
- Run 22 fails DRC and LVS, and the layout check of its final database,
  because its repair on the routed database extracted the second routing
  before the fill cells in the same session, which rewrote the wires, and
  ran without the flow's dont-use list, which put in 1,226 barred HB hold
  cells, 670 of them on scan inputs. Commits `9754782` and `f97a6ff` fix
  both in `flow/route_eco.tcl`, and no finished layout has them yet. The
  routing group of run 22's sign-off ended in an error, its tile check
  killed by the kernel while the respin's router held 30 GB beside it.
- Setup on run 22 misses on the enable of an always-open cell clone of
  line B that `inb_tvalid` reaches through its 440 ps input budget. On run
  23 it misses on the merge's winner path from line A's offer register to
  the merge register, which the tie rule's spare gates load and which the
  respin routed again.
- Clock-pin slew is over the limit below ICGx1 clones of entry gates that
  drive up to 10 registers or registers spread over up to 20 um.
- The clock tree misses skew and insertion delay, and its trunk and unit
  level miss their 150 and 100 ps budgets. On this floorplan the trunk from
  the south-edge clock pin along the spine takes over 150 ps at any cell
  size, and three attempts missed it by 49 to 55 ps at the tree step
  (`runs/16-two-level-base.rst`, section 5).
- Idle power is above the limit. In the idle run every unit gate is shut
  but the two lines', which `ready_q` holds open, as the specification,
  section 9.3, intends, and the clock tree below the unit gates and the
  trunk with the always-open group take most of it (`runs/22-main-base.rst`).
- The starting utilisation of main's RTL reads 54.55% of the frozen
  outline against 53% within 0.5 (54.46% for `29b0aed` in run 29), and the
  specification's die area of at most 61,600 um2 leaves no room to grow the
  outline. The selects at the register inputs of the context registers add
  about 290 um2 of cells, and `49f4c93` and `f8f2a3a` about 56 um2.
- A session's first message that only the other line brings is used when it
  reaches the merge up to three cycles after the leading line's next
  message of the channel, with no other header of the channel issued in
  between (specification, section 4.2). A later copy is dropped as late and
  no gap record covers it, so a skew of more than three cycles at a session
  start with that message lost on the leading line loses it.
- The router cannot take only the changed nets on a routed database: with
  the wires in place it stopped with no access point on an untouched pin
  (`DRT-1231`, run 21) or read 1.47 million violations in its first round
  (run 20). The repair step and the respin therefore route every net
  again, and a second routing moved hold at FF by up to 10.5 ps in run 22.
- The respin's sign-off configuration runs the patched locked bench alone,
  without the extra benches, so control mutants that the extra benches
  catch can survive there.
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
- Three mutants of main's RTL survive the benches: the egress unit gate's
  enable held at 1 in two places, and the clock of one line buffer slot
  gate inverted. The first two only keep a clock gate open, which changes
  power and no port, and no run has shown the third at a port. The draws
  on earlier RTL also let a control mutant survive, the ring node's sample
  of the core reset inverted for its write data, which the draw on main's
  RTL did not pick and which no test has been added for. The test that
  catches the pipeline term of a disable hits its one-cycle window by
  sweeping the CONTROL write a cycle at a time, so a change of one cycle in
  the ring's latency to the core could let one channel's sweep miss it.
- Under the floor rule the locked bench's errors run restarts channel 0 at
  sequence 77777 about 110 cycles after the floor has expired, and the floor
  expires only 9 cycles before the enable write. The run passes, but with
  the floor still held the restart would be dropped as late about half the
  time, since that run's sequence before the restart is random in gate
  simulation.
- `record` fails in both sign-offs because `runs/signoff.csv` holds release
  1.0's figures, which only the release run (`make signoff
  SIGNOFF_FLAGS=--record` from a clean checkout) replaces. That run and
  `make views` have not been made on main; the hand-off views of release
  1.0 come from runs 07 and 13.

## RTL freeze

The RTL was frozen at commit `965f281`. The changes since, each with its
reason and its tests in the commit, are listed below. The respin's RTL
changes live only in `eco/rtl.patch`.

| Commit | Change |
|---|---|
| `6de51fc` | read data reduced inside each bank group, for run 04's routing overflow; no change of function |
| `c7a20a7` | clock gates in two levels and a west copy of the read request, for the tree, idle and worst-path targets (design review, sections 4 and 5) |
| `4c65933`, `babca3d` | four faults found after release 1.0: ring framing, the line's header queue, the floor after a disable, the head timeout |
| `114f75a` | two faults that the review of those repairs found (design review, section 6) |
| `218bdb8` | header queue entry gates enabled from the allocate, for run 19's worst setup path; no change of function |
| `46fb1e5` | header queue of eight entries for a synchronisation's excess, since replaced |
| `7472208` | a synchronisation issued in the cycle that decides it, with no hold after it, and the header queue back to five entries (design review, R35) |
| `a22127f` | the merge's assertion on a lower synchronisation limited to the other line, as the review found (design review, R36); no change of logic |
| `a3a1ce5` | a lower synchronisation also two or three cycles after a first one, a resynchronisation issued in the cycle that decides it, and egress picks held while the issue pointer lags `next_seq` (design review, R37 to R41) |
| `dca4efe` | a lower header accepted only below a first synchronisation, since a header below a lower synchronisation synchronised the channel again and two messages shared a context (specification, section 4.2); extra bench run `lower_below_lower` |
| `fe6843b` | each line's offer register loaded through an input multiplexer and its gate opened on `next_valid`, so that the merge's take ends at register inputs and not at a gate enable (`runs/27-main-base.rst`); no change of function |
| `cdad2a4` | the entry and slot gates of the line buffer entry at the tail opened from registers, so that the header checks stay off their enables (`runs/27-main-base.rst`); no change at any port |
| `29b0aed` | the mark, slot and state gates of each context opened on C1's context select, so that the completion loop's accept selects at register inputs (`runs/28-main-base.rst`); no change of function |
| `49f4c93` | each context's state gate opened on the ager's request and not on its accept, and the outstanding count selected by the accept at its register input, so that the completion loop ends at register inputs only (`runs/29-main-base.rst`); no change of function |
| `f8f2a3a` | a flag of each context's nonzero outstanding count, loaded with the count, so that egress's pick of ready contexts and its unit gate enable start at a register and not at the count's compare (`runs/29-main-base.rst`); no change of function |

## Earlier ECO scripts

The respin's script finds the tie rule's gates in the base's netlist by their
structure, which each new synthesis of the merge changes. Its earlier
versions stay in `eco/former/`, outside the build and CI, each named by the
commit at which it runs: `eco_c23d447.tcl` made run 13 on run 07 (release
1.0), `eco_bfce81d.tcl` and `eco_77d9c2f.tcl` were proved without routing on
run 16 and on run 19's tree database, `eco_f31d7f4.tcl` made run 21 on run
20, `eco_d19bd3f.tcl` made run 23 on run 22, and `eco_f364e29.tcl`,
`eco_db9fc49.tcl` and `eco_c442ae6.tcl` were proved without routing on the
tree databases of runs 26, 27 and 28 (RTL `a3a1ce5`, `fe6843b` and
`cdad2a4`). The current script runs on the netlist of `29b0aed` (run 29).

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
| `tests/` | the extra benches of idle and gating cases, the traffic envelope and the repairs |
| `tests/cases/` | generators of damaged inputs that show each project check failing |
| `doc/` | specification, interface, design review and models |
| `eco/` | the respin's RTL and testbench patches, make targets and ECO script, and in `eco/former/` the script's versions for earlier bases |
| `runs/` | table and records of the runs |
