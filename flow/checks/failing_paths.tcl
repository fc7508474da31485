# ==========================================================================
# failing_paths.tcl: setup misses grouped by unit and register
# ==========================================================================

source flow/kit.tcl

set check_db $layout_dir/7_detailed_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set check_db $::env(CHECK_DB)
}
set output $layout_dir/reports/failing_paths.txt
if {[info exists ::env(PATHS_REPORT)]} {
  set output $::env(PATHS_REPORT)
}
set path_limit 200000

read_libraries slow
read_db $check_db

# Behind the tree the clocks are propagated, ahead of it they are ideal
set routed 0
set built  0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match cts* [$inst getName]]} {
    set built 1
    break
  }
}
set ::clock_tree_built $built
read_constraints func
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_routed -for_timing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------

# A register's unit is the first part of its flat name, and its group the
# name without bit indices and the synthesis suffix
proc pin_owner {pin} {
  if {[get_property $pin is_port]} {
    return [list port [regsub {\[[0-9]+\]$} [get_full_name $pin] {[*]}]]
  }
  set name [get_full_name [get_property $pin instance]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  set dot [string first . $name]
  set unit [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "top"}]
  return [list $unit $name]
}

# --------------------------------------------------------------------------
# Failing endpoints
# --------------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0]
if {[llength $paths] >= $path_limit} {
  error "more than $path_limit failing endpoints, the groups would be cut short"
}

set by_unit     {}
set by_register {}
foreach path $paths {
  set slack [get_property $path slack]
  lassign [pin_owner [get_property $path startpoint]] start_unit start_name
  lassign [pin_owner [get_property $path endpoint]] end_unit end_name
  foreach {table key} [list by_unit "$start_unit -> $end_unit" by_register "$start_name -> $end_name"] {
    if {[dict exists [set $table] $key]} {
      lassign [dict get [set $table] $key] count worst
      dict set $table $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
    } else {
      dict set $table $key [list 1 $slack]
    }
  }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

proc write_groups {channel title groups} {
  puts $channel ""
  puts $channel $title
  puts $channel [format "%10s %9s  %s" worst_ps endpoints "start -> end"]
  set rows {}
  dict for {key value} $groups {
    lappend rows [list $key {*}$value]
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row key count worst
    puts $channel [format "%10.1f %9d  %s" $worst $count $key]
  }
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "failing setup endpoints of $check_db at the slow corner, functional mode"
puts $channel [format "clock tree %s, wires %s" [expr {$built ? "built" : "ideal"}] \
  [expr {$routed ? "extracted" : "estimated from placement"}]]
puts $channel [format "worst %.1f ps, total %.1f ps, %d endpoints" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [llength $paths]]
write_groups $channel "by unit" $by_unit
write_groups $channel "by register group" $by_register

# Reset-gated outputs, path and slack
foreach port {rast_ready warp_valid dep_retest_valid} {
  puts $channel ""
  puts $channel "output $port"
  close $channel
  report_checks -path_delay max -to [get_ports $port] -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $output
  set channel [open $output a]
}
close $channel

puts "failing paths: [llength $paths] endpoints, report in $output"
