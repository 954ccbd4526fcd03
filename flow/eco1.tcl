# First metal-only ECO of the final revision: the edits
#
# Sourced by the ECO stage between the start of the incremental route and the
# route of the touched nets. Responses of the walked context are masked through
# a registered match, and STATUS[7:4] reads 3.

source $flow_dir/eco1_map.tcl
source $flow_dir/eco1_edit.tcl
set block [ord::get_db_block]
foreach line [eco1::apply_registered_match [stage_input ECO_CHAINS] $work_dir/scan_chains_tree.txt] {
    puts "eco1: $line"
}

# The count of touched nets is the sign-off goal on rerouted nets, fixed
# before the route
set touched [dict size $::eco_touched]
puts "eco1: $touched nets touched"
if {[info exists ::env(ECO_TOUCHED_GOAL)] && $::env(ECO_TOUCHED_GOAL) ne ""} {
    if {$touched != $::env(ECO_TOUCHED_GOAL)} {
        error "eco1: the edit touches $touched nets, and the sign-off goal on nets_rerouted is $::env(ECO_TOUCHED_GOAL)"
    }
    puts "eco1: the count equals the sign-off goal on nets_rerouted"
}
