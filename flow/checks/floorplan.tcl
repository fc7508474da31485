# ==========================================================================
# floorplan.tcl: placed design held to floorplan and scan targets
# ==========================================================================

read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set failures 0
proc check {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::micron}]
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Placement may add up to four points of buffers and larger cells to the
# starting utilization.
set utilization_target 52.0
set utilization_below  1.0
set utilization_growth 4.0
set aspect_ratio       1.6
set channel_width      6.0
set pair_gap           1.0
set free_corner_full   25.0
set free_corner_least  10.0
set row_spare          5.0
set core_chains        16

set limits [open $::env(LIMITS)]
set limits_text [read $limits]
close $limits
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits_text match top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits_text match top_supply_layer

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

set core_area  [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used_area  0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used_area / $core_area}]
set ratio       [expr {double([$core dx]) / [$core dy]}]

check "outline aspect ratio" [expr {abs($ratio - $aspect_ratio) < 0.01}] [format "%.3f" $ratio]
check "utilization" \
  [expr {$utilization >= $utilization_target - $utilization_below && $utilization <= $utilization_target + $utilization_growth}] \
  [format "%.2f%% of %.0f um2, target %.0f%%" $utilization $core_area $utilization_target]

# --------------------------------------------------------------------------
# Macro row and orientation
# --------------------------------------------------------------------------

# In each pair from west to east the west macro is mirrored, so that both
# pin edges face the channel between them.
set row [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMin]}]]
set row [lmap entry $row {lindex $entry 0}]

set on_south_edge 1
set orientations  {}
set facing        1
foreach inst $row channel_side [lrepeat [expr {[llength $row] / 2}] east west] {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    set on_south_edge 0
  }
  lappend orientations [$inst getOrient]
  set pin_x [[[$inst findITerm clk] getBBox] xMin]
  set side  [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? "east" : "west"}]
  if {$side ne $channel_side} {
    set facing 0
  }
}
set paired [expr {[llength $row] == 8 && [join $orientations] eq [join [lrepeat 4 {MY R0}]]}]

check "macro count"            [expr {[llength $row] == 8}] "[llength $row] macros"
check "macros on south edge"   $on_south_edge "fixed at the core's lower edge"
check "macro orientation"      $paired "[join $orientations]"
check "pin edges face channel" $facing "pins on the channel side of each pair"

# The free corner shrinks only where the core is too narrow for the row.
set macro_width [microns [[[lindex $row 0] getMaster] getWidth]]
set pairs       [expr {[llength $row] / 2}]
set row_length  [expr {$free_corner_full + 2 * $pairs * $macro_width + $pairs * $channel_width + ($pairs - 1) * $pair_gap}]
set row_fits    [expr {[microns [$core dx]] >= $row_length + $row_spare}]
set free_corner [microns [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]]
set free_least  [expr {$row_fits ? $free_corner_full : $free_corner_least}]
puts [format "      %-28s row of %.2f um in %.2f um, %s" "macro row" $row_length [microns [$core dx]] \
  [expr {$row_fits ? "with $row_spare um spare or more" : "free corner shrinks"}]]
check "free corner"            [expr {$free_corner >= $free_least - 0.06}] [format "%.2f um, at least %.0f um" $free_corner $free_least]

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# Each channel holds a hard placement blockage over its full width and
# height, and the backs of neighbouring pairs stand at least a gap apart.
set channels_kept 1
set gaps_kept     1
set channel_boxes {}
for {set index 0} {$index < [llength $row] - 1} {incr index} {
  set west [[lindex $row $index] getBBox]
  set east [[lindex $row [expr {$index + 1}]] getBBox]
  set gap  [microns [expr {[$east xMin] - [$west xMax]}]]
  if {$index % 2 == 0} {
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] &&
          [$box yMin] <= [$west yMin] && [$box yMax] >= [$west yMax]} {
        set covered 1
        lappend channel_boxes $box
      }
    }
    if {!$covered || $gap < $channel_width} {
      set channels_kept 0
    }
  } elseif {$gap < $pair_gap} {
    set gaps_kept 0
  }
}
set halos 0
foreach inst $row {
  set halo [$inst getHalo]
  if {$halo ne "NULL" && [microns [$halo xMin]] >= $pair_gap / 2 && [microns [$halo xMax]] >= $pair_gap / 2} {
    incr halos
  }
}
check "macro halos" [expr {$halos == [llength $row]}] "$halos of [llength $row] macros with a halo over half the gap"
check "channel keep-outs" $channels_kept "[llength $channel_boxes] hard blockages, channels of $channel_width um or more"
check "gaps between pairs" $gaps_kept "$pair_gap um or more"

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channel_boxes {
    if {[$box xMax] > [$channel xMin] && [$box xMin] < [$channel xMax] &&
        [$box yMax] > [$channel yMin] && [$box yMin] < [$channel yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
check "cells out of channels" [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside: [lrange $intruders 0 4]"

set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set bare_rows 0
foreach row_piece [$block getRows] {
  set box    [$row_piece getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr bare_rows
  }
}
check "taps in every row" [expr {$bare_rows == 0}] "$bare_rows of [llength [$block getRows]] row pieces without a tap"

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc pin_place {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [lindex [lsort -integer -index 1 [list \
    [list west  [expr {$x - [$::die xMin]}]] \
    [list east  [expr {[$::die xMax] - $x}]] \
    [list south [expr {$y - [$::die yMin]}]] \
    [list north [expr {[$::die yMax] - $y}]]]] 0 0]
  return [list $edge $x $y [[$box getTechLayer] getName]]
}

# Each rule names the ports, their edge, their layers and the stretch of the
# edge that they may take, in microns from the south or west end.
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set middle     [expr {$die_width / 2}]
set row_left   [microns [[[lindex $row 0] getBBox] xMin]]
set row_top    [microns [[[lindex $row 0] getBBox] yMax]]
set pin_rules [list \
  {rast_*}                 north {M5 M7} [list 0 $middle] \
  {dep_retire_*}           north {M5 M7} [list $middle $die_width] \
  {dep_retest_* dep_result_*} north {M5 M7} [list [expr {0.4 * $die_width}] $die_width] \
  {warp_*}                 east  {M4 M6} [list $row_top $die_height] \
  {ring_*}                 south {M5 M7} [list 0 $row_left] \
  {clk}                    south {M7}    [list 0 $free_corner_least] \
  {rst_n scan_en test_mode scan_in* scan_out*} west {M4 M6} [list 0 $die_height]]

set unplaced {}
foreach {patterns edge layers stretch} $pin_rules {
  set misplaced {}
  set count     0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    set place [pin_place $bterm]
    if {$place eq ""} {
      lappend unplaced $name
      continue
    }
    lassign $place pin_edge x y layer
    set along [microns [expr {$pin_edge in {north south} ? $x : $y}]]
    if {$pin_edge ne $edge || $layer ni $layers || $along < [lindex $stretch 0] || $along > [lindex $stretch 1]} {
      lappend misplaced $name
    }
  }
  check "pins $patterns" [expr {$count > 0 && [llength $misplaced] == 0}] \
    "$count on $edge, [join $layers /], [format "%.1f to %.1f um" {*}$stretch]; [llength $misplaced] misplaced [lrange $misplaced 0 3]"
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
    if {[pin_place $bterm] eq ""} {
      lappend unplaced [$bterm getName]
    }
  }
}
check "every port placed" [expr {[llength [lsort -unique $unplaced]] == 0}] "$signal_pins ports, unplaced [lrange [lsort -unique $unplaced] 0 4]"

# The warp bus runs from south to north: handshake, then lane 0 bit 0 up to
# lane 7 bit 71.
set bits   {}
set placed {}
foreach bterm [$block getBTerms] {
  if {[regexp {^warp_data\[(\d+)\]$} [$bterm getName] match bit]} {
    lappend bits $bit
  }
  if {[string match warp_* [$bterm getName]]} {
    lappend placed [list [$bterm getName] [lindex [pin_place $bterm] 2]]
  }
}
set expected [concat warp_valid warp_ready [lmap bit [lsort -integer $bits] {string cat "warp_data\[$bit\]"}]]
set order [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
check "east-edge pin order" [expr {$order eq $expected}] "[llength $order] warp pins, south to north in lane order"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The clock root of a pin is found through buffers, inverters and clock
# gates back to a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Synchronizer wrappers as instantiated in the RTL
set sync_instances {}
foreach source [glob $::env(RTL_DIR)/*.sv] {
  set file [open $source]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  foreach module {sync_cell reset_sync} {
    set pattern [format {\m%s\s*(?:#\s*\([^;]*\))?\s+(\w+)\s*(?:\[[^\]]*\])?\s*\(} $module]
    foreach {match instance} [regexp -all -inline $pattern $text] {
      lappend sync_instances $instance
    }
  }
}

proc is_synchronizer {name} {
  foreach part [split [string map {\\ ""} $name] "./"] {
    regsub {\[.*$} $part "" part
    if {$part in $::sync_instances} {
      return 1
    }
  }
  return 0
}

# Spare flops are scan flops by master, but serve no function until an
# ECO uses them, so they are held to rules of their own below.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops  {}
set spare_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$inst findITerm SI] ne "NULL" && [string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {[$inst findITerm SI] ne "NULL"} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops $inst
  }
}
set stray_plain {}
foreach inst $plain_flops {
  if {![is_synchronizer [$inst getName]]} {
    lappend stray_plain [$inst getName]
  }
}
check "plain flops" [expr {[llength $sync_instances] > 0 && [llength $stray_plain] == 0}] \
  "[llength $plain_flops] plain, all in synchronizers [lsort -unique $sync_instances]; others [lrange $stray_plain 0 3]"

# Repair may put buffers or inverter pairs into chains and the enable tree,
# so both are traced through repeaters. A repeater has one input, A.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Shift pins and scan outputs reached from a net through repeaters, each
# with the number of inversions on the way.
proc shift_loads {net inversions} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list $inst $inversions]
    } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
      set inverts [string match INV* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[shift_loads [$output getNet] [expr {$inversions + $inverts}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list [$bterm getName] $inversions]
    }
  }
  return $loads
}

set chained    {}
set chains_ok  1
set lengths    {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set expected_clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set fault  ""
  while {$fault eq ""} {
    set loads [shift_loads $net 0]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] next stages after $length flops"
      break
    }
    lassign [lindex $loads 0] next inversions
    if {$inversions % 2} {
      set fault "an odd number of inverters before $next"
      break
    }
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$chain\]"} {
        set fault "ends on $next"
      }
      break
    }
    if {[dict exists $chained [$next getName]]} {
      set fault "loops or shares [$next getName]"
      break
    }
    dict set chained [$next getName] $chain
    incr length
    if {[clock_root [$next findITerm CLK]] ne $expected_clock} {
      set fault "[$next getName] not on $expected_clock"
    }
    if {[is_synchronizer [$next getName]]} {
      set fault "[$next getName] is a synchronizer"
    }
    set net [[$next findITerm QN] getNet]
  }
  if {$fault ne ""} {
    set chains_ok 0
    puts "      chain $chain: $fault"
  }
  lappend lengths $length
}
check "chains from scan_in to scan_out" $chains_ok "[expr {$core_chains + 1}] chains, lengths $lengths"

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check "core chains balanced" [expr {$spread <= 1}] "lengths differ by $spread"

set unchained {}
foreach inst $scan_flops {
  if {![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
check "every scan flop chained" [expr {[llength $unchained] == 0}] "[llength $scan_flops] scan flops, [llength $unchained] outside chains"
if {[llength $unchained] > 0} {
  puts "      outside chains: [join [lmap name [lrange $unchained 0 3] {string map {\\ ""} $name}]]"
}

# Scan enable reaches every scan flop through repeaters, without inversion.
proc enable_root {iterm} {
  set net        [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    if {$net eq $::scan_enable} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return 0
    }
    incr inversions [string match INV* [[$driver getMaster] getName]]
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set loose_enables {}
foreach inst $scan_flops {
  if {![enable_root [$inst findITerm SE]]} {
    lappend loose_enables [$inst getName]
  }
}
check "scan enable" [expr {[llength $loose_enables] == 0}] "[llength $loose_enables] scan flops off scan_en [lrange $loose_enables 0 3]"

# --------------------------------------------------------------------------
# Spare flops
# --------------------------------------------------------------------------

# Tie-low net: a net driven by a TIELO cell
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match TIELO* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# An ungated leaf reaches its clock port through buffers and inverters
# alone, inverting an even number of times. Before the tree is built the
# leaf is the port's own net.
proc ungated_clock {iterm} {
  set net        [$iterm getNet]
  set inversions 0
  set stages     0
  while {$net ne "NULL" && $stages < 64} {
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 == 0 ? [$bterm getName] : ""}]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    incr inversions [regexp {^(INV|CKINV)} [[$driver getMaster] getName]]
    incr stages
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set spare_chained {}
set spare_loose   {}
set spare_clocks  {clk 0 ring_clk 0}
set spare_gated   {}
foreach inst $spare_flops {
  set name   [string map {\\ ""} [$inst getName]]
  set output [[$inst findITerm QN] getNet]
  if {[dict exists $chained [$inst getName]] || ($output ne "NULL" && [llength [shift_loads $output 0]] > 0)} {
    lappend spare_chained $name
  }
  foreach pin {D SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![tied_low $iterm]} {
      lappend spare_loose $name/$pin
    }
  }
  set clock [ungated_clock [$inst findITerm CLK]]
  if {$clock in {clk ring_clk}} {
    dict incr spare_clocks $clock
  } else {
    lappend spare_gated $name
  }
}
check "spare flops" [expr {[llength $spare_flops] > 0}] \
  "[llength $spare_flops] spare flops, [dict get $spare_clocks clk] on clk, [dict get $spare_clocks ring_clk] on ring_clk"
check "spare flops off chains" [expr {[llength $spare_chained] == 0}] \
  "[llength $spare_chained] on or feeding a chain [lrange $spare_chained 0 3]"
check "spare flop inputs tied low" [expr {[llength $spare_loose] == 0}] \
  "D, SI and SE on tie-low nets, [llength $spare_loose] pins not [lrange $spare_loose 0 3]"
check "spare flop clocks" [expr {[llength $spare_gated] == 0}] \
  "ungated leaves of clk or ring_clk, [llength $spare_gated] flops not [lrange $spare_gated 0 3]"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set highest_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check "signal routing layers" [expr {$highest_signal eq $top_layer}] "up to $highest_signal, limit $top_layer"

set high_pins {}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set place [pin_place $bterm]
  if {[$bterm getSigType] ni {POWER GROUND} && $place ne "" &&
      [[$tech findLayer [lindex $place 3]] getRoutingLevel] > $top_level} {
    lappend high_pins [$bterm getName]
  }
}
check "signal pins" [expr {[llength $high_pins] == 0}] "none above $top_layer [lrange $high_pins 0 3]"

set supply_layers {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    lappend supply_layers none
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check "supply pins" [expr {$supply_layers eq $top_supply_layer}] "on $supply_layers, limit $top_supply_layer"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
