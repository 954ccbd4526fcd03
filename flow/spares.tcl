# Spare-cell groups
#
# Sourced by the placement stage ahead of global placement, after the scan swap.
# The regions of standard cells are read from the floorplan database: the north
# band above the banks, and each channel between two banks. Each region gets a
# regular grid with the fewest points that leaves no point of it further than
# spare_reach from a grid point. Points in the keep-out or in a strip along
# a pin edge are dropped. Each group is placed on two rows about its point,
# fixed, with every input tied low by its own tie cell and every output open.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_um {value} {
    return [expr {$value / double($::dbu)}]
}

# Banks, keep-out and pin strips from the database
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $banks]} {
    error "spares: no bank in the floorplan"
}
set halo [expr {round($macro_halo * $dbu)}]
set excluded {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend excluded [list keep-out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $excluded]} {
    error "spares: the floorplan has no keep-out blockage"
}
set strip [expr {round($spare_pin_strip * $dbu)}]
set edges [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            if {$y1 >= [$core yMax]} {
                set edge north
                set span [list $x0 $x1]
            } elseif {$y0 <= [$core yMin]} {
                set edge south
                set span [list $x0 $x1]
            } elseif {$x0 <= [$core xMin]} {
                set edge west
                set span [list $y0 $y1]
            } else {
                set edge east
                set span [list $y0 $y1]
            }
            if {[dict exists $edges $edge]} {
                lassign [dict get $edges $edge] low high
                set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
            }
            dict set edges $edge $span
        }
    }
}
dict for {edge span} $edges {
    lassign $span low high
    set low [expr {$low - $strip}]
    set high [expr {$high + $strip}]
    switch $edge {
        north {lappend excluded [list "north pin strip" $low [expr {[$core yMax] - $strip}] $high [$core yMax]]}
        south {lappend excluded [list "south pin strip" $low [$core yMin] $high [expr {[$core yMin] + $strip}]]}
        west {lappend excluded [list "west pin strip" [$core xMin] $low [expr {[$core xMin] + $strip}] $high]}
        east {lappend excluded [list "east pin strip" [expr {[$core xMax] - $strip}] $low [$core xMax] $high]}
    }
}

# Regions: the band above the banks, and the channels between them
set bank_top [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 3}]]
set regions [list [list "north band" [$core xMin] [expr {$bank_top + $halo}] [$core xMax] [$core yMax]]]
set sorted [lsort -integer -index 0 $banks]
for {set index 0} {$index + 1 < [llength $sorted]} {incr index} {
    set west_x [expr {[lindex $sorted $index 2] + $halo}]
    set east_x [expr {[lindex $sorted [expr {$index + 1}] 0] - $halo}]
    if {$east_x - $west_x > 2 * $halo} {
        lappend regions [list "channel $index" $west_x [$core yMin] $east_x [expr {$bank_top + $halo}]]
    }
}

# Grid points of each region, less those in the keep-out and the pin strips
# Each region takes the fewest columns times rows whose half diagonal is
# within the reach.
proc spare_excluded_by {x y} {
    foreach item $::excluded {
        lassign $item name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    return ""
}
set reach [expr {$spare_reach * $dbu}]
proc spare_grid {width height} {
    set best {}
    for {set columns 1} {$columns <= int(ceil($width / $::reach)) + 1} {incr columns} {
        set half_x [expr {$width / (2.0 * $columns)}]
        if {$half_x >= $::reach} {
            continue
        }
        set rows [expr {max(1, int(ceil($height / (2.0 * sqrt($::reach ** 2 - $half_x ** 2)) - 1e-9)))}]
        set spread [expr {abs($width / double($columns) - $height / double($rows))}]
        if {![llength $best] || $columns * $rows < [lindex $best 0] ||
            ($columns * $rows == [lindex $best 0] && $spread < [lindex $best 3])} {
            set best [list [expr {$columns * $rows}] $columns $rows $spread]
        }
    }
    return [lrange $best 1 2]
}
set points {}
set dropped [dict create]
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    lassign [spare_grid [expr {$x1 - $x0}] [expr {$y1 - $y0}]] columns rows
    set step_x [expr {($x1 - $x0) / double($columns)}]
    set step_y [expr {($y1 - $y0) / double($rows)}]
    set kept 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($x0 + ($column + 0.5) * $step_x)}]
            set y [expr {round($y0 + ($row + 0.5) * $step_y)}]
            set reason [spare_excluded_by $x $y]
            if {$reason ne ""} {
                dict incr dropped $reason
                continue
            }
            lappend points [list $x $y]
            incr kept
        }
    }
    puts [format "spares: %-10s %7.2f x %6.2f um, grid %2d x %d at %.2f x %.2f um, %2d groups" $name \
        [spare_um [expr {$x1 - $x0}]] [spare_um [expr {$y1 - $y0}]] $columns $rows \
        [spare_um $step_x] [spare_um $step_y] $kept]
}
dict for {reason count} $dropped {
    puts "spares: $count grid points dropped in the $reason"
}

# Rows and what already stands on them
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set occupied [dict create]
proc spare_occupy {y x0 x1} {
    dict lappend ::occupied $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    spare_occupy [$box yMin] [$box xMin] [$box xMax]
}
proc spare_row_at {x y} {
    foreach row $::block_rows {
        set box [$row getBBox]
        if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    return NULL
}
set block_rows [$block getRows]

# Free x at or after x in the row at y for a cell of the given width, or -1
proc spare_fit {row y x width} {
    set box [$row getBBox]
    set x [expr {[$box xMin] + $::site_dbu * int(ceil(($x - [$box xMin]) / double($::site_dbu)))}]
    set spans [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
    while {$x + $width <= [$box xMax]} {
        set clash ""
        foreach span $spans {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set clash $x1
                break
            }
        }
        if {$clash eq ""} {
            return $x
        }
        set x [expr {[$box xMin] + $::site_dbu * int(ceil(($clash - [$box xMin]) / double($::site_dbu)))}]
    }
    return -1
}

# Try a group with its lower row at y and its cells from x on: the places, or {}
proc spare_try {x y} {
    set places {}
    set row_y $y
    foreach cells $::spare_rows {
        set row [spare_row_at $x $row_y]
        if {$row eq "NULL"} {
            return {}
        }
        set cursor $x
        foreach cell $cells {
            lassign $cell kind master_name
            set master [$::db findMaster $master_name]
            set width [$master getWidth]
            set at [spare_fit $row $row_y $cursor $width]
            if {$at < 0 || $at - $x > 4 * $::reach / 5} {
                return {}
            }
            foreach item $::excluded {
                lassign $item name x0 y0 x1 y1
                if {$at < $x1 && $at + $width > $x0 && $row_y < $y1 && $row_y + $::row_dbu > $y0} {
                    return {}
                }
            }
            lappend places [list $kind $master $row $at $row_y]
            set cursor [expr {$at + $width}]
        }
        incr row_y $::row_dbu
    }
    return $places
}

# Place the groups, each as near its grid point as the rows allow
set group 0
set spare_cells 0
set spare_area 0.0
set widest_shift 0.0
foreach point $points {
    lassign $point x y
    set base_y [expr {[$core yMin] + $row_dbu * int(round(($y - [$core yMin]) / double($row_dbu)))}]
    set places {}
    for {set ring 0} {$ring < 40 && ![llength $places]} {incr ring} {
        foreach dy [lsort -unique [list $ring [expr {-$ring}]]] {
            foreach dx [list 0 [expr {-2 * $site_dbu * 10}] [expr {2 * $site_dbu * 10}]] {
                set try_x [expr {$x - round($reach / 7) + $dx}]
                set places [spare_try $try_x [expr {$base_y + $dy * $row_dbu}]]
                if {[llength $places]} {
                    break
                }
            }
            if {[llength $places]} {
                break
            }
        }
    }
    if {![llength $places]} {
        error "spares: no room for a group near ([spare_um $x], [spare_um $y]) um"
    }

    set tie_net [odb::dbNet_create $block ${spare_prefix}g${group}_lo]
    set group_cells {}
    foreach place $places {
        lassign $place kind master row at row_y
        set inst [odb::dbInst_create $block $master ${spare_prefix}g${group}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $at $row_y
        $inst setPlacementStatus FIRM
        spare_occupy $row_y $at [expr {$at + [$master getWidth]}]
        dict set group_cells $kind $inst
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    dict for {kind inst} $group_cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {$kind eq $spare_tie} {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            } elseif {[$iterm isInputSignal] || [$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        # The flip-flop stays free of the mark, which the tree builder refuses
        if {$kind ne $spare_flop} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    set box [[dict get $group_cells $spare_tie] getBBox]
    set shift [spare_um [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]
    set widest_shift [expr {max($widest_shift, $shift)}]
    incr group
}
global_connect
puts [format "spares: %d groups, %d cells, %.1f um2, each group within %.1f um of its grid point" \
    $group $spare_cells $spare_area $widest_shift]
