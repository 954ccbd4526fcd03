# Congestion estimate

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/settings/route.tcl
read_db $work_dir/4_place.odb
read_timing
read_sdc [stage_input PNR_SDC]
set_layers

# Route globally on the signal layers and report the overflow
file mkdir $work_dir/reports
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $layer_adjustment
global_route -congestion_report_file $work_dir/reports/congestion.rpt -allow_congestion -verbose
puts "congestion: global route on $signal_layers, report in $work_dir/reports/congestion.rpt"
