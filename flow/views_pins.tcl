# ==========================================================================
# views_pins.tcl: east-edge pin table of the final layout
# ==========================================================================

set database  [expr {[info exists ::env(PINS_DB)] ? $::env(PINS_DB) : "$::env(LAYOUT_DIR)/13_eco.odb"}]
set interface [expr {[info exists ::env(PINS_INTERFACE)] ? $::env(PINS_INTERFACE) : "doc/interface.rst"}]
set output    [expr {[info exists ::env(PINS_DOC)] ? $::env(PINS_DOC) : "doc/east_edge_pins.rst"}]
set lane_bits 72

read_db $database

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

# --------------------------------------------------------------------------
# Lane fields from the interface specification
# --------------------------------------------------------------------------

# The first list table after the lane field heading gives each field's bits
# and name, one row each.
set file [open $interface]
set lines [split [read $file] \n]
close $file

set heading [lsearch -regexp $lines {^\d+\.\d+\s+Lane Fields\s*$}]
if {$heading < 0} {
  error "$interface has no section on lane fields"
}
set rows {}
set in_table 0
foreach line [lrange $lines [expr {$heading + 1}] end] {
  if {[regexp {^\.\. list-table::} $line]} {
    set in_table 1
  } elseif {$in_table && [regexp {^\S} $line]} {
    break
  } elseif {$in_table && [regexp {^\s+\* - (.*)$} $line match cell]} {
    lappend rows [list [string trim $cell]]
  } elseif {$in_table && [llength $rows] > 0 && [regexp {^\s+- (.*)$} $line match cell]} {
    lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
  }
}

set field_of {}
foreach row [lrange $rows 1 end] {
  lassign $row bits name
  set name [string map {`` ""} $name]
  if {![regexp {^(\d+)(?::(\d+))?$} $bits match high low]} {
    error "$interface: lane field bits '$bits' not understood"
  }
  if {$low eq ""} {
    set low $high
  }
  for {set bit $low} {$bit <= $high} {incr bit} {
    if {[dict exists $field_of $bit]} {
      error "$interface: lane bit $bit belongs to two fields"
    }
    if {$high == $low || $name eq "reserved"} {
      dict set field_of $bit $name
    } else {
      dict set field_of $bit "$name\[[expr {$bit - $low}]\]"
    }
  }
}
for {set bit 0} {$bit < $lane_bits} {incr bit} {
  if {![dict exists $field_of $bit]} {
    error "$interface: lane bit $bit belongs to no field"
  }
}

# --------------------------------------------------------------------------
# Pins on the east edge
# --------------------------------------------------------------------------

# A pin belongs to the die edge nearest the centre of its shape.
proc pin_edge {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list \
    [list west  [expr {$x - [$::die xMin]}]] \
    [list east  [expr {[$::die xMax] - $x}]] \
    [list south [expr {$y - [$::die yMin]}]] \
    [list north [expr {[$::die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $gaps] 0 0]
}

set east_pins {}
set warp_ports {}
set warp_east  {}
# Supply pins are straps over the whole block and belong to no edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match warp_* $name]} {
    lappend warp_ports $name
  }
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      if {[pin_edge $box] ne "east"} {
        continue
      }
      set along [expr {double(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $micron}]
      lappend east_pins [list $name [[$box getTechLayer] getName] $along]
      lappend warp_east $name
      break
    }
  }
}
set east_pins [lsort -real -index 2 $east_pins]

if {[llength $east_pins] == 0} {
  error "no pin on the east edge of $database"
}
set missing {}
foreach name $warp_ports {
  if {$name ni $warp_east} {
    lappend missing $name
  }
}
if {[llength $warp_ports] == 0 || [llength $missing] > 0} {
  error "warp ports not on the east edge: [llength $missing] of [llength $warp_ports], [lrange $missing 0 4]"
}

# --------------------------------------------------------------------------
# Document
# --------------------------------------------------------------------------

set lanes {}
set rows  {}
foreach pin $east_pins {
  lassign $pin name layer along
  set lane  ""
  set field ""
  if {[regexp {^warp_data\[(\d+)\]$} $name match bit]} {
    set lane  [expr {$bit / $lane_bits}]
    set field [dict get $field_of [expr {$bit % $lane_bits}]]
    if {[dict exists $lanes $lane]} {
      lassign [dict get $lanes $lane] south north
      dict set lanes $lane [list [expr {min($south, $along)}] [expr {max($north, $along)}]]
    } else {
      dict set lanes $lane [list $along $along]
    }
  }
  lappend rows [list $name $layer [format %.3f $along] $lane $field]
}

proc table_row {cells} {
  set text "   * - [lindex $cells 0]\n"
  foreach cell [lrange $cells 1 end] {
    append text "     - $cell\n"
  }
  return $text
}

proc literal {text} {
  return [expr {$text eq "" ? "" : "``$text``"}]
}

set die_height [expr {double([$die dy]) / $micron}]
set text ".. Generated by flow/views_pins.tcl from the final layout. Do not edit by hand.\n\n"
append text "The east edge of the die, [format %.3f $die_height] um high, carries the [llength $east_pins] signal\n"
append text "pins listed below from south to north. Positions are those of the pin centres, in um\n"
append text "from the south-east corner of the die. For each bit of ``warp_data`` the lane and\n"
append text "its field are those of the lane field table of the WFU Interface Specification.\n\n"
append text ".. list-table::\n   :header-rows: 1\n   :widths: 30 14 20 12 24\n\n"
append text [table_row {Port Layer {Position (um)} Lane Field}]
foreach row $rows {
  lassign $row name layer along lane field
  append text [table_row [list [literal $name] $layer $along $lane [literal $field]]]
}

append text "\nLane *n* of ``warp_data`` takes bits 72 *n* + 71 to 72 *n*. Its pins lie between\n"
append text "the positions below, in um from the south-east corner.\n\n"
append text ".. list-table::\n   :header-rows: 1\n   :widths: 16 34 25 25\n\n"
append text [table_row {Lane Bits {South end (um)} {North end (um)}}]
foreach lane [lsort -integer [dict keys $lanes]] {
  lassign [dict get $lanes $lane] south north
  set bits [format "``warp_data\[%d:%d\]``" [expr {$lane_bits * $lane + $lane_bits - 1}] [expr {$lane_bits * $lane}]]
  append text [table_row [list $lane $bits [format %.3f $south] [format %.3f $north]]]
}

set file [open $output.partial w]
puts -nonewline $file $text
close $file
file rename -force $output.partial $output
puts "east edge: [llength $east_pins] pins, [dict size $lanes] lanes, written to $output"
