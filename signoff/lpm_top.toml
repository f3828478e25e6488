# ---------------------------------------------------------------------------
# lpm_top.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------------------
# The bumps' feed points are written from the grid (make top-sources)
include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top_sources.toml"]
design  = "designs/lpm_top.json"

# The constraint audits of a mode took just over an hour each in a whole
# run of commit 61e7cf5 and timed out at three times the time-outs
patience = 6

[files]
synth = "build/top/synth/lpm_top.v"
def   = "build/top/results/asap7/lpm_top/base/6_final.odb.def"
gds   = "build/top/results/asap7/lpm_top/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lpm_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/lpm_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/lpm_top_mbist.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's fakeram model ORs a write into the old word and its fakeregfile
# model has other pins, so the project's own models stand in.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# The tile partition, from its own layout
[[macro]]
name = "lpm_tile"
lef  = "build/tile/results/asap7/lpm_tile/base/lpm_tile.lef"
lib  = { slow = "build/tile/results/asap7/lpm_tile/base/lpm_tile_slow.lib", typical = "build/tile/results/asap7/lpm_tile/base/lpm_tile_typical.lib", fast = "build/tile/results/asap7/lpm_tile/base/lpm_tile_fast.lib" }
gds  = "build/tile/results/asap7/lpm_tile/base/6_final.gds"

# ---------------------------------------------------------------------------
# Clock and reset pins
# ---------------------------------------------------------------------------
# The clocks are defined at these pins and the resets are bounded by
# set_max_delay, so they take a driver and no budget.
[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "tap_tck"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "tap_trst_n"
driver = "BUFx2_ASAP7_75t_R"

# ---------------------------------------------------------------------------
# Streams in scan shift
# ---------------------------------------------------------------------------
# The constraints keep the functional stream budgets in every mode.
[[timing.port]]
name      = "s_axis_row_*"
modes     = ["shift"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "m_axis_bm_*"
modes     = ["shift"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ---------------------------------------------------------------------------
# Test ports
# ---------------------------------------------------------------------------
# Scan and test-mode ports have no budget in the specification: the tester
# drives them at the shift rate, so a fifth of the period is allowed.
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 20]
output_pct = [0, 20]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = "test_mode"
input_pct  = [0, 20]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and chains stitched in layout; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Power window
# ---------------------------------------------------------------------------
# Power and IR drop are judged over the virus run's burst, which the bench
# bounds by these figures, and not over the fill that comes before it.
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.mbist_ack", "u_mbist.mbist_done", "u_mbist.mbist_fail", "u_pattern_dist.cfg_error", "u_tap.mbist_start_req", "u_writer.err_flags"]
reason = "each bit passes a two-flop synchronizer (lpm_sync). The error flags only rise until rst_n. The start request is held until its acknowledge returns, and the acknowledge until the request falls. mbist_done falls when a request is taken and rises when its test ends; mbist_fail clears at the grant, at least two clk cycles after done falls, and is steady from the end of the test, at least 11 clk cycles before done rises, until the next grant. The tck side loads its copy of the fail bits one tck edge after the synchronized done rises and holds it while its copy of done is 1, so a capture with done 1 reads the fail bits of the test that set done"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage", "u_reset_sync_east.stage", "u_reset_sync_west.stage"]
reason = "asserted at once by rst_n and released through two flops on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["rst_back", "rst_front", "rst_spine", "rst_tile"]
reason = "copies of the synchronized reset near each unit group; only its assertion is asynchronous, and the release comes from the synchronizer's second stage"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
to     = ["u_tap.dr_shift", "u_tap.instruction", "u_tap.ir_shift", "u_tap.mbist_start_req", "u_tap.state", "u_tap.tap_tdo"]
reason = "IEEE 1149.1 TRST resets the TAP asynchronously; its release is bounded like the other TAP inputs (40% of the TCK period, a maximum delay in the constraints), so it arrives away from the rising edge of TCK"
