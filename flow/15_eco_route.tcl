# ==========================================================================
# 15_eco_route.tcl: hold repair and routing of the ECO
# ==========================================================================

source flow/kit.tcl
read_libraries $::env(CORNERS)
read_db $layout_dir/14_eco_insert.odb

set ::clock_tree_built 1
read_constraints $::env(MODES)

set block     [ord::get_db_block]
set eco_dir   $layout_dir/eco

proc read_lines {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  return $lines
}

# --------------------------------------------------------------------------
# Scope
# --------------------------------------------------------------------------

# Only the new cells and the nets that they touch may change. Every other
# cell and net of the base is held, so that repair adds cells on touched
# nets alone and resizes no base cell.
set new_cells {}
foreach name [read_lines $eco_dir/new_cells.txt] {
  dict set new_cells $name 1
}
set touched {}
foreach name [read_lines $eco_dir/touched_nets.txt] {
  dict set touched $name 1
}

set held_cells {}
set held_names {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
    dict set held_names [$inst getName] 1
  }
}

# Held cells stay locked all through the stage, since repair may shift
# cells beside those that it inserts.
set locked {}
foreach inst $held_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "scope           [dict size $new_cells] new cells, [dict size $touched] touched nets, [llength $held_cells] cells and [llength $held_nets] nets held"

# Touched nets lose their wires and are routed again.
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "wires removed   $destroyed"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# The base keeps its extracted wires. Touched nets have none until the
# router draws them, which reads them short: optimistic for setup and
# pessimistic for hold.
extract_routed -for_timing
report_stage 15_eco_start
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set cells_before [llength [$block getInsts]]
global_route -start_incremental

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
check_slvt_share

# Cells of repair move to legal sites
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "repair cells    [expr {[llength [$block getInsts]] - $cells_before}] added"

global_route -end_incremental

# --------------------------------------------------------------------------
# Routing, fill and supplies
# --------------------------------------------------------------------------

detailed_route \
  -output_drc           $eco_dir/eco_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -verbose              1

set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement

# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------

# Cells of the ECO so far, repair's included, for the last stage
set file [open $eco_dir/new_cells_routed.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![dict exists $held_names [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file

write_db $layout_dir/15_eco_route.odb

extract_routed -for_timing
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_stage 15_eco_route
