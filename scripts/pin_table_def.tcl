# ==========================================================================
# pin_table_def.tcl: the pin table as a DEF without wiring
# ==========================================================================

source [file join [file dirname [info script]] pin_table.tcl]

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh pin_table_def.tcl TABLE DEF"
  exit 2
}
lassign $argv table_path def_path

if {[catch {read_table $table_path} table]} {
  puts stderr "pin_table_def: $table"
  exit 1
}

# --------------------------------------------------------------------------
# Header and outline
# --------------------------------------------------------------------------

set lines {}
lappend lines "# Written by scripts/pin_table_def.tcl from [file tail $table_path]."
lappend lines "VERSION 5.8 ;"
lappend lines "DIVIDERCHAR \"/\" ;"
lappend lines "BUSBITCHARS \"\[\]\" ;"
lappend lines "DESIGN [dict get $table design] ;"
lappend lines "UNITS DISTANCE MICRONS [dict get $table units] ;"
lassign [dict get $table die] left bottom right top
lappend lines "DIEAREA ( $left $bottom ) ( $right $top ) ;"

# --------------------------------------------------------------------------
# Rows and macros
# --------------------------------------------------------------------------

foreach row [dict get $table core_rows] {
  lassign $row name site x y orient sites_x sites_y step_x step_y
  lappend lines "ROW $name $site $x $y $orient DO $sites_x BY $sites_y STEP $step_x $step_y ;"
}

lappend lines "COMPONENTS [llength [dict get $table macros]] ;"
foreach macro [dict get $table macros] {
  lassign $macro name master x y orient status
  lappend lines "    - $name $master + $status ( $x $y ) $orient ;"
}
lappend lines "END COMPONENTS"

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Supply pin shapes stand in the table in die coordinates, so their pins
# are placed at the origin.
set supplies {}
set uses     {}
foreach supply [dict get $table supplies] {
  lassign $supply net use
  dict lappend supplies $net [lrange $supply 2 end]
  dict set uses $net $use
}

lappend lines "PINS [expr {[llength [dict get $table pins]] + [dict size $supplies]}] ;"
dict for {net shapes} $supplies {
  lappend lines "    - $net + NET $net + SPECIAL + DIRECTION INOUT + USE [dict get $uses $net]"
  lappend lines "      + PORT"
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    lappend lines "        + LAYER $layer ( $left $bottom ) ( $right $top )"
  }
  lappend lines "        + FIXED ( 0 0 ) N ;"
}
foreach pin [dict get $table pins] {
  lassign $pin name direction use edge layer x y left bottom width height orient status
  lappend lines "    - $name + NET $name + DIRECTION $direction + USE $use"
  lappend lines "      + PORT"
  lappend lines "        + LAYER $layer ( $left $bottom ) ( [expr {$left + $width}] [expr {$bottom + $height}] )"
  lappend lines "        + $status ( $x $y ) $orient ;"
}
lappend lines "END PINS"

# --------------------------------------------------------------------------
# Straps
# --------------------------------------------------------------------------

set straps {}
foreach strap [dict get $table straps] {
  dict lappend straps [lindex $strap 0] [lrange $strap 1 end]
}

lappend lines "SPECIALNETS [dict size $straps] ;"
dict for {net wires} $straps {
  if {![dict exists $uses $net]} {
    puts stderr "pin_table_def: strap net $net has no supply pin in $table_path"
    exit 1
  }
  lappend lines "    - $net ( PIN $net ) + USE [dict get $uses $net]"
  set lead "      + ROUTED"
  foreach wire $wires {
    lassign $wire layer width shape x1 y1 x2 y2
    if {$shape eq "RECT"} {
      error "$table_path: rectangles on $layer are not written"
    }
    if {[string match via:* $shape]} {
      lappend lines "$lead $layer $width ( $x1 $y1 ) [string range $shape 4 end]"
    } else {
      lappend lines "$lead $layer $width + SHAPE $shape ( $x1 $y1 ) ( $x2 $y2 )"
    }
    set lead "      NEW"
  }
  lappend lines "      ;"
}
lappend lines "END SPECIALNETS"
lappend lines "END DESIGN"

set channel [open $def_path.partial w]
puts $channel [join $lines \n]
close $channel
file rename -force $def_path.partial $def_path
puts "pin table DEF: [llength [dict get $table core_rows]] rows, [llength [dict get $table macros]] macros,\
      [llength [dict get $table pins]] signal pins, [dict size $supplies] supply pins and\
      [llength [dict get $table straps]] straps written to $def_path"
