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

The picture shows the placed database of run 03: payload banks (hatched) in
facing pairs flush with the north and south core edges, the three context
macros in the centre band, standard cells (blue) and the signal pins (red).

## Status

The RTL, its testbench and models, the constraints and the flow through
placement are in place, and the placed design meets the clock with ideal
clocks. The design is **not signed off**: clock tree, routing, GDS and the full
sign-off run are still to come. Bench, coverage and mutant figures come from
commit `85e3184`, layout figures from the runs named beside them (run 03 is
commit `170af96`, whose RTL the bench commit leaves unchanged).

The table compares the targets of the specification with the measured results.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, clk_core | 1.111 ns at SS | WNS +4.7 ps, TNS 0 after placement (ideal clocks) | run 03 |
| Line rate, each ingress | 115 Gb/s | 115.21 Gb/s, no tready drop | bench `workload` |
| Egress rate | 115 Gb/s | 115.21 Gb/s | bench `backlog` |
| Latency, single-fragment message | at most 12 cycles | 12 cycles (11 when line A lands it) | bench `latency` |
| Cells | about 50,000 | 59,921 at synthesis, 64 contexts (51,657 at 32, which lost rate) | runs 01, 02 |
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
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 control | `make test` |

## Open items

- Placed setup timing has 4.7 ps of margin with ideal clocks (run 03). The
  clock tree and routing will take more, on line A's landing path.
- The clock tree, routing, GDS, the whole sign-off run, spare cells, scan
  stitching, the scan flush and four-state scripts, idle power and IR drop
  are not done, so their checks have not run.
- Four mutants of the all-modules draw survive (26 of 30 caught, the bar).
  Two change only a clock-gate enable of the egress, which no port can see;
  one makes line B also arm a synchronisation that line A's always wins; one
  clocks a slot register of line A's buffer on the falling edge, which a
  simulation without delays does not tell apart from the rising edge.
- Found by reading the merge and not yet tested: a stored synchronisation is
  cancelled only when the other line's header of the same channel was taken.
  If the other line's head was empty and a smaller header of that channel
  arrives there in the next cycle, the stored decision is issued anyway,
  where the interface says it must be decided again.
- The respin is not started.

Checks that `make test` and CI run pass; the checks of later stages have not
been run, so `signoff/pending` lists nothing yet.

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
