# ==========================================================================
# views_figures.tcl: layout figures of the integration notes
# ==========================================================================

set layout_dir $::env(LAYOUT_DIR)
set view_dir   $::env(VIEW_DIR)
set output     [expr {[info exists ::env(FIGURES_OUTPUT)] ? $::env(FIGURES_OUTPUT) : "$view_dir/layout_figures.txt"}]
set withdrawn  fakeram_256x128

foreach input [list $layout_dir/13_eco.odb $layout_dir/scan_chains.txt $layout_dir/reports/13_eco.txt \
                 $view_dir/wfu.lef $view_dir/wfu_func.sdc $view_dir/wfu_shift.sdc $view_dir/macro_list.txt] {
  if {![file isfile $input] || [file size $input] == 0} {
    error "missing input $input"
  }
}

read_db $layout_dir/13_eco.odb

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set lines {}
proc figure {name text} {
  lappend ::lines [format "%-22s %s" $name $text]
}

proc heading {text} {
  if {[llength $::lines]} {
    lappend ::lines ""
  }
  lappend ::lines $text
}

proc microns {value} {
  return [expr {double($value) / $::micron}]
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Thousands separated, as the notes write counts
proc count {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,} text
  return $text
}

# --------------------------------------------------------------------------
# Outline, cells and macros
# --------------------------------------------------------------------------

heading "outline (final layout)"
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
figure "die" [format "%.3f x %.3f um, %s um2, origin at %.3f %.3f" $die_width $die_height \
  [count [expr {round($die_width * $die_height)}]] [microns [$die xMin]] [microns [$die yMin]]]
figure "core" [format "%.3f x %.3f um, %s um2" $core_width $core_height [count [expr {round($core_width * $core_height)}]]]
figure "core inside the die" [format "west %.3f, south %.3f, east %.3f, north %.3f um" \
  [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
  [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]

# Cells as the flow's stage report counts them: neither fillers nor macros
set cells      0
set cell_area  0.0
set macro_area 0.0
set macros     {}
set plain      0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  } elseif {[string match DFF* [$master getName]]} {
    incr plain
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# The stage report must hold the same count, or it belongs to another layout
set report [read_text $layout_dir/reports/13_eco.txt]
if {![regexp -line {^cells\s+(\d+)$} $report match reported_cells]} {
  error "$layout_dir/reports/13_eco.txt: no cell count"
}
if {$reported_cells != $cells} {
  error "$layout_dir/reports/13_eco.txt gives $reported_cells cells, the database $cells"
}
figure "cells" "[count $cells] after the ECO stage, as its stage report gives"
figure "utilization" [format "%.2f%% of the core, cells, taps and macros" $utilization]
figure "flops" "[count $scan_flops] scan flops, $plain plain flops"

if {[llength $macros] == 0} {
  error "no macro in $layout_dir/13_eco.odb"
}
set shapes  {}
set lowest  {}
foreach inst $macros {
  set master [$inst getMaster]
  dict incr shapes [format "%s of %.3f x %.3f um" [$master getName] [microns [$master getWidth]] [microns [$master getHeight]]]
  lappend lowest [microns [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
}
dict for {shape number} $shapes {
  figure "macros" "$number $shape"
}
figure "macro row" [format "lower macro edges %.3f to %.3f um above the core's south edge" \
  [tcl::mathfunc::min {*}$lowest] [tcl::mathfunc::max {*}$lowest]]

# --------------------------------------------------------------------------
# Abstract: pins and obstructions
# --------------------------------------------------------------------------

# The abstract is read as written: one macro, its pins with their port
# rectangles, then its obstructions. A line outside these stops the read.
set lef_pins {}
set lef_obstructions {}
set lef_size {}
set pin ""
set layer ""
set in_obstruction 0
foreach line [split [read_text $view_dir/wfu.lef] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$} $line match width height]} {
    set lef_size [list $width $height]
  } elseif {[regexp {^PIN\s+(\S+)$} $line match pin]} {
    dict set lef_pins $pin {use "" rects {}}
  } elseif {[regexp {^END\s+(\S+)$} $line match name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^USE\s+(\w+)\s*;$} $line match use]} {
    dict set lef_pins $pin use $use
  } elseif {[regexp {^OBS$} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $line match layer]} {
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line match x0 y0 x1 y1]} {
    if {$pin ne ""} {
      dict with lef_pins $pin {
        lappend rects [list $layer $x0 $y0 $x1 $y1]
      }
    } elseif {$in_obstruction} {
      lappend lef_obstructions [list $layer $x0 $y0 $x1 $y1]
    } else {
      error "$view_dir/wfu.lef: rectangle outside a pin or obstruction: $line"
    }
  } elseif {![regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END|MACRO|FOREIGN|CLASS|DIRECTION|PORT|SYMMETRY|ORIGIN|PROPERTY)\M} $line]} {
    error "$view_dir/wfu.lef: line not understood: $line"
  }
}
if {[llength $lef_size] != 2 || [dict size $lef_pins] == 0} {
  error "$view_dir/wfu.lef: no size or no pins"
}
lassign $lef_size lef_width lef_height
if {abs($lef_width - $die_width) > 0.001 || abs($lef_height - $die_height) > 0.001} {
  error "$view_dir/wfu.lef: size $lef_width x $lef_height, the final layout $die_width x $die_height"
}

# A pin belongs to the edge nearest the centre of its shape
proc lef_edge {rect} {
  lassign $rect layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set gaps [list [list west $x] [list east [expr {$::lef_width - $x}]] \
                 [list south $y] [list north [expr {$::lef_height - $y}]]]
  return [lindex [lsort -real -index 1 $gaps] 0 0]
}

heading "supply pins (abstract)"
foreach net {VSS VDD} {
  if {![dict exists $lef_pins $net]} {
    error "$view_dir/wfu.lef: no supply pin $net"
  }
  set rects [lsort -real -index 1 [dict get $lef_pins $net rects]]
  set layers [lsort -unique [lmap rect $rects {lindex $rect 0}]]
  set widths [lsort -unique -real [lmap rect $rects {format %.3f [expr {[lindex $rect 3] - [lindex $rect 1]}]}]]
  set spans  [lsort -unique [lmap rect $rects {format "%.3f to %.3f" [lindex $rect 2] [lindex $rect 4]}]]
  set wests  [lmap rect $rects {lindex $rect 1}]
  set pitches {}
  for {set index 1} {$index < [llength $wests]} {incr index} {
    lappend pitches [format %.3f [expr {[lindex $wests $index] - [lindex $wests $index-1]}]]
  }
  figure $net [format "%d straps on %s, width %s um, pitch %s um, west edges x = %.3f to %.3f um, y = %s um" \
    [llength $rects] [join $layers /] [join $widths /] [join [lsort -unique -real $pitches] /] \
    [lindex $wests 0] [lindex $wests end] [join $spans /]]
  dict set supply_wests $net $wests
  dict set supply_width $net [lindex $widths 0]
}
set all_wests [lsort -real [concat [dict get $supply_wests VDD] [dict get $supply_wests VSS]]]
set gaps {}
for {set index 1} {$index < [llength $all_wests]} {incr index} {
  lappend gaps [format %.3f [expr {[lindex $all_wests $index] - [lindex $all_wests $index-1] - [dict get $supply_width VDD]}]]
}
figure "free between straps" "[join [lsort -unique -real $gaps] /] um"

heading "signal pins (abstract)"
set edges {}
foreach {pin entry} $lef_pins {
  if {[dict get $entry use] in {POWER GROUND}} {
    continue
  }
  set rects [dict get $entry rects]
  if {[llength $rects] != 1} {
    error "$view_dir/wfu.lef: pin $pin has [llength $rects] rectangles, one expected"
  }
  set rect [lindex $rects 0]
  dict lappend edges [lef_edge $rect] [list $pin {*}$rect]
}
foreach edge {north east south west} {
  if {![dict exists $edges $edge]} {
    error "$view_dir/wfu.lef: no pin on the $edge edge"
  }
  set pins [dict get $edges $edge]
  set corner [expr {$edge in {north south} ? 2 : 3}]
  set low  [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin $corner}]]
  set high [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin $corner}]]
  set shapes {}
  foreach pin $pins {
    lassign $pin name layer x0 y0 x1 y1
    dict set shapes $layer [format "%.3f x %.3f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]] 1
  }
  set shape_text [join [lmap layer [lsort [dict keys $shapes]] {
    format "%s on %s" [join [dict keys [dict get $shapes $layer]] /] $layer}] ", "]
  figure $edge [format "%d pins, lower left corners at %s = %.3f to %.3f um, %s" [llength $pins] \
    [expr {$edge in {north south} ? "x" : "y"}] $low $high $shape_text]
}

# Pins named in the notes, at their lower left corner
foreach name {clk ring_clk rst_n ring_rst_n scan_en test_mode} {
  if {![dict exists $lef_pins $name]} {
    error "$view_dir/wfu.lef: no pin $name"
  }
  set rect [lindex [dict get $lef_pins $name rects] 0]
  lassign $rect layer x0 y0
  figure $name [format "%s edge, %s, at x = %.3f um, y = %.3f um" [lef_edge $rect] $layer $x0 $y0]
}

# West edge from south to north, runs of one bus joined
set west [lsort -real -index 3 [dict get $edges west]]
set order {}
foreach pin $west {
  set name [lindex $pin 0]
  if {[regexp {^(\w+)\[(\d+)\]$} $name match bus bit] && [llength $order] && [lindex $order end 0] eq $bus
      && [lindex $order end 2] == $bit - 1} {
    lset order end 2 $bit
  } elseif {[regexp {^(\w+)\[(\d+)\]$} $name match bus bit]} {
    lappend order [list $bus $bit $bit]
  } else {
    lappend order [list $name]
  }
}
figure "west, south to north" [join [lmap entry $order {
  expr {[llength $entry] == 1 ? [lindex $entry 0] :
        [lindex $entry 1] == [lindex $entry 2] ? "[lindex $entry 0]\[[lindex $entry 1]\]" :
        "[lindex $entry 0]\[[lindex $entry 1]:[lindex $entry 2]\]"}}] ", "]

set full {}
set partial {}
foreach rect $lef_obstructions {
  lassign $rect layer x0 y0 x1 y1
  if {$x0 <= 0 && $y0 <= 0 && $x1 >= $lef_width && $y1 >= $lef_height} {
    lappend full $layer
  } else {
    lappend partial $layer
  }
}
figure "obstructions" "whole outline on [join [lsort -unique $full] {, }]; part of it on [expr {[llength $partial] ? [join [lsort -unique $partial] {, }] : "none"}]"

# --------------------------------------------------------------------------
# Power grid of the final layout
# --------------------------------------------------------------------------

# Stripes are the special wires longer than a tenth of the core, so that
# via landings and short pieces stay out. Stripes within one macro's
# outline are counted apart from the others. The pitch is that of one net.
heading "power grid (final layout)"
set least [expr {min([$core dx], [$core dy]) / 10}]
set tolerance [expr {$micron / 2}]
proc over_macro {box} {
  foreach inst $::macros {
    set outline [$inst getBBox]
    if {[$box xMin] >= [$outline xMin] - $::tolerance && [$box xMax] <= [$outline xMax] + $::tolerance &&
        [$box yMin] >= [$outline yMin] - $::tolerance && [$box yMax] <= [$outline yMax] + $::tolerance} {
      return 1
    }
  }
  return 0
}

set stripes {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || max([$box getDX], [$box getDY]) < $least} {
        continue
      }
      set vertical [expr {[$box getDY] > [$box getDX]}]
      set centre   [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set key      [list [[$box getTechLayer] getName] [$net getName] [expr {$vertical ? "vertical" : "horizontal"}] \
                      [expr {[over_macro $box] ? "over one macro" : "across the core"}]]
      dict set stripes $key widths [expr {$vertical ? [$box getDX] : [$box getDY]}] 1
      dict set stripes $key centres $centre 1
    }
  }
}
if {[dict size $stripes] == 0} {
  error "no supply stripe in $layout_dir/13_eco.odb"
}
foreach key [lsort -dictionary [dict keys $stripes]] {
  lassign $key layer net direction place
  set centres [lsort -integer [dict keys [dict get $stripes $key centres]]]
  set pitches {}
  for {set index 1} {$index < [llength $centres]} {incr index} {
    dict incr pitches [expr {[lindex $centres $index] - [lindex $centres $index-1]}]
  }
  set pitch "none"
  if {[dict size $pitches]} {
    set pitch [format "%.3f um" [microns [lindex [lsort -stride 2 -index 1 -integer -decreasing $pitches] 0]]]
  }
  figure "$layer $net" [format "%-10s %-14s %3d stripes, width %s um, most common pitch %s" $direction $place [llength $centres] \
    [join [lmap width [lsort -integer [dict keys [dict get $stripes $key widths]]] {format %.3f [microns $width]}] /] $pitch]
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The chain list names flops as the netlist does, without the database's
# escapes. A link joins two flops whose clock pins share one net.
heading "scan chains ($layout_dir/scan_chains.txt)"
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
set chains {}
set chain ""
foreach line [split [read_text $layout_dir/scan_chains.txt] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^chain (\d+) \S+ \S+ (\S+) (\d+) (yes|no)$} $line match chain clock length inverting]} {
    dict set chains $chain [list $clock $length $inverting {}]
  } elseif {$chain ne "" && [regexp {^  (\S+)$} $line match name]} {
    if {![dict exists $by_name $name]} {
      error "scan_chains.txt: flop $name of chain $chain not in the final layout"
    }
    dict set chains $chain [lreplace [dict get $chains $chain] 3 3 [concat [lindex [dict get $chains $chain] 3] [list [dict get $by_name $name]]]]
  } else {
    error "scan_chains.txt: line not understood: $line"
  }
}
if {[dict size $chains] == 0} {
  error "scan_chains.txt: no chain"
}

set links 0
set same_leaf 0
set groups {}
dict for {chain entry} $chains {
  lassign $entry clock length inverting flops
  if {[llength $flops] != $length} {
    error "scan_chains.txt: chain $chain lists [llength $flops] flops against a length of $length"
  }
  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr links
    set this [[[lindex $flops $index] findITerm CLK] getNet]
    set last [[[lindex $flops $index-1] findITerm CLK] getNet]
    if {$this ne "NULL" && $this eq $last} {
      incr same_leaf
    }
  }
  dict lappend groups [list $clock $length $inverting] $chain
}

# Chains of one clock, length and polarity, runs of numbers joined
dict for {group numbers} $groups {
  lassign $group clock length inverting
  set runs {}
  foreach number [lsort -integer $numbers] {
    if {[llength $runs] && [lindex $runs end 1] == $number - 1} {
      lset runs end 1 $number
    } else {
      lappend runs [list $number $number]
    }
  }
  set listed [lmap run $runs {
    lassign $run first last
    expr {$first == $last ? $first : $last == $first + 1 ? "$first, $last" : "$first to $last"}
  }]
  set name "[expr {[llength $numbers] == 1 ? "chain" : "chains"}] [join $listed {, }]"
  figure $name "$clock, $length flops[expr {[llength $numbers] > 1 ? " each" : ""}], output inverted $inverting"
}
figure "links on one leaf" "[count $same_leaf] of [count $links]"

# --------------------------------------------------------------------------
# Reference registers of the port budgets
# --------------------------------------------------------------------------

heading "port budget references (SDC views)"
foreach mode {func shift} {
  set references {}
  set bare 0
  foreach line [split [read_text $view_dir/wfu_$mode.sdc] \n] {
    if {![regexp {^set_(input|output)_delay\M} $line]} {
      continue
    }
    if {[regexp {\-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line match clock pin]} {
      dict incr references [list $clock $pin]
    } else {
      incr bare
    }
  }
  if {[dict size $references] == 0} {
    error "$view_dir/wfu_$mode.sdc: no port delay against a reference register"
  }
  dict for {key delays} $references {
    lassign $key clock pin
    regsub {(\$_\w+)?/CLK$} $pin "" register
    figure "$mode $clock" "$register, [count $delays] port delays"
  }
  figure "$mode without" "$bare port delays without a reference register"
}

# --------------------------------------------------------------------------
# Macro list
# --------------------------------------------------------------------------

heading "macro list ($view_dir/macro_list.txt)"
set views {}
foreach line [split [read_text $view_dir/macro_list.txt] \n] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 4} {
    error "macro_list.txt: line not understood: $line"
  }
  lassign $line macro view corner path
  dict lappend views $macro $view
}
set both 0
foreach macro [dict keys $views] {
  if {"lef" in [dict get $views $macro] && "lib" in [dict get $views $macro]} {
    incr both
  }
}
figure "shapes" "[dict size $views], $both with LEF and Liberty"
figure "withdrawn" "$withdrawn [expr {[dict exists $views $withdrawn] ? "listed" : "not listed"}]"

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set text "[join $lines \n]\n"
set channel [open $output.partial w]
puts -nonewline $channel $text
close $channel
file rename -force $output.partial $output
puts -nonewline $text
puts "written to $output"
