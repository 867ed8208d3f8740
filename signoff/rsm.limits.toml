# RSM message reassembler: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                        # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                       # each rail

[routing]
top_layer = "M7"                      # signals and clocks

[power]
macro_mw.fakeram_256x128 = 3.0        # each payload bank
macro_mw.fakeregfile_64x64 = 1.5      # each two-port macro

# Clocks

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111                     # 900 MHz
uncertainty_ns = [0.008, 0.0333]      # hold 8 ps, setup 3%

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0                      # 100 MHz, asynchronous
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0                      # scan at 100 MHz
uncertainty_ns = [0.008, 0.3]

# Ports

[[timing.port]]
name = ["ina_*", "inb_*"]
modes = ["func"]
input_ns = [0.0, 0.44]                # parsers adjacent
output_ns = [0.0, 0.44]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.55]                # book builder across the die
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "*"
input_pct = [0, 45]                   # test modes, and scan ports in every mode
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency, from the bench

[[goal]]
figure = "bench_line_gbps"            # workload run, both lines at one beat per cycle
min = 115.0

[[goal]]
figure = "bench_egress_gbps"          # backlog run, egress draining
min = 115.0

[[goal]]
figure = "bench_latency_cycles"       # latency run, single-fragment message, no contention
max = 12

# Outline, fixed at RTL freeze: 53% starting utilisation, 1.6:1

[[goal]]
figure = "die_area_um2"               # 312.72 x 196.78 um with a 2 um core margin
max = 61600

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
