# ==========================================================================
# views_check.tcl: timing model port slack against the routed block
# ==========================================================================

source flow/kit.tcl

# The block side times the routed block and writes its port slack and
# budgets. The model side times the slow Liberty model as a cell of a small
# top and compares the two.
set side      $::env(CHECK_SIDE)
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$layout_dir/checks"}]
set view_dir  $layout_dir/views
set block_table $check_dir/port_slack_block.txt
file mkdir $check_dir

# Setup and hold slack of every interface may differ by this much (ps)
set tolerance 5.0

# --------------------------------------------------------------------------
# Port budgets and interfaces
# --------------------------------------------------------------------------

# Port delays as the session holds them, from its own written constraints:
# {port input|output clock min|max delay reference_pin}
proc port_delays {} {
  set written $::check_dir/${::side}_constraints.sdc
  write_sdc -no_timestamp $written
  set file [open $written]
  set delays {}
  foreach line [split [read $file] \n] {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*-clock \[get_clocks \{([^\}]+)\}\].*\s-(min|max)\s.*\[get_ports \{([^\}]+)\}\]$} \
           $line match direction delay clock side port]} {
      continue
    }
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line match reference
    lappend delays [list $port $direction $clock $side $delay $reference]
  }
  close $file
  return $delays
}

# An interface is the ports of one name prefix and direction that carry a
# budget, each timed against its own clock.
proc interfaces {delays} {
  set groups {}
  foreach entry $delays {
    lassign $entry port direction clock
    set name [lindex [split $port _] 0]
    dict set groups "$name $direction" clock $clock
    dict set groups "$name $direction" ports $port 1
  }
  return $groups
}

proc worst_slack {path_delay args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1 {*}$args] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup and hold slack of each interface: inputs to registers on their
# clock, outputs from registers on their clock. Exceptions from the reset
# pins and between the clocks stay out.
proc interface_slack {groups} {
  set figures {}
  dict for {key group} $groups {
    lassign $key name direction
    set ports [get_ports [dict keys [dict get $group ports]]]
    set clock [get_clocks [dict get $group clock]]
    if {$direction eq "input"} {
      set span [list -from $ports -to $clock]
    } else {
      set span [list -from $clock -to $ports]
    }
    set setup [worst_slack max {*}$span]
    set hold  [worst_slack min {*}$span]
    if {$setup eq "" || $hold eq ""} {
      error "no timed path for the $direction ports of $name"
    }
    dict set figures $key [list [llength $ports] $setup $hold]
  }
  return $figures
}

# --------------------------------------------------------------------------
# Block side
# --------------------------------------------------------------------------

if {$side eq "block"} {
  set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$layout_dir/13_eco.odb"}]
  set spef     [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$view_dir/wfu_slow.spef"}]
  read_libraries slow
  read_db $database

  # The parasitics come first, as at sign-off, so that the constraints
  # choose their reference registers on extracted wires. They are read
  # again behind the loads that the constraints set.
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints
  read_spef $spef

  set delays [port_delays]
  set groups [interfaces $delays]
  if {[dict size $groups] == 0} {
    error "the constraints give no port a budget"
  }
  set signed [interface_slack $groups]

  # A budget counts from the clock arrival at a reference register. Output
  # paths get back the pessimism of the clock path that the reference and
  # the launching register share, which no timing model can hold, so the
  # comparison uses the slack without it.
  set sta_crpr_enabled 0
  set plain [interface_slack $groups]
  set sta_crpr_enabled 1

  set table [open $block_table.partial w]
  set references {}
  foreach entry $delays {
    lassign $entry port direction clock path_delay delay reference
    puts $table [list budget $port $direction $clock $path_delay $delay]
    if {$reference ne "" && ![dict exists $references $clock]} {
      dict set references $clock $reference
    }
  }
  dict for {clock reference} $references {
    set pin    [get_pins $reference]
    set period [get_property [get_clocks $clock] period]
    set early  [get_property $pin arrival_min_rise]
    set late   [get_property $pin arrival_max_rise]
    puts $table [list reference $clock $period $early $late $reference]
    puts [format "reference  %-9s %8.2f ps early %8.2f ps late at %s" $clock $early $late $reference]
  }
  dict for {key figures} $plain {
    lassign $figures ports setup hold
    lassign [dict get $signed $key] ports signed_setup signed_hold
    puts $table [list slack {*}$key $ports $setup $hold $signed_setup $signed_hold]
    puts [format "block      %-5s %-6s %4d ports  setup %8.2f  hold %8.2f  with shared clock path %8.2f %8.2f" \
      {*}$key $ports $setup $hold $signed_setup $signed_hold]
  }
  close $table
  file rename -force $block_table.partial $block_table
  exit 0
}

if {$side ne "model"} {
  error "CHECK_SIDE must be block or model, not $side"
}

# --------------------------------------------------------------------------
# Model side: block figures
# --------------------------------------------------------------------------

set model_lib [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$view_dir/wfu_slow.lib"}]

set file [open $block_table]
set block_budgets    {}
set block_references {}
set block_slack      {}
foreach line [split [read $file] \n] {
  switch [lindex $line 0] {
    budget    { lappend block_budgets [lrange $line 1 end] }
    reference { dict set block_references [lindex $line 1] [lrange $line 2 end] }
    slack     { dict set block_slack [lrange $line 1 2] [lrange $line 3 end] }
  }
}
close $file
if {[dict size $block_slack] == 0 || [dict size $block_references] == 0} {
  error "$block_table holds no port slack or no reference register"
}

# --------------------------------------------------------------------------
# Model side: top with every port of the model
# --------------------------------------------------------------------------

read_libraries slow
read_liberty $model_lib

set cell [lindex [get_lib_cells */$design] 0]
if {$cell eq ""} {
  error "$model_lib holds no cell $design"
}
# Bits of a bus are gathered by name, since a reader may list either
set directions {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port      [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} {
    continue
  }
  set bits [list $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [$members next]
    }
  }
  foreach bit $bits {
    dict set directions [get_name $bit] $direction
  }
}
$ports finish

set names        {}
set declarations {}
set connections  {}
set widths       {}
set port_direction {}
dict for {bit direction} $directions {
  set name  $bit
  set index ""
  regexp {^(\w+)\[(\d+)\]$} $bit match name index
  if {[dict exists $widths $name]} {
    dict set widths $name [expr {max([dict get $widths $name], $index)}]
    continue
  }
  dict set widths $name $index
  lappend names $name
  dict set port_direction $name $direction
}
foreach name $names {
  set range ""
  if {[dict get $widths $name] ne ""} {
    set range "\[[dict get $widths $name]:0\]"
  }
  lappend declarations "  [dict get $port_direction $name] $range $name;"
  lappend connections  "    .${name}(${name})"
}

set top_file $check_dir/${design}_model_top.v
set top [open $top_file w]
puts $top "module ${design}_model_top ([join $names {, }]);"
puts $top [join $declarations \n]
puts $top "  $design block (\n[join $connections ,\n]\n  );"
puts $top "endmodule"
close $top

read_verilog $top_file
link_design ${design}_model_top

# --------------------------------------------------------------------------
# Model side: clocks and budgets
# --------------------------------------------------------------------------

# The model's arcs count from its clock pin and hold the whole insertion
# delay, derated, in its setup and hold values. Its clock-to-output arcs
# are not derated, so the block's derates are set on the model as on any
# cell. The budgets count from the block's reference register, which the
# model cannot see: each clock gets a virtual twin whose early and late
# source latency are that register's clock arrival, and the budgets are
# moved onto it. Ahead of the constraints, so that they set its
# uncertainty too.
dict for {clock reference} $block_references {
  lassign $reference period early late
  create_clock -name ${clock}_reference -period $period
  set_clock_latency -source -early $early [get_clocks ${clock}_reference]
  set_clock_latency -source -late  $late  [get_clocks ${clock}_reference]
}

# The constraints are read as before the tree, so that their budgets carry
# no reference pin and can be moved.
read_sdc $::env(SDC_FUNC)
set_propagated_clock [get_clocks [dict keys $block_references]]

set model_delays [port_delays]
foreach entry $model_delays {
  lassign $entry port direction clock path_delay delay
  set reference_clock ${clock}_reference
  if {![dict exists $block_references $clock]} {
    error "no reference register for the budget of $port on $clock"
  }
  if {$direction eq "input"} {
    unset_input_delay -clock [get_clocks $clock] -$path_delay [get_ports $port]
    set_input_delay  -clock [get_clocks $reference_clock] -$path_delay -add_delay $delay [get_ports $port]
  } else {
    unset_output_delay -clock [get_clocks $clock] -$path_delay [get_ports $port]
    set_output_delay -clock [get_clocks $reference_clock] -$path_delay -add_delay $delay [get_ports $port]
  }
}

# The model must carry the block's budgets, port for port
set model_budgets [lsort [lmap entry $model_delays {lrange $entry 0 4}]]
set expected      [lsort [lmap entry $block_budgets {
  lassign $entry port direction clock path_delay delay
  list $port $direction $clock $path_delay [format %.4f $delay]
}]]
set model_budgets [lmap entry $model_budgets {
  lassign $entry port direction clock path_delay delay
  list $port $direction $clock $path_delay [format %.4f $delay]
}]
if {$model_budgets ne $expected} {
  error "the budgets read on the model differ from the block's"
}

# --------------------------------------------------------------------------
# Model side: comparison
# --------------------------------------------------------------------------

set model_slack [interface_slack [interfaces $model_delays]]

set failures 0
set report [open $check_dir/port_slack_model.txt w]
set header [format "%-6s %-6s %5s  %9s %9s %7s  %9s %9s %7s  %9s %9s" interface direction ports \
  "model su" "block su" "diff" "model ho" "block ho" "diff" "shared su" "shared ho"]
puts $header
puts $report $header
dict for {key figures} $block_slack {
  lassign $figures ports block_setup block_hold signed_setup signed_hold
  if {![dict exists $model_slack $key]} {
    puts "FAIL  $key: no timed path in the model"
    incr failures
    continue
  }
  lassign [dict get $model_slack $key] model_ports model_setup model_hold
  set setup_difference [expr {$model_setup - $block_setup}]
  set hold_difference  [expr {$model_hold - $block_hold}]
  set verdict PASS
  if {$model_ports != $ports || abs($setup_difference) > $tolerance || abs($hold_difference) > $tolerance} {
    set verdict FAIL
    incr failures
  }
  set line [format "%-6s %-6s %5d  %9.2f %9.2f %7.2f  %9.2f %9.2f %7.2f  %9.2f %9.2f  %s" {*}$key $ports \
    $model_setup $block_setup $setup_difference $model_hold $block_hold $hold_difference \
    $signed_setup $signed_hold $verdict]
  puts $line
  puts $report $line
}
foreach key [dict keys $model_slack] {
  if {![dict exists $block_slack $key]} {
    puts "FAIL  $key: timed in the model but not in the block"
    incr failures
  }
}
close $report

if {$failures > 0} {
  puts "timing model check: $failures interfaces differ by more than $tolerance ps"
  exit 1
}
puts "timing model check: every interface within $tolerance ps"
