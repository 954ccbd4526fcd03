# Worst setup paths by unit

source [file dirname [file normalize [info script]]]/../flow/settings/common.tcl
set_thread_count $threads
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 50}]
set output $::env(PATHS_OUT)

# Read the layout and the slow corner
read_db $::env(PATHS_DB)
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $macro_lib
if {[info exists ::env(PATHS_PROPAGATED)] && $::env(PATHS_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
} else {
    source $rc_script
    estimate_parasitics -placement
}

# Name the side of a path: a port group, an SRAM or the unit of a register
proc side {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        regsub {(_\d+)?(\[\d+\])?$} $name {} group
        return "port $group"
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "fakeram_256x128"} {
        return "SRAM [get_property $pin lib_pin_name]"
    }
    return [lindex [split [get_full_name $cell] .] 0]
}

# Collect the worst path of each endpoint over all path groups
set found {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_property $path slack] $path]
}
set paths {}
foreach entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
    lappend paths [lindex $entry 1]
}
set file [open $output w]
puts $file "slack_ps,startpoint,endpoint,from,to,levels"
set kinds [dict create]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set levels [llength [get_property $path points]]
    set from [side $start]
    set to [side $end]
    puts $file [format "%.1f,%s,%s,%s,%s,%d" $slack [get_full_name $start] [get_full_name $end] $from $to $levels]
    set kind "$from -> $to"
    if {[dict exists $kinds $kind]} {
        lassign [dict get $kinds $kind] number worst
        dict set kinds $kind [list [incr number] [expr {min($worst, $slack)}]]
    } else {
        dict set kinds $kind [list 1 $slack]
    }
}
close $file

# Write the worst path in full
if {[llength $paths]} {
    set worst [lindex $paths 0]
    report_checks -path_delay max -through [get_property $worst startpoint] -to [get_property $worst endpoint] \
        -fields {cap slew fanout} -digits 1 > [file rootname $output].rpt
}

# Summarize the kinds, worst first
set rows {}
dict for {kind figures} $kinds {
    lappend rows [list $kind {*}$figures]
}
foreach row [lsort -real -index 2 $rows] {
    lassign $row kind number worst
    puts [format "paths: %3d endpoints, worst %7.1f ps  %s" $number $worst $kind]
}
puts "paths: [llength $paths] endpoints written to $output"

# Report the worst path of each kind that the plan names
set banks [get_cells -filter "ref_name == fakeram_256x128" *]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
set kinds [list \
    [list "pins to L0 select" [get_ports lookup_*] [get_cells u_l0.*]] \
    [list "pins to request queue" [get_ports lookup_*] [get_cells u_queue.*]] \
    [list "pins to write buffer" [get_ports train_*] [get_cells u_wbuf.*]] \
    [list "bank issue" {} $bank_inputs] \
    [list "SRAM read" $banks {}] \
    [list "crossbar to response" [get_cells u_xbar.*] [get_cells u_resp.*]] \
    [list "to prediction pins" {} [get_ports {pred_* lookup_ready}]] \
    [list "write-buffer forward" [get_cells u_wbuf.*] [get_cells u_xbar.*]] \
    [list "write-buffer read pick" [get_cells u_wbuf.*] [get_cells u_wbuf.*]]]
foreach kind $kinds {
    lassign $kind name from to
    set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $from]} {
        lappend options -from $from
    }
    if {[llength $to]} {
        lappend options -to $to
    }
    set found [find_timing_paths {*}$options]
    if {[llength $found] == 0} {
        puts [format "kind: %-24s no path" $name]
        continue
    }
    set path [lindex $found 0]
    puts [format "kind: %-24s worst %7.1f ps  %s to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
