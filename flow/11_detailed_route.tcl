# ==========================================================================
# 11_detailed_route.tcl: detailed routing and antenna repair
# ==========================================================================

source flow/kit.tcl
read_libraries $::env(CORNERS)
read_db $layout_dir/10_global_route.odb

set ::clock_tree_built 1
read_constraints $::env(MODES)

# --------------------------------------------------------------------------
# Entry conditions
# --------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow and
# with setup nearly met. The floor is about 5% of the core period.
set wns_floor -60.0

set file [open $layout_dir/reports/10_global_route.txt]
set figures [read $file]
close $file
regexp -line {^overflow\s+(\S+)} $figures match overflow
regexp -line {^wns_ps\s+(\S+)} $figures match wns
if {$overflow > 0 || $wns < $wns_floor} {
  error "global route has overflow $overflow and setup slack $wns ps; detailed routing needs 0 and $wns_floor ps"
}

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

set violations $layout_dir/reports/11_detailed_route_drc.rpt

detailed_route \
  -output_drc           $violations \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -verbose              1

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# Repairs need routing once more, for the new diodes and bridges.
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas
  detailed_route \
    -output_drc           $violations \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -verbose              1
  set antennas [check_antennas]
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

set drc_count 0
if {[file exists $violations]} {
  set file [open $violations]
  set drc_count [regexp -all -line {^violation type} [read $file]]
  close $file
}

estimate_parasitics -global_routing
report_stage 11_detailed_route
set report [open $layout_dir/reports/11_detailed_route.txt a]
foreach {name value} [list router_drc $drc_count antennas $antennas] {
  puts $report [format "%-16s %s" $name $value]
  puts [format "%-16s %s" $name $value]
}
close $report

write_db $layout_dir/11_detailed_route.odb
