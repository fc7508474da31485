# ==========================================================================
# 9_repair.tcl: setup and hold repair behind the clock tree
# ==========================================================================

source flow/kit.tcl
read_libraries $::env(CORNERS)
read_db $layout_dir/8_clock_tree.odb

# Port budgets count from the mean clock arrival once the tree stands, so
# the constraints are read with the tree marked as built. Both modes are
# timed, since shift has hold paths of its own at the scan inputs.
set ::clock_tree_built 1
read_constraints $::env(MODES)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_stage 9_repair_start

# --------------------------------------------------------------------------
# Limits and setup
# --------------------------------------------------------------------------

# Setup is repaired at the slow corner with a margin for the wires that
# routing adds.
set setup_margin 10

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------

# Hold is repaired at both corners, the fast one binding. The macros need
# 50 ps of hold at their inputs, and most other padding goes to the scan
# links between neighbouring flops. The margin covers the difference to
# timing with extracted wires.
set hold_margin 10

repair_hold -hold_margin $hold_margin -max_buffer_percent 10
check_slvt_share

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

report_stage 9_repair
write_db $layout_dir/9_repair.odb
