#!/usr/bin/env tclsh
# Netlist with two scan flops swapped

# Exchange the instance names of two flops of one chain in a copy of the
# netlist, so that the chain no longer runs in its listed order.
if {[llength $argv] != 5} {
    puts "usage: scan_swapped_flops.tcl NETLIST CHAIN_LIST OUT CHAIN POSITION,POSITION"
    exit 2
}
lassign $argv netlist chain_list out chain positions
lassign [split $positions ,] first second

# Find the two names in the chain list
set names {}
set file [open $chain_list]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq $chain} {
        lappend names [lindex $line 1]
    }
}
close $file
if {$second >= [llength $names]} {
    puts "scan_swapped_flops: chain $chain has only [llength $names] flops"
    exit 1
}

# Turn each into its Verilog form, escaped, with the closing space
proc verilog_name {name} {
    regsub -all {\\} $name {} plain
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} {
        return $plain
    }
    return "\\$plain "
}
set name_a [verilog_name [lindex $names $first]]
set name_b [verilog_name [lindex $names $second]]

# Swap the two on their instance lines only
set input [open $netlist]
set output [open $out w]
set swapped 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*SDF\S+\s} $line]} {
        if {[string first $name_a $line] >= 0} {
            set line [string map [list $name_a $name_b] $line]
            incr swapped
        } elseif {[string first $name_b $line] >= 0} {
            set line [string map [list $name_b $name_a] $line]
            incr swapped
        }
    }
    puts $output $line
}
close $input
close $output
if {$swapped != 2} {
    puts "scan_swapped_flops: $swapped instance lines changed, not 2"
    exit 1
}
puts "scan_swapped_flops: $out has [string trim $name_a] and [string trim $name_b] of chain $chain swapped"
