# Timing ECO on the routed layout

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
set final_dir [stage_input PNR_FINAL]
file mkdir $final_dir $work_dir/reports
read_db $work_dir/6_route.odb
read_corners
set ::clock_tree_built 1
read_modes
set_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

proc read_extraction {name} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::work_dir/$name.spef
    foreach corner $::scenes {
        read_spef -corner $corner $::work_dir/$name.spef
    }
}

proc report_corners {label} {
    foreach corner $::scenes {
        puts [format "eco: %s, %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    puts "eco: $label, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
        [sta::max_fanout_violation_count] fanout violations"
}

# Describe each net by its pins and their places
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Time on the extracted routes
read_extraction 7_before
report_corners "routed layout"

# Repair slew, load, setup and hold
set before [net_pins]
remove_fillers
global_route -start_incremental

proc net_slew {net} {
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

proc scan_enable_worst_slew {} {
    set worst 0.0
    foreach net [lindex [scan_enable_tree] 1] {
        set worst [expr {max($worst, [net_slew $net])}]
    }
    return $worst
}

# Upsize the scan_en tree's buffers until the tree's slew meets the target on
# the routes as they stand, and return how many were upsized
# The tree is dont_touch, so the repairs leave its slew to this procedure. The
# shift mode leaves scan_en free, which gives the tree its slews in the timer.
set scan_enable_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
set scan_enable_target [expr {$scan_enable_slew_share * $scan_enable_slew_limit}]
proc scan_enable_upsize {} {
    set upsized 0
    for {set round 1} {$round <= 4} {incr round} {
        set changed 0
        foreach inst [lindex [scan_enable_tree] 0] {
            set slew [net_slew [[$inst findITerm Y] getNet]]
            if {$slew <= $::scan_enable_target} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUFx\d+f?)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
                puts "eco: scan_en tree cell [$inst getName] ($master) has $slew ps of slew and is no buffer to upsize"
                continue
            }
            set next [lindex $::scan_enable_sizes [expr {[lsearch $::scan_enable_sizes $size] + 1}]]
            if {$next eq ""} {
                puts "eco: scan_en tree buffer [$inst getName] is already $master, with $slew ps of slew"
                continue
            }
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster ${next}_$flavour]
            $inst setDoNotTouch 1
            incr changed
        }
        incr upsized $changed
        if {$changed == 0} {
            break
        }
    }
    puts [format "eco: scan_en tree, %d buffers upsized, worst slew %.1f ps on the routes before (target %.1f ps)" \
        $upsized [scan_enable_worst_slew] $::scan_enable_target]
    return $upsized
}

# Unroute every net whose pins changed or moved since BEFORE, route them again,
# and fill the rows
proc route_changed {before} {
    set after [net_pins]
    set unrouted 0
    dict for {name terms} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
            set net [$::block findNet $name]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr unrouted
        }
    }
    puts "eco: $unrouted nets changed and are routed again"
    file delete $::work_dir/reports/eco_congestion.rpt
    global_route -end_incremental -congestion_report_file $::work_dir/reports/eco_congestion.rpt
    set overflow [overflow_count $::work_dir/reports/eco_congestion.rpt]
    puts "eco: global route overflow on $overflow gcell edges"
    if {$overflow > 0} {
        error "the ECO left global-route overflow on $overflow gcell edges"
    }
    detailed_route -output_drc $::work_dir/reports/route_drc.rpt \
        -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
        -droute_end_iter $::route_end_iterations -save_guide_updates -verbose 1
    set antennas [check_antennas -report_file $::work_dir/reports/eco_antenna.rpt]
    puts "eco: $antennas antenna violations"
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
}

scan_enable_upsize
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
route_changed $before

# Check the scan_en tree's slew on the new routes
# Moved and upsized buffers take new routes, which can be longer than the
# old ones that the sizes were chosen on. The tree is sized again on the new
# routes while it is over the target, and the last round is held to the limit.
for {set round 1} {1} {incr round} {
    read_extraction 7_round$round
    set worst [scan_enable_worst_slew]
    puts [format "eco: scan_en tree after ECO round %d, worst slew %.1f ps (target %.1f ps, limit %.1f ps)" \
        $round $worst $scan_enable_target $scan_enable_slew_limit]
    if {$worst <= $scan_enable_target || $round == $scan_enable_rounds} {
        break
    }
    set before [net_pins]
    remove_fillers
    global_route -start_incremental
    set upsized [scan_enable_upsize]
    detailed_placement
    route_changed $before
    if {!$upsized} {
        break
    }
}

write_db $work_dir/7_eco.odb
source $flow_dir/write_final.tcl
report_corners "after the ECO"

set worst [scan_enable_worst_slew]
puts [format "eco: scan_en tree after the ECO, worst slew %.1f ps (limit %.1f ps)" $worst $scan_enable_slew_limit]
if {$worst > $scan_enable_slew_limit} {
    error "the scan_en tree has $worst ps of slew after the ECO, over the limit of $scan_enable_slew_limit ps"
}

# Check scan_en at the SE pins and clock-gate test enables
# The repairs can't pad the dont_touch tree, so a miss here needs the tree
# itself changed.
lassign [scan_enable_slack] setup setup_pin hold hold_pin
puts [format "eco: scan_en after the ECO, setup %.1f ps at SS (%s), hold %.1f ps at FF (%s)" \
    $setup $setup_pin $hold $hold_pin]
if {$setup < 0 || $hold < 0} {
    error "scan_en misses its budget at the SE pins after the ECO"
}
