# ==========================================================================
# pin_moved.tcl: DEF copy with one pin or M9 strap moved
# ==========================================================================

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh pin_moved.tcl INPUT OUTPUT PIN_OR_SUPPLY_NET TRACKS"
  exit 2
}
lassign $argv input output name tracks

set strap_layer M9

set source [open $input r]
set target [open $output.partial w]

set die     {}
set steps   {}
set section ""
set inside  0
set layer   ""
set moved   ""

while {[gets $source line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  set first [lindex $words 0]

  # Die and track steps from the header
  if {$section eq ""} {
    if {$first eq "DIEAREA"} {
      set die [lsearch -all -inline -regexp $words {^-?\d+$}]
    } elseif {$first eq "TRACKS"} {
      dict set steps [lindex $words 1],[lindex $words end-1] [lindex $words 6]
    } elseif {$first in {PINS SPECIALNETS}} {
      set section $first
    }
  } elseif {$first eq "END" && [lindex $words 1] eq $section} {
    set section ""
  }

  # A signal pin moves along its edge by whole tracks of its layer
  if {$section eq "PINS" && $moved eq ""} {
    if {$first eq "-"} {
      set inside [expr {[lindex $words 1] eq $name && ![regexp {\+ USE (POWER|GROUND)} $line]}]
    }
    if {$inside && [regexp {\+ LAYER (\S+)} $line match found]} {
      set layer $found
    }
    if {$inside && [regexp {^(.*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$} $line match head x y tail]} {
      lassign $die left bottom right top
      set gaps [lsort -integer -index 1 [list \
        [list W [expr {$x - $left}]] [list E [expr {$right - $x}]] \
        [list S [expr {$y - $bottom}]] [list N [expr {$top - $y}]]]]
      set edge [lindex $gaps 0 0]
      set axis [expr {$edge in {E W} ? "Y" : "X"}]
      if {![dict exists $steps $axis,$layer]} {
        error "no $axis tracks on $layer for $name"
      }
      set shift [expr {$tracks * [dict get $steps $axis,$layer]}]
      if {$axis eq "Y"} {
        set line "$head$x [expr {$y + $shift}]$tail"
      } else {
        set line "$head[expr {$x + $shift}] $y$tail"
      }
      set moved "pin $name moved by $tracks [expr {$tracks == 1 ? "track" : "tracks"}] of $layer ($shift units) along the $edge edge"
    }
  }

  # A supply net's first strap moves across itself by whole tracks
  if {$section eq "SPECIALNETS" && $moved eq ""} {
    if {$first eq "-"} {
      set inside [expr {[lindex $words 1] eq $name}]
    }
    set pattern "^(.*$strap_layer \\d+ \\+ SHAPE \\S+ \\( )(-?\\d+) (-?\\d+)( \\) \\( )(-?\\d+) (-?\\d+)( \\).*)$"
    if {$inside && [regexp $pattern $line match head x1 y1 middle x2 y2 tail]} {
      if {$x1 == $x2} {
        set shift [expr {$tracks * [dict get $steps X,$strap_layer]}]
        set line "$head[expr {$x1 + $shift}] $y1$middle[expr {$x2 + $shift}] $y2$tail"
      } else {
        set shift [expr {$tracks * [dict get $steps Y,$strap_layer]}]
        set line "$head$x1 [expr {$y1 + $shift}]$middle$x2 [expr {$y2 + $shift}]$tail"
      }
      set moved "$strap_layer strap of $name at ( $x1 $y1 ) moved by $tracks [expr {$tracks == 1 ? "track" : "tracks"}] ($shift units)"
    }
  }

  puts $target $line
  if {$moved ne ""} {
    fcopy $source $target
  }
}
close $source
close $target

if {$moved eq ""} {
  file delete $output.partial
  puts stderr "pin_moved: no pin or supply net $name with a placement or $strap_layer strap in $input"
  exit 1
}
file rename -force $output.partial $output
puts $moved
