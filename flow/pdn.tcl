# Power grid

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/settings/pdn.tcl
read_db $work_dir/2_scan.odb

# Connect every supply pin
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails on the rows, straps for the vias, and the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $v8_cut_pitch $v8_cut_pitch]

# Reach each bank through its M4 pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that each supply net is one connected grid
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -floorplanning
}

# Lay the chip's bumps over the block, alternating the nets, as many as fit inside the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_h [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set columns [expr {int(($die_w - $bump_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_h - $bump_size) / $bump_pitch) + 1}]
set first_x [expr {($die_w - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_h - ($rows - 1) * $bump_pitch) / 2.0}]

# Find the M9 straps under each bump and take points along them as its feed points
set m9 [[ord::get_db_tech] findLayer M9]
set points [dict create $power_net {} $ground_net {}]
set bumps [dict create $power_net {} $ground_net {}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net_name [expr {($row + $column) % 2 ? $ground_net : $power_net}]
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        set half [expr {$bump_size / 2.0}]
        set straps 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m9} {
                    continue
                }
                set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {abs($strap_x - $x) > $half - $m9_width / 2.0} {
                    continue
                }
                foreach offset $bump_point_offsets {
                    set point_y [expr {$y + $offset}]
                    if {$point_y * $dbu >= [$box yMin] && $point_y * $dbu <= [$box yMax]} {
                        dict lappend points $net_name [list $strap_x $point_y]
                    }
                }
                incr straps
            }
        }
        if {!$straps} {
            error "no $net_name strap on M9 under the bump at ($x, $y)"
        }
        dict lappend bumps $net_name [list $x $y]
    }
}

# Write the feed points for the sign-off configuration and the bumps for the drop estimate
set toml [open $work_dir/power_sources.toml w]
foreach net_name [list $power_net $ground_net] {
    set volts [expr {$net_name eq $power_net ? $supply_voltage : 0.0}]
    set csv [open $work_dir/bumps_$net_name.csv w]
    foreach bump [dict get $bumps $net_name] {
        puts $csv [format "%.3f,%.3f,%.3f,%.3f" {*}$bump $bump_size $volts]
    }
    close $csv
    set entries [lmap point [dict get $points $net_name] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts $toml "sources.$net_name = \[\n    [join $entries ",\n    "],\n\]"
    puts [format "pdn: %d %s bumps of %.0f um at a %.0f um pitch, %d feed points on M9" \
        [llength [dict get $bumps $net_name]] $net_name $bump_size $bump_pitch [llength [dict get $points $net_name]]]
}
close $toml

write_db $work_dir/3_pdn.odb
write_def $work_dir/3_pdn.def
