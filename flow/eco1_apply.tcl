# First metal-only ECO: registered match

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/eco1_map.tcl
source $flow_dir/eco1_edit.tcl
read_db [stage_input ECO1_DB]
read_timing
set block [ord::get_db_block]

# Time the database as it stands, for the match flop's clock leaf
set ::clock_tree_built 1
read_sdc [stage_input PNR_SDC]
read_spef [stage_input ECO1_SPEF]

# Record every cell before the edit
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}
set before [cell_snapshot]
puts "eco1: [dict size $before] cells before the edit"

# Apply the change
set chains_out $work_dir/scan_chains_eco1.txt
foreach line [eco1::apply_registered_match [stage_input ECO1_CHAINS] $chains_out] {
    puts "eco1: $line"
}

# Break the edit on purpose for the check's failing case
# One pin on ~rst_n | match_q moves to the net of the other polarity.
if {[info exists ::env(ECO1_BREAK)] && $::env(ECO1_BREAK) ne ""} {
    set wrong [$block findNet eco1_mask_clear]
    set pin [eco1::loads [$block findNet eco1_mask_set_buffered]]
    set pin [lindex $pin 0]
    puts "eco1: BROKEN on purpose: [eco1::pin_name $pin] moved to [$wrong getName]"
    eco1::attach $pin $wrong
}

# Check that no cell was added, removed, moved or resized
set after [cell_snapshot]
set faults 0
dict for {name cell} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $cell} {
        puts "eco1: FAIL cell $name changed or removed"
        incr faults
    }
}
incr faults [expr {[dict size $after] - [dict size $before]}]
if {$faults} {
    error "eco1: $faults cells were added, removed, moved or resized"
}
puts "eco1: all [dict size $after] cells as before"

# Write the touched nets, the chain list and the database
set touched_file [open $work_dir/touched_nets.txt w]
foreach name [lsort [dict keys $::eco_touched]] {
    puts $touched_file $name
}
close $touched_file
puts "eco1: chain list with the match flop in $chains_out"
write_db $work_dir/eco1.odb
puts "eco1: [dict size $::eco_touched] nets touched"
