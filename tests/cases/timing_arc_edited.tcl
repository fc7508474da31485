# ==========================================================================
# timing_arc_edited.tcl: timing model copy with one slower output arc
# ==========================================================================

lassign $argv input output port delay

set file [open $input]
set text [read $file]
close $file

# End of the group whose opening brace is the first at or after start
proc group_end {text start} {
  set depth 0
  set index [string first "\{" $text $start]
  while {$index >= 0} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
    incr index
    set next [regexp -inline -indices -start $index {[{}]} $text]
    set index [expr {[llength $next] ? [lindex $next 0 0] : -1}]
  }
  error "unbalanced group at $start"
}

# The delay is given in ps, the model may count in ns
if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text match unit]} {
  error "no time unit of 1ps or 1ns in $input"
}
set added [expr {$unit eq "ns" ? $delay / 1000.0 : double($delay)}]

set pin_start [string first "pin(\"$port\")" $text]
if {$pin_start < 0} {
  error "no pin $port in $input"
}
set pin_end [group_end $text $pin_start]

# The late clock-to-output arc. The early times stand in the timing group
# with an sdf_cond, so that group is left as it is.
set arc ""
set start $pin_start
while {[set start [string first "timing()" $text $start]] >= 0 && $start < $pin_end} {
  set end   [group_end $text $start]
  set group [string range $text $start $end]
  if {[regexp {related_pin\s*:\s*"clk"} $group] && [regexp {timing_type\s*:\s*rising_edge} $group] &&
      ![regexp {sdf_cond} $group]} {
    set arc [list $start $end]
    break
  }
  set start $end
}
if {$arc eq ""} {
  error "no late arc from clk to $port in $input"
}

# Every delay value of the arc, rise and fall, grows by the same amount
set group [string range $text {*}$arc]
set edited ""
set tables 0
set last 0
foreach {table} [regexp -all -inline -indices {cell_(?:rise|fall)\([^)]*\)\s*\{[^\}]*\}} $group] {
  lassign $table first final
  set piece [string range $group $first $final]
  regexp -indices {values\(} $piece opening
  set head [string range $piece 0 [lindex $opening 1]]
  set body [string range $piece [expr {[lindex $opening 1] + 1}] end]
  set body [regsub -all {(-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)} $body {[format %.6g [expr {\1 + $added}]]}]
  append edited [string range $group $last [expr {$first - 1}]] $head [subst -novariables -nobackslashes $body]
  set last [expr {$final + 1}]
  incr tables
}
if {$tables != 2} {
  error "the arc from clk to $port holds $tables delay tables, not 2"
}
append edited [string range $group $last end]
set text [string replace $text {*}$arc $edited]
puts "late arc from clk to $port slower by $delay ps in $tables tables"

set file [open $output w]
puts -nonewline $file $text
close $file
