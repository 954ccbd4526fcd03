# Floorplan

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_physical
read_timing
read_verilog [stage_input PNR_NETLIST]
link_design $design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

# Size the die and core
set core_x [expr {$die_margin}]
set core_y [expr {$die_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $tracks_script
set_layers
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um,\
    core [format %.3f $core_width] x [format %.3f $core_height] um"

# Find the banks by master and instance name
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    if {![regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram$} [$inst getName] -> index]} {
        error "macro [$inst getName] is not a bank"
    }
    dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set master [[dict get $banks 0] getMaster]
set master_width [expr {[$master getWidth] / double($dbu)}]
set master_height [expr {[$master getHeight] / double($dbu)}]
if {abs($master_width - $bank_width) > 1e-3 || abs($master_height - $bank_height) > 1e-3} {
    error "$macro_master is $master_width x $master_height um, the settings assume $bank_width x $bank_height"
}

# Measure where the signal pins and read data lie in one orientation
proc pin_sides {inst orient} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set pins_x 0.0
    set pins 0
    set read_y 0.0
    set reads 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        set pins_x [expr {$pins_x + $x}]
        incr pins
        if {[string match rd_out* [[$iterm getMTerm] getName]]} {
            set read_y [expr {$read_y + $y}]
            incr reads
        }
    }
    set east [expr {$pins_x / $pins > $centre_x}]
    set north [expr {$read_y / $reads > $centre_y}]
    return [list $east $north]
}

# Choose each bank's orientation so that its pins face the pair channel and its read data face north
set probe [dict get $banks 0]
foreach orient {R0 MX MY R180} {
    lassign [pin_sides $probe $orient] east north
    if {!$north} {
        continue
    }
    if {$east} {
        set orient_west_bank $orient
    } else {
        set orient_east_bank $orient
    }
}
if {![info exists orient_west_bank] || ![info exists orient_east_bank]} {
    error "no orientation of $macro_master puts its pins on the channel with read data north"
}
puts "floorplan: west bank of each pair $orient_west_bank, east bank $orient_east_bank"

# Put each bank's pins on the M4 tracks
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_step [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
proc first_pin_offset {inst orient} {
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [[$inst findITerm {rd_out[0]}] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place the banks as face-to-face pairs along the south edge
set bank_y [to_dbu $core_y]
foreach index [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $index]
    set pair [expr {$index / 2}]
    set x [expr {$core_x + $pair * (2 * $bank_width + $pair_channel)}]
    if {$pair >= 2} {
        set x [expr {$x + $centre_gap}]
    }
    if {$index % 2} {
        set x [expr {$x + $bank_width + $pair_channel}]
        set orient $orient_east_bank
    } else {
        set orient $orient_west_bank
    }
    set pin_y [first_pin_offset $inst $orient]
    set shift [expr {($m4_origin - $bank_y - $pin_y) % $m4_step}]
    if {$shift < 0} {
        incr shift $m4_step
    }
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [expr {$bank_y + $shift}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: bank %d %-4s at (%.3f, %.3f)" $index $orient $x \
        [expr {($bank_y + $shift) / double($dbu)}]]
}

# Check that every bank pin lies on an M4 track
foreach inst [dict values $banks] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($y - $m4_origin) % $m4_step} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
        }
    }
}

# Report the channels between the banks
for {set index 0} {$index < 7} {incr index} {
    set left [[[dict get $banks $index] getBBox] xMax]
    set right [[[dict get $banks [expr {$index + 1}]] getBBox] xMin]
    puts [format "floorplan: space between banks %d and %d is %.3f um" $index [expr {$index + 1}] \
        [expr {($right - $left) / double($dbu)}]]
}

# Block the keep-out for cells and for routes on M1 to M5
set keepout [list [expr {$core_x + $keepout_x}] [expr {$core_y + $keepout_y}] \
    [expr {$core_x + $keepout_x + $keepout_width}] [expr {$core_y + $keepout_y + $keepout_height}]]
set keepout [lmap value $keepout {expr {$site_width * round($value / $site_width)}}]
create_blockage -region $keepout
foreach layer $keepout_layers {
    create_obstruction -region $keepout -layer $layer
}
puts "floorplan: keep-out [join [lmap value $keepout {format %.3f $value}] { }] on $keepout_layers"

# Cut the rows at the keep-out, so that no cell and no rail enters it
set site_dbu [to_dbu $site_width]
set keepout_dbu [lmap value $keepout {to_dbu $value}]
lassign $keepout_dbu kx0 ky0 kx1 ky1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1 || [$box xMax] <= $kx0 || [$box xMin] >= $kx1} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    set x_min [$box xMin]
    set x_max [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($kx0 - $x_min) / $site_dbu}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $x_min $y $orient HORIZONTAL $west_sites $site_dbu
    }
    set east_x [expr {$x_min + $site_dbu * int(ceil(($kx1 - $x_min) / double($site_dbu)))}]
    set east_sites [expr {($x_max - $east_x) / $site_dbu}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $site_dbu
    }
}

# Place taps and end caps, with rows cut around the banks
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check that every row piece holds a tap
set tap_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tap_rows $y $x
    }
}
set bare_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tap_rows [$box yMin]]} {
        foreach x [dict get $tap_rows [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {!$covered} {
        incr bare_rows
        puts "floorplan: row [$row getName] has no tap"
    }
}
if {$bare_rows} {
    error "$bare_rows rows have no tap"
}
puts "floorplan: [llength [$block getRows]] rows, [llength [dict values $tap_rows]] rows with taps"

# List ports in the given order, each bus from its lowest bit up
proc ordered_ports {names} {
    set ports {}
    foreach name $names {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list -1 $port]
            } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $port -> bit]} {
                lappend bits [list $bit $port]
            }
        }
        if {![llength $bits]} {
            error "no port $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}

# Place one edge's pins in order, on tracks at a fixed pitch
proc place_edge {edge ports layer_name start end pitch} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {$edge in {north south}} {
        set tracks [$grid getGridX]
        set base [expr {$::core_x + $start}]
        set limit [expr {$::core_x + $end}]
    } else {
        set tracks [$grid getGridY]
        set base [expr {$::core_y + $start}]
        set limit [expr {$::core_y + $end}]
    }
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set first [expr {$origin + $step * int(ceil(([to_dbu $base] - $origin) / double($step)))}]
    set pitch_dbu [to_dbu $pitch]
    if {$pitch_dbu % $step} {
        error "pin pitch $pitch on $edge is not a multiple of the $layer_name tracks"
    }
    set last [expr {$first + $pitch_dbu * ([llength $ports] - 1)}]
    if {$last > [to_dbu $limit]} {
        error "[llength $ports] pins do not fit on the $edge edge between $start and $end um"
    }
    set position $first
    foreach port $ports {
        set along [expr {$position / double($::dbu)}]
        switch $edge {
            north {set location [list $along $::die_height]}
            south {set location [list $along 0]}
            west {set location [list 0 $along]}
        }
        place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
        incr position $pitch_dbu
    }
    puts [format "floorplan: %d pins on the %s edge on %s from %.3f to %.3f um" [llength $ports] $edge \
        $layer_name [expr {$first / double($::dbu)}] [expr {$last / double($::dbu)}]]
    return $ports
}

# Order the north pins as the L0, the lookup port and the response unit lie below them
set north [ordered_ports {
    pred_l0_valid pred_l0_hit pred_l0_block pred_l0_offset pred_l0_type pred_l0_target
    lookup_valid lookup_ready lookup_context lookup_offset_0 lookup_addr_0 lookup_offset_1 lookup_addr_1
    pred_valid pred_hit_0 pred_offset_0 pred_type_0 pred_target_0
    pred_hit_1 pred_offset_1 pred_type_1 pred_target_1
}]

# Order the south pins as the training input registers take them
set south [ordered_ports {
    train_valid train_ready train_taken train_type train_context train_pc train_target
}]

# Order the west pins with the ring in the south part and the core clock in the upper part
set scan_low {}
set scan_high {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 8} {
        lappend scan_low "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend scan_high "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set west [concat $scan_low \
    [ordered_ports {ring_rst_n ring_clk ring_in_valid ring_in_data ring_out_valid ring_out_data}] \
    [ordered_ports {core_rst_n core_clk scan_en}] \
    $scan_high]

# Place the pins
suppress_message PPL 70
place_edge north $north $pin_layer_ns $north_pin_start $north_pin_end $pin_pitch_north
place_edge south $south $pin_layer_ns $south_pin_start $south_pin_end $pin_pitch_south
place_edge west $west $pin_layer_w $west_pin_start $west_pin_end $pin_pitch_west

# Check that each port has exactly one pin
set placed [concat $north $south $west]
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "a port was placed twice"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] has no edge"
    }
}
puts "floorplan: [llength $north] pins north, [llength $south] south, [llength $west] west, 0 east"

write_db $work_dir/1_floorplan.odb
write_def $work_dir/1_floorplan.def
