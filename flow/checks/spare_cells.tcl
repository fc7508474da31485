# ==========================================================================
# spare_cells.tcl: spare cells, their reach, ties and clocks
# ==========================================================================

source flow/kit.tcl

set spare_db $layout_dir/13_eco.odb
if {[info exists ::env(SPARE_DB)] && $::env(SPARE_DB) ne ""} {
  set spare_db $::env(SPARE_DB)
}
set report_path $layout_dir/checks/spare_cells.txt
if {[info exists ::env(SPARE_REPORT)] && $::env(SPARE_REPORT) ne ""} {
  set report_path $::env(SPARE_REPORT)
}
if {![file isfile $spare_db] || ![file readable $spare_db]} {
  error "cannot read $spare_db"
}
read_db $spare_db

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

file mkdir [file dirname $report_path]
set report [open $report_path w]
proc line {{text ""}} {
  puts $::report $text
  puts $text
}

set failures 0
proc check {name passed detail} {
  if {$passed} {
    line [format "PASS  %-32s %s" $name $detail]
  } else {
    line [format "FAIL  %-32s %s" $name $detail]
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::micron}]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc threshold {master_name} {
  foreach {suffix flavour} {_SL SLVT _L LVT _R RVT} {
    if {[string match *_ASAP7_75t$suffix $master_name]} {
      return $flavour
    }
  }
  return other
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Cells and area summed under a key
proc add_cell {table_name key cell_area} {
  upvar $table_name table
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0}
  }
  lassign [dict get $table $key] cells total
  dict set table $key [list [incr cells] [expr {$total + $cell_area}]]
}

proc drivers_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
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
    set drivers [drivers_of $net]
    if {[llength $drivers] != 1} {
      return ""
    }
    set driver [[lindex $drivers 0] getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    incr inversions [regexp {^(INV|CKINV)} [[$driver getMaster] getName]]
    incr stages
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set control_reach 20.0
set any_reach     40.0
set area_budget   1.5

# Cluster mix: role, master and the tie that feeds its inputs
set cluster_mix {
  nand     NAND2x1_ASAP7_75t_L   high
  nor      NOR2x1_ASAP7_75t_L    low
  inv_0    INVx1_ASAP7_75t_L     low
  inv_1    INVx1_ASAP7_75t_L     low
  buf      BUFx2_ASAP7_75t_L     low
  and_or   AO21x1_ASAP7_75t_L    low
  or_and   OA21x2_ASAP7_75t_L    low
  xor      XOR2x1_ASAP7_75t_L    low
  flop_0   SDFHx1_ASAP7_75t_L    low
  flop_1   SDFHx1_ASAP7_75t_L    low
  delay    HB1xp67_ASAP7_75t_R   low
  tie_high TIEHIx1_ASAP7_75t_L   -
  tie_low  TIELOx1_ASAP7_75t_L   -
}
set roles [dict create]
foreach {role master_name tie} $cluster_mix {
  dict set roles $role [list $master_name $tie]
}

# Units by instance name, the first match winning. A register outside
# every hierarchy is top-level.
set units {
  {^counts\.}                           scoreboard       control
  {^retest\.}                           "replay unit"    control
  {^packer\.(output_buffer|warp_lanes)} "packer data"    other
  {^packer\.}                           "packer control" control
  {^(node|crossing)\.}                  "ring registers" control
  {^(core_reset|ring_reset)\.}          reset            control
  {^held_quads\.}                       "pending buffer" other
  {^quad_intake\.}                      intake           other
  {^counters\.}                         "event counters" other
}

proc unit_of {name} {
  foreach {pattern unit class} $::units {
    if {[regexp $pattern $name]} {
      return [list $unit $class]
    }
  }
  if {[string first . $name] < 0} {
    return {top-level other}
  }
  return {}
}

line "spare cells of $spare_db"
line ""

# --------------------------------------------------------------------------
# Spare cells and clusters
# --------------------------------------------------------------------------

set spares     {}
set clusters   {}
set misnamed   {}
set all_cells  0
set all_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  incr all_cells
  if {[$master getType] ne "CORE_WELLTAP"} {
    set all_area [expr {$all_area + [area $master]}]
  }
  set name [plain_name [$inst getName]]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d{3})_(\w+)$} $name match number role] || ![dict exists $roles $role]} {
    lappend misnamed $name
    continue
  }
  dict set spares $name [list $inst $number $role]
  dict lappend clusters $number $role $inst
}

set incomplete {}
dict for {number members} $clusters {
  foreach {role master_name tie} $cluster_mix {
    if {![dict exists $members $role] || [[[dict get $members $role] getMaster] getName] ne $master_name} {
      lappend incomplete spare_${number}_$role
    }
  }
}
set cluster_cells [expr {[llength $cluster_mix] / 3}]
check "spare cell names" [expr {[dict size $spares] > 0 && [llength $misnamed] == 0}] \
  "[dict size $spares] cells spare_NNN_ROLE, [llength $misnamed] others [lrange $misnamed 0 3]"
check "cluster contents" [expr {[dict size $clusters] > 0 && [llength $incomplete] == 0}] \
  "[dict size $clusters] clusters of $cluster_cells cells, [llength $incomplete] missing or wrong [lrange $incomplete 0 3]"

# --------------------------------------------------------------------------
# Cells and area by kind
# --------------------------------------------------------------------------

set kinds      {}
set thresholds {}
set spare_area 0.0
dict for {name entry} $spares {
  lassign $entry inst number role
  set master     [$inst getMaster]
  set cell_area  [area $master]
  set spare_area [expr {$spare_area + $cell_area}]
  add_cell kinds [list $role [$master getName]] $cell_area
  add_cell thresholds [threshold [$master getName]] $cell_area
}

# Kinds in the order of the cluster mix, any other master after its role
line ""
line "Spare cells by kind"
line [format "  %-10s %-22s %-6s %8s %10s" role master vt cells area_um2]
foreach {role master_name tie} $cluster_mix {
  foreach key [lsort [dict keys $kinds "$role *"]] {
    lassign [dict get $kinds $key] cells cell_area
    line [format "  %-10s %-22s %-6s %8d %10.2f" $role [lindex $key 1] [threshold [lindex $key 1]] $cells $cell_area]
  }
}
line [format "  %-10s %-22s %-6s %8d %10.2f" total "" "" [dict size $spares] $spare_area]

line ""
line "Spare cells by threshold voltage"
line [format "  %-6s %8s %10s" vt cells area_um2]
foreach flavour {LVT RVT SLVT other} {
  if {[dict exists $thresholds $flavour]} {
    lassign [dict get $thresholds $flavour] cells cell_area
    line [format "  %-6s %8d %10.2f" $flavour $cells $cell_area]
  }
}

# Cells are counted as the finished cell count of the stage report, with
# taps and without fillers or macros. Cell area leaves out fillers, taps
# and macros.
set cell_share [expr {$all_cells > 0 ? 100.0 * [dict size $spares] / $all_cells : 0.0}]
set area_share [expr {$all_area > 0 ? 100.0 * $spare_area / $all_area : 0.0}]
line ""
line [format "Spare share: %d of %d cells (taps counted, fillers and macros not), %.2f%%" \
  [dict size $spares] $all_cells $cell_share]
line [format "             %.1f of %.1f um2 of cell area (fillers, taps and macros not counted), %.2f%%" \
  $spare_area $all_area $area_share]
line ""
check "spare area budget" [expr {[dict size $spares] > 0 && $area_share <= $area_budget}] \
  [format "%.2f%% of the cell area, at most %.1f%%" $area_share $area_budget]

# --------------------------------------------------------------------------
# Cluster places
# --------------------------------------------------------------------------

# A cluster stands at the centre of its cells' bounding box.
set centres {}
dict for {number members} $clusters {
  set box {}
  foreach {role inst} $members {
    set cell [$inst getBBox]
    if {$box eq ""} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
                    [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
    }
  }
  lassign $box x0 y0 x1 y1
  dict set centres $number [list [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]] \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
}

# --------------------------------------------------------------------------
# Reach by unit
# --------------------------------------------------------------------------

set registers  {}
set unplaced   {}
set nearest_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [plain_name [$inst getName]]
  if {[string match spare_* $name]} {
    continue
  }
  set unit [unit_of $name]
  if {$unit eq ""} {
    lappend unplaced $name
    continue
  }
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set best ""
  dict for {number centre} $centres {
    lassign $centre cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $number]
    }
  }
  lappend registers [list $name {*}$unit {*}$best]
  if {$best ne ""} {
    dict lappend nearest_of [lindex $best 1] $name
  }
}
check "every register in a unit" [expr {[llength $unplaced] == 0}] \
  "[llength $registers] registers, [llength $unplaced] in no listed unit [lrange $unplaced 0 3]"

line ""
line "Clusters"
line [format "  %-10s %9s %9s %9s %9s %6s %-9s %8s" cluster x_um y_um width_um height_um cells flops nearest]
foreach number [lsort [dict keys $centres]] {
  lassign [dict get $centres $number] cx cy width height
  set members [dict get $clusters $number]
  set clocks  {}
  foreach {role inst} $members {
    if {[$inst findITerm CLK] ne "NULL"} {
      set clock [ungated_clock [$inst findITerm CLK]]
      lappend clocks [expr {$clock eq "" ? "gated" : $clock}]
    }
  }
  set clocks  [lsort -unique $clocks]
  set nearest [expr {[dict exists $nearest_of $number] ? [llength [dict get $nearest_of $number]] : 0}]
  line [format "  %-10s %9.3f %9.3f %9.3f %9.3f %6d %-9s %8d" spare_$number $cx $cy $width $height \
    [expr {[llength $members] / 2}] [expr {[llength $clocks] == 0 ? "-" : [join $clocks /]}] $nearest]
}
line "  [dict size $clusters] clusters at the centres of their cells; nearest counts the registers"
line "  for which the cluster is the nearest one"

set unit_order {}
foreach {pattern unit class} $units {
  if {$unit ni $unit_order} {
    lappend unit_order $unit
  }
}
lappend unit_order top-level
set unit_class [dict create top-level other]
foreach {pattern unit class} $units {
  dict set unit_class $unit $class
}

line ""
line "Reach from a register's origin to the centre of the nearest cluster"
line [format "  %-16s %-8s %9s %9s %9s %9s %9s" unit class registers worst_um mean_um over_20 over_40]
set out_of_reach {}
foreach unit $unit_order {
  set class     [dict get $unit_class $unit]
  set count     0
  set distances {}
  set over_near 0
  set over_any  0
  foreach register $registers {
    lassign $register name register_unit register_class distance number
    if {$register_unit ne $unit} {
      continue
    }
    incr count
    if {$distance eq ""} {
      continue
    }
    lappend distances $distance
    set limit [expr {$class eq "control" ? $control_reach : $any_reach}]
    if {$distance > $control_reach} {
      incr over_near
    }
    if {$distance > $any_reach} {
      incr over_any
    }
    if {$distance > $limit} {
      lappend out_of_reach [list $name $distance $unit $limit]
    }
  }
  if {[llength $distances] == 0} {
    line [format "  %-16s %-8s %9d %9s %9s %9s %9s" $unit $class $count - - - -]
    continue
  }
  set worst [tcl::mathfunc::max {*}$distances]
  set mean  [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  line [format "  %-16s %-8s %9d %9.1f %9.1f %9s %9d" $unit $class [llength $distances] $worst $mean \
    [expr {$class eq "control" ? $over_near : "-"}] $over_any]
}

set control_count 0
set control_out   0
set any_out       0
foreach register $registers {
  lassign $register name unit class distance number
  if {$class eq "control"} {
    incr control_count
  }
  if {$distance eq ""} {
    continue
  }
  if {$class eq "control" && $distance > $control_reach} {
    incr control_out
  }
  if {$distance > $any_reach} {
    incr any_out
  }
}
set reached [expr {[dict size $centres] > 0}]
line ""
check "control registers within 20 um" [expr {$reached && $control_count > 0 && $control_out == 0}] \
  [expr {$reached ? "$control_out of $control_count control-unit registers farther" : "no clusters"}]
check "every register within 40 um" [expr {$reached && [llength $registers] > 0 && $any_out == 0}] \
  [expr {$reached ? "$any_out of [llength $registers] registers farther" : "no clusters"}]

if {[llength $out_of_reach] > 0} {
  line ""
  line "Registers out of reach"
  line [format "  %-56s %11s %-16s" register distance_um unit]
  foreach entry [lsort -real -decreasing -index 1 $out_of_reach] {
    lassign $entry name distance unit limit
    line [format "  %-56s %11.1f %-16s" $name $distance $unit]
  }
}

# --------------------------------------------------------------------------
# Ties and outputs
# --------------------------------------------------------------------------

# Each input is driven by its own cluster's tie cell of the planned
# polarity, and by nothing else.
line ""
set loose   {}
set loaded  {}
set supply  {}
dict for {name entry} $spares {
  lassign $entry inst number role
  lassign [dict get $roles $role] master_name tie
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      if {$net eq "NULL" || [$net getName] ne [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? "VDD" : "VSS"}]} {
        lappend supply $name/$pin
      }
      continue
    }
    if {[$iterm isInputSignal] && $pin ne "CLK"} {
      if {$net eq "NULL"} {
        lappend loose $name/$pin
        continue
      }
      set drivers [drivers_of $net]
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 ||
          [plain_name [[[lindex $drivers 0] getInst] getName]] ne "spare_${number}_tie_$tie"} {
        lappend loose $name/$pin
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_name [plain_name [[$load getInst] getName]]
        if {![string match tie_* $role] || ![string match spare_${number}_* $load_name]} {
          lappend loaded $name/$pin
          break
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend loaded $name/$pin
      }
    }
  }
}
check "spare inputs tied" [expr {[dict size $spares] > 0 && [llength $loose] == 0}] \
  "by their cluster's tie cells, NAND high and others low, [llength $loose] pins not [lrange $loose 0 3]"
check "spare outputs unloaded" [expr {[dict size $spares] > 0 && [llength $loaded] == 0}] \
  "[llength $loaded] outputs loaded, tie outputs feeding only their cluster [lrange $loaded 0 3]"
check "spare supplies" [expr {[dict size $spares] > 0 && [llength $supply] == 0}] \
  "[llength $supply] supply pins off VDD and VSS [lrange $supply 0 3]"

# --------------------------------------------------------------------------
# Placement status and don't-touch
# --------------------------------------------------------------------------

# FIXED in DEF is FIRM or LOCKED in the database.
set loose_cells {}
set touchable   {}
dict for {name entry} $spares {
  set inst [lindex $entry 0]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose_cells "$name [$inst getPlacementStatus]"
  }
  if {![$inst isDoNotTouch]} {
    lappend touchable $name
  }
}
set tie_nets 0
foreach net [$block getNets] {
  if {[regexp {^spare_\d{3}_(low|high)$} [$net getName]]} {
    incr tie_nets
    if {![$net isDoNotTouch]} {
      lappend touchable [$net getName]
    }
  }
}
check "spare cells fixed" [expr {[dict size $spares] > 0 && [llength $loose_cells] == 0}] \
  "[llength $loose_cells] not fixed [join [lrange $loose_cells 0 3] ", "]"
check "spare cells don't-touch" [expr {[dict size $spares] > 0 && $tie_nets == 2 * [dict size $clusters] && [llength $touchable] == 0}] \
  "[dict size $spares] cells and $tie_nets tie nets, [llength $touchable] not don't-touch [lrange $touchable 0 3]"

# --------------------------------------------------------------------------
# Spare flop clocks
# --------------------------------------------------------------------------

set flop_clocks {clk {} ring_clk {}}
set gated       {}
set flops       0
dict for {name entry} $spares {
  lassign $entry inst number role
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  incr flops
  set clock [ungated_clock [$inst findITerm CLK]]
  if {$clock in {clk ring_clk}} {
    dict lappend flop_clocks $clock $name
  } else {
    lappend gated $name
  }
}
line ""
check "spare flop clocks" [expr {$flops > 0 && [llength $gated] == 0}] \
  "[llength [dict get $flop_clocks clk]] on clk and [llength [dict get $flop_clocks ring_clk]] on ring_clk through ungated leaves, [llength $gated] others [lrange $gated 0 3]"
check "ring_clk spare flops" [expr {[llength [dict get $flop_clocks ring_clk]] > 0}] \
  "[llength [dict get $flop_clocks ring_clk]] spare flops on ring_clk"

# Ring node registers for which each ring_clk cluster is the nearest
set ring_node {}
foreach register $registers {
  if {[string match node.* [lindex $register 0]]} {
    lappend ring_node [lindex $register 4]
  }
}
line ""
line "Spare flops on ring_clk"
line [format "  %-16s %9s %9s %14s" flop x_um y_um node_registers]
foreach name [lsort [dict get $flop_clocks ring_clk]] {
  set number [lindex [dict get $spares $name] 1]
  lassign [dict get $centres $number] cx cy
  line [format "  %-16s %9.3f %9.3f %14d" $name $cx $cy [llength [lsearch -all -exact $ring_node $number]]]
}
line "  node_registers counts the ring node's registers for which the flop's cluster is nearest"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

line ""
if {$failures > 0} {
  line "spare cells: $failures failed"
  close $report
  exit 1
}
line "spare cells: all passed"
close $report
