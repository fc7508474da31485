# ==========================================================================
# clock_sink_delayed.tcl: one core clock sink behind a buffer chain
# ==========================================================================

read_db $::env(CASE_INPUT)

set block   [ord::get_db_block]
set master  [[ord::get_db] findMaster $::env(CASE_BUFFER)]
set buffers $::env(CASE_BUFFERS)
if {$master eq "NULL"} {
  error "no cell $::env(CASE_BUFFER)"
}

# Clock port reached from a clock pin through buffers and clock gates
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

# Sink: the first scan flop by name on the core clock
set sink "NULL"
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  if {[$inst findITerm SI] ne "NULL" && [clock_root [$inst findITerm CLK]] eq "clk"} {
    set sink $inst
    break
  }
}
if {$sink eq "NULL"} {
  error "no scan flop on clk"
}

# Chain between the leaf net and the sink, placed on the sink. The leaf
# net loses its routed wire, since that wire still reaches the sink's pin.
set clock_pin [$sink findITerm CLK]
set leaf_net  [$clock_pin getNet]
if {[$leaf_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$leaf_net getWire]
}
$clock_pin disconnect
lassign [$sink getLocation] x y
set previous $leaf_net
for {set index 0} {$index < $buffers} {incr index} {
  set buffer [odb::dbInst_create $block $master delay_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set net [odb::dbNet_create $block delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set previous $net
}
$clock_pin connect $previous
puts "[$sink getName] behind $buffers [$master getName] on the core clock"

# The timing reports name the pin without the database's escapes
set file [open $::env(CASE_SINK) w]
puts $file "[string map {\\ ""} [$sink getName]]/CLK"
close $file

write_db $::env(CASE_OUTPUT)
