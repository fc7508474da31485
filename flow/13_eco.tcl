# ==========================================================================
# 13_eco.tcl: last repair round on the routed block, final layout
# ==========================================================================

source flow/kit.tcl
read_libraries $::env(CORNERS)
read_db $layout_dir/12_finish.odb

set ::clock_tree_built 1
read_constraints $::env(MODES)

set block     [ord::get_db_block]
set eco_dir   $layout_dir/eco
set final_dir $layout_dir/final
file mkdir $eco_dir $final_dir

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The finishing stage's extraction, with via resistance, for every scene:
# the kit has one set of extraction rules. A file read for one corner
# leaves the other mode's scenes without wires.
read_spef $layout_dir/12_finish.spef

report_stage 13_eco_start

# --------------------------------------------------------------------------
# Cells before the edit
# --------------------------------------------------------------------------

# Each cell's master and place, and the nets on its pins
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

set before {}
set nets_before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  dict set nets_before [$inst getName] [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

global_route -start_incremental

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 0
repair_hold -hold_margin 10

# Scan enable and test mode are held constant in both modes, so the timer
# carries no slew along their nets and repair passes them by, while the
# sign-off slew check reads every net. One more round runs with both free,
# and their values are set again after it.
set test_ports [get_ports {scan_en test_mode}]
set held       {}
foreach mode $::env(MODES) {
  if {[llength $::env(MODES)] > 1} {
    set_mode $mode
  }
  foreach port $test_ports {
    set name [get_full_name $port]
    dict set held $mode $name [sta::pin_sim_logic_value [sta::find_pin $name]]
  }
  unset_case_analysis $test_ports
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
dict for {mode values} $held {
  if {[llength $::env(MODES)] > 1} {
    set_mode $mode
  }
  dict for {port value} $values {
    set_case_analysis $value [get_ports $port]
  }
}
check_slvt_share

# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Touched nets
# --------------------------------------------------------------------------

# A net is touched when a cell on it is new, resized, moved or removed.
# Its wires go, and the router draws them again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name nets} $nets_before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net $nets {
      if {$net ne ""} {
        dict set touched $net 1
      }
    }
  }
}

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco cells       [llength $changed] new or resized, [dict size $touched] nets touched, $destroyed wires removed"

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
check_spare_cells 1

# --------------------------------------------------------------------------
# Final layout
# --------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db      $layout_dir/13_eco.odb
write_def     $final_dir/wfu_final.def
write_verilog -remove_cells $fillers $final_dir/wfu_final.v

extract_routed -for_timing
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -violators
report_stage 13_eco
