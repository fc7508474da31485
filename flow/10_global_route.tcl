# ==========================================================================
# 10_global_route.tcl: global routing, repair on routed wires, overflow
# ==========================================================================

source flow/kit.tcl
read_libraries $::env(CORNERS)
read_db $layout_dir/9_repair.odb

set ::clock_tree_built 1
read_constraints $::env(MODES)

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

# Overflow is judged below rather than stopping the router, so that the
# congested edges are written out.
set congestion $layout_dir/reports/10_global_route_congestion.rpt
file delete $congestion

global_route -allow_congestion -verbose -congestion_report_file $congestion
estimate_parasitics -global_routing

report_stage 10_global_route_start

# --------------------------------------------------------------------------
# Repair on routed wires
# --------------------------------------------------------------------------

# Changed nets are routed again at the end of the incremental session.
set setup_margin 5
set hold_margin  10

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -max_buffer_percent 10
check_slvt_share
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Overflow
# --------------------------------------------------------------------------

# Each entry of the congestion report is one gcell edge over its capacity.
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}

report_stage 10_global_route
set report [open $layout_dir/reports/10_global_route.txt a]
puts $report [format "%-16s %s" overflow $overflow]
close $report
puts [format "%-16s %s" overflow $overflow]

write_db $layout_dir/10_global_route.odb

if {$overflow > 0} {
  error "global routing left $overflow congested gcell edges, see $congestion"
}
