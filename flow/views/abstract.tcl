# Abstract and routed netlists

source [file join [file dirname [file dirname [file normalize [info script]]]] load.tcl]
source $flow_dir/settings/route.tcl
set view_dir [stage_input VIEW_DIR]
read_db [stage_input VIEW_LAYOUT]

# Block every used layer over the whole die
# The two revisions differ only in their standard cells, so an abstract that
# followed the cells' shapes would differ between them. A full blockage of each
# layer keeps the abstract identical, and the block leaves no track free for the
# chip's wires anyway.
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
puts "views: wrote $view_dir/$design.lef"

# Write the netlist with and without the physical cells
write_verilog -remove_cells $physical_cells $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_physical.v
puts "views: wrote $view_dir/$design.v and $view_dir/${design}_physical.v"
