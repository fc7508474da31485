# ==========================================================================
# wfu.toml: sign-off configuration of the warp formation unit
# ==========================================================================

include = "signoff/wfu.limits.toml"
name    = "wfu"
design  = "design.json"

[files]
synth = "build/snap1/wfu_synth.v"
def   = "build/snap1/wfu_final.def"
gds   = "build/snap1/wfu_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wfu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wfu_shift.sdc"]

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
