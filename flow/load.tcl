# Libraries and settings

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/floorplan.tcl
set_thread_count $threads

# Read the stage inputs from the environment
proc stage_input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}
set work_dir [stage_input PNR_WORK]
file mkdir $work_dir

# Read the physical views unless a database brings them
proc read_physical {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::macro_lef
}

# Read the slow corner for timing
proc read_timing {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_liberty $::macro_lib
    set_dont_use $::dont_use
}

# Read the slow and fast corners, the SRAM's one view in both
proc read_corners {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_liberty -corner slow $::macro_lib
    read_liberty -corner fast $::macro_lib
    set_dont_use $::dont_use
}

# Name the scenes, functional then shift, each at the slow and the fast corner
set scenes {slow fast shift_slow shift_fast}

# Read both modes, with the shift mode timed at both corners too
# The scenes slow and fast of define_corners become those of the functional mode.
proc read_modes {} {
    read_constraints
    define_scene shift_slow -mode shift -liberty [concat $::slow_libs [list $::macro_lib]]
    define_scene shift_fast -mode shift -liberty [concat $::fast_libs [list $::macro_lib]]
    set_mode func
}

# Read the constraints of both modes, again after the clock tree
proc read_constraints {} {
    set_mode func
    read_sdc [stage_input PNR_SDC]
    set_mode shift
    read_sdc [stage_input PNR_SHIFT_SDC]
    set_mode func
}

# Set routing layers and wire values
proc set_layers {} {
    source $::rc_script
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Trace the scan_en tree from its port through its buffers
proc scan_enable_tree {} {
    set nets [list [[$::block findBTerm scan_en] getNet]]
    set buffers {}
    set widest 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set widest [expr {max($widest, [llength [$net getITerms]] - ($index ? 1 : 0))}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUFx|INVx|HB\d+x|CKINVDCx)} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $buffers [lrange $nets 1 end] $widest]
}

# Give the worst setup at SS and hold at FF from scan_en in the shift mode
proc scan_enable_slack {} {
    set slack {}
    foreach {scene side} {shift_slow max shift_fast min} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $scene]
        if {![llength $paths]} {
            error "scan_en has no $side path in $scene"
        }
        lappend slack [expr {[[lindex $paths 0] slack] * 1e12}] [get_full_name [[lindex $paths 0] pin]]
    }
    return $slack
}

# Count the overflowing gcell edges in a congestion report
# The router writes the report only when some edge overflows, so a stale copy is
# removed before each route, and a missing report counts as none only with routes.
proc overflow_count {report_file} {
    if {![grt::have_routes]} {
        error "global routing left no routes"
    }
    if {![file exists $report_file]} {
        return 0
    }
    set report [open $report_file]
    set count [regexp -all -line {^violation type: } [read $report]]
    close $report
    return $count
}
