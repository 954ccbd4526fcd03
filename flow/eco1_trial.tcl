# Trial mapping of the first ECO on a scratch copy with spare groups

# The routed database has no spares yet, so this script inserts groups at
# free sites for the trial alone. Its database is never an input of a stage.
source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/eco1_map.tcl
source $flow_dir/settings/route.tcl
read_db [stage_input ECO1_DB]
read_timing
set ::clock_tree_built 1
read_sdc [stage_input PNR_SDC]
set_layers
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Find the mask point as the report does
set reset_register [eco1::core_reset_register]
set reset_tree [eco1::reset_tree $reset_register]
set gates [eco1::output_gates [eco1::prediction_ports] $reset_tree]
set gate_pins {}
foreach entry $gates {
    lappend gate_pins [eco1::pin_name [dict get $entry reset_pin]]
}
array set pure_memo {}
proc pure {name} {
    global pure_memo gate_pins reset_tree block
    if {[info exists pure_memo($name)]} {
        return $pure_memo($name)
    }
    set result 1
    foreach iterm [eco1::loads [$block findNet $name]] {
        if {[eco1::pin_name $iterm] in $gate_pins} {
            continue
        }
        set output [eco1::output_iterm [$iterm getInst]]
        if {$output eq "" || [$output getNet] eq "NULL" || ![dict exists $reset_tree [[$output getNet] getName]] \
                || ![pure [[$output getNet] getName]]} {
            set result 0
            break
        }
    }
    set pure_memo($name) $result
    return $result
}
set root_pins {}
set single_entries {}
foreach entry $gates {
    set net [dict get $entry reset_net]
    if {![pure [$net getName]]} {
        lappend single_entries $entry
        continue
    }
    while {1} {
        set cell [[eco1::driver $net] getInst]
        set input [lindex [eco1::input_iterms $cell] 0]
        if {![dict exists $reset_tree [[$input getNet] getName]] || ![pure [[$input getNet] getName]]} {
            break
        }
        set net [$input getNet]
    }
    if {[eco1::pin_name $input] ni [lmap pin $root_pins {eco1::pin_name $pin}]} {
        lappend root_pins $input
    }
}
set response_hash [eco1::registers u_resp.response_hash]
set walk_hash [eco1::registers u_walk.hash_q]

# Take the nets that the query report found
set report_file [open [stage_input ECO1_MAP]]
set report [read $report_file]
close $report_file
proc found_net {pattern} {
    if {![regexp -line $pattern $::report -> name]} {
        error "eco1: the report has no line for $pattern"
    }
    return [$::block findNet $name]
}
set block_net [found_net {^eco1: block flag net (\S+) .*, true,}]
set address_low [found_net {^eco1: address bits 1:0 = 01: (\S+) .*, true,}]
set address_high [found_net {^eco1: address bit 2: (\S+) .*, true,}]
set read_served_n [found_net {^eco1: read served: (\S+) .*, complement,}]
puts "eco1: [llength $root_pins] root inputs and [llength $single_entries] single gates take the mask"

# Time the prediction paths
# The netlist escapes the brackets of register names, so a name is looked up
# as it stands and, failing that, as a pattern with the escapes doubled.
proc sta_cells {names} {
    set result {}
    foreach name $names {
        set cells [get_cells -quiet $name]
        if {![llength $cells]} {
            set cells [get_cells -quiet [string map {\\ \\\\} $name]]
        }
        if {[llength $cells] != 1} {
            error "eco1: the timer finds [llength $cells] cells for $name"
        }
        lappend result {*}$cells
    }
    return $result
}
set response_registers [sta_cells [lmap entry $gates {[dict get $entry register] getName}]]
set prediction_ports [get_ports [lmap entry $gates {dict get $entry port}]]
proc worst_path {label from} {
    set paths [find_timing_paths -from $from -to $::prediction_ports -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "eco1: no path for $label"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "eco1: %-42s slack %7.1f ps at %s" $label $slack $endpoint]
    return $slack
}
proc report_paths {label} {
    set result [dict create]
    puts "eco1: == timing, $label"
    dict set result data [worst_path "response register to pred_*" $::response_registers]
    dict set result reset [worst_path "core reset to pred_*" [sta_cells [list [$::reset_register getName]]]]
    foreach {name registers} [list response_hash $::response_hash hash_q $::walk_hash] {
        set cells [sta_cells [lmap inst $registers {$inst getName}]]
        if {[llength [find_timing_paths -from $cells -to $::prediction_ports -path_delay max]]} {
            dict set result $name [worst_path "$name to pred_*" $cells]
        }
    }
    set block_cells [sta_cells [lindex [eco1::cone $::block_net] 0]]
    if {[llength [find_timing_paths -from $block_cells -to $::prediction_ports -path_delay max]]} {
        dict set result block [worst_path "block flag registers to pred_*" $block_cells]
    }
    return $result
}

read_spef [stage_input ECO1_SPEF]
set routed [report_paths "extracted routes before the change"]
report_checks -from $response_registers -to $prediction_ports -path_delay max -fields {slew cap fanout} -digits 1
report_checks -from [sta_cells [list [$reset_register getName]]] -to $prediction_ports -path_delay max -fields {slew cap fanout} -digits 1
estimate_parasitics -placement
set estimated [report_paths "estimated wires before the change"]

# Spare groups for the trial

# Merge the filler and decap cells of each row into free runs
set runs {}
set row_fill [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [eco1::master_of $inst]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_fill [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient] $inst]
}
dict for {y cells} $row_fill {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 orient inst
        if {[llength $run] && [lindex $run 2] == $x0} {
            lset run 2 $x1
            lset run 4 [concat [lindex $run 4] [list $inst]]
        } else {
            if {[llength $run]} {
                lappend runs $run
            }
            set run [list $y $x0 $x1 $orient [list $inst]]
        }
    }
    lappend runs $run
}
puts "eco1: [llength $runs] free runs of filler and decap cells"

# Place one group of the spare contract around a point, cell by cell in the
# nearest run with room
set group_kinds [concat $eco1::spare_kinds {tielo TIELOx1_ASAP7_75t_L}]
set doomed [dict create]
proc place_group {group x y} {
    global runs group_kinds block db micron doomed
    set tie_net [odb::dbNet_create $block spare_g${group}_lo]
    foreach {kind master_name} $group_kinds {
        set master [$db findMaster $master_name]
        set width [$master getWidth]
        set best -1
        set best_distance 0
        for {set index 0} {$index < [llength $runs]} {incr index} {
            lassign [lindex $runs $index] run_y x0 x1
            if {$x1 - $x0 < $width} {
                continue
            }
            set distance [expr {abs($x0 - $x * $micron) + abs($run_y - $y * $micron)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [lindex $runs $best] run_y x0 x1 orient fillers
        set inst [odb::dbInst_create $block $master spare_g${group}_$kind]
        $inst setOrient $orient
        $inst setLocation $x0 $run_y
        $inst setPlacementStatus FIRM
        foreach filler $fillers {
            set box [$filler getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x0 + $width} {
                dict set doomed [$filler getName] $filler
            }
        }
        lset runs $best 1 [expr {$x0 + $width}]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$kind eq "tielo"} {
                $iterm connect $tie_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
    }
}

# Lay the groups on a 20 um grid where free runs are near
set pitch 20.0
set group 0
set core [$block getCoreArea]
for {set y [expr {[$core yMin] / $micron + 10.0}]} {$y < [$core yMax] / $micron} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] / $micron + 10.0}]} {$x < [$core xMax] / $micron} {set x [expr {$x + $pitch}]} {
        set room 0
        foreach run $runs {
            lassign $run run_y x0 x1
            if {abs($run_y / $micron - $y) < 4.0 && $x1 / $micron > $x - 4.0 && $x0 / $micron < $x + 4.0} {
                incr room [expr {$x1 - $x0}]
            }
        }
        if {$room >= 12 * $micron} {
            place_group $group $x $y
            incr group
        }
    }
}
dict for {name filler} $doomed {
    odb::dbInst_destroy $filler
}
puts "eco1: $group spare groups placed for the trial, [dict size $doomed] filler cells removed"

# Map the mask

proc centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [eco1::centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Take the nearest free spare of a kind and wire its pins
set taken {}
set touched [dict create]
proc use_spare {kind point connections} {
    global taken touched block
    set inst [eco1::nearest_spare $kind {*}$point $taken]
    lappend taken [$inst getName]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
        }
        if {$net ne ""} {
            $iterm connect $net
            dict set touched [$net getName] 1
        }
    }
    puts "eco1: [$inst getName] at [eco1::place_text $inst]: $connections"
    return $inst
}
proc new_net {name} {
    global block touched
    dict set touched $name 1
    return [odb::dbNet_create $block $name]
}
proc move_pin {iterm net} {
    global touched
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
}
proc qn_net {inst} {
    return [[eco1::output_iterm $inst] getNet]
}

set compare_point [centroid [concat $response_hash $walk_hash]]
set root_insts [lmap pin $root_pins {$pin getInst}]
set fanout_point [centroid [concat $root_insts [lmap entry $single_entries {dict get $entry gate}]]]
puts "eco1: compare near [format {(%.1f, %.1f)} {*}$compare_point], mask fan-out near [format {(%.1f, %.1f)} {*}$fanout_point]"

# Compare the hashes: XNOR of the complements is equality, XOR is difference
set equal {}
foreach bit {0 1} {
    set net [new_net eco1_hash_equal_$bit]
    use_spare xnor2 $compare_point [list A [qn_net [lindex $response_hash $bit]] B [qn_net [lindex $walk_hash $bit]] Y $net]
    lappend equal $net
}
set differ {}
foreach bit {2 3} {
    set net [new_net eco1_hash_differ_$bit]
    use_spare xor2 $compare_point [list A [qn_net [lindex $response_hash $bit]] B [qn_net [lindex $walk_hash $bit]] Y $net]
    lappend differ $net
}
set low_differ [new_net eco1_hash_low_differ]
use_spare nand2 $compare_point [list A [lindex $equal 0] B [lindex $equal 1] Y $low_differ]
set high_equal [new_net eco1_hash_high_equal]
use_spare nor2 $compare_point [list A [lindex $differ 0] B [lindex $differ 1] Y $high_equal]
set blocked_high [new_net eco1_blocked_high_n]
use_spare nand2 $compare_point [list A $block_net B $high_equal Y $blocked_high]

# Fold the match into the reset: mask = ~rst_n | match
# rst_n is taken from the shallowest net of the tree that carries it, nearest
# the compare among those, because a deep net arrives later than the match.
set reset_source ""
set reset_rank {}
foreach name [dict keys $reset_tree] {
    if {![dict get $reset_tree $name]} {
        continue
    }
    set depth [llength [lindex [eco1::trace_back [$block findNet $name]] 2]]
    lassign [eco1::centre [[eco1::driver [$block findNet $name]] getInst]] x y
    set distance [expr {abs($x - [lindex $compare_point 0]) + abs($y - [lindex $compare_point 1])}]
    if {$reset_source eq "" || $depth < [lindex $reset_rank 0] \
            || ($depth == [lindex $reset_rank 0] && $distance < [lindex $reset_rank 1])} {
        set reset_source $name
        set reset_rank [list $depth $distance]
    }
}
set reset_distance [lindex $reset_rank 1]
puts "eco1: rst_n taken from $reset_source, [format %.1f $reset_distance] um from the compare"
set mask_local [new_net eco1_mask_local]
use_spare oai22 $compare_point [list A1 $blocked_high A2 $low_differ B1 [$block findNet $reset_source] Y $mask_local]

# Drive the roots and the single gates
set mask [new_net eco1_mask]
use_spare buf [expr {[info exists ::env(ECO1_BUFFER_AT)] && $::env(ECO1_BUFFER_AT) eq "fanout" ? $fanout_point : $compare_point}] \
    [list A $mask_local Y $mask]
foreach pin $root_pins {
    move_pin $pin $mask
}
set mask_n [new_net eco1_mask_n]
set inverted_gates {}
foreach entry $single_entries {
    if {[dict get $entry reset_level]} {
        lappend inverted_gates $entry
    } else {
        move_pin [dict get $entry reset_pin] $mask
    }
}
if {[llength $inverted_gates]} {
    use_spare inv [centroid [lmap entry $inverted_gates {dict get $entry gate}]] [list A $mask Y $mask_n]
    foreach entry $inverted_gates {
        move_pin [dict get $entry reset_pin] $mask_n
    }
}

# STATUS[7:4] = 3: out_data_q[4] takes D | (read served & address 5)
set out_data [eco1::registers u_ring.out_data_q]
set data_pin [[lindex $out_data 4] findITerm D]
set old_data [$data_pin getNet]
set ring_point [eco1::centre [lindex $out_data 4]]
set status_address [new_net eco1_status_address_n]
use_spare nand2 $ring_point [list A $address_low B $address_high Y $status_address]
set data_n [new_net eco1_status_data_n]
use_spare inv $ring_point [list A $old_data Y $data_n]
set new_data [new_net eco1_status_data]
use_spare oai22 $ring_point [list A1 $status_address A2 $read_served_n B1 $data_n Y $new_data]
move_pin $data_pin $new_data
puts "eco1: [llength $taken] spares used, [dict size $touched] nets touched"

# Check the function of the mapped change

# Every prediction port is register & rst_n & ~(block & hash equal)
set block_leaves [lindex [eco1::cone $block_net] 0]
set hash_leaves [lmap inst [concat $response_hash $walk_hash] {$inst getName}]
proc masked_reference {register state} {
    set equal 1
    foreach response $::response_hash walk $::walk_hash {
        if {[dict get $state [$response getName]] != [dict get $state [$walk getName]]} {
            set equal 0
        }
    }
    set blocked [eco1::values [list $::block_net] $state]
    set match [expr {$blocked && $equal}]
    return [expr {[dict get $state $register] && [dict get $state [$::reset_register getName]] && !$match}]
}
set failures 0
foreach entry $gates {
    set port_net [[$block findBTerm [dict get $entry port]] getNet]
    set register [[dict get $entry register] getName]
    set leaves [lsort -unique [concat [list $register [$reset_register getName]] $hash_leaves $block_leaves]]
    lassign [eco1::cone $port_net 24] support
    if {[lsort $support] ne $leaves} {
        puts "eco1: FAIL [dict get $entry port] has the leaves $support"
        incr failures
        continue
    }
    for {set vector 0} {$vector < 256} {incr vector} {
        set state {}
        foreach leaf $leaves {
            dict set state $leaf [expr {int(rand() * 2)}]
        }
        # half of the vectors with equal hashes, so that matches occur
        if {$vector % 2} {
            foreach response $response_hash walk $walk_hash {
                dict set state [$walk getName] [dict get $state [$response getName]]
            }
        }
        set expected [masked_reference $register $state]
        set actual [eco1::values [list $port_net] $state]
        if {$actual != $expected} {
            puts "eco1: FAIL [dict get $entry port] is $actual for $state"
            incr failures
            break
        }
    }
}
puts "eco1: [llength $gates] prediction ports checked against register & rst_n & ~match, $failures fail"
if {$failures} {
    error "eco1: the mapped mask is wrong at $failures ports"
}

# The STATUS bit follows its old function outside STATUS reads and is 1 in them
lassign [eco1::cone $new_data 20] support
set failures 0
for {set vector 0} {$vector < 512} {incr vector} {
    set state {}
    foreach leaf $support {
        dict set state $leaf [expr {int(rand() * 2)}]
    }
    set values [eco1::values [list $new_data $old_data] $state]
    set reading [eco1::values [list $read_served_n $address_low $address_high] $state]
    set status [expr {![lindex $reading 0] && [lindex $reading 1] && [lindex $reading 2]}]
    if {[lindex $values 0] != ([lindex $values 1] || $status)} {
        incr failures
    }
}
puts "eco1: out_data_q\[4\] D checked against D | STATUS read over 512 vectors, $failures fail"
if {$failures} {
    error "eco1: the mapped STATUS bit is wrong in $failures vectors"
}

# Time the change on estimated wires
estimate_parasitics -placement
set changed [report_paths "estimated wires after the change"]
report_checks -from [sta_cells [lmap inst [concat $response_hash $walk_hash] {$inst getName}]] -to $prediction_ports \
    -path_delay max -fields {slew cap fanout} -digits 1


report_checks -from [sta_cells [list [$reset_register getName]]] -to $prediction_ports -path_delay max -fields {slew cap fanout} -digits 1
report_checks -from [sta_cells [lindex [eco1::cone $block_net] 0]] -to $prediction_ports -path_delay max -fields {slew cap fanout} -digits 1
