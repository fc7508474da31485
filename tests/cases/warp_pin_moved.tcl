# ==========================================================================
# warp_pin_moved.tcl: placed database with one warp pin moved west
# ==========================================================================

read_db $::env(CASE_INPUT)

set block [ord::get_db_block]
set die   [$block getDieArea]
set name  $::env(CASE_PIN)

set bterm [$block findBTerm $name]
if {$bterm eq "NULL"} {
  error "no port $name"
}
set bpin [lindex [$bterm getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
if {[$box xMax] != [$die xMax]} {
  error "$name does not stand on the east edge"
}

# The pin keeps its layer, size and height, so only its edge is wrong
set layer [$box getTechLayer]
set depth [expr {[$box xMax] - [$box xMin]}]
set low   [$box yMin]
set high  [$box yMax]
foreach shape [$bpin getBoxes] {
  odb::dbBox_destroy $shape
}
odb::dbBox_create $bpin $layer [$die xMin] $low [expr {[$die xMin] + $depth}] $high
puts "$name moved from the east edge to the west edge on [$layer getName]"

write_db $::env(CASE_OUTPUT)
