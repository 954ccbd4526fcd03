# Scan chain order by clock leaf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {master_name} {
    return [regexp {^(BUFx|INVx|HB\d+x|CKINVDCx)} $master_name]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the scan inputs and the chain's output buffer that a net reaches through repeaters
proc scan_loads {net tail} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {$iterm eq $tail} {
                lappend found $iterm
            } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name]} {
                lappend found $iterm
            } elseif {[is_repeater $master_name]} {
                if {![$inst isDoNotTouch]} {
                    dict set ::scan_repeaters $inst 1
                }
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Trace each chain from its scan input to its scan output buffer
set scan_repeaters [dict create]
set chains {}
set chain_count [expr {$scan_chains_core + $scan_chains_ring}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port_load [lindex [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] 0]
    set tail NULL
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set tail [[$iterm getInst] findITerm A]
        }
    }
    if {![is_repeater [[[$port_load getInst] getMaster] getName]] || $tail eq "NULL" || ![is_repeater [[[$tail getInst] getMaster] getName]]} {
        error "chain $chain has no port buffers"
    }

    # Keep the repeaters from the port to the first flop
    set head [$port_load getInst]
    while 1 {
        set loads [lmap iterm [[[$head findITerm Y] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        set next [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![is_repeater [[$next getMaster] getName]] || $next eq [$tail getInst]} {
            break
        }
        set head $next
    }
    set net [[$head findITerm Y] getNet]
    set flops {}
    while 1 {
        set loads [scan_loads $net $tail]
        if {[llength $loads] != 1} {
            error "chain $chain forks or stops after [llength $flops] flops"
        }
        set load [lindex $loads 0]
        if {$load eq $tail} {
            break
        }
        set inst [$load getInst]
        lappend flops $inst
        if {[llength $flops] > 4096} {
            error "chain $chain does not reach scan_out\[$chain\]"
        }
        set net [[$inst findITerm QN] getNet]
    }
    lappend chains [list $head $tail $flops]
}

# Take the chains apart, with the repeaters that served only them
set links 0
foreach entry $chains {
    lassign $entry head tail flops
    foreach inst $flops {
        [$inst findITerm SI] disconnect
        incr links
    }
    $tail disconnect
}
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [dict keys $scan_repeaters] {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            continue
        }
        dict unset scan_repeaters $inst
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
puts "scan: $links scan links cut, $removed repeaters that served only them removed"

# Group each chain's flops by the clock net at their clock pin
# Flops of one leaf follow each other, and the leaves follow each other from the
# latest early arrival to the earliest. A hop then meets hold without padding,
# because its capture clock is no later than its launch clock by more than the
# flop's own clock-to-output delay covers. Leaves that arrive within
# scan_latency_window of each other are taken nearest first, to keep the scan
# wires short.
proc leaf_groups {flops} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf members} $groups {
        set sum 0.0
        foreach inst $members {
            set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]}]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    return [lsort -real -decreasing -index 0 $keyed]
}

# Order a leaf's flops from the one nearest a point, each to its nearest neighbour
proc nearest_order {flops x y} {
    set left {}
    foreach inst $flops {
        lappend left [list $inst {*}[inst_centre $inst]]
    }
    set ordered {}
    while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] inst fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [lindex $left $best] inst x y
        lappend ordered $inst
        set left [lreplace $left $best $best]
    }
    return $ordered
}

# Keep every chain from ending on a synchronizer
# Move the synchronizer stages at the end of a chain to its start, in their
# order, as the first stitch does. A chain that ends on one stage comes out as
# before, and one that ends on two no longer stops the stage.
proc end_clear {chain} {
    set stages {}
    while {[llength $chain] && [regexp $::scan_sync_pattern [[lindex $chain end] getName]]} {
        set stages [linsert $stages 0 [lindex $chain end]]
        set chain [lrange $chain 0 end-1]
    }
    if {![llength $chain]} {
        error "a chain holds only synchronizer flops"
    }
    return [concat $stages $chain]
}

# Stitch each chain again in its new order
set report [open $work_dir/scan_chains_tree.txt w]
set total_leaves 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] head tail flops
    lassign [inst_centre $head] x y
    set ordered {}
    set groups [leaf_groups $flops]
    set left $groups
    while {[llength $left]} {
        # Take the leaves within the window below the latest one left, nearest first
        set floor [expr {[lindex $left 0 0] - $scan_latency_window}]
        set window {}
        while {[llength $left] && [lindex $left 0 0] >= $floor} {
            lappend window [lindex $left 0 1]
            set left [lrange $left 1 end]
        }
        while {[llength $window]} {
            set best 0
            set best_distance -1
            for {set index 0} {$index < [llength $window]} {incr index} {
                foreach inst [lindex $window $index] {
                    lassign [inst_centre $inst] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
            }
            set members [nearest_order [lindex $window $best] $x $y]
            set window [lreplace $window $best $best]
            lassign [inst_centre [lindex $members end]] x y
            lappend ordered {*}$members
        }
    }
    set ordered [end_clear $ordered]
    if {[lsort $ordered] ne [lsort $flops]} {
        error "chain $chain lost or gained flops in its new order"
    }

    set source [[$head findITerm Y] getNet]
    foreach inst $ordered {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
    }
    $tail connect $source
    incr total_leaves [llength $groups]
    foreach inst $ordered {
        puts $report "$chain [$inst getName]"
    }
    puts [format "scan: chain %2d %4d flops on %3d clock nets, latest %.1f ps, earliest %.1f ps" $chain \
        [llength $ordered] [llength $groups] [lindex $groups 0 0] [lindex $groups end 0]]
}
close $report
puts "scan: [llength $chains] chains stitched again by clock leaf, $total_leaves leaf groups"
