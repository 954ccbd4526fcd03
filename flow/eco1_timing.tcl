# Timing of the first ECO's edit

# The touched nets have no route yet, so they take placement-estimated
# parasitics and every other net keeps its extracted ones.
source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/eco1_map.tcl
source $flow_dir/eco1_edit.tcl
source $flow_dir/settings/cts.tcl
read_db [stage_input ECO1_TIMING_DB]
read_corners
set ::clock_tree_built 1
read_modes
set_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Estimate every net, then read the extraction without the touched nets
# The estimate stays on a net that the file does not name.
puts "eco1: placement estimate on every net, then [stage_input ECO1_TIMING_SPEF] on the untouched ones"
estimate_parasitics -placement
foreach scene $scenes {
    read_spef -corner $scene [stage_input ECO1_TIMING_SPEF]
}

# Look a cell up in the timer, whose names keep the netlist's escapes
proc sta_cell {inst} {
    set name [$inst getName]
    set cells [get_cells -quiet $name]
    if {![llength $cells]} {
        set cells [get_cells -quiet [string map {\\ \\\\} $name]]
    }
    if {[llength $cells] != 1} {
        error "eco1: the timer finds [llength $cells] cells for $name"
    }
    return $cells
}

proc sta_pin {inst pin} {
    return [get_pins -of_objects [sta_cell $inst] -filter "lib_pin_name == $pin"]
}

# Print the worst path of one check, and fail when there is none
proc worst {label scene delay args} {
    set paths [find_timing_paths {*}$args -path_delay $delay -corner $scene -group_path_count 1]
    if {![llength $paths]} {
        error "eco1: no $delay path for $label in $scene"
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack]}]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "eco1: %-40s %-10s %-5s slack %7.1f ps at %s" $label $scene $kind $slack \
        [get_full_name [get_property $path endpoint]]]
    return $path
}

# Find the match flop and its successor G in the chain
set flop ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_dff$} [$inst getName] -> group]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [$clock getName] ne "spare_g${group}_lo"} {
            set flop $inst
        }
    }
}
set ports [get_ports [eco1::prediction_ports]]
set reset_register [eco1::core_reset_register]
set responses {}
foreach name [eco1::prediction_ports] {
    lassign [eco1::cone [[$block findBTerm $name] getNet] 24] leaves
    foreach leaf $leaves {
        if {$leaf ne [$reset_register getName] && ($flop eq "" || $leaf ne [$flop getName])} {
            lappend responses $leaf
        }
    }
}
set responses [lmap name [lsort -unique $responses] {sta_cell [$block findInst $name]}]

# Paths to the prediction ports
foreach scene {slow fast} {
    worst "response registers -> pred_*" $scene max -from $responses -to $ports
    worst "core reset -> pred_*" $scene max -from [sta_cell $reset_register] -to $ports
}
if {$flop eq ""} {
    puts "eco1: no spare flop in use, so the match paths are not timed"
} else {
    set successor ""
    foreach iterm [eco1::loads [[$flop findITerm QN] getNet]] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set successor [$iterm getInst]
        }
    }
    if {$successor eq ""} {
        error "eco1: the match flop's QN feeds no scan input"
    }
    puts "eco1: match flop [$flop getName], chain successor [$successor getName]"
    foreach scene {slow fast} {
        set path [worst "match_q -> pred_*" $scene max -from [sta_cell $flop] -to $ports]
        if {$scene eq "slow"} {
            set match_path $path
        }
        set path [worst "compare -> match_q D" $scene max -to [sta_pin $flop D]]
        if {$scene eq "slow"} {
            set compare_path $path
        }
    }
    foreach scene {fast slow} {
        worst "hold into match_q D" $scene min -to [sta_pin $flop D]
    }
    foreach scene {shift_fast shift_slow} {
        worst "shift into match_q SI" $scene min -to [sta_pin $flop SI]
        worst "shift match_q -> G SI" $scene min -to [sta_pin $successor SI]
        worst "shift match_q -> G SI" $scene max -to [sta_pin $successor SI]
    }
    report_checks -path_delay max -corner slow -from [sta_cell $flop] -to $ports -fields {slew cap fanout} -digits 1
    report_checks -path_delay max -corner slow -to [sta_pin $flop D] -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner shift_fast -to [sta_pin $successor SI] -fields {slew cap fanout} -digits 1
}

# Worst slack of each scene
foreach scene $scenes {
    puts [format "eco1: %-10s setup WNS %7.1f ps, hold WNS %7.1f ps" $scene \
        [expr {[worst_slack -max -corner $scene]}] [expr {[worst_slack -min -corner $scene]}]]
}
