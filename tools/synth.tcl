# ==========================================================================
# synth.tcl: gatesyn synthesis of the warp formation unit
# ==========================================================================

# --------------------------------------------------------------------------
# Settings from the Makefile
# --------------------------------------------------------------------------

set top        $env(SYNTH_TOP)
set rtl        $env(SYNTH_RTL)
set parameters $env(SYNTH_PARAMETERS)
set resets     $env(SYNTH_RESETS)
set libraries  $env(SYNTH_LIBRARIES)
set lefs       $env(SYNTH_LEFS)
set macro_list $env(SYNTH_MACRO_LIST)
set macros     $env(SYNTH_MACROS)
set dont_use   $env(SYNTH_DONT_USE)
set sdc        $env(SYNTH_SDC)
set sdc_dir    $env(SYNTH_SDC_DIR)
set threads    $env(SYNTH_THREADS)
set out        $env(SYNTH_OUT)

set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Macro views come from the derived macro list alone
set macro_libraries {}
set macro_lefs      {}
set channel [open $macro_list]
foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [llength $line] != 4} {
        continue
    }
    lassign $line name view corner path
    if {$name ni $macros} {
        continue
    }
    if {$view eq "lef"} {
        lappend macro_lefs $path
    } elseif {$view eq "lib"} {
        dict set macro_libraries $name $corner $path
    }
}
close $channel

# Slow corner, or the typical view where a macro ships only that
set macro_files {}
foreach name $macros {
    if {![dict exists $macro_libraries $name]} {
        error "synth: $name has no Liberty in $macro_list"
    }
    set views [dict get $macro_libraries $name]
    if {[dict exists $views SS]} {
        lappend macro_files [dict get $views SS]
    } else {
        lappend macro_files [dict get $views TT]
    }
}

# Cell libraries first, since the first sets the units; macros last
foreach library $libraries {
    read_liberty $library
}
foreach library $macro_files {
    read_liberty $library
}
read_lef {*}$lefs {*}$macro_lefs

# Every register must be a DFFHQN, which the layout swaps for its SDFH
# twin; DFFHQx4 and the other flops and latches have no such twin
set_dont_use [concat $dont_use {
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
    DFFHQN*_ASAP7_75t_R
    DFFHQN*_ASAP7_75t_SL
}]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

set parameter_options {}
foreach parameter $parameters {
    lappend parameter_options -parameter $parameter
}
read_rtl -top $top {*}$parameter_options {*}$rtl
link_design

# Kit clock gates stay as instantiated, including always-enabled ones
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $gates
unset_dont_use [lsort -unique [lmap gate $gates {get_property $gate ref_name}]]

read_sdc -read_dir $sdc_dir $sdc

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

file mkdir $out
file delete -force $out/stages
synthesize -stages $out/stages

report_results              > $out/$top.results.txt
report_estimate             > $out/$top.estimate.txt
report_cell_usage -flat     > $out/$top.cell_usage.txt
write_netlist $out/${top}_synth.v

# Cell counts by threshold voltage
set counts [dict create L 0 R 0 SL 0 macro 0 other 0]
set total 0
set registers 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } elseif {$master in $macros} {
        dict incr counts macro
    } else {
        dict incr counts other
    }
    if {[string match DFF* $master]} {
        incr registers
    }
    incr total
}
set channel [open $out/$top.cells.txt w]
puts $channel [format "%-12s %s" parameters [expr {[llength $parameters] ? $parameters : "as written"}]]
puts $channel [format "%-12s %d" cells $total]
puts $channel [format "%-12s %d" registers $registers]
puts $channel [format "%-12s %d" macros [dict get $counts macro]]
foreach flavour {L R SL} {
    set share [expr {100.0 * [dict get $counts $flavour] / $total}]
    puts $channel [format "%-12s %d (%.1f%%)" ${flavour}VT [dict get $counts $flavour] $share]
}
puts $channel [format "%-12s %d" other [dict get $counts other]]
close $channel
