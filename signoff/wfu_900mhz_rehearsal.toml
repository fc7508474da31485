# ==========================================================================
# wfu_900mhz_rehearsal.toml: metal-only ECO rehearsal on release 2.1
# ==========================================================================

include = "signoff/wfu_900mhz.limits.toml"
name    = "wfu_900mhz_rehearsal"
design  = "design.json"

# The routing and slack checks take about 20 minutes each on this block
# at four cores, so the time-outs are those of the release configuration
patience = 6

# make metal-eco-signoff sets both to its own folders
[vars]
eco_dir = "build/wfu_metal_eco"
start   = "build/wfu/final/wfu_final.def"

[files]
def = "$eco_dir/final/wfu_metal_eco.def"
gds = "$eco_dir/final/wfu_metal_eco.gds"

# --------------------------------------------------------------------------
# Metal-only change
# --------------------------------------------------------------------------

[frozen]
start  = "$start"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO keeps every cell, tap and filler in its place, the pins, the outline and the grid above M7; only signal wires and vias on M1 to M7 change"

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
# its scan input. They keep half a shift cycle against the core clock.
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
