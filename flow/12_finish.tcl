# ==========================================================================
# 12_finish.tcl: fill, supplies, final layout and routed timing
# ==========================================================================

source flow/kit.tcl
read_libraries $::env(CORNERS)
read_db $layout_dir/11_detailed_route.odb

set ::clock_tree_built 1
read_constraints $::env(MODES)

set final_dir $layout_dir/final
file mkdir $final_dir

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
# Final layout
# --------------------------------------------------------------------------

# The layout is written ahead of extraction, which drops the router's
# patches from the database.
write_db      $layout_dir/12_finish.odb
write_def     $final_dir/wfu_final.def
write_verilog -remove_cells $fillers $final_dir/wfu_final.v

# --------------------------------------------------------------------------
# Routed timing
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

report_clock_latency -clock clk
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
report_stage 12_finish
