# ==========================================================================
# check_placed.tcl: constraint, macro and supply gate after placement
# ==========================================================================

foreach lef $env(CHECK_LEFS) {
    read_lef $lef
}
foreach library $env(CHECK_LIBS) {
    read_liberty $library
}
read_def $env(CHECK_DEF)

set block    [ord::get_db_block]
set failures 0

proc fail {text} {
    incr ::failures
    puts "check_placed: $text"
}

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------

# Queries written in the constraints themselves must find something;
# those inside the procedures that they call run deeper and are left alone
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::found_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::found_QUERY {*}$args]
        if {[info level] == 1 && ![llength $found] && "-quiet" ni $args} {
            ::fail "QUERY $args matches nothing in [file tail $::env(CHECK_SDC)]"
        }
        return $found
    }]
}
read_sdc $env(CHECK_SDC)
foreach query $queries {
    rename ::$query {}
    rename ::found_$query ::$query
}

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------

# An endpoint that only a path delay bounds counts as constrained
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S.*)$} $line -> name]} {
        continue
    }
    set endpoint [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    set bounded 0
    foreach path [find_timing_paths -to $endpoint -path_delay max] {
        if {abs([$path required]) < 1e-3} {
            set bounded 1
        }
    }
    if {!$bounded} {
        fail "unconstrained endpoint $name"
        incr unconstrained
    }
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set core       [$block getCoreArea]
set grid       [[ord::get_db_tech] getManufacturingGrid]
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[$master getName] ni $env(CHECK_MACROS)} {
        fail "macro $name is a [$master getName], which the design does not list"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is not placed"
    }
    # Pins run along M4 rows, so no quarter turn
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    foreach other [lrange $macros $first+1 end] {
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            fail "macros [[lindex $macros $first] getName] and [$other getName] overlap"
        }
    }
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
    }
}
if {![llength $supplies]} {
    fail "no supply net"
}

# Each supply pin on a net of its own kind
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}

# Each grid in one piece; cells join their rails only once legalized
foreach net $supplies {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
        fail "supply net [$net getName] is not in one piece: $message"
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

puts [format "check_placed: %d macros, %d supply nets, %d unconstrained endpoints, %d faults" \
    [llength $macros] [llength $supplies] $unconstrained $failures]
exit [expr {$failures > 0}]
