# Frozen floorplan of two layouts

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/settings/common.tcl

foreach name {COMPARE_BASE COMPARE_FINAL} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "compare: FAIL $name names no DEF ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
        exit 1
    }
}

# Read each DEF into a database of its own
proc load_layout {path} {
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::tech_lef
    foreach lef [concat $::cell_lefs [list $::macro_lef]] {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $path]
    if {$chip eq "NULL"} {
        puts "compare: FAIL $path could not be read"
        exit 1
    }
    puts "compare: read $path"
    return [$chip getBlock]
}
set base [load_layout $::env(COMPARE_BASE)]
set final [load_layout $::env(COMPARE_FINAL)]

set failed 0
set items 0
proc result {label base_items final_items {detail ""}} {
    incr ::items
    if {$base_items eq $final_items} {
        puts "compare: PASS $label: [llength $base_items] equal$detail"
        return
    }
    incr ::failed
    set in_base [dict create]
    foreach item $base_items {
        dict set in_base $item 1
    }
    set in_final [dict create]
    foreach item $final_items {
        dict set in_final $item 1
    }
    set missing [lmap item $base_items {expr {[dict exists $in_final $item] ? [continue] : $item}}]
    set extra [lmap item $final_items {expr {[dict exists $in_base $item] ? [continue] : $item}}]
    set line "compare: FAIL $label: [llength $base_items] in the base, [llength $final_items] in the final"
    if {[llength $missing]} {
        append line "; not in the final: [join [lrange $missing 0 2] {, }]"
    }
    if {[llength $extra]} {
        append line "; only in the final: [join [lrange $extra 0 2] {, }]"
    }
    if {![llength $missing] && ![llength $extra]} {
        append line "; the same items in another order"
    }
    puts $line
}

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Compare die and core
foreach block [list $base $final] {
    dict set outline $block die [list [box_text [$block getDieArea]]]
    dict set outline $block core [list [box_text [$block getCoreArea]]]
}
foreach area {die core} {
    result "outline $area" [dict get $outline $base $area] [dict get $outline $final $area] \
        " ([lindex [dict get $outline $base $area] 0])"
}

# List every pin shape with its layer, and each edge's pins in order
proc pin_shapes {block} {
    set shapes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes "[$bterm getName] [[$box getTechLayer] getName] [box_text $box]"
            }
        }
    }
    return [lsort $shapes]
}
proc pin_order {block edge} {
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        switch $edge {
            north {set on [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin]}
            south {set on [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin]}
            east {set on [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin]}
            west {set on [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin]}
        }
        if {$on} {
            lappend pins [list $along [$bterm getName]]
        }
    }
    return [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}]
}
result "pin shapes and layers" [pin_shapes $base] [pin_shapes $final]
foreach edge {north south east west} {
    result "pin order $edge" [pin_order $base $edge] [pin_order $final $edge]
}

# Compare each bank, and the taps and end caps
proc placement {inst} {
    return "[$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
set banks 0
foreach inst [$base getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr banks
    set twin [$final findInst [$inst getName]]
    result "bank [$inst getName]" [list [placement $inst]] \
        [expr {$twin eq "NULL" ? {} : [list [placement $twin]]}] ": [lrange [placement $inst] 1 end]"
}
if {$banks != 8} {
    puts "compare: FAIL the base holds $banks banks, not 8"
    incr failed
}
proc physical_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend cells [placement $inst]
        }
    }
    return [lsort $cells]
}
result "taps and end caps" [physical_cells $base] [physical_cells $final]

# Compare the keep-out's placement blockages and routing obstructions
proc blockages {block} {
    return [lsort [lmap blockage [$block getBlockages] {box_text [$blockage getBBox]}]]
}
proc obstructions {block} {
    return [lsort [lmap obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        format "%s %s" [[$box getTechLayer] getName] [box_text $box]
    }]]
}
result "keep-out placement blockages" [blockages $base] [blockages $final]
result "keep-out routing obstructions" [obstructions $base] [obstructions $final]

# Compare the grid's special wires layer by layer, vias by their cut layer
proc via_cut {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            return [list [$layer getName] [$via getName]]
        }
    }
    error "via [$via getName] has no cut"
}
proc grid_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lassign [via_cut $box] layer via_name
                    dict lappend shapes $layer "[$net getName] $via_name [box_text $box]"
                } else {
                    dict lappend shapes [[$box getTechLayer] getName] \
                        "[$net getName] [box_text $box] [$box getWireShapeType]"
                }
            }
        }
    }
    return $shapes
}
set base_grid [grid_shapes $base]
set final_grid [grid_shapes $final]
set tech_layers [lmap layer [[[$base getDataBase] getTech] getLayers] {$layer getName}]
foreach layer $tech_layers {
    if {![dict exists $base_grid $layer] && ![dict exists $final_grid $layer]} {
        continue
    }
    set base_shapes [expr {[dict exists $base_grid $layer] ? [lsort [dict get $base_grid $layer]] : {}}]
    set final_shapes [expr {[dict exists $final_grid $layer] ? [lsort [dict get $final_grid $layer]] : {}}]
    result "grid $layer" $base_shapes $final_shapes
}
if {![dict size $base_grid]} {
    puts "compare: FAIL the base has no grid"
    incr failed
}

puts "compare: $failed of $items items differ"
exit [expr {$failed ? 1 : 0}]
