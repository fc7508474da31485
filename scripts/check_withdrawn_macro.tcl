# ==========================================================================
# check_withdrawn_macro.tcl: no built view holds the withdrawn macro
# ==========================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh check_withdrawn_macro.tcl BUILD_FOLDER MACRO_LIST"
    exit 2
}
lassign $argv root macro_list

set withdrawn  fakeram_256x128
set patterns   {*.v *.v.gz *.def *.def.gz *.gds *.gds.gz *.gdsii}
set chunk      1048576

# Files to search
proc views {folder patterns} {
    set found {}
    foreach path [lsort [glob -nocomplain -directory $folder *]] {
        if {[file type $path] eq "link" && [file isdirectory $path]} {
            continue
        }
        if {[file isdirectory $path]} {
            lappend found {*}[views $path $patterns]
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [file tail $path]]} {
                lappend found $path
                break
            }
        }
    }
    return $found
}

# Byte search in chunks, packed files unpacked on the fly
proc holds {path word chunk} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set overlap [expr {[string length $word] - 1}]
    set tail ""
    set hit 0
    while {!$hit} {
        set block [read $channel $chunk]
        if {$block eq ""} {
            break
        }
        set hit [expr {[string first $word $tail$block] >= 0}]
        set tail [string range $block end-[expr {$overlap - 1}] end]
    }
    close $channel
    return $hit
}

if {![file isdirectory $root]} {
    puts stderr "check_withdrawn_macro: no folder $root"
    exit 1
}
if {![file isfile $macro_list]} {
    puts stderr "check_withdrawn_macro: no macro list $macro_list"
    exit 1
}

# Macro list rows, its header aside
set failures {}
set channel [open $macro_list]
foreach line [split [read $channel] "\n"] {
    if {![string match "#*" $line] && [string first $withdrawn $line] >= 0} {
        lappend failures $macro_list
        break
    }
}
close $channel

# Netlists, DEF and GDS
set files [views [file normalize $root] $patterns]
if {![llength $files]} {
    puts stderr "check_withdrawn_macro: no netlist, DEF or GDS under $root"
    exit 1
}
foreach path $files {
    if {[holds $path $withdrawn $chunk]} {
        lappend failures $path
    }
}

foreach path $failures {
    puts "withdrawn macro $withdrawn found in $path"
}
puts "withdrawn macro check: [llength $files] views and the macro list searched, [llength $failures] hold $withdrawn"
exit [expr {[llength $failures] > 0}]
