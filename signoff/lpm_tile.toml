# ---------------------------------------------------------------------------
# lpm_tile.toml  Sign-off configuration of the tile partition
# ---------------------------------------------------------------------------
include = "signoff/lpm_tile.limits.toml"
design  = "designs/lpm_tile.json"

[files]
synth = "build/tile/synth/lpm_tile.v"
def   = "build/tile/results/asap7/lpm_tile/base/6_final.odb.def"
gds   = "build/tile/results/asap7/lpm_tile/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lpm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lpm_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/lpm_tile_capture.sdc"]

# ---------------------------------------------------------------------------
# Tile port budgets
# ---------------------------------------------------------------------------
# Every tile port is registered on both sides of the boundary, so each side
# takes half of the period (see the specification, refill pipeline).
[[timing.port]]
name       = "*"
input_pct  = [0, 50]
output_pct = [0, 50]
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
# Unread ports
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "a port of the tile's plan that no tile logic reads: the clock gates take their test enable from scan_en, and the reset comes synchronous from the top"

# ---------------------------------------------------------------------------
# Power window
# ---------------------------------------------------------------------------
# Power and IR drop are judged over the virus run's burst, which the bench
# bounds by these figures, and not over the fill that comes before it.
[power]
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
