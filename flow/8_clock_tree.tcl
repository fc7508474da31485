# ==========================================================================
# 8_clock_tree.tcl: clock trees, trunk wiring and macro clock join
# ==========================================================================

source flow/kit.tcl
read_libraries
read_db $layout_dir/7_detailed_place.odb
read_constraints

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The platform's clock wire value is near M2's, and the tree routes higher.
set_wire_rc -clock -layer M5

proc microns {value} {
  return [expr {double($value) / $::micron}]
}

# --------------------------------------------------------------------------
# Macro clock pins off the tree
# --------------------------------------------------------------------------

# The macros join the register tree once it is built. Left on, they would
# get a macro tree of their own, clocked apart from the registers.
set root_net [[$block findBTerm clk] getNet]
set macros   {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macros [$iterm getInst]
    $iterm disconnect
  }
}
puts "macro pins      [llength $macros] taken off [$root_net getName]"

# --------------------------------------------------------------------------
# Trees from the clock pins
# --------------------------------------------------------------------------

# A trunk of our own with taps below it left the gated branches about
# 100 ps behind the free ones, so the tree builder balances the whole core
# clock from its pin. The ring clock gets its own small tree from its pin
# on the south edge.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set root_buffer   BUFx24_ASAP7_75t_SL
set skew_bound    50
set slew_target   60

clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $root_buffer \
  -max_skew $skew_bound \
  -max_slew $slew_target

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Free part of the core tree
# --------------------------------------------------------------------------

# Nets reached from the pin through buffers alone, each with the box of
# the register pins below it, clock gates' registers included.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc sink_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [expr {[is_buffer $inst] ? [$inst findITerm Y] :
                      [string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : "NULL"}]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set below [sink_box [$output getNet]]
    } else {
      lassign [$inst getLocation] x y
      set below [list $x $y $x $y]
    }
    if {$below eq ""} {
      continue
    }
    if {$box eq ""} {
      set box $below
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $below 0])}] [expr {min([lindex $box 1], [lindex $below 1])}] \
                    [expr {max([lindex $box 2], [lindex $below 2])}] [expr {max([lindex $box 3], [lindex $below 3])}]]
    }
  }
  return $box
}

set free_nets [list $root_net]
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  foreach iterm [[lindex $free_nets $index] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend free_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

# --------------------------------------------------------------------------
# Trunk wiring
# --------------------------------------------------------------------------

# Nets whose registers spread over more than a local tree's span form the
# trunk. They route on M6 and M7 at twice the width and spacing.
set local_span 50.0

create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets {}
foreach net $free_nets {
  set box [sink_box $net]
  set span [microns [expr {max([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}]]
  if {$span > $local_span} {
    lappend trunk_nets $net
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M6-M7 [get_nets [$net getName]]
  }
}
puts "trunk nets      [llength $trunk_nets] of [llength $free_nets] free clock nets span over $local_span um"

# --------------------------------------------------------------------------
# Macro clock join
# --------------------------------------------------------------------------

# Each bank pair gets one buffer above its channel, fed from the free net
# nearby whose arrival brings the two pins closest to the registers' mean
# latency. Gated nets are never used, since the macros run every cycle.
set macro_buffer  BUFx12f_ASAP7_75t_SL
set reach         80.0
set trials        8

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc pair_arrival {pins} {
  estimate_parasitics -placement
  set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set target [register_mean]
puts [format "register mean   %.1f ps at the slow corner" $target]

# The two pins of a bank pair face each other across the channel, so the
# pins taken from west to east pair off.
set by_pin [lsort -real -index 1 [lmap inst $macros {list $inst [microns [[[$inst findITerm clk] getBBox] xMin]]}]]
set pairs  {}
foreach {west east} $by_pin {
  if {[lindex $east 1] - [lindex $west 1] > 10.0} {
    error "macro clock pins [lindex $west 1] and [lindex $east 1] um face no common channel"
  }
  lappend pairs [list [lindex $west 0] [lindex $east 0]]
}

set macro_buffers {}
foreach pair $pairs {
  set xs [lmap inst $pair {microns [[[$inst findITerm clk] getBBox] xMin]}]
  set mouth_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mouth_y [expr {[microns [[[lindex $pair 0] getBBox] yMax]] + 2.0}]

  set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] macro_clock_[llength $macro_buffers]]
  $buffer setLocation [expr {round($mouth_x * $micron)}] [expr {round($mouth_y * $micron)}]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block [$buffer getName]_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach inst $pair {
    [$inst findITerm clk] connect $macro_net
  }
  lappend macro_buffers $buffer

  set candidates {}
  foreach net $free_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs([microns $x] - $mouth_x) + abs([microns $y] - $mouth_y)}]
        set driver   [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$distance <= $reach} {
          lappend candidates [list $net $distance [get_property $driver arrival_max_rise]]
        }
      }
    }
  }
  if {[llength $candidates] == 0} {
    error "no free clock net within $reach um of the channel at [format %.1f $mouth_x] um"
  }

  # The nearest net tells the delay of the buffer and its wires, which
  # ranks the others.
  set pins    [lmap inst $pair {string cat [$inst getName] /clk}]
  set nearest [lindex [lsort -real -index 1 $candidates] 0]
  [$buffer findITerm A] connect [lindex $nearest 0]
  set added   [expr {[pair_arrival $pins] - [lindex $nearest 2]}]
  set ranked  [lsort -real -index 3 [lmap candidate $candidates {
    list {*}$candidate [expr {abs([lindex $candidate 2] + $added - $target)}]}]]

  set best {}
  foreach candidate [lrange $ranked 0 [expr {$trials - 1}]] {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $candidate 0]
    set error [expr {abs([pair_arrival $pins] - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list [lindex $candidate 0] $error]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 0]
  puts [format "macro pair      at %6.1f um from %-28s %5.1f ps off the mean" $mouth_x [[lindex $best 0] getName] [lindex $best 1]]
}

# --------------------------------------------------------------------------
# Legal placement and figures
# --------------------------------------------------------------------------

detailed_placement
check_placement
foreach buffer $macro_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
estimate_parasitics -placement

report_clock_latency
report_stage 8_clock_tree
write_db $layout_dir/8_clock_tree.odb
