# Routing

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
set final_dir [stage_input PNR_FINAL]
file mkdir $final_dir $work_dir/reports
read_db $work_dir/5_cts.odb
read_corners
set ::clock_tree_built 1
read_modes
set_layers
set_wire_rc -clock -layer $clock_wire_layer

# Route globally
# The router may end with a little overflow and no error, so the stage counts it
# and stops, since detailed routing is started only on a clean global route.
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $layer_adjustment
file delete $work_dir/reports/route_congestion.rpt $work_dir/reports/route_congestion_repair.rpt
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $work_dir/reports/route_congestion.rpt -verbose
set overflow [overflow_count $work_dir/reports/route_congestion.rpt]
puts "route: global route overflow on $overflow gcell edges"
if {$overflow > 0} {
    error "global routing left overflow on $overflow gcell edges"
}
write_db $work_dir/6_1_global.odb

# Repair timing on the global routes
estimate_parasitics -global_routing
puts [format "route: global routes, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at the fast corner" \
    [worst_slack -max] [sta::total_negative_slack -max] [worst_slack -min -corner fast]]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# Route globally again around the repaired cells
# An incremental update left single-track overflow at the bank edges after the
# hold buffers went in, and a full route with its congestion rounds clears it.
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $work_dir/reports/route_congestion_repair.rpt -verbose
set overflow [overflow_count $work_dir/reports/route_congestion_repair.rpt]
puts "route: global route overflow on $overflow gcell edges after repair"
if {$overflow > 0} {
    error "global routing left overflow on $overflow gcell edges after the timing repair"
}
estimate_parasitics -global_routing
foreach corner $scenes {
    puts [format "route: %s after repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
write_db $work_dir/6_2_repaired.odb

# Route in detail
detailed_route -output_drc $work_dir/reports/route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_end_iter $route_end_iterations -save_guide_updates -verbose 1
write_db $work_dir/6_3_detailed.odb

# Check antennas, and repair them where the rules find any
set antennas [check_antennas -report_file $work_dir/reports/antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $work_dir/reports/route_drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -droute_end_iter $route_end_iterations -verbose 1
    set antennas [check_antennas -report_file $work_dir/reports/antenna.rpt]
    puts "route: $antennas antenna violations after repair"
}

# Fill every row and join the fill to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $work_dir/6_route.odb
source $flow_dir/write_final.tcl
