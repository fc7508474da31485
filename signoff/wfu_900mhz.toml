# ==========================================================================
# wfu_900mhz.toml: sign-off of the 900 MHz speed grade
# ==========================================================================

include = "signoff/wfu_900mhz.limits.toml"
name    = "wfu_900mhz"
design  = "design.json"

# each mode's constraint audit at the slow corner takes about an hour on
# this block (runs/07), past three times the time-out
patience = 6

[files]
synth = "build/wfu/synth/wfu_synth.v"
def   = "build/wfu/final/wfu_final.def"
gds   = "build/wfu/final/wfu_final.gds"

# --------------------------------------------------------------------------
# Drop-in for release 1.2
# --------------------------------------------------------------------------

# The start layout is written by the build from the committed pin table
# of release 1.2 (rows, macros, pins and M9 straps, no wiring). The supply
# pins and straps are held by the project's pin check.
[frozen]
start  = "build/wfu/pins/pins_1.2.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 2.0 is a drop-in for release 1.2: the same outline, signal pins and pin order"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wfu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wfu_shift.sdc"]

# Functional ports carry nothing in shift mode, where every register loads
# its scan input. They keep half a shift cycle against the core clock, as
# the scan ports do, so that every path in the mode stays timed.
[[timing.port]]
name = "rast_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dep_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "warp_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64_model.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after the floorplan"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["warp_data"]
reason = "bits 71 to 52 of each lane are reserved and driven low"

[[allow]]
what   = "unread_input"
names  = ["rast_data"]
reason = "the stale check compares only bits 11 to 8 of each quad's sequence number, because stale bounds are kept in blocks of 256"

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["crossing.config_request", "crossing.config_acknowledge", "crossing.snapshot_request", "crossing.snapshot_acknowledge"]
reason = "four-phase handshake levels, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["crossing.config_flush_interval", "crossing.config_clear", "crossing.config_stale", "crossing.snapshot_value", "node.snap_select"]
reason = "held words captured behind an enable or clock gate that a synchronized request or acknowledge opens"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin must be low over at least two rising edges of its running clock; it is ANDed with its reset_sync output, so assertion reaches the synchronous resets and the three transfer outputs at once, and release comes only through reset_sync's two flops; ring_rst_n also reaches the core side of the handshakes through a reset_sync of its own on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode passes the reset pins around their synchronizers"
