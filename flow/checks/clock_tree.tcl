# ==========================================================================
# clock_tree.tcl: clock insertion, skew and slew at one corner
# ==========================================================================

source flow/kit.tcl

set corner $::env(CHECK_CORNER)
read_libraries $corner
read_db $::env(CHECK_DB)

set ::clock_tree_built 1
read_constraints

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set failures 0
proc check {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr ::failures
  }
}

proc note {name detail} {
  puts [format "      %-28s %s" $name $detail]
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Insertion delay and skew are held at the slow corner and clock-pin slew
# at the typical one, as sign-off holds it. The trunk and local budgets
# are reported only.
set insertion_limit 350.0
set skew_limit      80.0
set slew_limit      60.0
set trunk_budget    120.0
set local_budget    200.0
set local_span      50.0

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
note "corner" "$corner, [expr {$routed ? "extracted wires" : "placement estimate"}]"

# --------------------------------------------------------------------------
# Sinks of the core clock
# --------------------------------------------------------------------------

# Every register clock pin and every macro clock pin on clk. Clock gates
# pass the clock on and are no sinks.
proc on_clock {pin name} {
  return [expr {$name in [lmap clock [get_property $pin clocks] {get_name $clock}]}]
}

proc register_sinks {name} {
  set found {}
  foreach pin $::register_clock_pins {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]] && ![get_property $cell is_macro] && [on_clock $pin $name]} {
      lappend found $pin
    }
  }
  return $found
}

set register_clock_pins [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock"]
set sinks [register_sinks clk]

# The timer may count a macro clock pin among the register clock pins, so
# a pin is added once.
set sink_names [lmap pin $sinks {get_full_name $pin}]
set macros {}
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    set pin [sta::db_to_sta_pin [$inst findITerm clk]]
    if {[$pin net] ne "NULL" && [on_clock $pin clk]} {
      if {[get_full_name $pin] ni $sink_names} {
        lappend sinks $pin
      }
      incr joined
    }
  }
}
check "macro clock pins on clk" [expr {[llength $macros] > 0 && $joined == [llength $macros]}] \
  "$joined of [llength $macros] macros"

# A sink on the clock pin's own net means no tree was built.
set root_net [[$block findBTerm clk] getNet]
set on_root 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    incr on_root
  }
}
check "clock tree built" [expr {$on_root <= 2}] "$on_root loads on the clock pin's net"

# --------------------------------------------------------------------------
# Insertion, skew and slew over every sink
# --------------------------------------------------------------------------

set latest   {}
set earliest {}
set slowest  {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set slew    [get_property $pin slew_max_rise]
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$slowest eq "" || $slew > [lindex $slowest 0]} {
    set slowest [list $slew [get_full_name $pin]]
  }
}
set insertion [lindex $latest 0]
set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set slew      [lindex $slowest 0]

set detail_insertion [format "%.1f ps at %s, limit %.0f ps" $insertion [lindex $latest 1] $insertion_limit]
set detail_skew      [format "%.1f ps over %d sinks, earliest %s, limit %.0f ps" $skew [llength $sinks] [lindex $earliest 1] $skew_limit]
set detail_slew      [format "%.1f ps at %s, limit %.0f ps" $slew [lindex $slowest 1] $slew_limit]

if {$corner eq "slow"} {
  check "insertion delay" [expr {$insertion <= $insertion_limit}] $detail_insertion
  check "skew" [expr {$skew <= $skew_limit}] $detail_skew
} else {
  note "insertion delay" $detail_insertion
  note "skew" $detail_skew
}
# At the other corners the worst clock pin slew is reported against no
# limit, the slow corner's among the figures of the integration notes.
if {$corner eq "typical"} {
  check "clock pin slew" [expr {$slew <= $slew_limit}] $detail_slew
} else {
  note "clock pin slew" [format "%.1f ps at %s, reported only" $slew [lindex $slowest 1]]
}

# --------------------------------------------------------------------------
# Trunk and local trees
# --------------------------------------------------------------------------

# A local tree starts at the highest driver whose sinks lie within the
# local span. The trunk carries the clock from the pin to those drivers.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_box {net} {
  if {[dict exists $::boxes [$net getId]]} {
    return [dict get $::boxes [$net getId]]
  }
  set box {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set output "NULL"
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set below [net_box [$output getNet]]
    } else {
      set pin_box [$iterm getBBox]
      set below   [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMin] [$pin_box yMin]]
    }
    if {$box eq ""} {
      set box $below
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $below 0])}] [expr {min([lindex $box 1], [lindex $below 1])}] \
                    [expr {max([lindex $box 2], [lindex $below 2])}] [expr {max([lindex $box 3], [lindex $below 3])}]]
    }
  }
  dict set ::boxes [$net getId] $box
  return $box
}

proc span {box} {
  return [expr {max([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1]) / double($::micron)}]
}

set boxes       {}
set local_roots {}
foreach pin $sinks {
  set net  [[sta::sta_to_db_pin $pin] getNet]
  set root ""
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [span [net_box $net]] > $local_span} {
      break
    }
    set root $driver
    set net  [[clock_input [$driver getInst]] getNet]
  }
  if {$root eq ""} {
    set root [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  }
  set input [clock_input [$root getInst]]
  set trunk [get_property [sta::db_to_sta_pin $input] arrival_max_rise]
  dict lappend local_roots [[$root getInst] getName] [list $trunk [get_property $pin arrival_max_rise]]
}

set trunk_times {}
set local_worst 0.0
set local_skew  0.0
set widest      0.0
foreach {name entries} $local_roots {
  set trunk    [lindex $entries 0 0]
  set arrivals [lmap entry $entries {lindex $entry 1}]
  lappend trunk_times $trunk
  set local_worst [expr {max($local_worst, [tcl::mathfunc::max {*}$arrivals] - $trunk)}]
  set local_skew  [expr {max($local_skew, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set widest [expr {max($widest, [span [net_box [$iterm getNet]]])}]
    }
  }
}
set trunk_worst [tcl::mathfunc::max {*}$trunk_times]
set trunk_skew  [expr {$trunk_worst - [tcl::mathfunc::min {*}$trunk_times]}]

note "local trees" [format "%d, widest %.1f um" [dict size $local_roots] $widest]
note "trunk" [format "%.1f ps to the latest local tree, %.1f ps between local trees, budget %.0f ps" \
  $trunk_worst $trunk_skew $trunk_budget]
note "local" [format "%.1f ps in the slowest local tree, %.1f ps inside one local tree, budget %.0f ps" \
  $local_worst $local_skew $local_budget]

# --------------------------------------------------------------------------
# Ring clock
# --------------------------------------------------------------------------

# ring_clk has its own small tree from its pin on the south edge. Its
# register sinks, those behind its clock gates included, are held to the
# core clock's limits. A missing clock or an empty tree fails at every
# corner.
proc behind_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set ring_sinks {}
if {[llength [get_clocks -quiet ring_clk]] == 0} {
  check "ring_clk sinks" 0 "no clock ring_clk in the constraints"
} else {
  set ring_sinks [register_sinks ring_clk]
  set ring_gated 0
  foreach pin $ring_sinks {
    incr ring_gated [behind_gate $pin]
  }
  check "ring_clk sinks" [expr {[llength $ring_sinks] > 0}] \
    "[llength $ring_sinks] register clock pins, $ring_gated behind clock gates"
}

if {[llength $ring_sinks] > 0} {
  set latest   {}
  set earliest {}
  foreach pin $ring_sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      check "ring_clk arrivals" 0 "no arrival at [get_full_name $pin]"
      continue
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
  }
  if {$latest ne ""} {
    set ring_insertion [lindex $latest 0]
    set ring_skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]

    set detail_insertion [format "%.1f ps at %s, limit %.0f ps" $ring_insertion [lindex $latest 1] $insertion_limit]
    set detail_skew      [format "%.1f ps over %d sinks, earliest %s, limit %.0f ps" $ring_skew [llength $ring_sinks] [lindex $earliest 1] $skew_limit]

    if {$corner eq "slow"} {
      check "ring_clk insertion delay" [expr {$ring_insertion <= $insertion_limit}] $detail_insertion
      check "ring_clk skew" [expr {$ring_skew <= $skew_limit}] $detail_skew
    } else {
      note "ring_clk insertion delay" $detail_insertion
      note "ring_clk skew" $detail_skew
    }
  }
}

# --------------------------------------------------------------------------
# Spare flops among the sinks
# --------------------------------------------------------------------------

# Spare flops are sinks like any other and are counted in every figure
# above. Their own arrivals are listed for the ECOs that will use them.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    incr spare_flops
  }
}

set spare_sinks 0
foreach {clock clock_sinks} [list clk $sinks ring_clk $ring_sinks] {
  set arrivals {}
  set gated    0
  foreach pin $clock_sinks {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    incr spare_sinks
    incr gated [behind_gate $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    note "$clock spare flop sinks" "none with an arrival"
  } else {
    note "$clock spare flop sinks" [format "%d, insertion %.1f to %.1f ps, %d behind clock gates" \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $gated]
  }
}
check "spare flops among the sinks" [expr {$spare_flops > 0 && $spare_sinks == $spare_flops}] \
  "$spare_sinks of $spare_flops spare flops on clk or ring_clk"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failures > 0} {
  puts "clock tree check at $corner: $failures failed"
  exit 1
}
puts "clock tree check at $corner: all passed"
