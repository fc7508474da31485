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
# Scan chains by clock leaf
# --------------------------------------------------------------------------

# Linked flops on two leaves of the tree see the skew and derate spread of
# both branches, which hold repair pads at the fast corner. With the tree
# built, the chains are cut again from whole leaves: the flops on one clock
# net follow each other, so nearly every link stays on one leaf. Chain
# count, domains and balanced lengths stay as placed.

# Shift pins and scan outputs reached from a net through repeaters. Each
# path gives the pin on the net that starts it, its end, and its repeaters.
proc shift_paths {net} {
  set paths {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend paths [list $iterm $inst {}]
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      foreach path [shift_paths [[$inst findITerm Y] getNet]] {
        lassign $path start end repeaters
        lappend paths [list $iterm $end [concat [list $inst] $repeaters]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend paths [list $bterm [$bterm getName] {}]
    }
  }
  return $paths
}

# A chain as stitched: its flops, the net into the first one, the pin that
# leads from the last one to the scan output, and the repeaters on its links
proc trace_chain {chain} {
  set net       [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops     {}
  set input_net ""
  set repeaters {}
  while {1} {
    set paths [shift_paths $net]
    if {[llength $paths] != 1} {
      error "chain $chain has [llength $paths] next stages after [llength $flops] flops"
    }
    lassign [lindex $paths 0] start end through
    lappend repeaters {*}$through
    if {$end eq "scan_out\[$chain\]"} {
      return [list $flops $input_net [scan_output_pin $start $through] $repeaters]
    }
    if {[string match scan_out* $end]} {
      error "chain $chain ends on $end"
    }
    if {$input_net eq ""} {
      set input_net [[$end findITerm SI] getNet]
    }
    lappend flops $end
    set net [[$end findITerm QN] getNet]
  }
}

# The pin from which the path to a scan output serves that output alone.
# Repair may share a repeater between the last flop's logic and the scan
# output. Such a repeater keeps its input when the chain's end moves, or
# the logic would read the new last flop. The repeaters passed over must
# hold an even number of inverters, so that the chain keeps its polarity,
# and the port keeps its buffer.
proc scan_output_pin {start through} {
  set count [llength $through]
  if {$count == 0} {
    return $start
  }
  for {set first 0} {$first < $count} {incr first} {
    set inverters 0
    foreach inst [lrange $through 0 [expr {$first - 1}]] {
      if {[string match INV* [[$inst getMaster] getName]]} {
        incr inverters
      }
    }
    set alone 1
    foreach inst [lrange $through $first end] {
      set net [[$inst findITerm Y] getNet]
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
        set alone 0
      }
    }
    if {$alone && $inverters % 2 == 0} {
      if {$first == 0} {
        return $start
      }
      return [[lindex $through $first] findITerm A]
    }
  }
  error "no pin on the path to the scan output serves it alone with the chain's polarity"
}

# Leaves of a chain in a loop through its band: east along the lower half
# and back west along the upper half. Leaves under one parent net follow
# each other, so that links between leaves share all but the last buffer.
proc leaf_order {flops} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set heights [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 1}]]
  set middle  [lindex $heights [expr {[llength $heights] / 2}]]

  set halves  {lower {} upper {}}
  set parents {}
  dict for {name members} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [$inst getLocation] 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [$inst getLocation] 1}]] / [llength $members]}]
    set half   [expr {$y < $middle ? "lower" : "upper"}]
    set parent [leaf_parent [[ord::get_db_block] findNet $name]]
    dict lappend halves $half [list $members $x $parent]
    dict lappend parents $half,$parent $x
  }

  set order {}
  set previous [list 0 $middle]
  foreach half {lower upper} {
    set keyed {}
    foreach leaf [dict get $halves $half] {
      lassign $leaf members x parent
      set xs [dict get $parents $half,$parent]
      lappend keyed [list $members [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $x $parent]
    }
    set keyed [lsort -index 3 $keyed]
    if {$half eq "lower"} {
      set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    } else {
      set keyed [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $keyed]]
    }
    foreach leaf $keyed {
      set path [nearest_path [lindex $leaf 0] $previous]
      lappend order {*}$path
      set previous [[lindex $path end] getLocation]
    }
  }
  return $order
}

# The net above a leaf's driver, or the leaf itself at the root
proc leaf_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          return [[$input getNet] getName]
        }
      }
    }
  }
  return [$net getName]
}

# Flops of one leaf from the one nearest a point, each to the nearest left
proc nearest_path {members from} {
  set path {}
  lassign $from x y
  while {[llength $members] > 0} {
    set best     0
    set distance ""
    for {set index 0} {$index < [llength $members]} {incr index} {
      lassign [[lindex $members $index] getLocation] next_x next_y
      set step [expr {abs($next_x - $x) + abs($next_y - $y)}]
      if {$distance eq "" || $step < $distance} {
        set best     $index
        set distance $step
      }
    }
    set inst [lindex $members $best]
    lappend path $inst
    set members [lreplace $members $best $best]
    lassign [$inst getLocation] x y
  }
  return $path
}

set core_chains [expr {[llength [get_ports scan_in*]] - 1}]
set traced      {}
set core_flops  {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  dict set traced $chain [trace_chain $chain]
  if {$chain < $core_chains} {
    lappend core_flops {*}[lindex [dict get $traced $chain] 0]
  }
}

# Core leaves are taken from south to north by their mean height and cut
# into chains of equal count, so only a cut splits a leaf.
set leaf_height {}
foreach inst $core_flops {
  dict lappend leaf_height [[[$inst findITerm CLK] getNet] getName] [lindex [$inst getLocation] 1]
}
set by_leaf [lsort -real -index 1 [lsort -index 2 [lmap inst $core_flops {
  set leaf    [[[$inst findITerm CLK] getNet] getName]
  set heights [dict get $leaf_height $leaf]
  list $inst [expr {double([tcl::mathop::+ {*}$heights]) / [llength $heights]}] $leaf}]]]
set by_leaf [lmap entry $by_leaf {lindex $entry 0}]

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $by_leaf] / $core_chains}]
  set last  [expr {($chain + 1) * [llength $by_leaf] / $core_chains - 1}]
  lappend chains $chain clk [end_on_reset_value [leaf_order [lrange $by_leaf $first $last]]]
}
lappend chains $core_chains ring_clk [end_on_reset_value [leaf_order [lindex [dict get $traced $core_chains] 0]]]

# Each shift pin takes the output net of the flop before it. Repeaters left
# driving nothing go, with their nets.
set repeaters {}
foreach {chain clock flops} $chains {
  lassign [dict get $traced $chain] old_flops input_net output_pin chain_repeaters
  lappend repeaters {*}$chain_repeaters
  set previous $input_net
  foreach inst $flops {
    set shift [$inst findITerm SI]
    $shift disconnect
    $shift connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $output_pin disconnect
  $output_pin connect $previous
}

set repeater_names [lsort -unique [lmap inst $repeaters {$inst getName}]]
set removed 1
set idle    0
while {$removed} {
  set removed 0
  foreach name $repeater_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr idle
    set removed 1
  }
}

set same_leaf 0
set links     0
foreach {chain clock flops} $chains {
  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr links
    if {[[[lindex $flops $index] findITerm CLK] getNet] eq [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr same_leaf
    }
  }
}
puts "scan links      $same_leaf of $links on one leaf, $idle idle repeaters removed"
write_chain_record $chains

# --------------------------------------------------------------------------
# Legal placement and figures
# --------------------------------------------------------------------------

detailed_placement
check_placement
foreach buffer $macro_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}

# --------------------------------------------------------------------------
# Spare cells kept
# --------------------------------------------------------------------------

# The tree builder rewires clock pins and refuses don't-touch instances, so
# spares are marked only now, with their tie nets. Repair then neither
# sizes nor removes them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
check_spare_cells 1
estimate_parasitics -placement

report_clock_latency
report_stage 8_clock_tree
write_db $layout_dir/8_clock_tree.odb
