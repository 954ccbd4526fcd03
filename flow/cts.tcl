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

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return [expr {![string match ICG* [$master getName]]}]
        }
    }
    return [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]
}

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
            return $iterm
        }
    }
    return NULL
}

# Tell whether a clock net comes from the port through buffers alone
proc free_running {net root} {
    for {set step 0} {$step < 64} {incr step} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Take the banks off the clock
# The tree builder would put the SRAMs on a tree of their own, clocked well before
# the registers around them. They are hung on the register tree after it is built.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set iterm [$inst findITerm $macro_clock_pin]
    set net [$iterm getNet]
    lappend banks [list $inst [$net getName]]
    $iterm disconnect
}
puts "cts: [llength $banks] banks taken off the clock"

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_buffer $clock_sink_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# Hang each bank on the tree at the level of its read and address registers
# Each bank gets a copy of the free-running leaf buffer nearest to its clock pin,
# driven from the same branch and placed at the pin. The tree is balanced, so the
# copy gives the bank the latency of its registers without loading their leaf. A
# leaf behind a clock gate would stop the bank, so only free-running leaves count.
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set net [[clock_iterm $inst] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    dict set leaves [$net getName] $net
}
set hooked [dict create]
foreach bank $banks {
    lassign $bank inst root
    set candidates [dict create]
    dict for {name net} $leaves {
        if {[free_running $net $root]} {
            dict set candidates $name $net
        }
    }
    set clock_pin [$inst findITerm $macro_clock_pin]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set leaf NULL
    set leaf_distance 0
    foreach net [dict values $candidates] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            if {$leaf eq "NULL" || $distance < $leaf_distance} {
                set leaf [$iterm getInst]
                set leaf_distance $distance
            }
        }
    }
    if {$leaf eq "NULL"} {
        error "no free-running leaf of $root lies near [$inst getName]"
    }

    set index [llength [dict keys $hooked]]
    set buffer [odb::dbInst_create $block [$leaf getMaster] bank_clock_buffer_$index]
    set net [odb::dbNet_create $block bank_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set bank_box [$inst getBBox]
    set side [expr {$pin_x > ([$bank_box xMin] + [$bank_box xMax]) / 2 ? 1 : -1}]
    set x [expr {$pin_x + $side * round(($macro_halo + 0.5) * $dbu)}]
    if {$side < 0} {
        set x [expr {$x - [[$leaf getMaster] getWidth]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    dict set hooked [$inst getName] [$buffer getName]
    puts [format "cts: %s clocked by %s, a copy of leaf %s %.1f um away, %d leaves to choose from" \
        [$inst getName] [$buffer getName] [$leaf getName] [expr {$leaf_distance / double($dbu)}] \
        [dict size $candidates]]
}
detailed_placement

# Time on the built tree
# The constraints set the port delays from the mean clock arrival once the tree
# is built, so they are read again here.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Stitch the scan chains again by clock leaf, ahead of hold repair
source $flow_dir/scan_order.tcl
estimate_parasitics -placement
report_clock_skew -digits 1
puts [format "cts: after the tree, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
write_db $work_dir/5_1_tree.odb

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Report timing, skew and clock slew at each corner
estimate_parasitics -placement
file mkdir $work_dir/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $work_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $work_dir/reports/cts_hold.rpt
report_clock_skew -digits 1 > $work_dir/reports/cts_skew.rpt
foreach corner $scenes {
    puts [format "cts: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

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
