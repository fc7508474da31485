# ==========================================================================
# chain_parameters.tcl: scan chain list to testbench parameters
# ==========================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh chain_parameters.tcl CHAIN_LIST OUTPUT"
    exit 2
}
lassign $argv chain_list output

# --------------------------------------------------------------------------
# Chain list
# --------------------------------------------------------------------------

# A chain line gives index, input, output, clock, length and inversion.
# The flop names that follow it are counted against its length.
set chains {}
set file [open $chain_list r]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[lindex $line 0] eq "chain"} {
        if {[llength $line] != 7} {
            error "$chain_list: malformed chain line: $line"
        }
        lassign $line keyword index input_port output_port clock length inverting
        if {[dict exists $chains $index]} {
            error "$chain_list: chain $index listed twice"
        }
        if {$input_port ne "scan_in\[$index\]" || $output_port ne "scan_out\[$index\]"} {
            error "$chain_list: chain $index runs from $input_port to $output_port"
        }
        if {$clock ni {clk ring_clk}} {
            error "$chain_list: chain $index on unknown clock $clock"
        }
        if {$inverting ni {yes no}} {
            error "$chain_list: chain $index has inversion '$inverting'"
        }
        dict set chains $index [dict create clock $clock length $length inverting $inverting flops 0]
        set current $index
        continue
    }
    if {![info exists current]} {
        error "$chain_list: flop listed before any chain"
    }
    dict with chains $current {
        incr flops
    }
}
close $file

# --------------------------------------------------------------------------
# Consistency
# --------------------------------------------------------------------------

set count [dict size $chains]
if {$count == 0} {
    error "$chain_list: no chains"
}
for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $chains $index]} {
        error "$chain_list: chain $index missing"
    }
    set chain [dict get $chains $index]
    if {[dict get $chain flops] != [dict get $chain length]} {
        error "$chain_list: chain $index lists [dict get $chain flops] flops for a length of [dict get $chain length]"
    }
}

# --------------------------------------------------------------------------
# Parameters
# --------------------------------------------------------------------------

proc column {chains count key values} {
    set items {}
    for {set index 0} {$index < $count} {incr index} {
        set value [dict get $chains $index $key]
        lappend items [expr {[dict exists $values $value] ? [dict get $values $value] : $value}]
    }
    return [join $items ", "]
}

set lengths   [column $chains $count length {}]
set inverting [column $chains $count inverting {yes 1 no 0}]
set ring      [column $chains $count clock {clk 0 ring_clk 1}]
set longest   [tcl::mathfunc::max {*}[dict values [dict map {index chain} $chains {dict get $chain length}]]]

set file [open $output.partial w]
puts $file "// [file tail $output]: written by chain_parameters.tcl from [file tail $chain_list], not edited"
puts $file ""
puts $file "localparam int CHAIN_COUNT                  = $count;"
puts $file "localparam int CHAIN_LONGEST                = $longest;"
puts $file "localparam int CHAIN_LENGTH    \[CHAIN_COUNT\] = '{$lengths};"
puts $file "localparam bit CHAIN_INVERTING \[CHAIN_COUNT\] = '{$inverting};"
puts $file "localparam bit CHAIN_RING      \[CHAIN_COUNT\] = '{$ring};"
close $file
file rename -force $output.partial $output

puts "scan chains: $count chains, lengths $lengths"
