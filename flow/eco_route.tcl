# Metal-only ECO routing

# Start an ECO on the loaded routed database
proc eco_begin {} {
    set ::eco_block [ord::get_db_block]
    set ::eco_touched [dict create]
    set ::eco_cells [eco_cell_snapshot]
    puts "eco_route: [dict size $::eco_cells] cells recorded before the edits"
    global_route -start_incremental
}

# Describe every cell by its master, place and orientation
proc eco_cell_snapshot {} {
    set cells [dict create]
    foreach inst [$::eco_block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc eco_touch {net} {
    dict set ::eco_touched [$net getName] 1
}

proc eco_touched {} {
    return [lsort [dict keys $::eco_touched]]
}

proc eco_find_iterm {inst_name pin_name} {
    set inst [$::eco_block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_route: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_route: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    return $iterm
}

proc eco_find_net {net_name} {
    set net [$::eco_block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco_route: no net $net_name"
    }
    return $net
}

# Create an empty signal net
proc eco_create_net {net_name} {
    if {[$::eco_block findNet $net_name] ne "NULL"} {
        error "eco_route: net $net_name exists already"
    }
    set net [odb::dbNet_create $::eco_block $net_name]
    $net setSigType SIGNAL
    eco_touch $net
    puts "eco_route: created net $net_name"
    return $net
}

# Take a pin off its net, and return the net's name
proc eco_disconnect {inst_name pin_name} {
    set iterm [eco_find_iterm $inst_name $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco_route: $inst_name/$pin_name is connected to no net"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        error "eco_route: $inst_name/$pin_name is on the supply net [$net getName]"
    }
    eco_touch $net
    $iterm disconnect
    puts "eco_route: disconnected $inst_name/$pin_name from [$net getName]"
    return [$net getName]
}

# Connect a free pin to a net
proc eco_connect {inst_name pin_name net_name} {
    set iterm [eco_find_iterm $inst_name $pin_name]
    if {[$iterm getNet] ne "NULL"} {
        error "eco_route: $inst_name/$pin_name is still on [[$iterm getNet] getName]"
    }
    set net [eco_find_net $net_name]
    $iterm connect $net
    eco_touch $net
    puts "eco_route: connected $inst_name/$pin_name to $net_name"
}

# Stop if any cell was added, removed, moved or resized since eco_begin
proc eco_check_cells {} {
    set now [eco_cell_snapshot]
    set faults 0
    dict for {name cell} $::eco_cells {
        if {![dict exists $now $name]} {
            puts "eco_route: FAIL cell $name was removed"
            incr faults
        } elseif {[dict get $now $name] ne $cell} {
            puts "eco_route: FAIL cell $name changed from {$cell} to {[dict get $now $name]}"
            incr faults
        }
    }
    dict for {name cell} $now {
        if {![dict exists $::eco_cells $name]} {
            puts "eco_route: FAIL cell $name ($cell) was added"
            incr faults
        }
    }
    if {$faults} {
        error "eco_route: $faults cells were added, removed, moved or resized"
    }
    puts "eco_route: all [dict size $now] cells as before the edits"
}

# Hold every untouched net, clock nets first, by making it special with its
# shapes as special wires, and keep its own wire aside
# The router moves neighbouring wires and clock trunks to make way for new
# ones, but it never moves special wiring.
proc eco_hold_nets {} {
    set ::eco_held [dict create]
    set shape [odb::new_dbShape]
    set walker [odb::new_dbWireShapeItr]
    set boxes 0
    set clocks {}
    set signals {}
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $::eco_touched [$net getName]]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            lappend clocks $net
        } else {
            lappend signals $net
        }
    }
    foreach net [concat $clocks $signals] {
        set wire [$net getWire]
        set special [odb::dbSWire_create $net ROUTED]
        if {$wire ne "NULL"} {
            $walker begin $wire
            while {[$walker next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr boxes
            }
            $wire detach
        }
        $net setSpecial
        dict set ::eco_held [$net getName] $wire
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $walker
    puts "eco_route: [dict size $::eco_held] nets held as special wiring ([llength $clocks] clock nets), $boxes shapes"
}

# Give every held net its own wire back
proc eco_release_nets {} {
    dict for {name wire} $::eco_held {
        set net [$::eco_block findNet $name]
        $net destroySWires
        $net clearSpecial
        if {$wire ne "NULL"} {
            $wire attach $net
        }
    }
    puts "eco_route: [dict size $::eco_held] held nets have their own wires again"
    set ::eco_held [dict create]
}

# Destroy the wires of the touched nets and route them again
proc eco_route {drc_report} {
    set destroyed 0
    foreach name [eco_touched] {
        set wire [[eco_find_net $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco_route: [llength [eco_touched]] nets touched, $destroyed wires destroyed"
    global_route -end_incremental
    eco_hold_nets
    file delete $drc_report
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
        -droute_end_iter $::route_end_iterations -verbose 1
    eco_release_nets
}

proc eco_write_touched {file_name} {
    set file [open $file_name w]
    foreach name [eco_touched] {
        puts $file $name
    }
    close $file
    puts "eco_route: [llength [eco_touched]] touched nets listed in $file_name"
}

# Count the violations in a router report, which must exist
proc eco_violation_count {report_file} {
    if {![file exists $report_file]} {
        error "eco_route: the router wrote no report $report_file"
    }
    set report [open $report_file]
    set count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    return $count
}

# Check the routed layout as a whole for router rules and antennas
proc eco_check_route {route_report drc_report antenna_report} {
    set routed [eco_violation_count $route_report]
    puts "eco_route: $routed violations left by the route of the touched nets"
    file delete $drc_report
    drt::check_drc -output_file $drc_report
    set violations [eco_violation_count $drc_report]
    puts "eco_route: $violations router violations in the whole layout"
    set antennas [check_antennas -report_file $antenna_report]
    puts "eco_route: $antennas antenna violations"
    if {$routed || $violations || $antennas} {
        error "eco_route: the ECO's route left $routed route, $violations layout and $antennas antenna violations"
    }
}

# Read the slow, typical and fast corners, the SRAM's one view in each
proc eco_read_corners {} {
    define_corners {*}$::eco_corners
    foreach corner $::eco_corners lib_list [list $::slow_libs $::typical_libs $::fast_libs] {
        foreach lib $lib_list {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::macro_lib
    }
    set_dont_use $::dont_use
    set ::scenes $::eco_scenes
}

# Extract, read the parasitics at every scene, and report timing and skew
proc eco_time {label spef_file report_dir} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef_file
    foreach scene $::scenes {
        read_spef -corner $scene $spef_file
    }
    foreach scene $::scenes {
        puts [format "eco_route: %s, %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $scene \
            [worst_slack -max -corner $scene] [sta::total_negative_slack -max -corner $scene] \
            [worst_slack -min -corner $scene]]
    }
    puts "eco_route: $label, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count]\
        capacitance, [sta::max_fanout_violation_count] fanout violations"
    foreach {scene check} {slow setup typical setup fast hold} {
        set report_file $report_dir/eco_${label}_skew_$scene.rpt
        report_clock_skew -$check -corner $scene -digits 1 > $report_file
        set report [open $report_file]
        set skews {}
        foreach line [split [read $report] \n] {
            if {[regexp {^Clock (\S+)} $line -> clock]} {
                continue
            }
            if {[regexp {^\s*(-?[\d.]+) (setup|hold) skew} $line -> skew]} {
                lappend skews $clock $skew
            }
        }
        close $report
        if {![llength $skews]} {
            error "eco_route: no clock skew read from $report_file"
        }
        foreach {clock skew} $skews {
            puts "eco_route: $label, $scene, $check skew of $clock $skew ps"
        }
    }
    report_checks -path_delay max -group_path_count 20 -corner slow -digits 1 > $report_dir/eco_${label}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $report_dir/eco_${label}_hold.rpt
}
