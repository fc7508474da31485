# ==========================================================================
# derive_macro_list.tcl: kit macro views without the withdrawn shape
# ==========================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh derive_macro_list.tcl PLATFORM_DIR OUTPUT"
    exit 2
}
lassign $argv platform output

# The memory release withdraws this shape and nothing else
set withdrawn {fakeram_256x128}

# Block macros of the kit
set lef_of [dict create]
foreach lef [lsort [glob -nocomplain -directory [file join $platform lef] *.lef]] {
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set macro ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set macro $name
        } elseif {$macro ne "" && [regexp {^\s*CLASS\s+BLOCK\M} $line]} {
            dict set lef_of $macro $lef
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $macro} {
            set macro ""
        }
    }
}
if {![dict size $lef_of]} {
    puts stderr "derive_macro_list: no block macro in [file join $platform lef]"
    exit 1
}
foreach name $withdrawn {
    if {![dict exists $lef_of $name]} {
        puts stderr "derive_macro_list: the kit no longer installs $name, so the withdrawal needs review"
        exit 1
    }
    set lef_of [dict remove $lef_of $name]
}

# Liberty corner from the operating conditions
proc liberty_corner {path} {
    if {[string match *.gz $path]} {
        set channel [open $path rb]
        zlib push gunzip $channel
    } else {
        set channel [open $path]
    }
    set head [read $channel 65536]
    close $channel
    if {![regexp {operating_conditions\s*\(\s*"?([A-Za-z]+)} $head -> corner]} {
        error "derive_macro_list: no operating conditions in $path"
    }
    return [string toupper $corner]
}

# Views of each remaining macro
set rows {}
dict for {name lef} $lef_of {
    lappend rows [list $name lef - $lef]
    set libraries [glob -nocomplain -directory [file join $platform lib] -- */$name.lib */$name.lib.gz */${name}_*.lib */${name}_*.lib.gz]
    foreach library [lsort $libraries] {
        lappend rows [list $name lib [liberty_corner $library] $library]
    }
    set layouts [glob -nocomplain -directory [file join $platform gds] -- $name.gds $name.gds.gz ${name}_*.gds ${name}_*.gds.gz]
    foreach layout [lsort $layouts] {
        lappend rows [list $name gds - $layout]
    }
}

# Atomic write
set partial $output.partial
file mkdir [file dirname $output]
set channel [open $partial w]
puts $channel "# macro_list.txt: macro views of the ASAP7 kit for this flow"
puts $channel "# written by scripts/derive_macro_list.tcl from $platform, without [join $withdrawn {, }]"
puts $channel [format "# %-22s %-5s %-7s %s" macro view corner path]
foreach row $rows {
    puts $channel [format "%-24s %-5s %-7s %s" {*}$row]
}
close $channel
file rename -force $partial $output
