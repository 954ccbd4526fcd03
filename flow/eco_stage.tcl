# Metal-only ECO stage

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/eco_route.tcl
set final_dir [stage_input PNR_FINAL]
set stage [stage_input ECO_STAGE]
file mkdir $final_dir $work_dir/reports
read_db [stage_input ECO_START]
eco_read_corners
set ::clock_tree_built 1
read_modes
set_layers
set_wire_rc -clock -layer $clock_wire_layer

# Time the routed layout as it stands
eco_time before $work_dir/${stage}_before.spef $work_dir/reports

# Make the edits
eco_begin
source [stage_input ECO_EDITS]
eco_write_touched $work_dir/${stage}_touched.txt

# Route the touched nets with every other wire held
set start [clock milliseconds]
eco_route $work_dir/reports/${stage}_route_drc.rpt
puts [format "eco_route: route of the touched nets took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
eco_check_cells
eco_check_route $work_dir/reports/${stage}_route_drc.rpt $work_dir/reports/${stage}_drc.rpt \
    $work_dir/reports/${stage}_antenna.rpt

# Write the layout
write_db $work_dir/$stage.odb
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v

# Time the new wires
eco_time after $work_dir/$design.spef $work_dir/reports
