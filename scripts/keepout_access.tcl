# Keep-out access

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/common.tcl
foreach name {ACCESS_LEVEL ACCESS_DEF ACCESS_LEF ACCESS_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "keepout_access: FAIL $name is not set"
        exit 1
    }
}
foreach name {ACCESS_DEF ACCESS_LEF} {
    if {![file exists $::env($name)]} {
        puts "keepout_access: FAIL $::env($name) does not exist"
        exit 1
    }
}

# Read the layout and the abstract
puts "keepout_access: reading $::env(ACCESS_DEF)"
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(ACCESS_DEF)
read_lef $::env(ACCESS_LEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set abstract [[ord::get_db] findMaster $design]
if {$abstract eq "NULL"} {
    puts "keepout_access: FAIL $::env(ACCESS_LEF) holds no macro $design"
    exit 1
}
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Find the keep-out, the routing obstructions of the layout
set keepouts [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$layer getName]
    }
}
if {[dict size $keepouts] != 1} {
    puts "keepout_access: FAIL the layout holds [dict size $keepouts] routing obstruction boxes, not one keep-out"
    exit 1
}
set keepout [lindex [dict keys $keepouts] 0]
set keepout_layers [dict get $keepouts $keepout]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set die [$block getDieArea]
puts "keepout_access: keep-out [join [lmap value $keepout {um $value}]] um, blocked on $keepout_layers"

# Take the die edge nearest to the keep-out
# The strip runs from the keep-out to that edge, and the region is the strip
# together with the keep-out. A wire to the edge crosses the strip along the
# axis given here, on tracks that lie across the keep-out's width.
set edges [list \
    north [expr {[$die yMax] - $keepout_y1}] [list $keepout_x0 $keepout_y1 $keepout_x1 [$die yMax]] y \
    south [expr {$keepout_y0 - [$die yMin]}] [list $keepout_x0 [$die yMin] $keepout_x1 $keepout_y0] y \
    east [expr {[$die xMax] - $keepout_x1}] [list $keepout_x1 $keepout_y0 [$die xMax] $keepout_y1] x \
    west [expr {$keepout_x0 - [$die xMin]}] [list [$die xMin] $keepout_y0 $keepout_x0 $keepout_y1] x]
set distance inf
foreach {name gap box axis} $edges {
    if {$gap < $distance} {
        lassign [list $name $gap $box $axis] edge distance strip along
    }
}
set region [list [expr {min([lindex $strip 0], $keepout_x0)}] [expr {min([lindex $strip 1], $keepout_y0)}] \
    [expr {max([lindex $strip 2], $keepout_x1)}] [expr {max([lindex $strip 3], $keepout_y1)}]]
puts "keepout_access: nearest edge $edge at [um $distance] um, strip [join [lmap value $strip {um $value}]] um"

# Take the layers from M1 up to the top signal layer
set top_layer [lindex [split $signal_layers -] end]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers $layer
        if {[$layer getName] eq $top_layer} {
            break
        }
    }
}
set layer_names [lmap layer $layers {$layer getName}]
foreach name $layer_names {
    dict set shapes $name {}
}

# Collect a shape if it lies on a counted layer and overlaps the region
proc collect {layer kind x0 y0 x1 y1} {
    lassign $::region rx0 ry0 rx1 ry1
    if {$layer eq "NULL" || [$layer getName] ni $::layer_names
            || $x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} {
        return
    }
    dict lappend ::shapes [$layer getName] [list $kind $x0 $y0 $x1 $y1]
}

# Collect the metal shapes of a via placed at x, y
proc collect_via {via kind x y} {
    foreach box [$via getBoxes] {
        collect [$box getTechLayer] $kind [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# Collect the routed signal wires and their vias
lassign $region rx0 ry0 rx1 ry1
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [$shape getBox]
            if {[$box xMax] <= $rx0 || [$box xMin] >= $rx1 || [$box yMax] <= $ry0 || [$box yMin] >= $ry1} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                collect_via $via signal {*}[$shape getViaXY]
            } else {
                collect [$shape getTechLayer] signal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Collect the grid's rails, straps and vias
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] <= $rx0 || [$box xMin] >= $rx1 || [$box yMax] <= $ry0 || [$box yMin] >= $ry1} {
                continue
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                collect_via $via grid {*}[$box getViaXY]
            } else {
                collect [$box getTechLayer] grid [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Collect the cells' pins and obstructions
# The master's shapes are turned into place by hand for the orientations that
# rows and banks take, and any other orientation in the region fails the run.
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] <= $rx0 || [$bbox xMin] >= $rx1 || [$bbox yMax] <= $ry0 || [$bbox yMin] >= $ry1} {
        continue
    }
    set master [$inst getMaster]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        puts "keepout_access: FAIL [$inst getName] has orientation $orient, which the script does not turn"
        exit 1
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set width [$master getWidth]
    set height [$master getHeight]
    foreach box $boxes {
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        collect [$box getTechLayer] cell [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
            [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]
    }
}

# Collect the block's pins and its other routing obstructions
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            collect [$box getTechLayer] pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $keepout} {
        collect [$box getTechLayer] obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Count the free tracks across the strip, layer by layer
# A track is taken when a shape overlaps the strip and comes nearer to its
# centre line than the layer's spacing plus half its width, and free when no
# shape does so anywhere along the strip. A track counts when a wire on it
# lies wholly within the keep-out's width.
if {$along eq "y"} {
    lassign [list 0 2 1 3] across_low across_high along_low along_high
} else {
    lassign [list 1 3 0 2] across_low across_high along_low along_high
}
set width_low [lindex $strip $across_low]
set width_high [lindex $strip $across_high]
set strip_low [lindex $strip $along_low]
set strip_high [lindex $strip $along_high]
set rows {}
set failed 0
foreach layer $layers {
    set name [$layer getName]
    set half [expr {[$layer getWidth] / 2.0}]
    set reach [expr {[$layer getSpacing] + $half}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        puts "keepout_access: FAIL the layout has no tracks on $name"
        exit 1
    }
    set positions [expr {$along eq "y" ? [$grid getGridX] : [$grid getGridY]}]
    set tracks {}
    foreach position $positions {
        if {$position - $half >= $width_low && $position + $half <= $width_high} {
            lappend tracks $position
        }
    }

    # Sort the shapes into the strip and the keep-out
    set inside 0
    set blockers {}
    foreach item [dict get $shapes $name] {
        lassign $item kind x0 y0 x1 y1
        if {$x1 > $keepout_x0 && $x0 < $keepout_x1 && $y1 > $keepout_y0 && $y0 < $keepout_y1} {
            incr inside
        }
        set box [list $x0 $y0 $x1 $y1]
        if {[lindex $box $along_high] > $strip_low && [lindex $box $along_low] < $strip_high
                && [lindex $box $across_high] > $width_low && [lindex $box $across_low] < $width_high} {
            lappend blockers [list $kind [expr {[lindex $box $across_low] - $reach}] \
                [expr {[lindex $box $across_high] + $reach}]]
        }
    }

    # Mark each track by the first kind of shape that takes it
    set taken [dict create grid 0 other 0]
    foreach track $tracks {
        set by ""
        foreach blocker $blockers {
            lassign $blocker kind low high
            if {$track > $low && $track < $high} {
                set by [expr {$kind eq "grid" ? "grid" : "other"}]
                if {$by eq "grid"} {
                    break
                }
            }
        }
        if {$by ne ""} {
            dict incr taken $by
        }
    }
    set free [expr {[llength $tracks] - [dict get $taken grid] - [dict get $taken other]}]

    # Read the abstract over the keep-out
    set over open
    foreach box [$abstract getObstructions] {
        if {[$box getTechLayer] eq $layer && [$box xMax] > $keepout_x0 && [$box xMin] < $keepout_x1
                && [$box yMax] > $keepout_y0 && [$box yMin] < $keepout_y1} {
            set over [expr {[$box xMin] <= $keepout_x0 && [$box xMax] >= $keepout_x1
                && [$box yMin] <= $keepout_y0 && [$box yMax] >= $keepout_y1 ? "blocked" : "partly blocked"}]
            break
        }
    }
    if {$name in $keepout_layers && ($inside || $over ne "open")} {
        puts "keepout_access: FAIL $name holds $inside block shapes inside the keep-out and is $over over it in the abstract"
        set failed 1
    }

    set direction [string tolower [$layer getDirection]]
    set crosses [expr {($direction eq "vertical") == ($along eq "y") ? "across" : "along"}]
    lappend rows [list $name $direction $crosses $over $inside [llength $tracks] $free \
        [dict get $taken grid] [dict get $taken other]]
    puts "keepout_access: $name $direction, $crosses the strip, $over in the abstract, $inside shapes inside,\
        [llength $tracks] tracks, $free free, [dict get $taken grid] taken by the grid,\
        [dict get $taken other] by other shapes"
}

# Write the table
set out [open $::env(ACCESS_TABLE) w]
puts $out "# Access to the keep-out of $::env(ACCESS_LEVEL), from $::env(ACCESS_DEF) and $::env(ACCESS_LEF)"
puts $out "# keep-out [join [lmap value $keepout {um $value}]] um, layout blockage on $keepout_layers"
puts $out "# nearest edge $edge at [um $distance] um, strip [join [lmap value $strip {um $value}]] um"
puts $out [join {layer direction strip abstract shapes_inside tracks free taken_by_grid taken_by_other} "\t"]
foreach row $rows {
    puts $out [join $row "\t"]
}
close $out
puts "keepout_access: wrote $::env(ACCESS_TABLE)"
exit $failed
