# ==========================================================================
# views_sdc.tcl: constraints of one mode as the routed block reads them
# ==========================================================================

source flow/kit.tcl

# Setup is read at the slow corner and hold at both, with extracted wires.
# The written file names the reference registers of the port budgets, so
# it stands without the procedure that chose them.
set mode $::env(VIEW_MODE)
read_libraries {slow fast}
read_db $layout_dir/13_eco.odb

# The reference registers are chosen as the constraints are read, so the
# wires are extracted first.
extract_routed -for_timing
set ::clock_tree_built 1
read_constraints $mode

write_sdc $layout_dir/views/wfu_$mode.sdc
report_stage views_$mode
