# ==========================================================================
# 5_scan.tcl: plain flops swapped for scan flops
# ==========================================================================

source flow/kit.tcl
read_libraries
read_db $layout_dir/4_power.odb
read_constraints

set db     [ord::get_db]
set block  [ord::get_db_block]

# --------------------------------------------------------------------------
# Synchronizers named in the RTL
# --------------------------------------------------------------------------

# Flops inside these wrappers stay plain, so that no chain passes through a
# synchronizer. The netlist is flat, so the wrappers are known by the names
# of their instances.
set sync_modules   {sync_cell reset_sync}
set sync_instances {}
foreach source [glob $::env(RTL_DIR)/*.sv] {
  set file [open $source]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  foreach module $sync_modules {
    set pattern [format {\m%s\s*(?:#\s*\([^;]*\))?\s+(\w+)\s*(?:\[[^\]]*\])?\s*\(} $module]
    foreach {match instance} [regexp -all -inline $pattern $text] {
      lappend sync_instances $instance
    }
  }
}
set sync_instances [lsort -unique $sync_instances]
puts "synchronizers   $sync_instances"
if {[llength $sync_instances] == 0} {
  error "no instance of $sync_modules found in $::env(RTL_DIR)"
}

proc is_synchronizer {name} {
  foreach part [split [string map {\\ ""} $name] "./"] {
    regsub {\[.*$} $part "" part
    if {$part in $::sync_instances} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# Each flop becomes the scan flop of its threshold flavour, under its own
# name. The scan input loops back to the flop's own output until the chains
# are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     {}
set plain       {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(\w+)$} $master_name match flavour]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchronizer $name]} {
    lappend plain $name
    continue
  }

  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop SDFHx1_ASAP7_75t_$flavour for $name"
  }
  set scan [odb::dbInst_create $block $scan_master "$name.scan"]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
  dict incr swapped $flavour
}
global_connect

puts "scan flops      $swapped"
puts "plain flops     [llength $plain]: $plain"

# Nothing but synchronizers may stay plain.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
      ![string match SDFH* [[$inst getMaster] getName]] &&
      ![string match ICG* [[$inst getMaster] getName]] && ![is_synchronizer [$inst getName]]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

report_stage 5_scan
write_db $layout_dir/5_scan.odb
