# ==========================================================================
# 6_global_place.tcl: global placement and scan chains by location
# ==========================================================================

source flow/kit.tcl
read_libraries
read_db $layout_dir/5_scan.odb
read_constraints

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

set place_density 0.60

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Scan flops by clock domain
# --------------------------------------------------------------------------

# The clock root of a pin is found through buffers, inverters and clock
# gates back to a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
foreach {clock flops} $domains {
  puts [format "scan domain     %-10s %d flops" $clock [llength $flops]]
}
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
  error "scan flops on clocks [dict keys $domains], expected clk and ring_clk"
}

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

# A chain leaves the west edge along the lower half of its band and comes
# back along the upper half, so both of its pins sit on the west edge.
proc chain_order {flops} {
  set by_height [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
  set half      [expr {[llength $by_height] / 2}]
  set lower     [lsort -integer -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set upper     [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]
  return [lmap entry [concat $lower $upper] {lindex $entry 0}]
}

# Core flops are cut into bands of equal count from south to north, one
# for each core chain. The last scan bit is the ring chain.
set core_chains [expr {[llength [get_ports scan_in*]] - 1}]
set core_flops  [lsort -integer -index 2 [lmap inst [dict get $domains clk] {list $inst {*}[$inst getLocation]}]]
set core_flops  [lmap entry $core_flops {lindex $entry 0}]
set chains      {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last  [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains $chain clk [end_on_reset_value [chain_order [lrange $core_flops $first $last]]]
}
lappend chains $core_chains ring_clk [end_on_reset_value [chain_order [dict get $domains ring_clk]]]

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

# Takes a constant driver off a scan output, with the cells that then drive
# nothing.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

set scan_wire 0
foreach {chain clock flops} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  foreach inst $flops {
    set shift [$inst findITerm SI]
    $shift disconnect
    $shift connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set old_net [$scan_out getNet]
  $scan_out disconnect
  remove_dangling $old_net
  $scan_out connect $previous

  # Wire estimate
  set from [[lindex [$scan_in getBPins] 0] getBBox]
  set x [$from xMin]
  set y [$from yMin]
  foreach inst $flops {
    lassign [$inst getLocation] next_x next_y
    incr scan_wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
}
write_chain_record $chains
puts [format "scan wire       %.0f um by Manhattan distance" [expr {double($scan_wire) / $micron}]]

# --------------------------------------------------------------------------
# Placement with the chains
# --------------------------------------------------------------------------

# The chains add wire between neighbouring flops, so placement goes on once
# more from where the cells stand.
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

report_stage 6_global_place
write_db      $layout_dir/6_global_place.odb
write_def     $layout_dir/6_global_place.def
write_verilog $layout_dir/6_global_place.v

report_route_estimate 6_global_place
