# Clock tree

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
read_db $work_dir/4_place.odb
read_corners
read_modes
set_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Build the trees
# The banks stay on core_clk as sinks of the register tree. The tree builder
# gives each bank a leaf buffer of its own beside the clock pin and a branch
# buffer for that leaf alone, and balances them with the registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_buffer $clock_sink_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
detailed_placement

# Time on the built tree
# The constraints set the port delays from the mean clock arrival once the tree
# is built, so they are read again here.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Count the scan hops below the hold margin, and keep the worst at the fast corner
proc report_scan_hops {order} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
    set below 0
    set worst 0.0
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack < $::hold_margin} {
            incr below
        }
        set worst [expr {min($worst, $slack)}]
    }
    puts [format "cts: chains in %s order, %d of %d scan inputs below the %.0f ps hold margin, worst %.1f ps" \
        $order $below [llength $pins] $::hold_margin $worst]
    report_checks -path_delay min -corner fast -to $pins -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $::work_dir/reports/cts_scan_hops_$order.rpt
}
file mkdir $work_dir/reports
report_scan_hops place

# Stitch the scan chains again by clock leaf, ahead of hold repair
source $flow_dir/scan_order.tcl
estimate_parasitics -placement
report_scan_hops leaf

# Report each bank's clock leaf and its offset from the registers around it
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [$inst getName]
    set clock_pin [$inst findITerm $macro_clock_pin]
    set leaf NULL
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
        }
    }
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
        error "bank $name has no clock leaf buffer"
    }
    set sinks 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && lib_pin_name != $macro_clock_pin"]
    set registers [concat \
        [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
        [get_fanout -from [get_pins $name/rd_out*] -flat -endpoints_only -only_cells]]
    set sum 0.0
    set count 0
    foreach cell $registers {
        if {[get_property $cell is_macro] || ![get_property $cell is_sequential]} {
            continue
        }
        set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
        set sum [expr {$sum + [get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
        incr count
    }
    if {!$count} {
        error "bank $name has no register on its address or read data"
    }
    set bank_pin [get_pins $name/$macro_clock_pin]
    set offset [expr {([get_property $bank_pin arrival_max_rise] + [get_property $bank_pin arrival_min_rise] - $sum / $count) / 2.0}]
    set box [$leaf getBBox]
    set pin_box [$clock_pin getBBox]
    set distance [expr {(abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])) / double($dbu)}]
    puts [format "cts: %s clocked by %s (%d sinks) %.1f um from its pin, %+.1f ps from its %d address and read registers" \
        $name [$leaf getName] $sinks $distance $offset $count]
}
report_clock_skew -digits 1
puts [format "cts: after the tree, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
write_db $work_dir/5_1_tree.odb

# Keep the scan_en tree of placement through the repairs
# Setup repair takes out buffers whose paths have slack to spare. scan_en's
# paths have over 3 ns of it in the shift mode, and without the mark the repair
# took out 294 of the tree's 607 buffers and left nets of up to 65 loads, over
# the flow's fanout limit, which the constraints don't carry. The tree's buffers
# and the nets they drive are marked dont_touch, and the mark stays in the
# database for the routing and ECO repairs. Hold at the SE pins then rests on
# the tree as placed, which the stage reports below.
lassign [scan_enable_tree] buffers nets widest
set_dont_touch [get_cells [lmap inst $buffers {$inst getName}]]
set_dont_touch [get_nets [lmap net $nets {$net getName}]]
puts "cts: scan_en tree of [llength $buffers] buffers kept from the repairs, widest net $widest loads"

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Check the scan_en tree against the placement limit
lassign [scan_enable_tree] buffers nets widest
puts "cts: scan_en tree after the repairs, [llength $buffers] buffers, widest net $widest loads (limit $scan_enable_fanout)"
if {$widest > $scan_enable_fanout} {
    error "a net of the scan_en tree drives $widest loads after the repairs, over the limit of $scan_enable_fanout"
}

# Report timing, skew and clock slew at each corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $work_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $work_dir/reports/cts_hold.rpt
report_clock_skew -digits 1 > $work_dir/reports/cts_skew.rpt
foreach corner $scenes {
    puts [format "cts: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

# Report scan_en at the SE pins and clock-gate test enables
lassign [scan_enable_slack] setup setup_pin hold hold_pin
puts [format "cts: scan_en, setup %.1f ps at SS (%s), hold %.1f ps at FF (%s)" $setup $setup_pin $hold $hold_pin]

# Check the clock slew at every register clock pin
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "cts: worst clock slew %.1f ps at %s (limit %.0f ps at the typical corner)" \
    $worst_slew $worst_pin $clock_slew_limit]

write_db $work_dir/5_cts.odb
