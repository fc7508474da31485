# ==========================================================================
# check_pins.tcl: pins, outline and M9 straps against the pin table
# ==========================================================================

source [file join [file dirname [info script]] pin_table.tcl]

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh check_pins.tcl TABLE DEF"
  exit 2
}
lassign $argv table_path def_path

set failures [dict create outline 0 pins 0 order 0 supplies 0 straps 0 macros 0]

proc fail {kind text} {
  global failures
  dict incr failures $kind
  puts "FAIL $text"
}

proc value_or {values key default} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

proc stop {text} {
  puts "FAIL $text"
  puts "check-pins: FAIL, $text"
  exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

if {[catch {read_table $table_path} table]} {
  stop "table unreadable, $table"
}
if {[catch {
  set def  [read_def $def_path]
  set rows [table_rows $def]
} message]} {
  stop "DEF unreadable, $message"
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

foreach {key label} {design "design name" units "DEF units" die "die area"} {
  if {[dict get $table $key] ne [dict get $def $key]} {
    fail outline "outline: $label [dict get $table $key] in the table, [dict get $def $key] in the DEF"
  }
}

# The core, as the extent of the rows' site origins
set want [row_extent [dict get $table core_rows]]
set have [row_extent [dict get $rows core_rows]]
if {$want ne $have} {
  fail outline "outline: row extent $want in the table, [expr {[llength $have] ? $have : "none"}] in the DEF"
}

# --------------------------------------------------------------------------
# Signal pins
# --------------------------------------------------------------------------

set columns {name direction use edge layer x y left bottom width height orient status}

set expected {}
foreach pin [dict get $table pins] {
  set name [lindex $pin 0]
  if {[dict exists $expected $name]} {
    stop "table lists pin $name twice"
  }
  dict set expected $name $pin
}

set found {}
foreach pin [dict get $rows pins] {
  set name [lindex $pin 0]
  if {[dict exists $found $name]} {
    fail pins "pin $name: twice in the DEF"
  }
  dict set found $name $pin
}
foreach problem [dict get $rows problems] {
  lassign $problem name reason
  dict set found $name {}
  fail pins "pin $name: $reason in the DEF"
}

dict for {name pin} $expected {
  if {![dict exists $found $name]} {
    fail pins "pin $name: missing from the DEF"
    continue
  }
  set actual [dict get $found $name]
  if {![llength $actual]} {
    continue
  }
  foreach column [lrange $columns 1 end] want [lrange $pin 1 end] have [lrange $actual 1 end] {
    if {$want ne $have} {
      fail pins "pin $name: $column $want in the table, $have in the DEF"
    }
  }
}
dict for {name pin} $found {
  if {![dict exists $expected $name]} {
    fail pins "pin $name: in the DEF, not in the table"
  }
}

# --------------------------------------------------------------------------
# Pin order
# --------------------------------------------------------------------------

# The order is compared over the pins that stand on the same edge in both,
# so that a pin on another edge is reported once, above, and not again
# here. Every pin whose place in its edge's sequence differs is named.
set edges {}
foreach edge {N E S W} {
  set table_order {}
  foreach pin [dict get $table pins] {
    set name [lindex $pin 0]
    if {[lindex $pin 3] eq $edge && [llength [value_or $found $name {}]] &&
        [lindex [dict get $found $name] 3] eq $edge} {
      lappend table_order $name
    }
  }
  set def_order {}
  foreach pin [dict get $rows pins] {
    set name [lindex $pin 0]
    if {[lindex $pin 3] eq $edge && [dict exists $expected $name] &&
        [lindex [dict get $expected $name] 3] eq $edge} {
      lappend def_order $name
    }
  }
  if {[llength $table_order]} {
    lappend edges $edge
  }
  set place 0
  foreach name $table_order {
    incr place
    set other [expr {[lsearch -exact $def_order $name] + 1}]
    if {$other != $place} {
      fail order "pin order $edge: $name is number $place in the table, number $other in the DEF"
    }
  }
}

# --------------------------------------------------------------------------
# Supply pins and straps
# --------------------------------------------------------------------------

# Rows of both sides as counts of equal rows
proc row_counts {rows} {
  set counts {}
  foreach row $rows {
    dict incr counts [join $row " "]
  }
  return $counts
}

foreach {kind label} {supplies "supply pin shape" straps "strap"} {
  set want [row_counts [dict get $table $kind]]
  set have [row_counts [dict get $rows $kind]]
  foreach row [lsort -dictionary [dict keys [dict merge $want $have]]] {
    set wanted [value_or $want $row 0]
    set held   [value_or $have $row 0]
    if {$wanted > $held} {
      fail $kind "$label $row: missing from the DEF"
    } elseif {$held > $wanted} {
      fail $kind "$label $row: in the DEF, not in the table"
    }
  }
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Only the names and masters, since the places may change
set want [row_counts [lmap macro [dict get $table macros] {lrange $macro 0 1}]]
set have [row_counts [lmap macro [dict get $rows macros] {lrange $macro 0 1}]]
foreach macro [lsort -dictionary [dict keys [dict merge $want $have]]] {
  if {[value_or $want $macro 0] > [value_or $have $macro 0]} {
    fail macros "macro $macro: missing from the DEF"
  } elseif {[value_or $have $macro 0] > [value_or $want $macro 0]} {
    fail macros "macro $macro: in the DEF, not in the table"
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set pin_count    [llength [dict get $table pins]]
set supply_count [llength [dict get $table supplies]]
set strap_count  [llength [dict get $table straps]]
set total        [tcl::mathop::+ {*}[dict values $failures]]

if {$total == 0} {
  puts "check-pins: PASS, outline, $pin_count signal pins in order on [llength $edges] edges,\
        $supply_count supply pin shapes, $strap_count $strap_layer straps and\
        [llength [dict get $table macros]] macros equal to the table"
  exit 0
}
set parts {}
foreach {kind label} {outline outline pins pins order "pin order" supplies "supply pins" straps straps macros macros} {
  lappend parts "$label [dict get $failures $kind]"
}
puts "check-pins: FAIL, $total [expr {$total == 1 ? "difference" : "differences"}] against the table ([join $parts {, }])"
exit 1
