# ==========================================================================
# flop_unchained.tcl: one functional flop taken out of its chain
# ==========================================================================

read_db $::env(CASE_INPUT)

set block  [ord::get_db_block]
set chains 16

# Shift pins reached from a net through buffers, delay cells and inverters
proc next_stages {net} {
  set stages {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend stages $iterm
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend stages {*}[next_stages [$output getNet]]
      }
    }
  }
  return $stages
}

# Core chains from scan_in to scan_out, as lists of shift pins
set longest {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "no port scan_in\[$chain\]"
  }
  set net    [$bterm getNet]
  set stages {}
  while {[llength [set next [next_stages $net]]] == 1} {
    lappend stages [lindex $next 0]
    set net [[[[lindex $next 0] getInst] findITerm QN] getNet]
    if {$net eq "NULL" || [llength $stages] > 100000} {
      break
    }
  }
  if {[llength $stages] > [llength $longest]} {
    set longest $stages
  }
}
if {[llength $longest] < 3} {
  error "no core chain of three flops or more"
}

# The flop in the middle of the longest chain leaves it, so that the chains
# stay balanced and only the membership of that flop is wrong.
set index     [expr {[llength $longest] / 2}]
set shift_pin [lindex $longest $index]
set successor [lindex $longest [expr {$index + 1}]]
set flop      [$shift_pin getInst]
if {[string match spare_* [$flop getName]]} {
  error "[$flop getName] is a spare flop"
}

# Touched nets lose their routed wires, since those still reach the old pins.
set shift_net [$shift_pin getNet]
foreach net [list $shift_net [$successor getNet]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
$successor disconnect
$successor connect $shift_net

# The flop's own scan input is tied low beside it
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
if {$tie_master eq "NULL"} {
  error "no cell TIELOx1_ASAP7_75t_L"
}
set tie [odb::dbInst_create $block $tie_master unchained_tie]
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block unchained_low]
[$tie findITerm L] connect $low
$shift_pin disconnect
$shift_pin connect $low

set name [string map {\\ ""} [$flop getName]]
puts "$name taken out of a chain of [llength $longest] flops, [string map {\\ ""} [[$successor getInst] getName]] follows its predecessor"

# The check names the flop without the database's escapes
set file [open $::env(CASE_FLOP) w]
puts $file $name
close $file

write_db $::env(CASE_OUTPUT)
