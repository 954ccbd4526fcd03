# Netlist copy without some outputs

# read the words
lassign $argv source target top
set ports [lrange $argv 3 end]
if {$target eq "" || ![llength $ports]} {
    puts stderr "usage: tclsh strip_ports.tcl IN.v OUT.v TOP PORT..."
    exit 2
}

# read the netlist
set channel [open $source r]
set text [read $channel]
close $channel

# find the port list of the top module
if {![regexp -indices "\nmodule\\s+\\\\?$top\\s*\\((\[^;\]*)\\)\\s*;" "\n$text" header list]} {
    puts stderr "strip_ports: no module $top in $source"
    exit 1
}
lassign $list first last
incr first -1
incr last -1
set names [lmap name [split [string range $text $first $last] ","] {string trim $name}]

# drop the ports from the list
foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        puts stderr "strip_ports: $port is not a port of $top"
        exit 1
    }
    set names [lreplace $names $index $index]
}

# Turn each output declaration into a wire, so the logic that drives it stays.
set body_start [expr {$last + 1}]
set head [string range $text 0 $body_start-1]
set body [string range $text $body_start end]
if {![regexp -indices {\nendmodule} $body end]} {
    puts stderr "strip_ports: module $top has no endmodule"
    exit 1
}
set module_body [string range $body 0 [lindex $end 0]]
set rest [string range $body [lindex $end 0]+1 end]
foreach port $ports {
    set pattern "\n(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)\\\\?$port\\s*;"
    set count [regsub $pattern $module_body "\n\\1wire\\2$port;" module_body]
    if {$count != 1} {
        puts stderr "strip_ports: found $count output declarations of $port in $top"
        exit 1
    }
}

# write the copy
set head [string replace $head $first $last [join $names ", "]]
set channel [open $target w]
puts -nonewline $channel "$head$module_body$rest"
close $channel
puts "strip_ports: [llength $ports] ports taken off $top in $target"
