# ==========================================================================
# strip_ports.tcl: netlist copy with top outputs made wires
# ==========================================================================

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh strip_ports.tcl NETLIST TOP COPY PORT..."
    exit 2
}
set ports [lassign $argv netlist top copy]

set channel [open $netlist]
set text [read $channel]
close $channel

# Port list of the top
set start [regexp -indices -inline "(?n)^\\s*module\\s+\\\\?$top\[\\s(\]" $text]
if {![llength $start]} {
    puts stderr "strip_ports: no module $top in $netlist"
    exit 1
}
set open [string first "(" $text [lindex $start 0 0]]
set close [string first ";" $text $open]
set header [string range $text $open+1 [string first ")" $text $open]-1]
set kept [lmap port [split $header ","] {
    set port [string trim $port]
    if {$port in $ports} continue
    set port
}]
set text [string replace $text $open $close "(\n    [join $kept ",\n    "]);"]

# Declarations become wires
foreach port $ports {
    set pattern "(?n)^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;"
    if {![regsub $pattern $text "\\1wire\\2$port;" text]} {
        puts stderr "strip_ports: no output $port in $top"
        exit 1
    }
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
