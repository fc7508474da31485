# ==========================================================================
# 12_finish.tcl: fill, supplies, routed parasitics and timing
# ==========================================================================

source flow/kit.tcl
read_libraries $::env(CORNERS)
read_db $layout_dir/11_detailed_route.odb

set ::clock_tree_built 1
read_constraints $::env(MODES)

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing
# to the wires above them. Each threshold flavour fills beside its own
# cells.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

filler_placement $fillers
global_connect
check_placement

# --------------------------------------------------------------------------
# Routed layout
# --------------------------------------------------------------------------

# The layout is written ahead of extraction, which drops the router's
# patches from the database.
write_db $layout_dir/12_finish.odb

# --------------------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------------------

# The ECO stage reads these parasitics, so that its database keeps the
# router's patches
extract_routed -for_timing
write_spef $layout_dir/12_finish.spef

report_clock_latency -clock clk
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
report_stage 12_finish
