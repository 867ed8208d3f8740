# rsm: A/B-line message reassembler

`rsm` takes the A and B copies of one market-data feed from two packet parsers
as 128-bit AXI4-Stream, keeps the first copy of every message fragment,
rebuilds each message in a 64 KiB payload store of sixteen single-port banks,
and sends complete messages in sequence order per channel on one 128-bit
egress stream, with gap records for messages lost on both lines. A register
ring on its own 100 MHz clock holds the channel enables, the timeout and the
counters. The block is implemented flat in ASAP7 at 900 MHz (SS, 0.63 V,
100 C), with 64 in-flight contexts and 19 SRAM macros.

![Placed rsm: banks in facing pairs along the north and south edges, logic in the west, centre and east bands and along the spine](runs/pictures/placed.png)

The picture shows the placed database of run 02: payload banks (hatched) in
facing pairs flush with the north and south core edges, the three context
macros in the centre band, standard cells (blue) and the signal pins (red).

## Status

The RTL, its testbench and models, the constraints and the flow through
placement are in place. The design is **not signed off**: clock tree, routing,
GDS and the full sign-off run are still to come, and placed timing misses the
clock by 3% of the period. Figures below come from commit `d0a9ab0` and the
runs named beside them.

The table compares the targets of the specification with the measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, clk_core | 1.111 ns at SS | WNS -34.3 ps, TNS -0.60 ns after placement (ideal clocks) | run 02 |
| Line rate, each ingress | 115 Gb/s | 115.21 Gb/s, no tready drop | bench `workload` |
| Egress rate | 115 Gb/s | 115.21 Gb/s | bench `backlog` |
| Latency, single-fragment message | at most 12 cycles | 12 cycles (11 when line A lands it) | bench `latency` |
| Cells | about 50,000 | 59,921 at synthesis, 64 contexts | run 02 |
| Starting utilisation | 53% | 53.08% with macros | run 02, `scripts/check_layout.tcl` |
| Outline | 1.6:1 | core 309.15 x 193.05 um (1.601) | run 02 |
| Pin sides | ingress west, egress east, ring north | all 695 pins on their sides | run 02 |
| Port budgets | 440 ps in, 550 ps out, ring 45% | in the SDC, held by `signoff --early` | run 02 |
| SLVT share | at most 28% | 0% (LVT only) | run 02 |
| Signal routing | up to M7 | MAX_ROUTING_LAYER M7; not routed yet | open |
| Skew, insertion delay | 80 ps, 350 ps | not built yet | open |
| Idle standard-cell power | at most 15% of full load | not measured yet | open |
| Static IR drop | 3% per rail | not measured yet | open |
| Spare cells | 2% of cell area, per 25 um square | not inserted yet | open |
| Coverage | 90% lines and branches | passes | `make test` |
| Mutants | 26 of 30, 14 of 20 control | 21 of 30 (listed miss), control passes | `make test` |

## Open items

- Placed setup timing misses by 34 ps at the slow corner. The worst paths run
  from the completion unit's verdict register through the fragment-table match
  into the same cycle's bank pick of line A (run 02).
- The clock tree, routing, GDS, sign-off run, spare cells, scan stitching,
  idle power and IR drop are not done.
- Mutants: 21 of 30 caught against 26 required. Two survivors change only a
  clock-gate enable of the egress, which no port can see.
- The respin is not started.

Each miss stands in `signoff/pending` or `tb/pending` with its figure.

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
| `make check-layout` | floorplan, pin, macro, supply, scan and layer targets on the placed database |
| `make ci` | what CI runs: test, place, early, check-layout |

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and models |
| `runs/` | table and records of the runs |
