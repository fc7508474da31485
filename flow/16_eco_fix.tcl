# ==========================================================================
# 16_eco_fix.tcl: last repair of the routed ECO, final layout
# ==========================================================================

source flow/kit.tcl
read_libraries $::env(CORNERS)
read_db $layout_dir/15_eco_route.odb

set ::clock_tree_built 1
read_constraints $::env(MODES)

set block     [ord::get_db_block]
set eco_dir   $layout_dir/eco
set final_dir $layout_dir/final
file mkdir $final_dir

proc read_lines {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  return $lines
}

# --------------------------------------------------------------------------
# Scope
# --------------------------------------------------------------------------

# As in routing, only the ECO's cells and their nets may change.
remove_fillers
set new_cells {}
foreach name [read_lines $eco_dir/new_cells_routed.txt] {
  dict set new_cells $name 1
}
set touched {}
set held_cells {}
set held_names {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  } else {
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
puts "scope           [dict size $new_cells] ECO cells, [dict size $touched] of their nets"

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before {}
dict for {name flag} $new_cells {
  dict set before $name [cell_state [$block findInst $name]]
}

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------

extract_routed -for_timing
report_stage 16_eco_start
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

global_route -start_incremental

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
check_slvt_share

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

# Nets of new, resized or moved cells are routed again.
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller] || ([dict exists $before $name] && [dict get $before $name] eq [cell_state $inst])} {
    continue
  }
  if {[dict exists $held_names $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set rerouted [[$iterm getNet] getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "fix             [dict size $rerouted] nets touched, $destroyed wires removed"

global_route -end_incremental

# --------------------------------------------------------------------------
# Routing, fill and supplies
# --------------------------------------------------------------------------

detailed_route \
  -output_drc           $eco_dir/fix_drc.rpt \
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
# Final layout
# --------------------------------------------------------------------------

write_db      $layout_dir/16_eco_fix.odb
write_def     $final_dir/wfu_final.def
write_verilog -remove_cells $fillers $final_dir/wfu_final.v

extract_routed -for_timing
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -violators
report_stage 16_eco_fix

# --------------------------------------------------------------------------
# New clock sinks
# --------------------------------------------------------------------------

# Arrival of every core clock sink on the extracted wires, the new ones
# listed against the mean
set arrivals {}
set listed   {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock"] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
    continue
  }
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals $arrival
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $new_cells [$inst getName]]} {
    lappend listed [list [get_full_name $pin] $arrival [[[$inst findITerm CLK] getNet] getName]]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set report [open $layout_dir/reports/eco_clock_sinks.txt w]
set line [format "clk sinks       %d, insertion %.1f ps, skew %.1f ps, mean %.1f ps at the slow corner" [llength $arrivals] \
  [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $mean]
puts $line
puts $report $line
foreach sink [lsort -index 0 $listed] {
  lassign $sink name arrival net
  set line [format "new sink        %-46s %6.1f ps %+6.1f ps  %s" $name $arrival [expr {$arrival - $mean}] $net]
  puts $line
  puts $report $line
}
close $report
if {[llength $listed] == 0} {
  error "no new clock sink found"
}
