# ==========================================================================
# 1_floorplan.tcl: fixed outline, macro row fit
# ==========================================================================

source flow/kit.tcl

# --------------------------------------------------------------------------
# Kit and netlist
# --------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach lef [macro_views lef] {
  read_lef $lef
}

read_libraries
read_verilog $::env(NETLIST)
link_design $design

# --------------------------------------------------------------------------
# Content by query
# --------------------------------------------------------------------------

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Every flop is counted at the size of the scan flop that replaces it.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set tap_master  [$db findMaster TAPCELL_ASAP7_75t_L]
set site        [$scan_master getSite]
set site_width  [expr {double([$site getWidth]) / $micron}]
set row_height  [expr {double([$site getHeight]) / $micron}]
set scan_area   [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $micron / $micron}]
set tap_area    [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $micron / $micron}]

set flops {}
foreach register [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {![[$inst getMaster] isBlock]} {
    lappend flops $inst
  }
}

set macro_count 0
set macro_area  0.0
set cell_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area   [expr {$macro_area + $area}]
    set macro_master $master
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach inst $flops {
  set master    [$inst getMaster]
  set area      [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area - $area + $scan_area}]
}

puts [format "macros          %d, %.1f um2" $macro_count $macro_area]
puts [format "flops           %d, counted at %.4f um2 each" [llength $flops] $scan_area]
puts [format "cells           %.1f um2 with scan flops" $cell_area]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set utilization  0.52
set aspect_ratio 1.6
set core_margin  2.16
set tap_distance 25.0

# The rows come in pairs so that both rails at the core edges are VSS. The
# taps follow the outline, so the size is worked out twice.
set tap_estimate 0.0
foreach pass {1 2} {
  set core_area    [expr {($macro_area + $cell_area + $tap_estimate) / $utilization}]
  set row_count    [expr {2 * round(sqrt($core_area / $aspect_ratio) / $row_height / 2)}]
  set core_height  [expr {$row_count * $row_height}]
  set site_count   [expr {round($aspect_ratio * $core_height / $site_width)}]
  set core_width   [expr {$site_count * $site_width}]
  set taps_per_row [expr {int(ceil($core_width / (2 * $tap_distance))) + 2}]
  set tap_estimate [expr {$row_count * $taps_per_row * $tap_area}]
}

puts [format "taps            %.1f um2 estimated" $tap_estimate]
puts [format "sized core      %.3f x %.3f um, %d rows of %d sites" $core_width $core_height $row_count $site_count]

# The outline was fixed at the RTL freeze of release 1.0 by the sizing
# above, and every later release keeps it, so that the block stays a
# drop-in with its pins and straps in place. The sizing of this netlist is
# only reported.
set row_count    544
set site_count   4352
set core_height  [expr {$row_count * $row_height}]
set core_width   [expr {$site_count * $site_width}]
set taps_per_row [expr {int(ceil($core_width / (2 * $tap_distance))) + 2}]
set tap_estimate [expr {$row_count * $taps_per_row * $tap_area}]
puts [format "core            %.3f x %.3f um, %d rows of %d sites, %.2f%% used" $core_width $core_height \
  $row_count $site_count [expr {100.0 * ($macro_area + $cell_area + $tap_estimate) / $core_width / $core_height}]]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      [$site getName]

source $platform_dir/openRoad/make_tracks.tcl
read_constraints

# --------------------------------------------------------------------------
# Macro row fit
# --------------------------------------------------------------------------

# The row holds eight macros, four channels and three gaps between pairs,
# behind the free corner at the west end.
set macro_width  [expr {double([$macro_master getWidth]) / $micron}]
set free_corner  25.0
set channel      6.0
set pair_gap     1.0
set row_spare    5.0

set row_length [expr {$free_corner + $macro_count * $macro_width + $macro_count / 2 * $channel + ($macro_count / 2 - 1) * $pair_gap}]
puts [format "macro row       %.2f um of %.2f um, %.2f um spare" $row_length $core_width [expr {$core_width - $row_length}]]
if {$core_width < $row_length + $row_spare} {
  puts "macro row       under $row_spare um spare: the free corner shrinks to 10 um"
}

report_stage 1_floorplan
write_db $layout_dir/1_floorplan.odb
