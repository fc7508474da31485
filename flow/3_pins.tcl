# ==========================================================================
# 3_pins.tcl: port pins by edge, following the data flow
# ==========================================================================

source flow/kit.tcl
read_libraries
read_db $layout_dir/2_macros.odb
read_constraints

set block      [ord::get_db_block]
set micron     [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]

# --------------------------------------------------------------------------
# Pin rows
# --------------------------------------------------------------------------

# Spreads the ports evenly from one point of an edge to another, in the
# order given, taking the layers in turn. Each pin then lands on the nearest
# free track of its layer.
proc place_pin_row {ports edge from to layers} {
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list $along $::die_height] }
      south { set location [list $along 0] }
      east  { set location [list $::die_width $along] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Ports of a bus in bit order
proc ports {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# --------------------------------------------------------------------------
# Macro row by query
# --------------------------------------------------------------------------

set row_left  $die_width
set row_top   0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box       [$inst getBBox]
    set row_left  [expr {min($row_left, double([$box xMin]) / $micron)}]
    set row_top   [expr {max($row_top, double([$box yMax]) / $micron)}]
  }
}

set corner_clearance 3.0
set middle           [expr {$die_width / 2}]

# --------------------------------------------------------------------------
# North edge
# --------------------------------------------------------------------------

# The rasterizer takes the west half. The depth unit takes the east half,
# with re-test and result next to the middle and retires further east.
set rasterizer [concat rast_valid rast_ready [ports rast_data*]]
place_pin_row $rasterizer north $corner_clearance [expr {$middle - 1.0}] {M5 M7}

set depth_unit [concat \
  dep_retest_valid [ports dep_retest_data*] dep_retest_credit \
  dep_result_valid [ports dep_result_tag*] [ports dep_result_mask*] [ports dep_result_sequence*] \
  [ports dep_retire_valid*] [ports dep_retire_slot*] [ports dep_retire_position*] [ports dep_retire_sequence*]]
place_pin_row $depth_unit north [expr {$middle + 1.0}] [expr {$die_width - $corner_clearance}] {M5 M7}

# --------------------------------------------------------------------------
# East edge
# --------------------------------------------------------------------------

# The warp bus stands above the macro row, handshake first, then the lanes
# from south to north. This order is handed to the shader core.
set warp_bus [concat warp_valid warp_ready [ports warp_data*]]
place_pin_row $warp_bus east [expr {$row_top + 2.0}] [expr {$die_height - $corner_clearance}] {M4 M6}

# --------------------------------------------------------------------------
# South edge, west end
# --------------------------------------------------------------------------

# The core clock takes the corner on M7, the thicker layer. The ring pins
# follow it inside the free corner.
place_pin -pin_name clk -layer M7 -location [list $corner_clearance 0] -force_to_die_boundary

set ring [concat ring_clk ring_rst_n [ports ring_in*] [ports ring_out*]]
place_pin_row $ring south [expr {$corner_clearance + 1.0}] [expr {$row_left - 1.0}] {M5 M7}

# --------------------------------------------------------------------------
# West edge
# --------------------------------------------------------------------------

# Reset and the ring chain, the last one, sit by the synchronizers at the
# south end. Each core chain enters and leaves in its own band, from south
# to north, with the scan controls in the middle.
set ring_chain [expr {[llength [ports scan_in*]] - 1}]
set west_south [list rst_n scan_in\[$ring_chain\] scan_out\[$ring_chain\]]
place_pin_row $west_south west $corner_clearance 10.0 {M4 M6}

set chain_ports {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend chain_ports scan_in\[$chain\] scan_out\[$chain\]
  if {$chain == $ring_chain / 2 - 1} {
    lappend chain_ports scan_en test_mode
  }
}
place_pin_row $chain_ports west 10.0 [expr {$die_height - $corner_clearance}] {M4 M6}

# --------------------------------------------------------------------------
# Every port placed
# --------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM FIXED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

report_stage 3_pins
write_db $layout_dir/3_pins.odb
