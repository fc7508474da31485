# ==========================================================================
# 14_eco_insert.tcl: stall counter logic placed into the 1.1 layout
# ==========================================================================

source flow/kit.tcl
read_libraries
read_db $::env(ECO_BASE_DIR)/13_eco.odb

set ::clock_tree_built 1
read_constraints

set db     [ord::get_db]
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::micron}]
}

# Every cell and net of the base, cells by their netlist names: the
# database escapes the brackets of a name that is no bus. The fill goes,
# since the new cells take free sites, and comes back once they are placed.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

remove_fillers
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [plain_name [$inst getName]] [$inst getName]
}
set base_nets {}
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}

# --------------------------------------------------------------------------
# ECO netlist
# --------------------------------------------------------------------------

# The synthesized ECO logic: one flat module of kit cells with named pin
# connections and no assignments
set file [open $::env(ECO_LOGIC_NETLIST)]
set text [read $file]
close $file
if {[regexp {\massign\M} $text]} {
  error "the ECO netlist holds an assignment, which this stage does not map"
}
set cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)+)\s*\);} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
    lappend connections $pin [string map {\\ ""} $net]
  }
  lappend cells [list [string map {\\ ""} $name] $master $connections]
}
puts "eco netlist     [llength $cells] cells"
if {[llength $cells] == 0} {
  error "no cells read from $::env(ECO_LOGIC_NETLIST)"
}

# --------------------------------------------------------------------------
# Nets of the base that the ECO logic reads
# --------------------------------------------------------------------------

proc find_inst {pattern} {
  set found [lsearch -all -inline [dict keys $::base_cells] $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern"
  }
  return [$::block findInst [dict get $::base_cells [lindex $found 0]]]
}

proc pin_net {pattern pin} {
  set net [[[find_inst $pattern] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$pattern/$pin is not connected"
  }
  return $net
}

# An input port is read behind its input buffer, if it has one, and an
# output port ahead of its output buffer, so that neither pin gains load.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net   [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[$bterm getIoType] eq "OUTPUT" && [llength $drivers] == 1} {
    set inst [[lindex $drivers 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm A] getNet]
    }
  }
  return $net
}

set port_map [dict create \
  rst_n             [port_net rst_n] \
  test_mode         [port_net test_mode] \
  test_enable       [pin_net {counters.counter\[0\].gate.gate_cell} SE] \
  reset_stage_one_n [pin_net {core_reset.stage_one$*} QN] \
  reset_stage_two_n [pin_net {core_reset.stage_two$*} QN] \
  clear_window_n    [pin_net {crossing.clear_window$*} QN] \
  captured_clear_n  [pin_net {crossing.captured_clear$*} QN] \
  rast_valid        [port_net rast_valid] \
  rast_ready        [port_net rast_ready] \
  warp_valid        [port_net warp_valid] \
  warp_ready        [port_net warp_ready]]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set port_map "read_index_n\[$bit\]" [pin_net "crossing.read_index\\\[$bit\\\]\$*" QN]
}

# Each snapshot register bit takes its next value from the ECO logic, which
# reads the value that 1.1 gave it.
set snapshot_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  set iterm [[find_inst "crossing.snapshot_value\\\[$bit\\\]\$*"] findITerm D]
  dict set port_map "snapshot_next_old\[$bit\]" [$iterm getNet]
  lappend snapshot_pins $bit $iterm
}

# --------------------------------------------------------------------------
# New cells
# --------------------------------------------------------------------------

# Registers keep their names and become scan flops of their flavour.
# Other cells and internal nets take a prefix, so that no base name is hit.
set prefix      eco_stall_
set new_cells   {}
set new_flops   {}
set new_gates   {}
set new_nets    {}
set clock_ports {}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
  }
  return $net
}

foreach cell $cells {
  lassign $cell name master connections
  set is_flop [regexp {^DFFHQNx[0-9]+_ASAP7_75t_(\w+)$} $master match flavour]
  if {$is_flop} {
    set master SDFHx1_ASAP7_75t_$flavour
  } elseif {![string match ICG* $master]} {
    set name $prefix$name
  }
  if {[dict exists $base_cells $name]} {
    error "$name is a cell of the base"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
  if {$inst eq "NULL"} {
    error "no cell $name of $master"
  }
  lappend new_cells $inst
  if {$is_flop} {
    lappend new_flops $inst
  } elseif {[string match ICG* $master]} {
    lappend new_gates $inst
  }

  foreach {pin net_name} $connections {
    if {[dict exists $port_map $net_name]} {
      set net [dict get $port_map $net_name]
    } elseif {$net_name in {event_clk counter_clk[0] counter_clk[1]}} {
      dict lappend clock_ports $net_name [$inst findITerm $pin]
      continue
    } elseif {[regexp {^snapshot_next\[(\d+)\]$} $net_name]} {
      set net [new_net $prefix[string map {[ _ ] ""} $net_name]]
      dict set snapshot_nets $net_name $net
    } elseif {[regexp {^[01]'b} $net_name] || $net_name eq ""} {
      error "$name/$pin is tied to '$net_name'"
    } else {
      set net [new_net $prefix[string map {[ _ ] ""} $net_name]]
    }
    [$inst findITerm $pin] connect $net
  }
}
foreach {bit iterm} $snapshot_pins {
  $iterm disconnect
  $iterm connect [dict get $snapshot_nets "snapshot_next\[$bit\]"]
}

# Every base net that the ECO logic reads feeds it through a small buffer
# beside the net's driver. Read directly, the reset synchronizer's outputs,
# the ready and valid outputs and the inputs behind their port buffers
# slowed the 1.1 paths and port arcs on them by up to 47 ps, through the
# load and wire of the new gates.
set tap_buffer BUFx2_ASAP7_75t_R
set taps       {}
set wide_taps  {}
set local_pins 16
dict for {port net} $port_map {
  if {[string match snapshot_next_old* $port]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0 ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    continue
  }
  set label  [string map {[ _ ] ""} $port]
  set buffer [odb::dbInst_create $block [$db findMaster $tap_buffer] ${prefix}tap_$label]
  set tapped [new_net ${prefix}${label}_tapped]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tapped
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tapped
  }
  set place {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set place [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set place [list [$box xMin] [$box yMin]]
  }
  if {$place eq ""} {
    error "[$net getName] has no driver to place the tap of $port beside"
  }
  dict set taps [$buffer getName] $place
  if {[llength [$net getITerms]] > $local_pins} {
    dict set wide_taps [$buffer getName] 1
  }
  lappend new_cells $buffer
}
puts "new cells       [llength $new_cells]: [llength $new_flops] registers, [llength $new_gates] clock gates, [dict size $taps] tap buffers"

# --------------------------------------------------------------------------
# Initial places
# --------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it shares a net with,
# new cells taking the places of the round before. Nets of many pins, such
# as the test enable, tell no place and are passed over, and so are the
# taps of such nets, which stand beside their far drivers.
set point {}
foreach inst $new_cells {
  set core [$block getCoreArea]
  dict set point [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
dict for {name place} $taps {
  dict set point $name $place
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $taps [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $local_pins} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [dict exists $wide_taps [[$other getInst] getName]]} {
          continue
        }
        if {[dict exists $point [[$other getInst] getName]]} {
          lassign [dict get $point [[$other getInst] getName]] x y
        } else {
          lassign [[$other getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs] > 0} {
      dict set point [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                           [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $point [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Base cells are locked, so that only new cells move to legal sites.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_cells [plain_name [$inst getName]]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

estimate_parasitics -placement

# Mean arrival of the core registers, as the macro clock join takes it
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set target [register_mean]
puts [format "register mean   %.1f ps at the slow corner" $target]

# Nets of the core tree reached from the pin through buffers alone. Trunk
# nets keep their wide wires and are left alone.
set root_net  [[$block findBTerm clk] getNet]
set free_nets [list $root_net]
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  foreach iterm [[lindex $free_nets $index] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend free_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set free_nets [lmap net $free_nets {expr {[$net getNonDefaultRule] eq "NULL" ? $net : [continue]}}]

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival {iterms} {
  estimate_parasitics -placement
  set arrivals [lmap iterm $iterms {arrival $iterm}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [arrival $iterm]]
    }
  }
  error "[$net getName] has no driver"
}

# A leaf of the register tree clocks flops. The macro clock nets belong to
# the macro join and take no new sink.
proc feeds_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc is_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFFHQN)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Free nets whose driver lies within reach of a point, with their arrival
set reach 120.0
proc candidates_near {x y leaves_only} {
  set found {}
  foreach net $::free_nets {
    if {$net eq $::root_net || [feeds_macro $net] || ($leaves_only && ![is_leaf $net])} {
      continue
    }
    lassign [driver_arrival $net] driver arrival
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs([microns $driver_x] - [microns $x]) + abs([microns $driver_y] - [microns $y])}]
    if {$distance <= $::reach} {
      lappend found [list $net $distance $arrival]
    }
  }
  if {[llength $found] == 0} {
    error "no free clock net within $::reach um of [microns $x] [microns $y] um"
  }
  return $found
}

# A clock input is tried on the nearest net, which tells the delay that
# its cell and wires add, then on the nets ranked by that estimate. The
# one that brings its registers nearest the mean stays.
set trials     1000
set gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL}
proc join_clock {iterms registers leaves_only} {
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set candidates [candidates_near $x $y $leaves_only]
  set nearest    [lindex [lsort -real -index 1 $candidates] 0]
  foreach iterm $iterms {
    $iterm connect [lindex $nearest 0]
  }
  set added  [expr {[mean_arrival $registers] - [lindex $nearest 2]}]
  set ranked [lsort -real -index 3 [lmap candidate $candidates {
    list {*}$candidate [expr {abs([lindex $candidate 2] + $added - $::target)}]}]]
  set best {}
  foreach candidate [lrange $ranked 0 [expr {$::trials - 1}]] {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect [lindex $candidate 0]
    }
    set error [expr {abs([mean_arrival $registers] - $::target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list [lindex $candidate 0] $error]
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [lindex $best 0]
  }
  return $best
}

# The event registers hang on a leaf near their source, each clock gate on
# the free net that brings its counter nearest the mean.
foreach {port iterms} $clock_ports {
  if {$port eq "event_clk"} {
    foreach iterm $iterms {
      set best [join_clock [list $iterm] [list $iterm] 1]
      puts [format "event register  %-28s on %-24s %5.1f ps off the mean" [[$iterm getInst] getName] [[lindex $best 0] getName] [lindex $best 1]]
    }
  } else {
    set gate      [[lindex $iterms 0] getInst]
    set gated     [[$gate findITerm GCLK] getNet]
    set registers [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    $gated setSigType CLOCK

    # A stronger gate drives its 16 flops sooner, so the sizes of the
    # kit's gate are tried in turn and the best size and net stay.
    set choice {}
    foreach size $gate_sizes {
      $gate swapMaster [$db findMaster $size]
      foreach iterm $iterms {
        $iterm disconnect
      }
      set best [join_clock $iterms $registers 0]
      if {$choice eq "" || [lindex $best 1] < [lindex $choice 2]} {
        set choice [list $size {*}$best]
      }
    }
    lassign $choice size net error
    $gate swapMaster [$db findMaster $size]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    puts [format "clock gate      %-28s %s on %-24s %5.1f ps off the mean, %d registers" [$gate getName] $size [$net getName] $error [llength $registers]]
  }
}

# The clock gates may have grown.
legalize_new_cells

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# The chains of 1.1 as recorded: number, clock and flops in order
proc read_chain_record {path} {
  set file [open $path]
  set chains {}
  set chain  ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) \S+ \S+ (\S+) (\d+)} $line match number clock length]} {
      set chain $number
      dict set chains $chain clock $clock
      dict set chains $chain flops {}
    } elseif {[regexp {^\s+(\S+)$} $line match name] && $chain ne ""} {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "chain $chain names $name, which the base lacks"
      }
      dict with chains $chain {
        lappend flops $inst
      }
    }
  }
  close $file
  return $chains
}
set chains      [read_chain_record $::env(ECO_BASE_DIR)/scan_chains.txt]
set core_chains [expr {[llength [get_ports scan_in*]] - 1}]

# Each new flop joins the link after the nearest flop of a core chain that
# still has room, so that the core chains stay within one of each other.
# The flop that ends a chain keeps its place, and no base cell goes: the
# link, repeaters and all, now ends on the new flop, and the new flop's
# output takes over the next shift pin.
set lengths [lmap chain [lrange [dict keys $chains] 0 [expr {$core_chains - 1}]] {llength [dict get $chains $chain flops]}]
set total   [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]
set floor   [expr {$total / $core_chains}]
set longer  [expr {$total % $core_chains}]
if {[tcl::mathfunc::max {*}$lengths] > $floor + ($longer > 0)} {
  error "core chains of up to [tcl::mathfunc::max {*}$lengths] flops leave no balance for [llength $new_flops] more"
}

proc room {chain} {
  set length [llength [dict get $::chains $chain flops]]
  set full   0
  for {set other 0} {$other < $::core_chains} {incr other} {
    if {[llength [dict get $::chains $other flops]] > $::floor} {
      incr full
    }
  }
  return [expr {$length < $::floor || ($length == $::floor && $full < $::longer)}]
}

set spliced {}
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_flops] {
  lassign [$inst getLocation] x y
  set best {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    if {![room $chain]} {
      continue
    }
    set flops [dict get $chains $chain flops]
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      lassign [[lindex $flops $index] getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $chain $index $distance]
      }
    }
  }
  lassign $best chain index distance
  set flops [dict get $chains $chain flops]
  set next  [[lindex $flops [expr {$index + 1}]] findITerm SI]
  set link  [$next getNet]
  $next disconnect
  [$inst findITerm SI] connect $link
  $next connect [[$inst findITerm QN] getNet]
  # the scan enable of the nearest flop's branch
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect [[[lindex $flops $index] findITerm SE] getNet]
  dict set chains $chain flops [linsert $flops [expr {$index + 1}] $inst]
  lappend spliced [format "%-40s chain %2d after %s, %.1f um" [$inst getName] $chain [[lindex $flops $index] getName] [microns $distance]]
}
foreach line $spliced {
  puts "spliced         $line"
}
set record {}
dict for {chain fields} $chains {
  lappend record $chain [dict get $fields clock] [dict get $fields flops]
}
write_chain_record $record

# --------------------------------------------------------------------------
# Clock figures with the new sinks
# --------------------------------------------------------------------------

estimate_parasitics -placement
set sinks {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock"] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
    continue
  }
  if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
set arrivals [lmap sink $sinks {lindex $sink 1}]
set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clk sinks       %d, insertion %.1f ps, skew %.1f ps, mean %.1f ps (placement estimate)" \
  [llength $sinks] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $mean]
set new_flop_names [lmap inst $new_flops {plain_name [$inst getName]}]
foreach sink $sinks {
  set name [plain_name [lindex [split [lindex $sink 0] /] 0]]
  if {$name in $new_flop_names} {
    puts [format "new sink        %-44s %6.1f ps, %+6.1f ps from the mean" [lindex $sink 0] [lindex $sink 1] [expr {[lindex $sink 1] - $mean}]]
  }
}

# Port registers: the registers whose data input a data port reaches
# through logic, and those that reach a data output. Clock gates and the
# shift pins end the walk.
proc walk_cone {nets direction} {
  set seen      {}
  set registers {}
  while {[llength $nets] > 0} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "forward" && ![$iterm isInputSignal]} {
        continue
      }
      if {$direction eq "backward" && ![$iterm isOutputSignal]} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] in {D QN Q}} {
          dict set registers [$inst getName] 1
        }
        continue
      }
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        set wanted [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$wanted && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $registers
}

set input_nets  {}
set output_nets {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(rast_|dep_|warp_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend input_nets [$bterm getNet]
  } else {
    lappend output_nets [$bterm getNet]
  }
}
set port_registers [dict merge [walk_cone $input_nets forward] [walk_cone $output_nets backward]]
set port_arrivals {}
foreach sink $sinks {
  set name [lindex [split [lindex $sink 0] /] 0]
  if {[dict exists $port_registers [database_name $name]] || [dict exists $port_registers $name]} {
    lappend port_arrivals [lindex $sink 1]
  }
}
if {[llength $port_arrivals] == 0} {
  error "no port register found"
}
puts [format "port registers  %d, %.1f to %.1f ps, %+.1f to %+.1f ps from the mean" [llength $port_arrivals] \
  [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] \
  [expr {[tcl::mathfunc::min {*}$port_arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$port_arrivals] - $mean}]]

# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------

# Verilog gives cells and nets one name space, so no new net may take the
# name of a cell.
foreach net $new_nets {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "new net [$net getName] has the name of a cell"
  }
}

# New cells and the nets that they touch, for the routing stage
file mkdir $layout_dir/eco
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set file [open $layout_dir/eco/new_cells.txt w]
puts $file [join [lmap inst $new_cells {$inst getName}] \n]
close $file
set file [open $layout_dir/eco/touched_nets.txt w]
puts $file [join [dict keys $touched] \n]
close $file
puts "touched nets    [dict size $touched], [llength $new_nets] of them new"

check_placement
report_stage 14_eco_insert
write_db $layout_dir/14_eco_insert.odb
