# Placement

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/settings/place.tcl
read_db $work_dir/3_pdn.odb
read_timing
read_sdc [stage_input PNR_SDC]
set_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spare-cell groups, placed and fixed first where the level has them
if {[info exists ::env(SPARE_SETTINGS)] && $::env(SPARE_SETTINGS) ne ""} {
    source $::env(SPARE_SETTINGS)
    source $flow_dir/spares.tcl
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# Collect a unit's registers and the logic that feeds them alone
proc unit_cells {pattern} {
    set members [dict create]
    set queue {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            dict set members $inst 1
            lappend queue $inst
        }
    }
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE CLK}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set cell [$driver getInst]
            if {[dict exists $members $cell] || [$cell isFixed] ||
                [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|fakeram)} [[$cell getMaster] getName]]} {
                continue
            }
            set owned 1
            foreach output [$cell getITerms] {
                set output_net [$output getNet]
                if {![$output isOutputSignal] || $output_net eq "NULL"} {
                    continue
                }
                if {[llength [$output_net getBTerms]]} {
                    set owned 0
                }
                foreach load [$output_net getITerms] {
                    if {$load ne $output && ![dict exists $members [$load getInst]]} {
                        set owned 0
                        break
                    }
                }
            }
            if {$owned} {
                dict set members $cell 1
                lappend queue $cell
            }
        }
    }
    return [dict keys $members]
}

# Measure the row area inside a box
proc row_area {x0 y0 x1 y1} {
    set area 0.0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + $width * double($height) / ($::dbu * $::dbu)}]
        }
    }
    return $area
}

# Fence the units that have a place of their own in the floorplan
# A fence keeps every other cell out, so a box that may shrink is cut down to what
# its share of the members fills at the target, from its anchored edge.
foreach fence $fences {
    lassign $fence name prefixes anchor boxes
    set members [unit_cells "^([join $prefixes |])\\."]
    set member_area 0.0
    set registers 0
    foreach inst $members {
        set member_area [expr {$member_area + [cell_area $inst]}]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            incr registers
        }
    }
    if {!$registers} {
        error "fence $name holds no register of [join $prefixes {, }]"
    }

    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set free_area 0.0
    set share [expr {$member_area / $fence_fill_target / [llength $boxes]}]
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set x0 [expr {[$core xMin] + $x0}]
        set y0 [expr {[$core yMin] + $y0}]
        set x1 [expr {[$core xMin] + $x1}]
        set y1 [expr {[$core yMin] + $y1}]
        set full [row_area $x0 $y0 $x1 $y1]
        if {$anchor ne "fixed" && $full > $share} {
            set height [expr {round(($y1 - $y0) * $share / $full)}]
            switch $anchor {
                north {set y0 [expr {$y1 - $height}]}
                middle {
                    set y0 [expr {($y0 + $y1 - $height) / 2}]
                    set y1 [expr {$y0 + $height}]
                }
                default {error "fence $name has an unknown anchor $anchor"}
            }
        }
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set free_area [expr {$free_area + [row_area $x0 $y0 $x1 $y1]}]
    }
    foreach inst $members {
        $region addInst $inst
    }
    set fill [expr {$member_area / $free_area}]
    puts [format "place: fence %-12s %5d cells (%d registers), %7.1f um2 in %7.1f um2 of rows, %.0f %% full" \
        $name [llength $members] $registers $member_area $free_area [expr {100 * $fill}]]
    if {$fill > $fence_fill_limit} {
        error "fence $name would be [format %.0f [expr {100 * $fill}]] % full; widen it in the settings"
    }
}

# Place globally for wire length and timing
global_placement -timing_driven -density $place_density -random_seed $place_seed
write_db $work_dir/4_1_global.odb

# Stitch the scan chains by location, then place again from there
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
write_db $work_dir/4_2_scan.odb

# Buffer every port afresh
# Timing repair removed about half of the port buffers from synthesis, and sign-off
# wants one at each port. The router keeps the buffers of buffer_ports, so those of
# synthesis are replaced by them. Kept scan and enable buffers stay as they are.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend port_buffers [sta::find_instance [$inst getName]]
    }
}
remove_buffers $port_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "place: [llength $port_buffers] port buffers from synthesis replaced"

# Repair slew, load and fanout
# The fanout limit is the flow's own, not the constraints', and it is what gives
# scan_en its buffer tree, because the functional mode holds scan_en constant.
estimate_parasitics -placement
set_max_fanout $scan_enable_fanout [current_design]
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report where the units without a fence came to lie
foreach unit $pin_guided_units {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
            incr count
        }
    }
    if {$count} {
        puts [format "place: %-12s %5d registers centred at (%.1f, %.1f) um in the core" $unit $count \
            [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    } else {
        puts "place: $unit has no register"
    }
}

# Report timing at the slow corner
estimate_parasitics -placement
file mkdir $work_dir/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $work_dir/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $work_dir/reports/place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps at the slow corner (placement estimate)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Count cells, area and the share of SLVT cells
set cells 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [cell_area $inst]}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "place: %d cells, %.0f um2 without taps, %.1f %% SLVT" $cells $cell_area [expr {100.0 * $slvt / $cells}]]

write_db $work_dir/4_place.odb
write_def $work_dir/4_place.def
write_verilog -remove_cells [list $tap_master] $work_dir/4_place.v
