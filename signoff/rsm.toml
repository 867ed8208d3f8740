# ============================================================================
# rsm.toml    Sign-off configuration of the base design
# ============================================================================

include  = ["signoff/rsm.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/rsm/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/rsm/base/6_final.odb"
gds   = "build/flow/results/asap7/rsm/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Idle, clock gating and reset cases
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "rsm_gating_tb"
files    = ["tests/rsm_gating_tb.sv"]
plusargs = ["+test=idle_first", "+test=stalled_landing", "+test=backlog_landing", "+test=both_start",
            "+test=gate_close_burst", "+test=idle_reset", "+test=ring_idle", "+test=idle_timeout"]

# ----------------------------------------------------------------------------
# Line ready inside the traffic envelope
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "rsm_envelope_tb"
files    = ["tests/rsm_envelope_tb.sv"]
plusargs = ["+test=single_loss", "+test=extra_copies", "+test=both_burst", "+test=lossy_feed", "+test=five_burst",
            "+test=session_burst", "+test=session_skip", "+test=reset_sessions", "+test=restart_sessions",
            "+test=lower_sync", "+test=first_behind", "+test=resync_burst",
            "+test=lower_floor", "+test=lower_between", "+test=lower_below_lower"]

# ----------------------------------------------------------------------------
# Ring framing, channel enable and retiring head
# ----------------------------------------------------------------------------

[[extra_bench]]
top      = "rsm_repair_tb"
files    = ["tests/rsm_repair_tb.sv"]
plusargs = ["+test=ring_runs", "+test=enable_late_copy", "+test=held_head", "+test=timed_out_head", "+test=kept_floor",
            "+test=first_pair", "+test=lost_head"]

# ----------------------------------------------------------------------------
# Scan, added in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ina_tkeep", "inb_tkeep"]
reason = "tkeep of both lines is not used, because byte counts follow from the fragment header (interface, section 3.1)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["func"]
reason = "reset pins, each sampled by the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_ring_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets directly and holds them steady around each capture"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_toggle", "u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2"]
modes  = ["func"]
reason = "core reset state, which the ring node reads so that it answers not-ready and issues no request while the core is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
reason = "request held by the ring node from its toggle until the acknowledge returns, and used by the core only while the synchronized toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata"]
reason = "read data held by the core from its acknowledge toggle until the next request, and taken by the ring node only when the synchronized acknowledge changes"
