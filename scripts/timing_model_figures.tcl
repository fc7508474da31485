# ==========================================================================
# timing_model_figures.tcl: port, clock and reset figures of the timing models
# ==========================================================================

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh timing_model_figures.tcl SLOW_LIB TYPICAL_LIB FAST_LIB OUTPUT"
    exit 2
}
lassign $argv slow_lib typical_lib fast_lib output
file delete $output

# Conditions of the integration notes, in ps and fF
set clock_slew 20.0
set data_slew  20.0
set load       4.0

# Port groups as label, port names and clock. A label may take the bits
# with an arc (%1$d) and all bits (%2$d) of its group.
set input_groups {
    {``rast_valid``, ``rast_data`` (%1$d of %2$d bits)}
        {rast_valid rast_data} clk
    {depth-unit inputs (%2$d bits)}
        {dep_retire_* dep_retest_credit dep_result_*} clk
    {``warp_ready``}
        {warp_ready} clk
    {``ring_in``, to ``ring_clk``}
        {ring_in} ring_clk
}
set output_groups {
    {``rast_ready``}
        {rast_ready} clk
    {``dep_retest_valid``, ``dep_retest_data``}
        {dep_retest_valid dep_retest_data} clk
    {``warp_valid``, ``warp_data`` (%1$d of %2$d bits)}
        {warp_valid warp_data} clk
    {``ring_out``, from ``ring_clk``}
        {ring_out} ring_clk
}

# --------------------------------------------------------------------------
# Liberty reader
# --------------------------------------------------------------------------

# A group is a list of type, name, attributes and child groups. Text that
# is neither a group nor an attribute stops the read.
proc read_liberty {path} {
    if {![file isfile $path]} {
        error "$path: no such file"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\n} $text " " text

    set pattern {(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;?}
    set rest [string trim [regsub -all $pattern $text ""]]
    if {$rest ne ""} {
        error "$path: not understood: [string range $rest 0 80]"
    }

    set stack [list [list root "" {} {}]]
    foreach {match type name close attribute value complex arguments} [regexp -all -inline $pattern $text] {
        if {$type ne ""} {
            lappend stack [list $type [string trim $name " \""] {} {}]
        } elseif {$close ne ""} {
            if {[llength $stack] < 2} {
                error "$path: unbalanced braces"
            }
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            lset stack end 3 end+1 $group
        } else {
            if {$attribute ne ""} {
                set key $attribute
                set value [string trim $value " \""]
            } else {
                set key $complex
                set value [lmap item [split $arguments ,] {string trim $item " \""}]
                if {$key in {index_1 index_2 values}} {
                    set value [numbers $path [string map {\" ,} $arguments]]
                }
            }
            set attributes [lindex $stack end 2]
            dict set attributes $key $value
            lset stack end 2 $attributes
        }
    }
    if {[llength $stack] != 1} {
        error "$path: unbalanced braces"
    }
    set library [lindex $stack 0 3 0]
    if {[lindex $library 0] ne "library"} {
        error "$path: no library group"
    }
    return $library
}

proc numbers {path text} {
    set found {}
    foreach item [split $text ,] {
        set item [string trim $item]
        if {$item eq ""} {
            continue
        }
        if {![string is double -strict $item]} {
            error "$path: '$item' is not a number"
        }
        lappend found $item
    }
    return $found
}

proc children {group type} {
    set found {}
    foreach child [lindex $group 3] {
        if {[lindex $child 0] eq $type} {
            lappend found $child
        }
    }
    return $found
}

# An attribute, or the default where one is given and the group has none
proc attribute {group key args} {
    set attributes [lindex $group 2]
    if {[dict exists $attributes $key]} {
        return [dict get $attributes $key]
    }
    if {[llength $args]} {
        return [lindex $args 0]
    }
    error "[lindex $group 0] [lindex $group 1]: no $key"
}

# --------------------------------------------------------------------------
# Table lookup
# --------------------------------------------------------------------------

# Linear between the two nearest index points, and beyond the ends along
# the end segment, as timers do
proc interpolate {points values at} {
    if {[llength $points] == 1} {
        return [lindex $values 0]
    }
    set index 0
    while {$index < [llength $points] - 2 && $at > [lindex $points [expr {$index + 1}]]} {
        incr index
    }
    lassign [lrange $points $index [expr {$index + 1}]] x0 x1
    lassign [lrange $values $index [expr {$index + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# The table's value at the conditions, in library units. The template
# names the variable of each index.
proc lookup {templates table conditions} {
    set name [lindex $table 1]
    set values [attribute $table values]
    if {$name eq "scalar"} {
        if {[llength $values] != 1} {
            error "scalar table with [llength $values] values"
        }
        return [lindex $values 0]
    }
    if {![dict exists $templates $name]} {
        error "table template $name not defined"
    }
    set template [dict get $templates $name]

    set axes {}
    foreach number {1 2} {
        set key variable_$number
        if {![dict exists [lindex $template 2] $key]} {
            break
        }
        set variable [dict get [lindex $template 2] $key]
        if {![dict exists $conditions $variable]} {
            error "table template $name: variable $variable not known"
        }
        if {[dict exists [lindex $table 2] index_$number]} {
            set points [dict get [lindex $table 2] index_$number]
        } else {
            set points [attribute $template index_$number]
        }
        lappend axes $points [dict get $conditions $variable]
    }

    if {[llength $axes] == 2} {
        lassign $axes points at
        if {[llength $values] != [llength $points]} {
            error "table $name: [llength $values] values for [llength $points] points"
        }
        return [interpolate $points $values $at]
    }
    if {[llength $axes] != 4} {
        error "table template $name has no variable"
    }
    lassign $axes rows row_at columns column_at
    if {[llength $values] != [llength $rows] * [llength $columns]} {
        error "table $name: [llength $values] values for [llength $rows] x [llength $columns] points"
    }
    set row_values {}
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set first [expr {$row * [llength $columns]}]
        lappend row_values [interpolate $columns [lrange $values $first [expr {$first + [llength $columns] - 1}]] $column_at]
    }
    return [interpolate $rows $row_values $row_at]
}

# --------------------------------------------------------------------------
# Arcs of one model
# --------------------------------------------------------------------------

# Pins of the cell, those inside a bus group too
proc pins_of {group} {
    set found {}
    foreach child [lindex $group 3] {
        if {[lindex $child 0] in {pin bus}} {
            lappend found $child
        }
        if {[lindex $child 0] eq "bus"} {
            lappend found {*}[pins_of $child]
        }
    }
    return $found
}

# Each arc as port, clock, timing type, its values in ps and their tables.
# The models hold the early times of an arc in its group with an sdf_cond,
# and that group's type is marked early.
proc model_arcs {path} {
    set library [read_liberty $path]
    set cells [children $library cell]
    if {[llength $cells] != 1} {
        error "$path: [llength $cells] cells, one expected"
    }

    set scales {ps 1.0 ns 1000.0}
    if {![regexp {^1(ps|ns)$} [attribute $library time_unit] match time_unit]} {
        error "$path: time unit [attribute $library time_unit] not known"
    }
    lassign [attribute $library capacitive_load_unit] count capacitance_unit
    set capacitance_unit [string tolower $capacitance_unit]
    if {$count != 1 || $capacitance_unit ni {ff pf}} {
        error "$path: capacitance unit $count $capacitance_unit not known"
    }
    set time_scale [dict get $scales $time_unit]
    set load_scale [expr {$capacitance_unit eq "ff" ? 1.0 : 1000.0}]
    set conditions [dict create \
        related_pin_transition       [expr {$::clock_slew / $time_scale}] \
        input_net_transition         [expr {$::clock_slew / $time_scale}] \
        constrained_pin_transition   [expr {$::data_slew / $time_scale}] \
        total_output_net_capacitance [expr {$::load / $load_scale}]]

    set templates {}
    foreach template [children $library lu_table_template] {
        dict set templates [lindex $template 1] $template
    }

    set arcs {}
    set ports {}
    foreach pin [pins_of [lindex $cells 0]] {
        set port [lindex $pin 1]
        set direction [attribute $pin direction]
        if {[lindex $pin 0] eq "pin"} {
            dict set ports $port $direction
        }
        foreach timing [children $pin timing] {
            set clock [attribute $timing related_pin ""]
            set type  [attribute $timing timing_type]
            if {[dict exists [lindex $timing 2] sdf_cond]} {
                append type " early"
            }
            set tables {}
            set values {}
            foreach table [lindex $timing 3] {
                if {[lindex $table 0] in {cell_rise cell_fall rise_constraint fall_constraint}} {
                    if {[catch {lookup $templates $table $conditions} value]} {
                        error "$path: pin $port, $type to $clock: $value"
                    }
                    lappend tables [lindex $table 0]
                    lappend values [expr {$value * $time_scale}]
                }
            }
            if {[lsort $tables] ni {{cell_fall cell_rise} {fall_constraint rise_constraint}}} {
                error "$path: pin $port, $type to $clock has tables {$tables}, a rise and fall pair expected"
            }
            lappend arcs [list $port $clock $type $values $tables]
        }
    }
    return [list $ports $arcs]
}

# --------------------------------------------------------------------------
# Figures by port group
# --------------------------------------------------------------------------

# Bus bits are matched by the name of their bus
proc in_group {port names} {
    regsub {\[\d+\]$} $port "" base
    foreach name $names {
        if {[string match $name $base]} {
            return 1
        }
    }
    return 0
}

# Worst value of one arc type over a group, the larger or smaller of its
# rise and fall tables, with its port and the number of ports with the arc
proc worst {model names direction clock type pick} {
    lassign $model ports arcs
    set best {}
    set timed {}
    foreach arc $arcs {
        lassign $arc port arc_clock arc_type values
        if {$arc_clock ne $clock || $arc_type ne $type || ![in_group $port $names]} {
            continue
        }
        if {[dict get $ports $port] ne $direction} {
            continue
        }
        dict set timed $port 1
        set value [tcl::mathfunc::$pick {*}$values]
        if {$best eq "" || ($pick eq "max" ? $value > [lindex $best 0] : $value < [lindex $best 0])} {
            set best [list $value $port]
        }
    }
    if {$best eq ""} {
        error "no $type arc to $clock on [join $names {, }]"
    }
    return [list {*}$best [dict size $timed]]
}

# Every figure of a row must cover the same ports. The label takes their
# number and the number of ports in the group.
proc row_label {label model names direction figures} {
    set timed [lsort -unique [lmap figure $figures {lindex $figure 2}]]
    if {[llength $timed] != 1} {
        error "[join $names {, }]: arcs on [join $timed { or }] ports, depending on the figure"
    }
    set all 0
    dict for {port port_direction} [lindex $model 0] {
        if {$port_direction eq $direction && [in_group $port $names]} {
            incr all
        }
    }
    return [format $label $timed $all]
}

proc table_rows {header widths rows} {
    set lines [list ".. list-table::" "   :header-rows: 1" "   :widths: $widths" ""]
    foreach row [concat [list $header] $rows] {
        lappend lines "   * - [lindex $row 0]"
        foreach cell [lrange $row 1 end] {
            lappend lines "     - $cell"
        }
    }
    return [join $lines \n]
}

# --------------------------------------------------------------------------
# Clock and reset arcs
# --------------------------------------------------------------------------

# One table of the one arc of a type on a port. Every sink takes the rising
# clock edge, so clock tree paths are read from their rise tables.
proc arc_value {model port clock type table} {
    set found {}
    foreach arc [lindex $model 1] {
        lassign $arc arc_port arc_clock arc_type values tables
        if {$arc_port eq $port && $arc_clock eq $clock && $arc_type eq $type} {
            lappend found [lindex $values [lsearch -exact $tables $table]]
        }
    }
    if {[llength $found] != 1} {
        error "$port: [llength $found] $type arcs to '$clock', one expected"
    }
    return [lindex $found 0]
}

# Bits of a group that no arc of the type reaches, as bus ranges from the
# highest bit down
proc untimed {model names direction clock type} {
    lassign $model ports arcs
    set timed {}
    foreach arc $arcs {
        lassign $arc port arc_clock arc_type
        if {$arc_clock eq $clock && $arc_type eq $type} {
            dict set timed $port 1
        }
    }
    set bits {}
    dict for {port port_direction} $ports {
        if {$port_direction ne $direction || ![in_group $port $names] || [dict exists $timed $port]} {
            continue
        }
        if {![regexp {^(.*)\[(\d+)\]$} $port match bus bit]} {
            error "$port has no $type arc to $clock"
        }
        dict lappend bits $bus $bit
    }
    set ranges {}
    foreach bus [lsort [dict keys $bits]] {
        set run {}
        foreach bit [lsort -integer -decreasing [dict get $bits $bus]] {
            if {[llength $run] && $bit != [lindex $run end] - 1} {
                lappend ranges [bit_range $bus $run]
                set run {}
            }
            lappend run $bit
        }
        lappend ranges [bit_range $bus $run]
    }
    return [expr {[llength $ranges] ? [join $ranges {, }] : "none"}]
}

proc bit_range {bus run} {
    if {[llength $run] == 1} {
        return "``$bus\[[lindex $run 0]\]``"
    }
    return "``$bus\[[lindex $run 0]:[lindex $run end]\]``"
}

# Figures
if {[catch {
    set slow    [model_arcs $slow_lib]
    set typical [model_arcs $typical_lib]
    set fast    [model_arcs $fast_lib]

    set input_rows {}
    set notes {}
    foreach {label names clock} $input_groups {
        set figures [list \
            [worst $slow $names input $clock setup_rising max] \
            [worst $slow $names input $clock hold_rising max] \
            [worst $fast $names input $clock hold_rising max]]
        set label [row_label $label $slow $names input $figures]
        lappend input_rows [list $label {*}[lmap figure $figures {format "%.1f ps" [lindex $figure 0]}]]
        lappend notes [format "%-48s setup slow %s, hold slow %s, hold fast %s" $label {*}[lmap figure $figures {lindex $figure 1}]]
    }

    set output_rows {}
    foreach {label names clock} $output_groups {
        set figures [list \
            [worst $slow $names output $clock rising_edge max] \
            [worst $fast $names output $clock {rising_edge early} min]]
        set label [row_label $label $slow $names output $figures]
        lappend output_rows [list $label {*}[lmap figure $figures {format "%.1f ps" [lindex $figure 0]}]]
        lappend notes [format "%-48s latest slow %s, earliest fast %s" $label {*}[lmap figure $figures {lindex $figure 1}]]
    }

    set models [list $slow $typical $fast]
    set arc_rows {}
    foreach clock {clk ring_clk} {
        lappend arc_rows [list "``$clock`` clock tree path, fastest to slowest sink" {*}[lmap model $models {
            format "%.1f to %.1f ps" \
                [arc_value $model $clock "" min_clock_tree_path cell_rise] \
                [arc_value $model $clock "" max_clock_tree_path cell_rise]}]]
    }
    lappend arc_rows [list "``clk`` minimum period" {*}[lmap model $models {
        format "%.1f ps" [lindex [worst $model clk input clk minimum_period max] 0]}]]
    foreach {reset clock} {rst_n clk ring_rst_n ring_clk} {
        lappend arc_rows [list "``$reset`` setup to ``$clock``" {*}[lmap model $models {
            format "%.1f ps" [lindex [worst $model $reset input $clock setup_rising max] 0]}]]
    }
    foreach {reset port} {rst_n rast_ready rst_n warp_valid rst_n dep_retest_valid ring_rst_n ring_out} {
        lappend arc_rows [list "``$reset`` to ``$port``" {*}[lmap model $models {
            format "%.1f ps" [lindex [worst $model $port output $reset combinational max] 0]}]]
    }

    set untimed_rows {}
    foreach {groups direction type} [list $input_groups input setup_rising $output_groups output rising_edge] {
        foreach {label names clock} $groups {
            set label [row_label $label $slow $names $direction [list [worst $slow $names $direction $clock $type max]]]
            lappend untimed_rows [list $label [untimed $slow $names $direction $clock $type]]
        }
    }
} message]} {
    puts stderr "timing_model_figures: $message"
    exit 1
}

# List tables of the integration notes
set fragment [join [list \
    [table_rows {Inputs {Setup, slow} {Hold, slow} {Hold, fast}} {40 20 20 20} $input_rows] \
    [table_rows {Outputs {Latest, slow} {Earliest, fast}} {52 24 24} $output_rows] \
    [table_rows {Arc Slow Typical Fast} {40 20 20 20} $arc_rows] \
    [table_rows {Ports {Bits without an arc}} {40 60} $untimed_rows]] \n\n]

set channel [open $output w]
puts $channel $fragment
close $channel
puts $fragment
puts ""
puts "worst ports"
puts [join $notes \n]
puts "written to $output"
