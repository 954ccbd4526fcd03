#!/usr/bin/env tclsh
# SLVT share of a netlist

if {[llength $argv] < 1 || [llength $argv] > 2} {
    puts "usage: vt_share.tcl NETLIST \[LIMIT_PERCENT\]"
    exit 2
}
lassign $argv netlist limit
if {$limit eq ""} {
    set limit 25.0
}
if {![file exists $netlist]} {
    puts "vt_share: FAIL $netlist does not exist"
    exit 1
}

# Read the netlist, without comments and end keywords
set file [open $netlist]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
regsub -all {\mendmodule\M} $text ";" text

# Count the instances of each flavour, statement by statement
set modules 0
set counts [dict create L 0 SL 0 R 0 SRAM 0]
set physical 0
set macros 0
set unknown {}
set unparsed 0
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
        continue
    }
    set keyword [lindex [split $statement " \t\n("] 0]
    if {$keyword eq "module"} {
        incr modules
        continue
    }
    if {$keyword in {input output inout wire reg tri supply0 supply1 assign}} {
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> master name]} {
        if {$unparsed < 3} {
            puts "vt_share: can't read: [string range $statement 0 80]"
        }
        incr unparsed
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|FILLERxp|DECAP)\w*_ASAP7_75t_\w+$} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $master -> flavour]} {
        dict incr counts $flavour
    } elseif {$master eq "fakeram_256x128"} {
        incr macros
    } else {
        lappend unknown $master
    }
}

# Refuse what was not understood
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$unparsed || [llength $unknown] || $modules != 1 || $cells == 0} {
    puts "vt_share: FAIL $netlist: $modules modules, $cells standard cells, $unparsed statements not read,\
        [llength $unknown] instances of unknown cells[expr {[llength $unknown] ? " ([lindex $unknown 0])" : ""}]"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts "vt_share: $netlist"
puts [format "vt_share: %d standard cells: %d LVT, %d SLVT, %d RVT, %d SRAM flavour; %d tap and fill cells and %d macros not counted" \
    $cells [dict get $counts L] [dict get $counts SL] [dict get $counts R] [dict get $counts SRAM] $physical $macros]
if {$share > $limit} {
    puts [format "vt_share: FAIL SLVT is %.2f %% of the standard cells, over %.1f %%" $share $limit]
    exit 1
}
puts [format "vt_share: PASS SLVT is %.2f %% of the standard cells, within %.1f %%" $share $limit]
