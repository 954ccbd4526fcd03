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
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# Unroute every net whose pins changed or moved, so that the router takes it again
set after [net_pins]
set unrouted 0
dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr unrouted
    }
}
puts "eco: $unrouted nets changed and are routed again"
file delete $work_dir/reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $work_dir/reports/eco_congestion.rpt
set overflow [overflow_count $work_dir/reports/eco_congestion.rpt]
puts "eco: global route overflow on $overflow gcell edges"
if {$overflow > 0} {
    error "the ECO left global-route overflow on $overflow gcell edges"
}

# Route the changed nets
detailed_route -output_drc $work_dir/reports/route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_end_iterations -save_guide_updates -verbose 1
set antennas [check_antennas -report_file $work_dir/reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $work_dir/7_eco.odb
source $flow_dir/write_final.tcl
report_corners "after the ECO"
