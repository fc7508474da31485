# ==========================================================================
# netlist_gate_swapped.tcl: netlist copy with one gate swapped for its dual
# ==========================================================================

lassign $argv input output port

set file [open $input]
set text [read $file]
close $file

# Instances by the net on their output
set drivers {}
set pattern {\n\s*(\w+)\s+(\S+)\s*\(([^;]*)\);}
foreach {statement cell name pins} [regexp -all -inline -indices $pattern $text] {
  if {[regexp {\.Y\(\s*([^\s\)]+)\s*\)} [string range $text {*}$pins] match net]} {
    dict set drivers $net [list $cell $name $pins]
  }
}

# The two-input gate ahead of the port, through its output buffers, becomes
# its dual (AND2 and OR2, NAND2 and NOR2), which has the same pins
set duals {AND2 OR2 OR2 AND2 NAND2 NOR2 NOR2 NAND2}
set net $port
while {1} {
  if {![dict exists $drivers $net]} {
    error "no gate drives $net"
  }
  lassign [dict get $drivers $net] cell name pins
  set master [string range $text {*}$cell]
  if {![string match BUF* $master]} {
    break
  }
  regexp {\.A\(\s*([^\s\)]+)\s*\)} [string range $text {*}$pins] match net
}
if {![regexp {^(AND2|OR2|NAND2|NOR2)(x[0-9p]+_ASAP7_75t_(?:R|L|SL))$} $master match function rest]} {
  error "$port is driven by $master, not by a two-input AND, OR, NAND or NOR"
}
set swapped [dict get $duals $function]$rest

set instance [string range $text {*}$name]
set text [string replace $text {*}$cell $swapped]
puts "$instance ahead of $port swapped from $master to $swapped"

set file [open $output w]
puts -nonewline $file $text
close $file
