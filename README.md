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

The picture shows the routed database of run 05: payload banks (hatched) in
facing pairs flush with the north and south core edges, the three context
macros in the centre band, standard cells (blue) and the signal pins (red).

## Status

Neither revision is **signed off**. Run 05 took the base from synthesis to GDS
and ran the whole sign-off on it: routing, DRC, LVS, IR drop, structure,
crossings, equivalence, the bench on RTL and netlists, coverage and mutants
pass, and setup, hold, clock slew, port skew and the scan enables of the
cloned clock gates miss. Skew, insertion delay and idle power miss in the
project's own scripts. Every miss stands in `signoff/pending` with its figure
and cause. The release run (`make signoff` once from a clean checkout) has not
been made, so no release commit is named yet.

Run 06 applied the respin to run 05's database with `make eco` (37 spare cells
reconnected, 70 nets rerouted) and ran the whole sign-off on it. Its `frozen`
check passed: no instance was added, removed, resized or moved, and placement,
ports, pins, outline and clock tree are the base's. The patched bench, gate
simulation, structure, crossings, IR and power pass there too. Equivalence
with the synthesised patched RTL fails on one register of 12,141
(`u_merge.sync_armed[0]`), whose line A arming term the ECO script leaves on
the base's tie rule, and the patched bench does not reach that case. Its
detailed routing was capped at three rounds and left 39 violations, which
fail routing, DRC and LVS.

`make views` built the hand-off views of both revisions from these databases
(42 views of the base and 43 of the respin, each listed in its `MANIFEST`).

Figures of revision 1.0 come from run 05 (RTL of commit `6de51fc`, flow of
commit `1dc4875`, net names of commit `c275194`), and bench, coverage and
mutant figures from the sign-off run of the same database. Figures of
revision 1.1 come from run 06 (eco/ of commit `0c52923` on run 05's database).

The table compares the targets of the specification with the measured results.

| Target | Limit | Revision 1.0 (run 05) | Revision 1.1 |
|---|---|---|---|
| Clock, clk_core | 1.111 ns at SS | setup WNS -178.2 ps, TNS -73.3 ns, 1,561 endpoints | setup WNS -207.9 ps, 1,757 endpoints (run 06) |
| Hold | 0 ps at SS and FF | -12.5 ps at SS, -28.6 ps at FF (45 endpoints) | -12.5 ps at SS, -28.7 ps at FF |
| Line rate, each ingress | 115 Gb/s | 115.21 Gb/s, no tready drop (bench `workload`) | 115.21 Gb/s with the patched bench, all runs pass (run 06) |
| Egress rate | 115 Gb/s | 115.21 Gb/s (bench `backlog`) | 115.21 Gb/s |
| Latency, single-fragment message | at most 12 cycles | 12 cycles (bench `latency`) | 12 cycles |
| Cells | about 50,000 | 58,550 at synthesis, 73,251 placed with spares, tree and hold buffers | unchanged |
| Starting utilisation | 53% | 53.10% with macros, outline set by coordinates | unchanged |
| Outline | 1.6:1, at most 61,600 um2 | die 312.72 x 196.78 um (1.589, 61,537 um2) | unchanged |
| Pin sides | ingress west, egress east, ring north | all 695 pins on their sides | unchanged |
| Port budgets | 440 ps in, 550 ps out, ring 45% | in the SDC from the mean arrival; 2 of 690 port registers 74.7 ps from the mean against 55.6 ps | as the base (tree frozen) |
| SLVT share | at most 28% | 2.05% of cells | 2.05% |
| Signal routing | up to M7 | M2 to M7, no global overflow at a fifth reserve, no router violation, DRC and LVS clean | 39 router violations left after three rounds, 2 DRC markers, 7 LVS shorts (run 06) |
| Skew, insertion delay | 80 ps, 350 ps at SS | 151.3 ps, 557.8 ps (`scripts/clock_tree.tcl`) | 151.7 ps, 558.2 ps |
| Clock-pin slew | 60 ps at TT | 158.8 ps (276 of 12,238 pins) | 158.8 ps (tree frozen) |
| Idle standard-cell power | at most 15% of full load | 39.06% (6.649 of 17.024 mW at TT) | 39.06% (6.650 of 17.026 mW) |
| Static IR drop | 3% per rail | 2.24% (15.7 mV), bumps modelled as 16 um pads | 2.24% |
| Spare cells | 2% of cell area, a flop and four gates per 25 um square | 2.65%, all 75 logic squares covered | 2.65%; 37 spares used (1 flop and 12 gates for the tie rule, 4 flops and 20 gates for the flags) |
| Scan | 16 chains, no mixed domains | 16 chains flushed on the final netlist | 16 chains flushed, the used spare flops still on their chains |
| Reset to known outputs | no unknown control output | passes on the final netlist | passes |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | passes (run 06) |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 control | passes (run 06) |
| Equivalence, metal-only change | proved against the patched RTL, placement unchanged | n/a | 1 of 12,141 registers differs; frozen placement, ports, pins, outline and tree unchanged, 0 cells added, removed, resized or moved |

## RTL freeze

The RTL was frozen at commit `965f281`. One change followed, with its reason
in its commit: commit `6de51fc` reduces the read data inside each bank group,
because flat synthesis paired west and east banks in the read OR trees and
sent about 700 read wires over the east bank rows (run 04's overflow). The
function is unchanged. The respin's RTL changes live only in `eco/rtl.patch`.

## Open items

The main misses of run 05 and their causes (records in `runs/05-second-pass.rst`):

- Setup misses by 178 ps on the write data from the line buffers to the far
  banks, whose clock the run still set 50 ps early, and on clock-gate enables
  of the context state. The east group's later bank clock is set for the next
  run, and the repair on the routed database (`flow/route_eco.tcl`) is out of
  the flow because the resizer stopped on it (RSZ-0074, EST-0104).
- The tree meets neither 80 ps of skew nor 350 ps of insertion: the trunk
  alone takes about 300 ps to reach the 818 gates, and the balancing buffers
  and gate clones that brought skew from 590 to 151 ps run in idle, which
  puts idle power at 39%.
- The cloned clock gates' test enables hang unbuffered on the scan enable
  net (slew up to 0.97 ns).
- 45 hold endpoints at FF miss by up to 29 ps.
- Two spare flops on scan port paths lie 74.7 ps from the mean arrival.
- Five mutants of the two draws survive; none changes a port in a simulation
  without delays (the egress unit gate's enable held at 1 in two places, the
  clock of one line buffer slot gate inverted, the ring node's sample of the
  core reset inverted for its write data, and one pick decode held at 0).
- The respin's ECO leaves line A's synchronisation arming in the merge on the
  base's tie rule (`u_merge.sync_armed[0]` differs in the equivalence proof),
  and its routing stopped after three rounds with 39 violations. Its setup is
  30 ps worse than the base's, behind the new tie select.
- The respin's review (doc/design_review.rst, section 3) leaves two findings
  open: the same-cycle timeout and clear is not told apart by the bench, and
  three tie and flag cases have no test.
- `runs/signoff.csv` is not recorded, since no run has closed.

## Using the repository

The project needs the `signoff` command (the sign-off tool of this project),
OpenROAD, Yosys with its slang front end, OpenROAD-flow-scripts under
`$FLOW_HOME`, Verilator, and the ASAP7 platform of the flow. `make model`
also needs rumur and a C compiler.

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
| `tb/` | testbench and reference model |
| `model/` | Murphi models and the bank scheduler model |
| `constraints/` | one SDC per mode |
| `flow/` | ORFS configuration and hooks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, bump feed points and open items |
| `tests/cases/` | generators of damaged inputs that show each project check failing |
| `doc/` | specification, interface, design review and models |
| `eco/` | the respin's RTL and testbench patches, make targets and ECO script |
| `runs/` | table and records of the runs |
