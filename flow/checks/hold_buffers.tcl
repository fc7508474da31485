# ==========================================================================
# hold_buffers.tcl: hold buffers by endpoint class and inserting stage
# ==========================================================================

source flow/kit.tcl

set hold_dir $layout_dir
if {[info exists ::env(HOLD_DIR)]} {
  set hold_dir $::env(HOLD_DIR)
}
set final_db $hold_dir/13_eco.odb
if {[info exists ::env(HOLD_DB)]} {
  set final_db $::env(HOLD_DB)
}
set stages {8_clock_tree 9_repair 10_global_route 11_detailed_route 12_finish 13_eco}
if {[info exists ::env(HOLD_STAGES)]} {
  set stages $::env(HOLD_STAGES)
}

proc require_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
}

require_file $final_db
foreach stage $stages {
  require_file $hold_dir/$stage.odb
}

proc hold_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# --------------------------------------------------------------------------
# Stage databases
# --------------------------------------------------------------------------

# A session holds one design, so each stage's design is dropped once its
# names are listed. The libraries follow, ahead of the final database.
set stage_names {}
foreach stage $stages {
  read_db $hold_dir/$stage.odb
  dict set stage_names $stage [hold_buffer_names]
  odb::dbChip_destroy [[ord::get_db] getChip]
}

# --------------------------------------------------------------------------
# Final database and timing
# --------------------------------------------------------------------------

read_libraries {slow fast}
read_db $final_db

set ::clock_tree_built 1
read_constraints {func shift}

set block [ord::get_db_block]
set final_names [hold_buffer_names]
if {[dict size $final_names] == 0} {
  error "no hold buffers in $final_db"
}

# --------------------------------------------------------------------------
# Sinks behind each hold buffer
# --------------------------------------------------------------------------

# A chain runs on through every buffer and delay cell, so a hold buffer in
# front of another one counts the same sinks.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc sinks_behind {inst} {
  set sinks   {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach output [$current getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend sinks [list [$bterm getName] other "output port"]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_buffer $load]} {
          lappend pending $load
        } else {
          lappend sinks [sink_class $iterm]
        }
      }
    }
  }
  return $sinks
}

proc sink_class {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  set name   [get_full_name [sta::db_to_sta_pin $iterm]]
  if {$master eq "fakeram_256x64"} {
    return [list $name macro "macro $pin"]
  }
  if {[string match ICG* $master]} {
    return [list $name other "clock gate $pin"]
  }
  if {[regexp {^S?DFF|^SDF} $master]} {
    if {$pin eq "SI"} {
      return [list $name scan "flop SI"]
    }
    if {$pin eq "D"} {
      return [list $name data "flop D"]
    }
    return [list $name other "flop $pin"]
  }
  return [list $name other "$master $pin"]
}

# A buffer whose sinks span classes goes to the first class of this list.
set classes {macro scan data other}
set class_titles {macro "macro input" scan "scan input" data "data input" other "other"}

set buffer_class {}
set endpoints    {}
set other_kinds  {}
set mixed        0
dict for {name unused} $final_names {
  set found {}
  foreach sink [sinks_behind [$block findInst $name]] {
    lassign $sink pin class kind
    dict incr endpoints $class,$pin
    dict set found $class 1
    if {$class eq "other"} {
      dict set other_kinds $kind $pin 1
    }
  }
  if {[dict size $found] > 1} {
    incr mixed
  }
  foreach class $classes {
    if {[dict exists $found $class]} {
      dict set buffer_class $name $class
      break
    }
  }
  if {![dict exists $buffer_class $name]} {
    dict set buffer_class $name other
    dict set other_kinds "no sink" $name 1
  }
}

# --------------------------------------------------------------------------
# Inserting stage
# --------------------------------------------------------------------------

# A buffer belongs to the first stage whose database holds its name.
set buffer_stage {}
dict for {name unused} $final_names {
  dict set buffer_stage $name "not in a stage"
  foreach stage $stages {
    if {[dict exists [dict get $stage_names $stage] $name]} {
      dict set buffer_stage $name $stage
      break
    }
  }
}

# --------------------------------------------------------------------------
# Buffers by class
# --------------------------------------------------------------------------

set total [dict size $final_names]
puts ""
puts "hold buffers in $final_db: $total"
puts ""
puts [format "%-14s %8s %10s %12s" class buffers endpoints per_endpoint]
foreach class $classes {
  set buffers 0
  dict for {name value} $buffer_class {
    if {$value eq $class} {
      incr buffers
    }
  }
  set reached 0
  foreach key [dict keys $endpoints $class,*] {
    incr reached
  }
  set ratio [expr {$reached > 0 ? double($buffers) / $reached : 0.0}]
  puts [format "%-14s %8d %10d %12.2f" [dict get $class_titles $class] $buffers $reached $ratio]
}
puts [format "%-14s %8d" total $total]
puts ""
puts "buffers with sinks of more than one class: $mixed"
puts [format "%-24s %10s" "other sinks" endpoints]
set kinds {}
dict for {kind pins} $other_kinds {
  lappend kinds $kind [dict size $pins]
}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "%-24s %10d" $kind $count]
}

# --------------------------------------------------------------------------
# Buffers by stage
# --------------------------------------------------------------------------

puts ""
puts [format "%-18s %10s %10s %10s" stage in_database new kept]
set previous {}
foreach stage $stages {
  set names [dict get $stage_names $stage]
  set new   0
  set kept  0
  dict for {name unused} $names {
    if {![dict exists $previous $name]} {
      incr new
    }
    if {[dict exists $final_names $name] && [dict get $buffer_stage $name] eq $stage} {
      incr kept
    }
  }
  puts [format "%-18s %10d %10d %10d" $stage [dict size $names] $new $kept]
  set previous [dict merge $previous $names]
}

puts ""
set header [format "%-18s" stage]
foreach class $classes {
  append header [format " %12s" [dict get $class_titles $class]]
}
append header [format " %8s" total]
puts $header
foreach stage [concat $stages [list "not in a stage"]] {
  set line   [format "%-18s" $stage]
  set row    0
  foreach class $classes {
    set count 0
    dict for {name value} $buffer_class {
      if {$value eq $class && [dict get $buffer_stage $name] eq $stage} {
        incr count
      }
    }
    incr row $count
    append line [format " %12d" $count]
  }
  append line [format " %8d" $row]
  if {$row > 0 || $stage ne "not in a stage"} {
    puts $line
  }
}

# --------------------------------------------------------------------------
# Endpoints behind logic inputs
# --------------------------------------------------------------------------

# Where a chain ends on a logic gate, the walk goes on through the logic
# to the registers, macros and ports that it feeds.
proc is_endpoint_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc endpoints_through_logic {pins} {
  set pending {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    if {$iterm ne "NULL" && ![is_endpoint_cell [$iterm getInst]]} {
      lappend pending [$iterm getInst]
    }
  }
  set visited {}
  set behind  {}
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$current getName]]} {
      continue
    }
    dict set visited [$current getName] 1
    foreach output [$current getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        dict set behind other,[$bterm getName] 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_endpoint_cell [$iterm getInst]]} {
          lassign [sink_class $iterm] pin class kind
          dict set behind $class,$pin 1
        } else {
          lappend pending [$iterm getInst]
        }
      }
    }
  }
  return $behind
}

set behind_buffers {}
set behind_all     {}
dict for {name class} $buffer_class {
  if {$class ne "other"} {
    continue
  }
  set pins {}
  foreach sink [sinks_behind [$block findInst $name]] {
    lappend pins [lindex $sink 0]
  }
  set behind [endpoints_through_logic $pins]
  set behind_all [dict merge $behind_all $behind]
  set first none
  foreach candidate $classes {
    if {[llength [dict keys $behind $candidate,*]] > 0} {
      set first $candidate
      break
    }
  }
  dict incr behind_buffers $first
}
puts ""
puts "buffers of the class other by the endpoints behind their logic"
puts [format "%-14s %8s %10s" class buffers endpoints]
foreach class [concat $classes none] {
  set buffers [expr {[dict exists $behind_buffers $class] ? [dict get $behind_buffers $class] : 0}]
  set title   [expr {$class eq "none" ? "none" : [dict get $class_titles $class]}]
  puts [format "%-14s %8d %10d" $title $buffers [llength [dict keys $behind_all $class,*]]]
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# A SPEF written from the final database serves in place of a new
# extraction. It is read for every scene, since the kit has one set of
# extraction rules.
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  require_file $::env(HOLD_SPEF)
  read_spef $::env(HOLD_SPEF)
  set parasitics "parasitics from $::env(HOLD_SPEF)"
} else {
  extract_routed -for_timing
  set parasitics "extracted wires"
}

# --------------------------------------------------------------------------
# Scan links at the fast corner
# --------------------------------------------------------------------------

# Skew is the capture clock's early latency less the launch clock's. The
# hold check sees more, the spread of the derates: the capture clock's
# late latency, less the reconvergence credit, less the launch latency.
# Links from a scan input port have no launch flop.
set in_front {}
dict for {key count} $endpoints {
  lassign [split $key ,] class pin
  dict set in_front $class $pin $count
}

set micron [$block getDbUnitsPerMicron]
proc distance {first second} {
  lassign [[$first getInst] getLocation] x1 y1
  lassign [[$second getInst] getLocation] x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::micron}]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set flop_links {}
set statistics {}
foreach pin [get_pins -hierarchical */SI] {
  set name  [get_full_name $pin]
  set group [expr {[dict exists $in_front scan $name] ? "buffered" : "unbuffered"}]
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -scenes shift_fast] 0]
  if {$path_end eq ""} {
    continue
  }
  dict lappend statistics $group,slack [sta::time_sta_ui [$path_end slack]]
  set start [$path_end startpoint]
  if {[$start is_top_level_port]} {
    dict lappend statistics $group,ports 1
    continue
  }
  set launch  [sta::sta_to_db_pin $start]
  set capture [sta::sta_to_db_pin $pin]
  set launch_clock  [sta::db_to_sta_pin [[$launch getInst] findITerm CLK]]
  set capture_clock [sta::db_to_sta_pin [[$capture getInst] findITerm CLK]]
  set launch_early  [get_property $launch_clock arrival_min_rise]
  set skew    [expr {[get_property $capture_clock arrival_min_rise] - $launch_early}]
  set seen    [expr {[sta::time_sta_ui [expr {[$path_end target_clk_delay] + [$path_end crpr]}]] - $launch_early}]
  dict lappend statistics $group,skew $skew
  dict lappend statistics $group,seen $seen
  dict lappend statistics $group,distance [distance $launch $capture]
  if {$group eq "buffered"} {
    lappend flop_links $name [dict get $in_front scan $name]
  }
}

puts ""
puts "scan links at the fast corner in shift, $parasitics"
puts [format "%-12s %8s %10s %10s %10s %10s %10s %10s" links count from_port mean_skew max_skew mean_seen mean_um mean_slack]
foreach group {buffered unbuffered} {
  foreach field {slack ports skew seen distance} {
    if {![dict exists $statistics $group,$field]} {
      dict set statistics $group,$field {}
    }
  }
  set skews [dict get $statistics $group,skew]
  puts [format "%-12s %8d %10d %10.1f %10.1f %10.1f %10.1f %10.1f" $group \
    [llength [dict get $statistics $group,slack]] [llength [dict get $statistics $group,ports]] \
    [mean $skews] [expr {[llength $skews] > 0 ? [tcl::mathfunc::max {*}$skews] : 0.0}] \
    [mean [dict get $statistics $group,seen]] [mean [dict get $statistics $group,distance]] \
    [mean [dict get $statistics $group,slack]]]
}

# --------------------------------------------------------------------------
# Hold paths at the fast corner
# --------------------------------------------------------------------------

# The endpoints with the most hold buffers in front: two scan links between
# flops in shift, and one macro input in func
proc deepest {pins count} {
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $pins]
  return [lmap {pin buffers} [lrange $ranked 0 [expr {2 * $count - 1}]] {set pin}]
}

set reports {}
foreach pin [deepest $flop_links 2] {
  lappend reports $pin shift_fast
}
if {[dict exists $in_front macro]} {
  foreach pin [deepest [dict get $in_front macro] 1] {
    lappend reports $pin fast
  }
}
foreach {pin scene} $reports {
  puts ""
  report_checks -path_delay min -to [sta::find_pin $pin] -scenes $scene -fields {fanout} -digits 1
}

puts [format "worst hold slack %.1f ps over all scenes" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# --------------------------------------------------------------------------
# Limit
# --------------------------------------------------------------------------

# The self-test lowers the limit below the layout's count
set hold_buffer_limit 3000
if {[info exists ::env(HOLD_LIMIT)]} {
  set hold_buffer_limit $::env(HOLD_LIMIT)
}
if {$total <= $hold_buffer_limit} {
  puts "hold-buffers: PASS, $total hold buffers, limit $hold_buffer_limit"
} else {
  puts "hold-buffers: FAIL, $total hold buffers, limit $hold_buffer_limit"
  exit 1
}
