# ==========================================================================
# 6_1_spares.tcl: spare cell clusters at fixed places
# ==========================================================================

source flow/kit.tcl
read_libraries
read_db $layout_dir/6_global_place.odb
read_constraints

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::micron}]
}

proc dbu {value} {
  return [expr {round($value * $::micron)}]
}

# --------------------------------------------------------------------------
# Cluster mix
# --------------------------------------------------------------------------

# Two rows of cells a cluster, listed west to east. The delay cell is the
# kit's RVT one, which pads about three times what a small LVT buffer does
# at the fast corner.
set cluster_rows {
  {flop_0 SDFHx1_ASAP7_75t_L  tie_low  TIELOx1_ASAP7_75t_L  nand   NAND2x1_ASAP7_75t_L
   nor    NOR2x1_ASAP7_75t_L  inv_0    INVx1_ASAP7_75t_L    buf    BUFx2_ASAP7_75t_L}
  {flop_1 SDFHx1_ASAP7_75t_L  tie_high TIEHIx1_ASAP7_75t_L  and_or AO21x1_ASAP7_75t_L
   or_and OA21x2_ASAP7_75t_L  xor      XOR2x1_ASAP7_75t_L   inv_1  INVx1_ASAP7_75t_L
   delay  HB1xp67_ASAP7_75t_R}
}

set row_widths {}
foreach cells $cluster_rows {
  set width 0
  foreach {role master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the kit's LEF"
    }
    incr width [$master getWidth]
  }
  lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# --------------------------------------------------------------------------
# Registers by unit
# --------------------------------------------------------------------------

# Control units take fixes most often, so they get clusters twice as dense
# in each direction as wide data registers.
proc unit_class {name} {
  if {[regexp {^(counts|retest|node|crossing|core_reset|ring_reset)\.} $name]} {
    return control
  }
  if {[regexp {^packer\.} $name] && ![regexp {^packer\.(output_buffer|warp_lanes)} $name]} {
    return control
  }
  return data
}

set registers {}
set ring_node {}
foreach register [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  lassign [$inst getLocation] x y
  lappend registers [list [unit_class $name] $x $y]
  if {[string match node.* $name]} {
    lappend ring_node [list $x $y]
  }
}
puts "registers       [llength $registers], [llength [lsearch -all -index 0 $registers control]] in control units"

# --------------------------------------------------------------------------
# Logic band and keep-outs
# --------------------------------------------------------------------------

# The band starts above the macro row's halos. West of the row the free
# corner reaches down to the core edge.
set core        [$block getCoreArea]
set band_bottom [$core yMin]
set row_west    [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] + [$halo yMax])}]
    set row_west    [expr {min($row_west, [[$inst getBBox] xMin] - [$halo xMin])}]
  }
}
puts [format "logic band      above %.3f um, free corner west of %.3f um" [microns $band_bottom] [microns $row_west]]

# Port buffers stand next to the pins, and the root buffer next to the
# clock pin in the free corner.
set pin_keep_out   4.0
set clock_entry    12.0
set clock_pin      [lindex [[$block findBTerm clk] getBPins] 0]
set clock_x        [[$clock_pin getBBox] xMin]
set clock_y        [[$clock_pin getBBox] yMin]
set keep_outs [list \
  [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [dbu $pin_keep_out]}]] \
  [list [$core xMin] [expr {[$core yMax] - [dbu $pin_keep_out]}] [$core xMax] [$core yMax]] \
  [list [$core xMin] [$core yMin] [expr {[$core xMin] + [dbu $pin_keep_out]}] [$core yMax]] \
  [list [expr {[$core xMax] - [dbu $pin_keep_out]}] [$core yMin] [$core xMax] [$core yMax]] \
  [list [expr {$clock_x - [dbu $clock_entry]}] [expr {$clock_y - [dbu $clock_entry]}] \
        [expr {$clock_x + [dbu $clock_entry]}] [expr {$clock_y + [dbu $clock_entry]}]]]

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

# Tiles of at most 38 um hold a cluster at the centre of their
# registers. A tile whose registers are a quarter or more in control units
# is cut into four. The farthest register of a quarter then lies about
# 18 um from its cluster, and of a whole tile about 35 um, before the
# cluster moves to a free place.
set tile_size      38.0
set control_share  0.25
set columns [expr {int(ceil([microns [$core dx]] / $tile_size))}]
set rows    [expr {int(ceil([microns [$core dy]] / $tile_size))}]
set tile_dx [expr {double([$core dx]) / $columns}]
set tile_dy [expr {double([$core dy]) / $rows}]

proc tile_of {x y dx dy columns rows} {
  set column [expr {min($columns - 1, int($x / $dx))}]
  set row    [expr {min($rows - 1, int($y / $dy))}]
  return [list $column $row]
}

# The point nearest to the farthest of a group of registers, by Manhattan
# distance, is the middle of their spread along both diagonals.
proc centre_point {members} {
  set sums  [lmap member $members {expr {[lindex $member 1] + [lindex $member 2]}}]
  set diffs [lmap member $members {expr {[lindex $member 1] - [lindex $member 2]}}]
  set sum   [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
  set diff  [expr {([tcl::mathfunc::min {*}$diffs] + [tcl::mathfunc::max {*}$diffs]) / 2.0}]
  return [list [expr {round(($sum + $diff) / 2.0)}] [expr {round(($sum - $diff) / 2.0)}]]
}

set tiles {}
foreach register $registers {
  lassign $register class x y
  dict lappend tiles [tile_of [expr {$x - [$core xMin]}] [expr {$y - [$core yMin]}] $tile_dx $tile_dy $columns $rows] $register
}

set targets   {}
set cut_tiles 0
dict for {tile members} $tiles {
  set control [llength [lsearch -all -index 0 $members control]]
  if {$control < $control_share * [llength $members]} {
    lappend targets [centre_point $members]
    continue
  }
  incr cut_tiles
  lassign $tile column row
  set quarters {}
  foreach member $members {
    lassign $member class x y
    set x [expr {$x - [$core xMin] - $column * $tile_dx}]
    set y [expr {$y - [$core yMin] - $row * $tile_dy}]
    dict lappend quarters [tile_of $x $y [expr {$tile_dx / 2}] [expr {$tile_dy / 2}] 2 2] $member
  }
  dict for {quarter part} $quarters {
    lappend targets [centre_point $part]
  }
}
puts [format "grid            %d x %d tiles of %.1f x %.1f um, %d cut into four, %d clusters" \
  $columns $rows [microns $tile_dx] [microns $tile_dy] $cut_tiles [llength $targets]]

# --------------------------------------------------------------------------
# Free places
# --------------------------------------------------------------------------

# A cluster takes one span in each of two rows next to each other, clear of
# taps, earlier clusters and the keep-outs. Rows are already cut around
# the macros, their halos and the channel keep-outs.
set rows_by_y {}
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}

set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc span_free {row x} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $::cluster_width > [$box xMax]} {
    return 0
  }
  set spans {}
  if {[dict exists $::occupied [$box yMin]]} {
    set spans [dict get $::occupied [$box yMin]]
  }
  foreach keep_out $::keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend spans [list $x0 $x1]
    }
  }
  foreach span $spans {
    lassign $span x0 x1
    if {$x < $x1 && $x + $::cluster_width > $x0} {
      return 0
    }
  }
  return 1
}

# The nearest start on the site grid that is free in both rows, searched
# outwards from the target
proc common_start {lower upper target_x reach} {
  set site  [[$lower getSite] getWidth]
  set base  [[$lower getBBox] xMin]
  set x0    [expr {$base + round(double($target_x - $::cluster_width / 2 - $base) / $site) * $site}]
  set steps [expr {$reach / $site}]
  for {set step 0} {$step <= $steps} {incr step} {
    foreach x [list [expr {$x0 + $step * $site}] [expr {$x0 - $step * $site}]] {
      if {[span_free $lower $x] && [span_free $upper $x]} {
        return $x
      }
    }
  }
  return ""
}

# Of the row pairs within the reach, the place nearest the target wins.
set reach [dbu 20.0]

proc find_place {target_x target_y} {
  set best ""
  dict for {y lowers} $::rows_by_y {
    if {abs($y - $target_y) > $::reach} {
      continue
    }
    foreach lower $lowers {
      set top [[$lower getBBox] yMax]
      if {![dict exists $::rows_by_y $top]} {
        continue
      }
      foreach upper [dict get $::rows_by_y $top] {
        set x [common_start $lower $upper $target_x $::reach]
        if {$x eq ""} {
          continue
        }
        set cost [expr {abs($x + $::cluster_width / 2 - $target_x) + abs($top - $target_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $lower $upper $x]
        }
      }
    }
  }
  return $best
}

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------

proc place_cluster {target} {
  lassign $target x y
  set place [find_place $x $y]
  if {$place eq ""} {
    error [format "no free place for a spare cluster near %.1f %.1f um" [microns $x] [microns $y]]
  }
  lassign $place cost lower upper start
  foreach row [list $lower $upper] {
    dict lappend ::occupied [[$row getBBox] yMin] [list $start [expr {$start + $::cluster_width}]]
  }
  lappend ::places [list [[$lower getBBox] yMin] $start $lower $upper]
}

set places {}
foreach target $targets {
  place_cluster $target
}

# Legal places and later legalization of the registers take some of the
# reach, so registers beyond 18 um in control units or 36 um elsewhere get
# clusters of their own, at the centre of those left out in each tile.
set reaches [dict create control [dbu 18.0] data [dbu 36.0]]
set added   0
for {set round 0} {$round < 4} {incr round} {
  set centres [lmap place $places {
    list [expr {[lindex $place 1] + $cluster_width / 2}] [[[lindex $place 2] getBBox] yMax]}]
  set left_out {}
  foreach register $registers {
    lassign $register class x y
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [dict get $reaches $class]} {
      lassign [tile_of [expr {$x - [$core xMin]}] [expr {$y - [$core yMin]}] \
                 [expr {$tile_dx / 2}] [expr {$tile_dy / 2}] [expr {2 * $columns}] [expr {2 * $rows}]] column row
      dict lappend left_out [list $column $row] $register
    }
  }
  if {[dict size $left_out] == 0} {
    break
  }
  dict for {tile members} $left_out {
    place_cluster [centre_point $members]
    incr added
  }
}
puts "reach           $added clusters added for registers out of reach"

# Clusters are numbered from south to north and west to east.
set places [lsort -integer -index 0 [lsort -integer -index 1 $places]]

# The clusters nearest the ring node clock their flops from ring_clk, so
# that a ring fix needs no new crossing.
set ring_clusters 2
set node_x [expr {[tcl::mathop::+ {*}[lmap point $ring_node {lindex $point 0}]] / [llength $ring_node]}]
set node_y [expr {[tcl::mathop::+ {*}[lmap point $ring_node {lindex $point 1}]] / [llength $ring_node]}]
set by_node {}
foreach place $places {
  lappend by_node [list [llength $by_node] [expr {abs([lindex $place 1] - $node_x) + abs([lindex $place 0] - $node_y)}]]
}
set by_node [lsort -integer -index 1 $by_node]
set ring_indexes [lmap entry [lrange $by_node 0 [expr {$ring_clusters - 1}]] {lindex $entry 0}]

set clock_nets [dict create clk [[$block findBTerm clk] getNet] ring_clk [[$block findBTerm ring_clk] getNet]]
set spare_names {}
set cluster 0
foreach place $places {
  lassign $place y start lower upper
  set prefix [format spare_%03d $cluster]

  set low  [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set clock [expr {$cluster in $ring_indexes ? "ring_clk" : "clk"}]

  foreach cells $cluster_rows row [list $lower $upper] {
    set x $start
    foreach {role master_name} $cells {
      set master [$db findMaster $master_name]
      set inst   [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus LOCKED
      incr x [$master getWidth]
      lappend spare_names [$inst getName]

      # Inputs tied, NAND inputs high
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect [dict get $clock_nets $clock]
        } elseif {$role eq "nand"} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {$role eq "tie_low"} {
        [$inst findITerm L] connect $low
      } elseif {$role eq "tie_high"} {
        [$inst findITerm H] connect $high
      }
    }
  }
  puts [format "cluster         %s at %8.3f %8.3f um, flops on %s" $prefix [microns $start] [microns $y] $clock]
  incr cluster
}

# Tie nets keep their single driver through repair.
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

global_connect

# --------------------------------------------------------------------------
# Record and figures
# --------------------------------------------------------------------------

# Later stages compare their spare cells with this list.
set record [open $layout_dir/spare_cells.txt w]
puts $record "# spare cells written by 6_1_spares, one instance a line"
foreach name $spare_names {
  puts $record $name
}
close $record

set spare_area 0.0
foreach name $spare_names {
  set master [[$block findInst $name] getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spare cells     %d in %d clusters, %.1f um2" [llength $spare_names] $cluster $spare_area]

report_stage 6_1_spares
write_db      $layout_dir/6_1_spares.odb
write_def     $layout_dir/6_1_spares.def
write_verilog $layout_dir/6_1_spares.v
