# ==========================================================================
# pin_table.tcl: pins, outline and M9 straps of a DEF
# ==========================================================================

# The check and the DEF writer source this file for its procedures, so the
# command line is read only when the file is run itself.

set strap_layer   M9
set macro_masters fakeram_*

# --------------------------------------------------------------------------
# DEF reader
# --------------------------------------------------------------------------

set def_sections {
  PROPERTYDEFINITIONS VIAS STYLES NONDEFAULTRULES REGIONS COMPONENTMASKSHIFT COMPONENTS
  PINS PINPROPERTIES BLOCKAGES SLOTS FILLS SPECIALNETS NETS SCANCHAINS GROUPS
}

proc def_error {path message} {
  error "$path: $message"
}

proc integer {path value what} {
  if {![string is integer -strict $value]} {
    def_error $path "$what '$value' is not an integer"
  }
  return $value
}

# ( X Y ) at index, returned with the index after it
proc def_point {path tokens index what} {
  lassign [lrange $tokens $index [expr {$index + 3}]] open x y close
  if {$open ne "(" || $close ne ")"} {
    def_error $path "$what: point expected at '[lrange $tokens $index [expr {$index + 3}]]'"
  }
  return [list [integer $path $x $what] [integer $path $y $what] [expr {$index + 4}]]
}

# Offset of a pin shape under the pin's orientation
proc orient_offset {orient x y} {
  switch -- $orient {
    N  { return [list $x $y] }
    W  { return [list [expr {-$y}] $x] }
    S  { return [list [expr {-$x}] [expr {-$y}]] }
    E  { return [list $y [expr {-$x}]] }
    FN { return [list [expr {-$x}] $y] }
    FW { return [list [expr {-$y}] [expr {-$x}]] }
    FS { return [list $x [expr {-$y}]] }
    FE { return [list $y $x] }
  }
  error "orientation '$orient' not understood"
}

# Die box of a shape given relative to its placement
proc absolute_box {place orient left bottom right top} {
  lassign $place px py
  lassign [orient_offset $orient $left $bottom] x1 y1
  lassign [orient_offset $orient $right $top] x2 y2
  return [list [expr {$px + min($x1, $x2)}] [expr {$py + min($y1, $y2)}] \
               [expr {$px + max($x1, $x2)}] [expr {$py + max($y1, $y2)}]]
}

# One pin statement, ports with their shapes
proc def_pin {path tokens} {
  if {[lindex $tokens 0] ne "-" || [llength $tokens] < 2} {
    def_error $path "pin statement '[lrange $tokens 0 3]' not understood"
  }
  set pin [dict create name [lindex $tokens 1] net "" direction "" use "" special 0 ports {}]
  set port {}
  set count [llength $tokens]
  set index 2
  while {$index < $count && [lindex $tokens $index] ne ";"} {
    if {[lindex $tokens $index] ne "+"} {
      def_error $path "pin [dict get $pin name]: '[lindex $tokens $index]' not understood"
    }
    set keyword [lindex $tokens [incr index]]
    incr index
    switch -glob -- $keyword {
      NET {
        dict set pin net [lindex $tokens $index]
        incr index
      }
      SPECIAL {
        dict set pin special 1
      }
      DIRECTION - USE {
        dict set pin [string tolower $keyword] [lindex $tokens $index]
        incr index
      }
      PORT {
        if {[llength $port]} {
          dict lappend pin ports $port
        }
        set port [dict create shapes {} status "" place {} orient ""]
      }
      LAYER {
        if {![llength $port]} {
          set port [dict create shapes {} status "" place {} orient ""]
        }
        set layer [lindex $tokens $index]
        incr index
        while {[lindex $tokens $index] in {MASK SPACING DESIGNRULEWIDTH}} {
          incr index 2
        }
        lassign [def_point $path $tokens $index "pin [dict get $pin name]"] left bottom index
        lassign [def_point $path $tokens $index "pin [dict get $pin name]"] right top index
        dict lappend port shapes [list $layer $left $bottom $right $top]
      }
      PLACED - FIXED - COVER {
        if {![llength $port]} {
          set port [dict create shapes {} status "" place {} orient ""]
        }
        lassign [def_point $path $tokens $index "pin [dict get $pin name]"] x y index
        dict set port status $keyword
        dict set port place  [list $x $y]
        dict set port orient [lindex $tokens $index]
        incr index
      }
      SUPPLYSENSITIVITY - GROUNDSENSITIVITY - NETEXPR - ANTENNA* {
        while {$index < $count && [lindex $tokens $index] ni {+ ;}} {
          incr index
        }
      }
      default {
        def_error $path "pin [dict get $pin name]: '+ $keyword' not understood"
      }
    }
  }
  if {[llength $port]} {
    dict lappend pin ports $port
  }
  return $pin
}

# Segments of one wiring group, and the index after it
proc def_wiring {path net tokens index} {
  set segments {}
  set count [llength $tokens]
  while {1} {
    set layer [lindex $tokens $index]
    set width [integer $path [lindex $tokens [expr {$index + 1}]] "special net $net width"]
    incr index 2
    set shape  ""
    set points {}
    set vias   {}
    set last   {}
    while {$index < $count} {
      set token [lindex $tokens $index]
      if {$token eq "+" && [lindex $tokens [expr {$index + 1}]] in {SHAPE STYLE MASK}} {
        if {[lindex $tokens [expr {$index + 1}]] eq "SHAPE"} {
          set shape [lindex $tokens [expr {$index + 2}]]
        }
        incr index 3
      } elseif {$token eq "MASK"} {
        incr index 2
      } elseif {$token eq "("} {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]] x y close
        if {$close ne ")"} {
          def_error $path "special net $net: point '[lrange $tokens $index [expr {$index + 4}]]' not understood"
        }
        if {$x eq "*"} {
          set x [lindex $last 0]
        }
        if {$y eq "*"} {
          set y [lindex $last 1]
        }
        set last [list [integer $path $x "special net $net"] [integer $path $y "special net $net"]]
        lappend points $last
        incr index 4
      } elseif {$token in {NEW + ;}} {
        break
      } else {
        # A via at the last point, with its orientation or array
        lappend vias [list $token {*}$last]
        incr index
        if {[lindex $tokens $index] in {N S E W FN FS FE FW}} {
          incr index
        }
        if {[lindex $tokens $index] eq "DO"} {
          incr index 6
        }
      }
    }
    lappend segments [list $layer $width $shape $points $vias]
    if {[lindex $tokens $index] ne "NEW"} {
      return [list $segments $index]
    }
    incr index
  }
}

# Strap layer shapes of one special net
proc def_special_net {path tokens} {
  global strap_layer
  set net    [lindex $tokens 1]
  set straps {}
  set count  [llength $tokens]
  set index  2
  set depth  0
  while {$index < $count && ([lindex $tokens $index] ne "+" || $depth > 0)} {
    switch -- [lindex $tokens $index] {
      ( { incr depth }
      ) { incr depth -1 }
    }
    incr index
  }
  while {$index < $count} {
    if {[lindex $tokens $index] ne "+"} {
      def_error $path "special net $net: '[lindex $tokens $index]' not understood"
    }
    set keyword [lindex $tokens [incr index]]
    incr index
    switch -- $keyword {
      ROUTED - FIXED - COVER - SHIELD {
        if {$keyword eq "SHIELD"} {
          incr index
        }
        lassign [def_wiring $path $net $tokens $index] segments index
        foreach segment $segments {
          lassign $segment layer width shape points vias
          if {$layer ne $strap_layer} {
            continue
          }
          if {$shape eq ""} {
            set shape -
          }
          for {set point 1} {$point < [llength $points]} {incr point} {
            lappend straps [list $net $layer $width $shape \
              {*}[lindex $points [expr {$point - 1}]] {*}[lindex $points $point]]
          }
          foreach via $vias {
            lassign $via name x y
            lappend straps [list $net $layer $width via:$name $x $y $x $y]
          }
        }
      }
      RECT {
        set layer [lindex $tokens $index]
        incr index
        if {[lindex $tokens $index] eq "+"} {
          incr index 3
        }
        lassign [def_point $path $tokens $index "special net $net"] x1 y1 index
        lassign [def_point $path $tokens $index "special net $net"] x2 y2 index
        if {$layer eq $strap_layer} {
          lappend straps [list $net $layer - RECT $x1 $y1 $x2 $y2]
        }
      }
      POLYGON {
        if {[lindex $tokens $index] eq $strap_layer} {
          def_error $path "special net $net: a polygon on $strap_layer is not understood"
        }
        while {$index < $count && [lindex $tokens $index] ni {+ ;}} {
          incr index
        }
      }
      default {
        while {$index < $count && [lindex $tokens $index] ni {+ ;}} {
          incr index
        }
      }
    }
    if {[lindex $tokens $index] eq ";"} {
      break
    }
  }
  return $straps
}

# Reading stops after the pins and special nets, so that the signal nets
# of a routed DEF are never read.
proc read_def {path} {
  global def_sections macro_masters
  if {![file isfile $path] || ![file readable $path]} {
    error "no readable DEF $path"
  }
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }

  set design    ""
  set units     ""
  set die       {}
  set core_rows {}
  set macros    {}
  set pins      {}
  set straps    {}
  set section   ""
  set read      {}
  set tokens    {}
  set ended     0
  while {[gets $channel line] >= 0} {
    set first [lindex [regexp -inline {\S+} $line] 0]
    if {[string index $first 0] eq "#"} {
      continue
    }

    # Macros only, each on one line, from the components
    if {$section eq "COMPONENTS" && [string match "* $macro_masters *" $line]} {
      set words [regexp -all -inline {\S+} $line]
      if {[string match $macro_masters [lindex $words 2]]} {
        if {[lindex $words 0] ne "-" || [lindex $words end] ne ";" ||
            [lindex $words 3] ne "+" || [lindex $words 4] ni {FIXED PLACED} || [lindex $words 5] ne "("} {
          def_error $path "component line '$line' not understood"
        }
        lassign $words dash name master plus status open x y close orient
        lappend macros [list $name $master [integer $path $x "macro $name"] [integer $path $y "macro $name"] \
                             $orient $status]
      }
      continue
    }

    # Sections other than pins and special nets are skipped whole
    if {$section ni {"" PINS SPECIALNETS}} {
      if {$first eq "END" && [regexp {^\s*END\s+(\S+)} $line match name] && $name eq $section} {
        set section ""
      }
      continue
    }
    if {$section eq "" && $first in $def_sections} {
      set section $first
      set tokens {}
      continue
    }
    if {$section ne "" && $first eq "END" && [regexp {^\s*END\s+(\S+)} $line match name] && $name eq $section} {
      if {[llength $tokens]} {
        def_error $path "$section ends inside a statement"
      }
      lappend read $section
      set section ""
      if {"PINS" in $read && "SPECIALNETS" in $read} {
        set ended 1
        break
      }
      continue
    }
    if {$section eq "" && $first eq "END"} {
      set ended 1
      break
    }

    # Statements end at a lone semicolon
    foreach token [regexp -all -inline {\S+} $line] {
      if {$token ne ";"} {
        lappend tokens $token
        continue
      }
      lappend tokens $token
      switch -- $section {
        PINS        { lappend pins [def_pin $path $tokens] }
        SPECIALNETS { lappend straps {*}[def_special_net $path $tokens] }
        default {
          switch -- [lindex $tokens 0] {
            DESIGN  { set design [lindex $tokens 1] }
            ROW {
              lassign $tokens keyword name site x y orient
              set repeat {1 1 0 0}
              if {[lindex $tokens 6] eq "DO"} {
                set repeat [list [lindex $tokens 7] [lindex $tokens 9] 0 0]
                if {[lindex $tokens 10] eq "STEP"} {
                  lset repeat 2 [lindex $tokens 11]
                  lset repeat 3 [lindex $tokens 12]
                }
              }
              set row [list $name $site $x $y $orient {*}$repeat]
              foreach column {2 3 5 6 7 8} {
                integer $path [lindex $row $column] "row $name"
              }
              lappend core_rows $row
            }
            UNITS   { set units [integer $path [lindex $tokens 3] "units"] }
            DIEAREA {
              set die {}
              foreach value [lrange $tokens 1 end-1] {
                if {$value ni {( )}} {
                  lappend die [integer $path $value "die area"]
                }
              }
            }
          }
        }
      }
      set tokens {}
    }
  }
  close $channel

  if {!$ended} {
    def_error $path "the file ends before END DESIGN"
  }
  if {$design eq "" || $units eq "" || ![llength $die]} {
    def_error $path "no DESIGN, UNITS or DIEAREA"
  }
  foreach name {PINS SPECIALNETS} {
    if {$name ni $read} {
      def_error $path "no $name section"
    }
  }
  return [dict create design $design units $units die $die core_rows $core_rows macros $macros \
                      pins $pins straps $straps]
}

# --------------------------------------------------------------------------
# Table rows
# --------------------------------------------------------------------------

# A pin belongs to the die edge that its shape lies nearest. Ties go to
# the first of west, east, south and north.
proc pin_edge {die box} {
  lassign $die die_left die_bottom die_right die_top
  lassign $box left bottom right top
  set gaps [list \
    [list W [expr {$left - $die_left}]] \
    [list E [expr {$die_right - $right}]] \
    [list S [expr {$bottom - $die_bottom}]] \
    [list N [expr {$die_top - $top}]]]
  return [lindex [lsort -integer -index 1 $gaps] 0 0]
}

# Twice the centre of a box along an edge, so that it stays an integer
proc along_edge {edge box} {
  lassign $box left bottom right top
  return [expr {$edge in {N S} ? $left + $right : $bottom + $top}]
}

# Table rows of a read DEF, in a fixed order
#   pin    NAME DIRECTION USE EDGE LAYER X Y LEFT BOTTOM WIDTH HEIGHT ORIENT STATUS
#   supply NET USE LAYER LEFT BOTTOM RIGHT TOP
#   strap  NET LAYER WIDTH SHAPE X1 Y1 X2 Y2
#   row    NAME SITE X Y ORIENT SITES_X SITES_Y STEP_X STEP_Y
#   macro  NAME MASTER X Y ORIENT STATUS
proc table_rows {def} {
  set die [dict get $def die]
  if {[llength $die] != 4} {
    error "the die is not a rectangle of two points: $die"
  }
  set pins     {}
  set supplies {}
  set problems {}
  foreach pin [dict get $def pins] {
    set name [dict get $pin name]
    set use  [expr {[dict get $pin use] eq "" ? "SIGNAL" : [dict get $pin use]}]
    set ports [dict get $pin ports]

    if {$use in {POWER GROUND}} {
      foreach port $ports {
        foreach shape [dict get $port shapes] {
          lassign $shape layer left bottom right top
          if {[dict get $port status] eq ""} {
            lappend problems [list $name "a supply pin shape without placement"]
            continue
          }
          set box [absolute_box [dict get $port place] [dict get $port orient] $left $bottom $right $top]
          lappend supplies [list [dict get $pin net] $use $layer {*}$box]
        }
      }
      continue
    }

    set shapes [concat {*}[lmap port $ports {dict get $port shapes}]]
    if {[llength $ports] != 1 || [llength $shapes] != 1} {
      lappend problems [list $name "[llength $ports] ports and [llength $shapes] shapes, one of each expected"]
      continue
    }
    set port [lindex $ports 0]
    if {[dict get $port status] eq ""} {
      lappend problems [list $name "no placement"]
      continue
    }
    lassign [lindex $shapes 0] layer left bottom right top
    lassign [dict get $port place] x y
    set orient [dict get $port orient]
    set box    [absolute_box [list $x $y] $orient $left $bottom $right $top]
    set edge   [pin_edge $die $box]
    lappend pins [list $name [dict get $pin direction] $use $edge $layer $x $y \
                       $left $bottom [expr {$right - $left}] [expr {$top - $bottom}] \
                       $orient [dict get $port status] [along_edge $edge $box]]
  }

  # Edges in turn, each in its order along the edge
  set ordered {}
  foreach edge {N E S W} {
    set row [lsearch -all -inline -exact -index 3 $pins $edge]
    set row [lsort -dictionary -index 0 $row]
    foreach pin [lsort -integer -index end $row] {
      lappend ordered [lrange $pin 0 end-1]
    }
  }
  set supplies  [lsort -dictionary -unique $supplies]
  set straps    [lsort -dictionary [dict get $def straps]]
  set core_rows [lsort -integer -index 3 [lsort -integer -index 2 [dict get $def core_rows]]]
  set macros    [lsort -dictionary -index 0 [dict get $def macros]]
  return [dict create pins $ordered supplies $supplies straps $straps core_rows $core_rows macros $macros \
                      problems $problems]
}

# Box of the rows' site origins, west, south, east and north. Equal rows
# of one site give an equal core, and no LEF is needed.
proc row_extent {rows} {
  set box {}
  foreach row $rows {
    lassign $row name site x y orient sites_x sites_y step_x step_y
    set east  [expr {$x + ($sites_x - 1) * $step_x}]
    set north [expr {$y + ($sites_y - 1) * $step_y}]
    if {![llength $box]} {
      set box [list $x $y $east $north]
      continue
    }
    lassign $box west south far_east far_north
    set box [list [expr {min($west, $x)}] [expr {min($south, $y)}] \
                  [expr {max($far_east, $east)}] [expr {max($far_north, $north)}]]
  }
  return $box
}

# --------------------------------------------------------------------------
# Table file
# --------------------------------------------------------------------------

# Lines in columns as wide as their widest entry
proc aligned {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set lines {}
  foreach row $rows {
    set cells {}
    set column 0
    foreach cell $row {
      lappend cells [format %-*s [lindex $widths $column] $cell]
      incr column
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  return $lines
}

proc write_table {def rows path source} {
  set lines {}
  set words [split "Generated by scripts/pin_table.tcl from $source. Do not edit by hand."]
  set line  "#"
  foreach word $words {
    if {[string length "$line $word"] > 76} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  lappend lines "#"
  lappend lines "# Coordinates are integer DEF database units. Signal pins are listed by"
  lappend lines "# edge (N, E, S, W), west to east on the north and south edges and south"
  lappend lines "# to north on the east and west edges, which is the pin order. A pin's"
  lappend lines "# shape is given by the offset of its lower-left corner from the placement"
  lappend lines "# point and by its size, before the orientation is applied. The rows and"
  lappend lines "# macros give a DEF written from this table its core and its cells. The"
  lappend lines "# check compares the extent of the rows and the macros' names and masters."
  lappend lines ""
  lappend lines {*}[aligned [list \
    [list design [dict get $def design]] \
    [list units  [dict get $def units]] \
    [list die    {*}[dict get $def die]]]]
  lappend lines ""

  set pin_rows [list [list "# kind" name direction use edge layer x y left bottom width height orient status]]
  foreach pin [dict get $rows pins] {
    lappend pin_rows [list pin {*}$pin]
  }
  lappend lines {*}[aligned $pin_rows] ""

  set supply_rows [list [list "# kind" net use layer left bottom right top]]
  foreach supply [dict get $rows supplies] {
    lappend supply_rows [list supply {*}$supply]
  }
  lappend lines {*}[aligned $supply_rows] ""

  set strap_rows [list [list "# kind" net layer width shape x1 y1 x2 y2]]
  foreach strap [dict get $rows straps] {
    lappend strap_rows [list strap {*}$strap]
  }
  lappend lines {*}[aligned $strap_rows] ""

  set site_rows [list [list "# kind" name site x y orient sites_x sites_y step_x step_y]]
  foreach row [dict get $rows core_rows] {
    lappend site_rows [list row {*}$row]
  }
  lappend lines {*}[aligned $site_rows] ""

  set macro_rows [list [list "# kind" name master x y orient status]]
  foreach macro [dict get $rows macros] {
    lappend macro_rows [list macro {*}$macro]
  }
  lappend lines {*}[aligned $macro_rows] ""

  set counts {}
  foreach kind {pins supplies straps core_rows macros} {
    lappend counts [llength [dict get $rows $kind]]
  }
  lappend lines [join [list end {*}$counts] "  "]

  set channel [open $path.partial w]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $path.partial $path
}

# Table file, every line a whole row
proc read_table {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "no readable table $path"
  }
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel

  set fields {design 1 units 1 die 4 pin 13 supply 7 strap 8 row 9 macro 6 end 5}
  set integers {
    units {0} die {0 1 2 3} pin {5 6 7 8 9 10} supply {3 4 5 6} strap {4 5 6 7}
    row {2 3 5 6 7 8} macro {2 3} end {0 1 2 3 4}
  }
  set groups {pin pins supply supplies strap straps row core_rows macro macros}
  set table [dict create design "" units "" die {} pins {} supplies {} straps {} core_rows {} macros {} end {}]
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength [dict get $table end]]} {
      error "$path line $number: a row after the end row"
    }
    set cells [regexp -all -inline {\S+} $line]
    set kind  [lindex $cells 0]
    set cells [lrange $cells 1 end]
    if {![dict exists $fields $kind] || [llength $cells] != [dict get $fields $kind]} {
      error "$path line $number not understood: $line"
    }
    if {[dict exists $integers $kind]} {
      foreach column [dict get $integers $kind] {
        if {![string is integer -strict [lindex $cells $column]]} {
          error "$path line $number: '[lindex $cells $column]' is not an integer"
        }
      }
    }
    switch -- $kind {
      design - units - die - end {
        if {[llength [dict get $table $kind]]} {
          error "$path line $number: a second $kind row"
        }
        if {$kind in {design units}} {
          dict set table $kind [lindex $cells 0]
        } else {
          dict set table $kind $cells
        }
      }
      default { dict lappend table [dict get $groups $kind] $cells }
    }
  }

  foreach kind {design units die end} {
    if {![llength [dict get $table $kind]]} {
      error "$path has no $kind row"
    }
  }
  foreach kind {pins supplies straps core_rows macros} count [dict get $table end] {
    if {$count != [llength [dict get $table $kind]]} {
      error "$path: the end row counts $count [string map {_ " "} $kind], the table holds [llength [dict get $table $kind]]"
    }
    if {!$count} {
      error "$path holds no [string map {_ " "} $kind]"
    }
  }
  return $table
}

# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
  if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: tclsh pin_table.tcl DEF TABLE \[SOURCE\]"
    exit 2
  }
  lassign $argv def_path table_path source
  if {$source eq ""} {
    set source $def_path
  }
  if {[catch {
    set def  [read_def $def_path]
    set rows [table_rows $def]
  } message]} {
    puts stderr "pin_table: $message"
    exit 1
  }
  foreach problem [dict get $rows problems] {
    puts stderr "pin_table: pin [lindex $problem 0]: [lindex $problem 1]"
  }
  if {[llength [dict get $rows problems]]} {
    exit 1
  }
  foreach kind {pins supplies straps core_rows macros} {
    if {![llength [dict get $rows $kind]]} {
      puts stderr "pin_table: no [string map {_ " "} $kind] in $def_path"
      exit 1
    }
  }
  write_table $def $rows $table_path $source
  puts "pin table: [llength [dict get $rows pins]] signal pins, [llength [dict get $rows supplies]] supply pin shapes,\
        [llength [dict get $rows straps]] $strap_layer straps, [llength [dict get $rows core_rows]] rows and\
        [llength [dict get $rows macros]] macros written to $table_path"
}
