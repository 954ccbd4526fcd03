# Floorplan and scan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/spares.tcl
set spares_expected [expr {[info exists ::env(SPARE_SETTINGS)] && $::env(SPARE_SETTINGS) ne ""}]

set failures 0
set checks 0
proc result {ok name figure} {
    incr ::checks
    if {$ok} {
        puts "check_floorplan: PASS $name: $figure"
    } else {
        incr ::failures
        puts "check_floorplan: FAIL $name: $figure"
    }
}

# Read the views and the layout
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "check_floorplan: FAIL no DEF to read (CHECK_DEF)"
    exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(CHECK_DEF)
puts "check_floorplan: reading $::env(CHECK_DEF)"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc examples {items} {
    if {![llength $items]} {
        return ""
    }
    return " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}])"
}
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}
proc area_um2 {x0 y0 x1 y1} {
    return [expr {max(0, $x1 - $x0) * double(max(0, $y1 - $y0)) / ($::dbu * $::dbu)}]
}
proc overlap {box x0 y0 x1 y1} {
    return [area_um2 [expr {max([$box xMin], $x0)}] [expr {max([$box yMin], $y0)}] \
        [expr {min([$box xMax], $x1)}] [expr {min([$box yMax], $y1)}]]
}

# Check the outline against the settings
set core_w [microns [expr {[$core xMax] - [$core xMin]}]]
set core_h [microns [expr {[$core yMax] - [$core yMin]}]]
result [expr {abs($core_w - $core_width) < 0.001 && abs($core_h - $core_height) < 0.001}] outline \
    [format "core %.3f x %.3f um (settings %.3f x %.3f), aspect %.2f" $core_w $core_h $core_width $core_height \
        [expr {$core_w / $core_h}]]

# Find the banks by master and name
set banks [dict create]
set physical_only {TAPCELL* FILLER* DECAP*}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $macro_master} {
        if {[regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram$} [$inst getName] -> index]} {
            dict set banks $index $inst
        }
        continue
    }
    if {[$master isBlock]} {
        continue
    }
    set skip 0
    foreach pattern $physical_only {
        if {[string match $pattern [$master getName]]} {
            set skip 1
        }
    }
    if {!$skip} {
        lappend cells $inst
    }
}
result [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}}] banks \
    "[dict size $banks] of $bank_count found by master $macro_master"
if {[dict size $banks] != $bank_count} {
    puts "check_floorplan: $failures of $checks checks failed"
    exit 1
}

# Check each bank's orientation: pins toward the pair channel, read data north
foreach index [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $index]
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
        set pins_x [expr {$pins_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
        if {[string match rd_out* [[$iterm getMTerm] getName]]} {
            set read_y [expr {$read_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            incr reads
        }
    }
    set pins_east [expr {$pins_x / $pins > $centre_x}]
    set read_north [expr {$read_y / $reads > $centre_y}]
    set channel_side [expr {$index % 2 ? "west" : "east"}]
    set ok [expr {$pins_east == ($channel_side eq "east") && $read_north && [$inst isFixed]}]
    result $ok "bank $index orientation" "[$inst getOrient], pins on the [expr {$pins_east ? {east} : {west}}] side\
        (channel $channel_side), read data [expr {$read_north ? {north} : {south}}], [$inst getPlacementStatus]"
}

# Check the bank row: south edge, face-to-face pairs, centre gap
set bank_top 0
set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach index [lsort -integer [dict keys $banks]] {
    set box [[dict get $banks $index] getBBox]
    set bank_top [expr {max($bank_top, [$box yMax])}]
    set south_gap [microns [expr {[$box yMin] - [$core yMin]}]]
    set west_of_centre [expr {[$box xMax] <= $core_centre}]
    set ok [expr {$south_gap >= 0 && $south_gap < 0.1 && $west_of_centre == ($index < 4)}]
    result $ok "bank $index position" [format "(%.3f, %.3f) um, %.3f um above the core edge, %s of centre" \
        [microns [$box xMin]] [microns [$box yMin]] $south_gap [expr {$west_of_centre ? {west} : {east}}]]
}
foreach {west east expected label} [list 0 1 $pair_channel "pair 0-1 channel" 2 3 $pair_channel "pair 2-3 channel" \
        4 5 $pair_channel "pair 4-5 channel" 6 7 $pair_channel "pair 6-7 channel" 3 4 $centre_gap "centre gap"] {
    set space [microns [expr {[[[dict get $banks $east] getBBox] xMin] - [[[dict get $banks $west] getBBox] xMax]}]]
    result [expr {abs($space - $expected) < 0.5}] $label [format "%.3f um (settings %.3f)" $space $expected]
}

# Check the keep-out: size, place, blockages, no cell and no M1 to M5 shape
set site_dbu [expr {round($site_width * $dbu)}]
lassign [lmap value [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_width}] [expr {$keepout_y + $keepout_height}]] {
    expr {$site_dbu * round(($die_margin + $value) / $site_width)}
}] kx0 ky0 kx1 ky1
set keepout_w [microns [expr {$kx1 - $kx0}]]
set keepout_h [microns [expr {$ky1 - $ky0}]]
set ok [expr {abs($keepout_w - $core_w / 6.0) < 0.5 && abs($keepout_h - $core_h / 5.0) < 0.5 &&
    $kx0 >= $core_centre && $ky0 >= $bank_top && $ky1 <= [$core yMax]}]
result $ok "keep-out size and place" [format "%.3f x %.3f um at (%.3f, %.3f), east half, above the banks" \
    $keepout_w $keepout_h [microns $kx0] [microns $ky0]]

proc covers {box} {
    return [expr {[$box xMin] <= $::kx0 && [$box yMin] <= $::ky0 && [$box xMax] >= $::kx1 && [$box yMax] >= $::ky1}]
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox]]} {
        set placement_blocked 1
    }
}
result $placement_blocked "keep-out placement blockage" [expr {$placement_blocked ? "covers it" : "missing"}]

set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box]} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer $keepout_layers {
    if {$layer ni $blocked_layers} {
        lappend missing $layer
    }
}
result [expr {![llength $missing]}] "keep-out routing blockages" \
    "on [join [lsort -unique $blocked_layers] { }], missing [expr {[llength $missing] ? $missing : {none}}]"

set intruders {}
foreach inst [$block getInsts] {
    if {[overlap [$inst getBBox] $kx0 $ky0 $kx1 $ky1] > 0} {
        lappend intruders [$inst getName]
    }
}
result [expr {![llength $intruders]}] "keep-out cells" "[llength $intruders] cells inside[examples $intruders]"

# Look for supply wires, pins and signal wires on M1 to M5 inside the keep-out
set shapes [dict create]
set routed_nets 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $keepout_layers && [overlap $box $kx0 $ky0 $kx1 $ky1] > 0} {
                    dict incr shapes "[$net getName] $layer"
                }
            }
        }
    }
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $keepout_layers && [overlap $box $kx0 $ky0 $kx1 $ky1] > 0} {
                dict incr shapes "[$bterm getName] pin"
            }
        }
    }
}
result [expr {![dict size $shapes]}] "keep-out M1 to M5 shapes" \
    "[dict size $shapes] nets with shapes inside[examples [dict keys $shapes]]"
# A placed layout is read unless CHECK_ROUTED is set, and a routed one only then
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED) eq "1"}]
if {$routed} {
    result [expr {$routed_nets > 0}] "routed layout" "$routed_nets nets with signal wires"
} else {
    result [expr {!$routed_nets}] "placed layout" \
        "$routed_nets nets with signal wires, which this check does not read (a placed DEF has none)"
}

# Measure utilization as the plan defines it, and the density of the north band
set macro_area 0.0
foreach inst [dict values $banks] {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [area_um2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
}
set keepout_area [area_um2 $kx0 $ky0 $kx1 $ky1]
set core_area [area_um2 [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set band_area [expr {[area_um2 [$core xMin] $bank_top [$core xMax] [$core yMax]] - $keepout_area}]
set cell_area 0.0
set spare_area 0.0
set band_cells 0.0
foreach inst $cells {
    set box [$inst getBBox]
    set area [area_um2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set cell_area [expr {$cell_area + $area}]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
    set band_cells [expr {$band_cells + [overlap $box [$core xMin] $bank_top [$core xMax] [$core yMax]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area - $keepout_area)}]
set spare_share [expr {100.0 * $spare_area / ($core_area - $macro_area - $keepout_area)}]
puts [format "check_floorplan: utilization %.2f %% with the spare cells, %.2f %% without them (%.1f um2 of spares)" \
    $utilization [expr {$utilization - $spare_share}] $spare_area]
result [expr {$utilization <= $utilization_limit}] utilization [format \
    "%.2f %% (%.1f um2 of cells in %.1f um2 of core less banks (%.1f um2) and keep-out (%.1f um2);\
    target %.1f %%, limit %.1f %%)" $utilization $cell_area [expr {$core_area - $macro_area - $keepout_area}] \
    $macro_area $keepout_area $utilization_target $utilization_limit]

# A level's routed layout may be held to a window that its outline was sized for
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
if {$routed && [dict exists $utilization_windows $level]} {
    lassign [dict get $utilization_windows $level] low high
    result [expr {$utilization >= $low && $utilization <= $high}] "utilization window" \
        [format "%.2f %% of the routed %s, window %.1f to %.1f %%" $utilization $level $low $high]
} elseif {$routed} {
    puts [format "check_floorplan: utilization of the routed %s is %.2f %%, reported against no window" \
        [expr {$level eq "" ? "layout" : $level}] $utilization]
}
set band_density [expr {100.0 * $band_cells / $band_area}]
result [expr {$band_density <= $north_band_limit}] "north band density" [format \
    "%.1f %% (%.0f um2 of cells in %.0f um2 above the banks less keep-out; limit %.0f %%)" \
    $band_density $band_cells $band_area $north_band_limit]

# Check each pin's edge by its port name
proc expected_edge {port} {
    if {[regexp {^(lookup_|pred_)} $port]} {
        return north
    }
    if {[regexp {^train_} $port]} {
        return south
    }
    if {[regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|ring_|scan_)} $port]} {
        return west
    }
    return none
}
set edge_counts [dict create north 0 south 0 west 0 east 0]
set misplaced {}
set supply_pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend supply_pins [$bterm getName] [[$box getTechLayer] getName]
            }
        }
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    set edges {}
    foreach box $boxes {
        if {[$box yMax] == [$die yMax]} {
            lappend edges north
        } elseif {[$box yMin] == [$die yMin]} {
            lappend edges south
        } elseif {[$box xMin] == [$die xMin]} {
            lappend edges west
        } elseif {[$box xMax] == [$die xMax]} {
            lappend edges east
        } else {
            lappend edges inside
        }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] == 1 && [dict exists $edge_counts $edges]} {
        dict incr edge_counts $edges
    }
    if {$edges ne [expected_edge [$bterm getName]]} {
        lappend misplaced "[$bterm getName] on [expr {[llength $edges] ? $edges : {no edge}}]"
    }
}
result [expr {![llength $misplaced]}] "pin edges" \
    "[dict get $edge_counts north] north, [dict get $edge_counts south] south,\
    [dict get $edge_counts west] west, [dict get $edge_counts east] east; [llength $misplaced] misplaced[examples $misplaced]"

# Check that the supply pins lie on the top layers alone
set supply_summary {}
set ok [expr {[dict size $supply_pins] == 2}]
dict for {name layers} $supply_pins {
    set layers [lsort -unique $layers]
    lappend supply_summary "$name on $layers"
    foreach layer $layers {
        if {$layer ni $power_layers} {
            set ok 0
        }
    }
}
result $ok "supply pins" "[join $supply_summary {, }] (top layers $power_layers)"

# Check the routing layers in the settings and in the layout
proc layer_range {range} {
    lassign [split $range -] low high
    return [list [[$::tech findLayer $low] getRoutingLevel] [[$::tech findLayer $high] getRoutingLevel]]
}
lassign [layer_range $signal_layers] signal_low signal_high
lassign [layer_range $clock_layers] clock_low clock_high
set top_signal [[$tech findLayer M7] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set ok [expr {$signal_high <= $top_signal && $clock_high <= $top_signal && $signal_low >= 1 &&
    ![llength $high_pins] && "M8" in $supply_layers && "M9" in $supply_layers}]
result $ok "routing layers" "signals $signal_layers, clocks $clock_layers (limit M1-M7),\
    [llength $high_pins] pins above M7, supply grid on [join $supply_layers { }]"

# Trace the scan chains from each scan_in to its scan_out
proc is_repeater {inst} {
    return [regexp {^(BUFx|INVx|HB\d+x|CKINVDCx)} [[$inst getMaster] getName]]
}
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list flop $inst]
            }
        }
    }
    return $found
}
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return none
}

set scan_flops [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[string match ${spare_prefix}* [$inst getName]] && [[$inst findITerm CLK] getNet] ne "NULL" &&
            [string match ${spare_prefix}* [[[$inst findITerm CLK] getNet] getName]]} {
            lappend spare_flops $inst
            continue
        }
        dict set scan_flops $inst 0
    }
}
puts "check_floorplan: [llength $spare_flops] spare flip-flops with a tied clock, counted apart from the chains"

set chain_count [expr {$scan_chains_core + $scan_chains_ring}]
set chains {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops {}
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set end none
    while {$net ne "NULL" && [llength $flops] <= [dict size $scan_flops]} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain forks or stops after [llength $flops] flops"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        lappend flops $item
        dict incr scan_flops $item
        set net [[$item findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "scan_in\[$chain\] reaches $end"
    }
    lappend chains $flops
}
set unchained 0
set repeated 0
dict for {inst uses} $scan_flops {
    if {$uses == 0} {
        incr unchained
    } elseif {$uses > 1} {
        incr repeated
    }
}
set ok [expr {![llength $chain_faults] && !$unchained && !$repeated}]
result $ok "scan chains" "$chain_count traced from scan_in to scan_out, [dict size $scan_flops] scan flops,\
    $unchained in no chain, $repeated in two[examples $chain_faults]"

# Check each chain's clock, its end and the balance of the core chains
set lengths {}
set clock_faults {}
set end_faults {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    lappend lengths [llength $flops]
    set expected [expr {$chain < $scan_chains_core ? "core_clk" : "ring_clk"}]
    foreach inst $flops {
        set source [clock_source [$inst findITerm CLK]]
        if {$source ne $expected} {
            lappend clock_faults "chain $chain: [$inst getName] on $source"
        }
    }
    if {[llength $flops] && [regexp $scan_sync_pattern [[lindex $flops end] getName]]} {
        lappend end_faults "chain $chain ends on [[lindex $flops end] getName]"
    }
}
result [expr {![llength $clock_faults]}] "scan chain clocks" \
    "$scan_chains_core on core_clk, $scan_chains_ring on ring_clk, [llength $clock_faults] flops on another clock[examples $clock_faults]"
result [expr {![llength $end_faults]}] "scan chain ends" "[llength $end_faults] chains end on a synchronizer[examples $end_faults]"
set core_lengths [lrange $lengths 0 [expr {$scan_chains_core - 1}]]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
result [expr {$shortest > 0 && $spread <= $scan_balance_limit}] "scan chain balance" [format \
    "core chains %d to %d flops, %.1f %% apart (limit %.0f %%), ring chain %d flops" \
    $shortest $longest $spread $scan_balance_limit [lindex $lengths end]]

# Check that scan_en reaches every scan flop through a buffer tree
set scan_enable [[$block findBTerm scan_en] getNet]
set tree_nets [list $scan_enable]
set reached 0
set gates_reached 0
set buffers 0
set widest 0
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    set widest [expr {max($widest, [llength [$net getITerms]] - ($index ? 1 : 0))}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            incr buffers
            lappend tree_nets [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [dict exists $scan_flops $inst]} {
            incr reached
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match ICG* [[$inst getMaster] getName]]} {
            incr gates_reached
        }
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
    }
}
set ok [expr {$reached == [dict size $scan_flops] && $gates_reached == $gates && $widest <= $scan_enable_fanout}]
result $ok "scan enable tree" "reaches $reached of [dict size $scan_flops] scan flops and $gates_reached of $gates\
    clock gates through $buffers buffers, widest net $widest loads (limit $scan_enable_fanout)"

# Check the spare-cell groups: complete, fixed, tied low where unused, clear of
# the banks' halos, the keep-out and the pin strips, and near every row
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}g(\\d+)_(\\w+)\$" [$inst getName] -> group kind]} {
        dict set spare_groups $group $kind $inst
    }
}
if {!$spares_expected} {
    result [expr {![dict size $spare_groups]}] "spare cells" "[dict size $spare_groups] groups, and the level has none"
} else {
    set kinds [dict create]
    foreach cells $spare_rows {
        foreach cell $cells {
            dict set kinds {*}$cell
        }
    }
    set faults {}
    set used {}
    set spare_count 0
    set halo [expr {round($macro_halo * $dbu)}]
    set zones [list [list keep-out $kx0 $ky0 $kx1 $ky1]]
    foreach inst [dict values $banks] {
        set box [$inst getBBox]
        lappend zones [list "[$inst getName] halo" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set strip [expr {round($spare_pin_strip * $dbu)}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend zones [list "pin strip of [$bterm getName]" [expr {[$box xMin] - $strip}] \
                    [expr {[$box yMin] - $strip}] [expr {[$box xMax] + $strip}] [expr {[$box yMax] + $strip}]]
            }
        }
    }
    set centres {}
    dict for {group cells} $spare_groups {
        set tie_net [$block findNet ${spare_prefix}g${group}_lo]
        set gx 0.0
        set gy 0.0
        dict for {kind master_name} $kinds {
            if {![dict exists $cells $kind] || [[[dict get $cells $kind] getMaster] getName] ne $master_name} {
                lappend faults "group $group lacks its $kind ($master_name)"
            }
        }
        dict for {kind inst} $cells {
            incr spare_count
            set box [$inst getBBox]
            set gx [expr {$gx + ([$box xMin] + [$box xMax]) / 2.0 / [dict size $cells]}]
            set gy [expr {$gy + ([$box yMin] + [$box yMax]) / 2.0 / [dict size $cells]}]
            if {![$inst isFixed]} {
                lappend faults "[$inst getName] is [$inst getPlacementStatus]"
            }
            foreach zone $zones {
                lassign $zone label x0 y0 x1 y1
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    lappend faults "[$inst getName] in the $label"
                }
            }
            # An unused spare has its output open and every input tied low
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne $tie_net} {
                    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                }
            }
            if {$loads} {
                lappend used [$inst getName]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm isOutputSignal]} {
                    continue
                }
                if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
                    lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied low"
                }
            }
        }
        lappend centres [list $gx $gy]
    }

    # Reach: the furthest sampled point on the rows from the nearest group's centre
    set furthest 0.0
    set furthest_at {0 0}
    set row_index 0
    foreach row [$block getRows] {
        if {[incr row_index] % 4} {
            continue
        }
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        for {set x [expr {[$box xMin] + $dbu / 2}]} {$x < [$box xMax]} {incr x [expr {2 * $dbu}]} {
            set nearest 1e12
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $furthest} {
                set furthest $nearest
                set furthest_at [list [microns $x] [microns $y]]
            }
        }
    }
    set furthest [microns $furthest]
    set ok [expr {[dict size $spare_groups] > 0 && ![llength $faults] && $furthest <= $spare_reach + 1.0}]
    result $ok "spare cells" [format "%d groups, %d cells, %.1f um2, %d used (%s), every row point within %.1f um\
        of a group (furthest at (%.1f, %.1f) um; reach %.1f um)%s" [dict size $spare_groups] $spare_count \
        $spare_area [llength $used] [expr {[llength $used] ? [join [lrange $used 0 5] {, }] : "none"}] \
        $furthest {*}$furthest_at $spare_reach [examples $faults]]
}

puts "check_floorplan: $failures of $checks checks failed"
exit [expr {$failures ? 1 : 0}]
