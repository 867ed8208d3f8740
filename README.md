# rsm: A/B-line message reassembler

`rsm` takes the A and B copies of one market-data feed from two packet parsers
as 128-bit AXI4-Stream, keeps the first copy of every message fragment,
rebuilds each message in a 64 KiB payload store of sixteen single-port banks,
and sends complete messages in sequence order per channel on one 128-bit
egress stream, with gap records for messages lost on both lines. A register
ring on its own 100 MHz clock holds the channel enables, the timeout and the
counters. The block is implemented flat in ASAP7 at 900 MHz (SS, 0.63 V,
100 C), with 64 in-flight contexts and 19 SRAM macros.

![Routed rsm: banks in facing pairs along the north and south edges, logic in the west, centre and east bands and along the spine](runs/pictures/routed.png)

The picture shows the routed database of run 04: payload banks (hatched) in
facing pairs flush with the north and south core edges, the three context
macros in the centre band, standard cells (blue) and the signal pins (red).

## Status

The design is **not signed off**. Run 04 took it from synthesis to GDS with
spares, scan chains, a clock tree and routing to M7, and ran the whole
sign-off on the result. Its clock tree misses the insertion and skew targets
by a wide margin, hold is not repaired, and detailed routing was cut to two
rounds, so timing, routing and DRC fail there. The RTL is frozen at commit
`965f281` (see below). Bench, coverage and mutant figures come from commit
`965f281`; layout and sign-off figures come from run 04, whose RTL and
constraints are those of commit `30c1675` and whose flow settings are those of
commit `1387138`.

The table compares the targets of the specification with the measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, clk_core | 1.111 ns at SS | WNS -168.6 ps, TNS -33.9 ns, 1,112 endpoints | run 04, signoff |
| Hold | 0 ps at SS and FF | -371.6 ps at SS, -316.3 ps at FF, not repaired yet | run 04, signoff |
| Line rate, each ingress | 115 Gb/s | 115.21 Gb/s, no tready drop | bench `workload` |
| Egress rate | 115 Gb/s | 115.21 Gb/s | bench `backlog` |
| Latency, single-fragment message | at most 12 cycles | 12 cycles (11 when line A lands it) | bench `latency` |
| Cells | about 50,000 | 58,884 at synthesis (64 contexts), 64,819 placed | run 04 |
| Starting utilisation | 53% | 53.08% with macros | run 04, `scripts/check_layout.tcl` |
| Outline | 1.6:1 | core 308.72 x 192.78 um (1.601) | run 04 |
| Pin sides | ingress west, egress east, ring north | all 695 pins on their sides | run 04 |
| Port budgets | 440 ps in, 550 ps out, ring 45% | in the SDC; port registers up to 301 ps from the mean arrival, against 55.6 ps | run 04, signoff |
| SLVT share | at most 28% | 2.79% of cells | run 04, `scripts/vt_share.tcl` |
| Signal routing | up to M7 | M2 to M7, no global overflow; 11,584 router violations after two rounds, 1,162 DRC markers, 358 LVS shorts | run 04, signoff |
| Skew, insertion delay | 80 ps, 350 ps | clk_core skew 589.9 ps, insertion 818.9 ps at SS | run 04, `scripts/clock_tree.tcl` |
| Idle standard-cell power | at most 15% of full load | 18.09% (2.225 of 12.302 mW at TT) | run 04, `scripts/idle_power.tcl` |
| Static IR drop | 3% per rail | VDD 3.54% (24.8 mV) with one feed point a bump | run 04, signoff |
| Spare cells | 2% of cell area, a flop and four gates per 25 um square | 2.69% of cell area; 3 of 64 squares short | run 04, `scripts/spare_density.tcl` |
| Scan | 16 chains by location, no mixed domains | 16 chains traced whole (12,228 flops); the zero-delay flush fails on 9 final chains | run 04, `scripts/scan_flush.py` |
| Reset to known outputs | no unknown control output | passes on the final netlist | run 04, `scripts/reset_xcheck.py` |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | `make test` |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 15 of 20 control | `make test` |

## RTL freeze

The RTL is frozen at commit `965f281`. From here an RTL change needs a reason
from a report, a review or a failing test, written in its commit message.
The last two changes before the freeze came from run 04: the merge now
cancels a stored synchronisation when the other line's head holds a new
header of the same channel (a failing bench case), and every clock gate of
the completion unit and the ager takes the root clock (the run's clock tree).

## Open items

Each miss of run 04's sign-off stands in `signoff/pending` with its figure.
The main ones and their causes:

- The clock tree is the main fault. Banks hang on the input nets of distant
  leaf buffers, which slows those nets to over 1 ns of slew, and the
  completion unit and the ager had their gates nested (mended in the RTL
  since). Skew, insertion, clock slew, port skew, idle power and most of the
  setup and hold misses follow from it.
- Hold is not repaired: with this tree's skew the repair made no progress,
  and the scan chains, stitched by location, join registers on far branches.
- Detailed routing stopped after two rounds, so routing, DRC and LVS fail
  along the west edge of the east bank group, where M6 is the only east-west
  signal layer over the banks.
- The VDD drop reads 3.54% with one feed point a bump.
- Three squares of 25 um lack their spares, because modules spill across
  square edges when they are legalized.
- The `tkeep` inputs and some others are unread and not yet listed.
- Four mutants of the all-modules draw and five of the control draw survive
  (both draws pass their bars). Two change only an egress clock-gate enable,
  one makes line B arm a synchronisation that line A's always wins, and one
  inverts the clock of a line buffer slot gate, which a simulation without
  delays does not tell apart. The control survivors are the ager's age gate
  enable held at 1 and at 0, a head-gap hit held at 0, the ring node's sample
  of the core reset inverted, and one pick decode held at 0. They call for
  better tests.

The respin is not started.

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
| `make place` | synthesis, floorplan and placement with ORFS under `build/flow` |
| `make early` | `signoff --early` on the placed database |
| `make check-layout` | floorplan, pin, macro, supply, scan chain and layer targets on the placed database |
| `make ci` | what CI runs: test, place, early, check-layout |
| `make finish` | the layout through clock tree, routing, fill and GDS |
| `make signoff` | rebuilds the layout to GDS, runs `signoff` whole and every project check below, and fails if any fails |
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
| `runs/` | table and records of the runs |
