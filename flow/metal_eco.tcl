# ==========================================================================
# metal_eco.tcl: spare gate into a control net, metal only
# ==========================================================================

source flow/kit.tcl
read_libraries $::env(CORNERS)
read_db $layout_dir/13_eco.odb

set ::clock_tree_built 1
read_constraints $::env(MODES)

set block     [ord::get_db_block]
set micron    [$block getDbUnitsPerMicron]
set final_dir $layout_dir/final
file mkdir $final_dir $layout_dir/reports

# Environment settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {value} {
  return [expr {double($value) / $::micron}]
}

proc value_or_zero {figures key} {
  return [expr {[dict exists $figures $key] ? [dict get $figures $key] : 0}]
}

# --------------------------------------------------------------------------
# Start timing
# --------------------------------------------------------------------------

# Extraction keeps the wires of a database read from file, so the start
# is extracted in place and written back unchanged but for the edit.
extract_routed -for_timing
report_stage metal_eco_start

# --------------------------------------------------------------------------
# Cells and wires before the edit
# --------------------------------------------------------------------------

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire getLength] [$wire count] [[$wire getBBox] ll] [[$wire getBBox] ur]]
}

# Every cell's master, place and pins
set cells_before {}
set pins_before  {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
  if {![[$inst getMaster] isFiller]} {
    dict set pins_before [$inst getName] [pin_nets $inst]
  }
}

# Every signal net's wire
set wires_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
}

# Length by metal layer (um) and vias by cut layer of a net's wire
proc wire_figures {net} {
  set figures {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $figures
  }
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      regsub {^M} [[$via getBottomLayer] getName] V layer
      dict incr figures $layer
    } elseif {![$shapes isPatch]} {
      set length [expr {abs([$shape getDX] - [$shape getDY])}]
      set layer [[$shape getTechLayer] getName]
      dict set figures $layer [expr {[value_or_zero $figures $layer] + [microns $length]}]
    }
  }
  return $figures
}

# --------------------------------------------------------------------------
# Free clusters
# --------------------------------------------------------------------------

proc pin_net_name {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Cluster outlines
set cluster_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d{3})_} [$inst getName] -> number]} {
    set box [$inst getBBox]
    if {[dict exists $cluster_boxes $number]} {
      lassign [dict get $cluster_boxes $number] x0 y0 x1 y1
      dict set cluster_boxes $number [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                           [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set cluster_boxes $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# A cluster is free while its NAND has both inputs on the tie-high net,
# its first inverter sits on the tie-low net, and neither output is used.
set clusters {}
dict for {number box} $cluster_boxes {
  set nand [$block findInst spare_${number}_nand]
  set inv  [$block findInst spare_${number}_inv_0]
  if {$nand eq "NULL" || $inv eq "NULL"} {
    continue
  }
  set high spare_${number}_high
  set low  spare_${number}_low
  if {[pin_net_name $nand A] ne $high || [pin_net_name $nand B] ne $high ||
      [pin_net_name $inv A] ne $low || [pin_net_name $nand Y] ne "" || [pin_net_name $inv Y] ne ""} {
    continue
  }
  lassign $box x0 y0 x1 y1
  lappend clusters [list $number [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
if {[llength $clusters] == 0} {
  error "no free spare cluster (spare_NNN_nand and spare_NNN_inv_0 on their tie nets)"
}
puts "free clusters   [llength $clusters] of [dict size $cluster_boxes]"

proc nearest_cluster {x y} {
  set best ""
  foreach cluster $::clusters {
    lassign $cluster number cluster_x cluster_y
    set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $number $distance]
    }
  }
  return $best
}

# --------------------------------------------------------------------------
# Net
# --------------------------------------------------------------------------

# A control net is driven by a register of the scoreboard, the replay unit
# or the packer's control. The ring, crossing and reset registers are left
# out, so that the change stays in the core clock domain and off every
# crossing and reset path.
proc control_register {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return 0
  }
  if {[regexp {^(counts|retest)\.} $name]} {
    return 1
  }
  return [expr {[regexp {^packer\.} $name] && ![regexp {^packer\.(output_buffer|warp_lanes)} $name]}]
}

# Plain logic inputs only
proc movable_load {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return 0
  }
  if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
    return 0
  }
  return [expr {![regexp {^(ICG|TIE)} [$master getName]]}]
}

# SDFHx1 has only QN, so a register's output also carries its scan link,
# often through buffers and inverters of the repair. Such loads stay on
# the net, so that the edit leaves the chains as they are.
proc scan_load {iterm depth} {
  if {[[$iterm getMTerm] getName] in {SI SE}} {
    return 1
  }
  set inst [$iterm getInst]
  if {$depth == 0 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [scan_load $load [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Driver, loads that move, loads that stay
proc net_pins {net} {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set driver ""
  set loads  {}
  set kept   {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {$driver ne ""} {
        return ""
      }
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {![movable_load $iterm]} {
        return ""
      }
      if {[scan_load $iterm 8]} {
        lappend kept $iterm
      } else {
        lappend loads $iterm
      }
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return ""
  }
  return [list $driver $loads $kept]
}

proc pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Timer pin of a database pin
proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Centre of a net's pins
proc pins_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Worst slack of the pins over every scene (ps). The paths that the edit
# changes run through the loads that move, so their slack is the one
# that counts, and a scan link that stays on the net does not.
proc pin_slacks {iterms} {
  set setup ""
  set hold  ""
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    foreach {name property} {setup slack_max hold slack_min} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        return ""
      }
      if {[set $name] eq "" || $value < [set $name]} {
        set $name $value
      }
    }
  }
  return [list $setup $hold]
}

# The edit adds a NAND, an inverter and a detour to the cluster. The
# setup floor is about a quarter of the core period.
set setup_floor [setting METAL_ECO_SETUP_PS 300]
set hold_floor  [setting METAL_ECO_HOLD_PS  30]
set most_loads  [setting METAL_ECO_MAX_LOADS 4]

# Named net or candidates
set chosen ""
if {[setting METAL_ECO_NET ""] ne ""} {
  set net [$block findNet $::env(METAL_ECO_NET)]
  if {$net eq "NULL" || [net_pins $net] eq ""} {
    error "METAL_ECO_NET $::env(METAL_ECO_NET) is no net that the edit can take"
  }
  lassign [net_pins $net] driver loads
  if {[pin_slacks $loads] eq ""} {
    error "METAL_ECO_NET $::env(METAL_ECO_NET) has no timed load"
  }
  lassign [pins_centre [concat [list $driver] $loads]] x y
  set chosen [list [$net getName] {*}[nearest_cluster $x $y] {*}[pin_slacks $loads]]
} else {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![control_register $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pins [net_pins [$iterm getNet]]
      if {$pins eq "" || [llength [concat {*}[lrange $pins 1 2]]] > $most_loads} {
        continue
      }
      # Floors, unconstrained pins out
      set slacks [pin_slacks [lindex $pins 1]]
      if {$slacks eq ""} {
        continue
      }
      lassign $slacks setup hold
      if {$setup < $setup_floor || $hold < $hold_floor || $setup > 1e6 || $hold > 1e6} {
        continue
      }
      lassign [pins_centre [concat [list $iterm] [lindex $pins 1]]] x y
      lappend candidates [list [[$iterm getNet] getName] {*}[nearest_cluster $x $y] $setup $hold]
    }
  }
  puts [format "candidates      %d control nets with %d loads or fewer, setup %s ps and hold %s ps or more" \
    [llength $candidates] $most_loads $setup_floor $hold_floor]
  if {[llength $candidates] == 0} {
    error "no control net meets the floors"
  }

  # Nearest to a free cluster first, then by name, so the choice repeats
  set candidates [lsort -integer -index 2 [lsort -dictionary -index 0 $candidates]]
  foreach candidate [lrange $candidates 0 4] {
    lassign $candidate name number distance setup hold
    puts [format "  %-28s spare_%s %6.1f um  setup %7.1f ps  hold %6.1f ps" $name $number [microns $distance] $setup $hold]
  }
  set chosen [lindex $candidates 0]
}

# Chosen net
lassign $chosen net_name number distance setup hold
set net [$block findNet $net_name]
lassign [net_pins $net] driver loads kept
set prefix spare_$number
puts [format "net             %s, driver %s, %d loads, setup %.1f ps, hold %.1f ps at the loads that may move" \
  $net_name [pin_name $driver] [expr {[llength $loads] + [llength $kept]}] $setup $hold]
puts [format "cluster         %s, %.1f um from the net's pins" $prefix [microns $distance]]

foreach scene [sta::scenes] {
  puts "through         [lmap iterm $loads {pin_name $iterm}], scene [$scene name]"
  report_checks -through [lmap iterm $loads {sta_pin $iterm}] -path_delay min_max -scenes [$scene name] -format end
}

# --------------------------------------------------------------------------
# Loads that move
# --------------------------------------------------------------------------

# The restored signal drives every load of the net but the scan link, or
# with METAL_ECO_LOADS=one only the load nearest the cluster.
set cluster_centre [lrange [lindex $clusters [lsearch -exact -index 0 $clusters $number]] 1 2]
set moved $loads
if {[setting METAL_ECO_LOADS all] eq "one"} {
  set moved [lindex [lsort -integer -index 1 [lmap iterm $loads {
    lassign [pins_centre [list $iterm]] x y
    list $iterm [expr {abs($x - [lindex $cluster_centre 0]) + abs($y - [lindex $cluster_centre 1])}]
  }]] 0 0]
}
# Loads listed
foreach iterm $moved {
  puts "moved load      [pin_name $iterm]"
}
foreach iterm [concat $loads $kept] {
  if {$iterm ni $moved} {
    puts "kept load       [pin_name $iterm]"
  }
}

# --------------------------------------------------------------------------
# Edit
# --------------------------------------------------------------------------

# The NAND's other input stays on the tie-high net, so the NAND inverts
# the net and the spare inverter restores it.
set nand     [$block findInst ${prefix}_nand]
set inverter [$block findInst ${prefix}_inv_0]
set high     [$block findNet ${prefix}_high]
set low      [$block findNet ${prefix}_low]

# Touched wires before
set touched [list $net $high $low]
set wires_touched {}
foreach touched_net $touched {
  dict set wires_touched [$touched_net getName] [wire_figures $touched_net]
}

global_route -start_incremental

# Don't-touch off the used cells and tie nets
foreach object [list $nand $inverter $high $low] {
  $object setDoNotTouch 0
}

# Rewiring
set inverted [odb::dbNet_create $block ${prefix}_inverted]
set restored [odb::dbNet_create $block ${prefix}_restored]

[$nand findITerm A] disconnect
[$nand findITerm A] connect $net
[$nand findITerm Y] connect $inverted
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $inverted
[$inverter findITerm Y] connect $restored
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $restored
}

# Pins that may change
set expected {}
dict set expected [$nand getName]     A $net_name
dict set expected [$nand getName]     Y [$inverted getName]
dict set expected [$inverter getName] A [$inverted getName]
dict set expected [$inverter getName] Y [$restored getName]
foreach iterm $moved {
  dict set expected [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$restored getName]
}

# Old wires removed
set destroyed 0
foreach touched_net $touched {
  if {[$touched_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched_net getWire]
    incr destroyed
  }
}
lappend touched $inverted $restored
puts "edit            [llength $moved] loads moved, [llength $touched] nets touched, $destroyed wires removed"

global_route -end_incremental

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set violations $layout_dir/reports/metal_eco_drc.rpt
detailed_route \
  -output_drc           $violations \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -verbose              1

# The tie nets still hold the cluster's other spares
foreach object [list $nand $inverter $high $low] {
  $object setDoNotTouch 1
}

# --------------------------------------------------------------------------
# Nothing but wires changed
# --------------------------------------------------------------------------

# Cells and pins
set faults {}
set insts  [$block getInsts]
if {[llength $insts] != [dict size $cells_before]} {
  lappend faults "[llength $insts] instances, [dict size $cells_before] at the start"
}
foreach inst $insts {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend faults "$name added"
    continue
  }
  if {[cell_state $inst] ne [dict get $cells_before $name]} {
    lappend faults "$name is [cell_state $inst], was [dict get $cells_before $name]"
  }
  if {![dict exists $pins_before $name]} {
    continue
  }
  foreach {pin was} [dict get $pins_before $name] {is} [lmap {pin net} [pin_nets $inst] {set net}] {
    set wanted $was
    if {[dict exists $expected $name $pin]} {
      set wanted [dict get $expected $name $pin]
    }
    if {$is ne $wanted} {
      lappend faults "$name/$pin on '$is', expected '$wanted'"
    }
  }
}

# Router markers and open nets
set violation_count 0
if {[file exists $violations]} {
  set file [open $violations]
  set violation_count [regexp -all -line {^violation type} [read $file]]
  close $file
}
if {$violation_count > 0} {
  lappend faults "$violation_count router violations in $violations"
}
foreach touched_net $touched {
  if {[llength [$touched_net getITerms]] > 1 && [$touched_net getWire] eq "NULL"} {
    lappend faults "[$touched_net getName] has no wire"
  }
}

# --------------------------------------------------------------------------
# Router changes
# --------------------------------------------------------------------------

# Nets whose wire differs
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_signature $net]} {
    lappend rerouted $net
  }
}

# Wire by layer, before and after
set report [open $layout_dir/reports/metal_eco_wires.txt w]
puts $report [format "%-40s %-6s %10s %10s" net layer before after]
set totals {}
foreach net $rerouted {
  set name  [$net getName]
  set after [wire_figures $net]
  set before {}
  if {[dict exists $wires_touched $name]} {
    set before [dict get $wires_touched $name]
  }
  foreach layer [lsort -dictionary [lsort -unique [concat [dict keys $before] [dict keys $after]]]] {
    set was [value_or_zero $before $layer]
    set is  [value_or_zero $after $layer]
    puts $report [format [expr {[string match V* $layer] ? "%-40s %-6s %10d %10d" : "%-40s %-6s %10.3f %10.3f"}] \
      $name $layer $was $is]
    set sums [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : {0 0}}]
    dict set totals $layer [list [expr {[lindex $sums 0] + $was}] [expr {[lindex $sums 1] + $is}]]
  }
}
close $report

# Totals
puts "rerouted nets   [llength $rerouted]: [lmap net [lrange $rerouted 0 9] {$net getName}][expr {[llength $rerouted] > 10 ? " ..." : ""}]"
puts [format "%-15s %10s %10s" "layer" "before" "after"]
foreach layer [lsort -dictionary [dict keys $totals]] {
  lassign [dict get $totals $layer] was is
  if {[string match V* $layer]} {
    puts [format "%-15s %10d %10d" $layer $was $is]
  } else {
    puts [format "%-15s %10.3f %10.3f" $layer $was $is]
  }
}
puts "wire figures    before counts only the touched nets, $layout_dir/reports/metal_eco_wires.txt"

# --------------------------------------------------------------------------
# Final layout
# --------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db      $layout_dir/metal_eco.odb
write_def     $final_dir/wfu_metal_eco.def
write_verilog -remove_cells $fillers $final_dir/wfu_metal_eco.v

# Verdict
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "FAIL            $fault"
  }
  error "the metal-only edit changed more than wires: [llength $faults] faults"
}
puts "cells           [dict size $cells_before] instances, masters, places, orientations and status unchanged"

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

extract_routed -for_timing

# Edited net
lassign [pin_slacks $moved] setup hold
puts [format "moved after     setup %.1f ps, hold %.1f ps at the moved loads" $setup $hold]
lassign [pin_slacks [list $driver]] setup hold
puts [format "net after       %s, setup %.1f ps, hold %.1f ps at the driver" $net_name $setup $hold]
foreach scene [sta::scenes] {
  puts "through         [pin_name [$inverter findITerm Y]], scene [$scene name]"
  report_checks -through [sta_pin [$inverter findITerm Y]] -path_delay min_max -scenes [$scene name] -format end
}
# Whole block, each scene
report_checks -path_delay max -group_path_count 3
report_checks -path_delay min -group_path_count 3

puts [format "%-15s %10s %10s %10s" scene setup_ps tns_ps hold_ps]
foreach scene [sta::scenes] {
  puts [format "%-15s %10.1f %10.1f %10.1f" [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_stage metal_eco
