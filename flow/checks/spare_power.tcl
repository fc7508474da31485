# ==========================================================================
# spare_power.tcl: power of the spare cells at TT
# ==========================================================================

source flow/kit.tcl
read_libraries typical
read_db $::env(SPARE_DB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPARE_SPEF)

# --------------------------------------------------------------------------
# Spares against the block
# --------------------------------------------------------------------------

# No activity file is read, so the clock toggles at its period and every
# other net at the default rate. The spare inputs are tied and their outputs
# open, so only the spare flops' clock pins and leakage draw power.
set corner [sta::cmd_corner]
set block_total 0.0
foreach cell [get_cells *] {
  set block_total [expr {$block_total + [lindex [sta::instance_power $cell $corner] 3]}]
}

puts [format "%-12s %6s %14s %14s %14s" group cells internal_uW leakage_uW total_uW]
foreach {group pattern} {"spare flops" spare_*_flop_* "all spares" spare_*} {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    error "no cells match $pattern"
  }
  set internal 0.0
  set leakage  0.0
  set total    0.0
  foreach cell $cells {
    lassign [sta::instance_power $cell $corner] cell_internal cell_switching cell_leakage cell_total
    set internal [expr {$internal + $cell_internal}]
    set leakage  [expr {$leakage + $cell_leakage}]
    set total    [expr {$total + $cell_total}]
  }
  puts [format "%-12s %6d %14.2f %14.3f %14.2f" $group [llength $cells] [expr {$internal * 1e6}] \
    [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
}
puts [format "%-12s %6s %44.2f" block "" [expr {$block_total * 1e6}]]
