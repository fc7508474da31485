# ==========================================================================
# kit.tcl: kit paths, corner views and wire values
# ==========================================================================

set platform_dir $::env(PLATFORM_DIR)
set layout_dir   $::env(LAYOUT_DIR)
set design       wfu

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------------
# Macro views from the derived list
# --------------------------------------------------------------------------

# Each line of the list names a macro, its LEF or its Liberty view. A bare
# name stands for the kit's own views of that macro.
proc macro_views {kind} {
  set list_file [open $::env(MACRO_LIST)]
  set views {}
  foreach line [split [read $list_file] "\n"] {
    if {[string match "#*" [string trim $line]]} {
      continue
    }
    foreach word $line {
      if {[regexp {\.lef$} $word] && $kind eq "lef"} {
        lappend views $word
      } elseif {[regexp {\.lib(\.gz)?$} $word] && $kind eq "lib"} {
        lappend views $word
      } elseif {[regexp {^\w+$} $word]} {
        set lef     $::platform_dir/lef/$word.lef
        set liberty $::platform_dir/lib/NLDM/$word.lib
        if {$kind eq "lef" && [file exists $lef]} {
          lappend views $lef
        }
        if {$kind eq "lib" && [file exists $liberty]} {
          lappend views $liberty
        }
      }
    }
  }
  close $list_file
  return [lsort -unique $views]
}

# --------------------------------------------------------------------------
# Libraries by corner
# --------------------------------------------------------------------------

# Liberty must be read ahead of the netlist or the database. A session
# holds the slow corner unless told otherwise. The macro's view is typical
# only and serves every corner. Some cell groups stand under two issue
# names, one a link to the other, so each group is named by its issue.
set corner_tags    {slow SS typical TT fast FF}
set cell_libraries {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set corner_liberty {}

proc read_libraries {{corners slow}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scene {}
    if {[llength $corners] > 1} {
      set scene [list -corner $corner]
    }
    set tag [dict get $::corner_tags $corner]
    set files {}
    foreach threshold {LVT RVT SLVT} {
      foreach {group issue} $::cell_libraries {
        lappend files [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${tag}_nldm_${issue}.lib*]
      }
    }
    foreach liberty [concat $files [macro_views lib]] {
      read_liberty {*}$scene $liberty
      dict lappend ::corner_liberty $corner $liberty
    }
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  if {[info exists ::env(VT_DONT_USE)] && $::env(VT_DONT_USE) ne ""} {
    set_dont_use $::env(VT_DONT_USE)
  }
}

# --------------------------------------------------------------------------
# Constraints, wire values and routing layers
# --------------------------------------------------------------------------

# Each mode reads its own file, named by SDC_FUNC, SDC_SHIFT and so on.
# The first mode keeps the session's scenes, and every further mode gets
# one scene a corner, so that repairs see all modes at once. Behind the
# tree every mode's clocks are propagated.
proc read_constraints {{modes func}} {
  set first [lindex $modes 0]
  if {[llength $modes] == 1} {
    read_sdc $::env(SDC_[string toupper $first])
  } else {
    read_sdc -mode $first $::env(SDC_[string toupper $first])
    foreach mode [lrange $modes 1 end] {
      set_mode $mode
      dict for {corner files} $::corner_liberty {
        define_scene ${mode}_$corner -mode $mode -liberty $files
      }
      read_sdc -mode $mode $::env(SDC_[string toupper $mode])
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode [lreverse $modes] {
      if {[llength $modes] > 1} {
        set_mode $mode
      }
      set_propagated_clock [all_clocks]
    }
  }

  # The kit gives M8 and M9 no resistance, which stops the grid analysis.
  # The values are those of the kit's extraction rules.
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so the routed wires are
# extracted with the platform's via values, which the estimates use too.
# They are read from the platform's RC settings (in kilohms there).
proc extract_routed {args} {
  set tech     [ord::get_db_tech]
  set settings [open $::platform_dir/setRC.tcl]
  set vias     0
  foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
      incr vias
    }
  }
  close $settings
  if {$vias == 0} {
    error "no via resistance in $::platform_dir/setRC.tcl"
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$args
}

# --------------------------------------------------------------------------
# Hold repair
# --------------------------------------------------------------------------

# Hold buffers may take the buffers and the kit's delay cells (HB, which
# the platform bars with every *xp* cell) of a threshold voltage that logic
# may not use. A slower cell pads more delay, so the scan links and macro
# inputs need fewer of them.
proc repair_hold {args} {
  set buffers {}
  if {[info exists ::env(VT_DONT_USE)]} {
    foreach pattern $::env(VT_DONT_USE) {
      foreach cell [get_lib_cells -quiet $pattern] {
        if {[regexp {^(BUFx|HB[0-9]xp)} [get_name $cell]]} {
          lappend buffers $cell
        }
      }
    }
  }
  if {[llength $buffers] > 0} {
    unset_dont_use $buffers
  }
  repair_timing -hold {*}$args
  if {[llength $buffers] > 0} {
    set_dont_use $buffers
  }
}

# --------------------------------------------------------------------------
# Stage figures
# --------------------------------------------------------------------------

# Routed wires add slew and load over the placement estimate, so repair
# keeps this far below the Liberty limits (percent)
set repair_slew_margin 20
set repair_cap_margin  10

# SLVT cells are held to the specification's share of all cells. Stages
# that repair stop when the share passes it.
set slvt_cap 35.0

proc slvt_share {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc check_slvt_share {} {
  if {[slvt_share] > $::slvt_cap} {
    error [format "SLVT share %.2f%% over the cap of %.0f%%" [slvt_share] $::slvt_cap]
  }
}

# Utilization counts cells, taps and macros over the core, as sign-off does.
proc report_stage {stage} {
  set block       [ord::get_db_block]
  set micron      [$block getDbUnitsPerMicron]
  set core        [$block getCoreArea]
  set core_area   [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set cell_area   0.0
  set cell_count  0
  set macro_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  set figures [list \
    stage          $stage \
    cells          $cell_count \
    cell_area_um2  [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2  [format %.1f $core_area] \
    utilization    [format %.2f $utilization] \
    slvt_pct       [format %.2f [slvt_share]] \
    wns_ps         [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns_ps         [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    hold_ps        [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]

  file mkdir $::layout_dir/reports
  set report [open $::layout_dir/reports/$stage.txt w]
  foreach {name value} $figures {
    puts [format "%-16s %s" $name $value]
    puts $report [format "%-16s %s" $name $value]
  }
  close $report
}

# --------------------------------------------------------------------------
# Route estimate
# --------------------------------------------------------------------------

# Global routes serve only as an estimate of congestion and wire delay, so
# this comes after the database is written. Each entry of the congestion
# report is one gcell edge over its capacity.
proc report_route_estimate {stage} {
  set congestion $::layout_dir/reports/${stage}_congestion.rpt
  file delete $congestion
  global_route -allow_congestion -verbose -congestion_report_file $congestion
  estimate_parasitics -global_routing

  set congested_edges 0
  if {[file exists $congestion]} {
    set file [open $congestion]
    set congested_edges [regexp -all -line {^violation type} [read $file]]
    close $file
  }

  set figures [list \
    congested_edges $congested_edges \
    wns_routed_ps   [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    tns_routed_ps   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]

  set report [open $::layout_dir/reports/$stage.txt a]
  foreach {name value} $figures {
    puts [format "%-16s %s" $name $value]
    puts $report [format "%-16s %s" $name $value]
  }
  close $report
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# A chain ends on a register with a reset value, so that its scan output is
# known once the reset has been applied. Synthesis names each register after
# its cell type: $_SDFF* registers load a value in reset, $_DFF_P_ ones keep
# their data. The last such register of the order moves to the end.
proc end_on_reset_value {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {[string match {*$_SDFF*} [[lindex $flops $index] getName]]} {
      set last [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $last]]
    }
  }
  error "scan chain of [llength $flops] flops holds no register with a reset value"
}

# SDFHx1 has only QN, so each flop inverts the shifted bit. A chain of odd
# length hands the complement of its input to its output. The record names
# the flops as the netlist does, without the database's escapes. Chains are
# given as a list of chain number, clock and flops.
proc write_chain_record {chains} {
  set record [open $::layout_dir/scan_chains.txt w]
  puts $record "# chain  input  output  clock  length  inverting, then its flops from input to output"
  foreach {chain clock flops} $chains {
    set length    [llength $flops]
    set inverting [expr {$length % 2 ? "yes" : "no"}]
    puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock $length $inverting"
    foreach inst $flops {
      puts $record "  [string map {\\ ""} [$inst getName]]"
    }
    puts [format "chain %-3d %-8s %5d flops, inverting %s" $chain $clock $length $inverting]
  }
  close $record
}

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Every spare cell of the spare stage's list must still stand, fixed, in a
# later stage. The database's LOCKED is FIXED in DEF. Don't-touch is set once the clock tree is built.
proc check_spare_cells {{dont_touch 0}} {
  set record [open $::layout_dir/spare_cells.txt]
  set names  [lsearch -all -inline -not -regexp [split [string trim [read $record]] "\n"] {^#}]
  close $record
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spare cell $name is missing"
    }
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      error "spare cell $name is [$inst getPlacementStatus], not fixed"
    }
    if {$dont_touch && ![$inst isDoNotTouch]} {
      error "spare cell $name is not don't-touch"
    }
  }
  puts "spare cells     [llength $names] in place"
}
