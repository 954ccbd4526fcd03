# Layout picture shapes

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/common.tcl
foreach name {PICTURE_DEF PICTURE_SHAPES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "layout_picture: FAIL $name is not set"
        exit 1
    }
}
if {![file exists $::env(PICTURE_DEF)]} {
    puts "layout_picture: FAIL $::env(PICTURE_DEF) does not exist"
    exit 1
}

# Read the views and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box_text {box} {
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# Name the units by the top-level instances of the RTL
set units {
    queue    {u_queue u_conflict}
    crossbar {u_xbar}
    l0       {u_l0}
    wbuf     {u_wbuf}
    banks    {u_group_west u_group_east g_bank}
    response {u_compare_a u_compare_b u_resp}
    control  {u_ctrl u_cfg u_ring u_ring_rst_sync u_core_rst_sync}
}
set unit_of_prefix [dict create]
foreach {unit prefixes} $units {
    foreach prefix $prefixes {
        dict set unit_of_prefix $prefix $unit
    }
}

# Sort the cells into banks, physical cells and logic
set logic {}
set is_logic [dict create]
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend banks $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match DECAP* [$master getName]]
            && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
        lappend logic $inst
        dict set is_logic $inst 1
    }
}

# Give the clock tree a group of its own, found by the clock nets that the cells drive
# Spare cells form groups of their own too, the used ones apart: a used spare
# drives a net with loads other than its group's tie net.
set unit [dict create]
foreach inst $logic {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set group spare
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1 &&
                ![string match spare_*_lo [$net getName]]} {
            set group spare_used
        }
    }
    dict set unit $inst $group
}
foreach inst $logic {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set unit $inst clock
            break
        }
    }
}

# Take the unit of each register and kept cell from its hierarchical name
set named 0
foreach inst $logic {
    if {[dict exists $unit $inst]} {
        continue
    }
    if {[regexp {^\\?([a-z0-9_]+)[.\[\\]} [$inst getName] -> prefix] && [dict exists $unit_of_prefix $prefix]} {
        dict set unit $inst [dict get $unit_of_prefix $prefix]
        incr named
    }
}

# Give each renamed cell the unit of the nearest named cell over the signal nets
# Nets with more than 40 pins (resets, scan enable, enables of wide registers)
# are not followed, because they would hand whole regions to the first unit
# that reaches them.
set frontier [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $unit]]
set spread 0
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        set group [dict get $unit $inst]
        if {$group in {clock spare spare_used}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach pin [$net getITerms] {
                set other [$pin getInst]
                if {![dict exists $unit $other] && [dict exists $is_logic $other]} {
                    dict set unit $other $group
                    lappend next $other
                    incr spread
                }
            }
        }
    }
    set frontier $next
}
puts "layout_picture: [llength $logic] logic cells, $named by name, $spread by their nets,\
    [expr {[llength $logic] - [dict size $unit]}] without a unit"

# Write the die, core, banks, keep-out, pins and cells
set out [open $::env(PICTURE_SHAPES) w]
puts $out "die [box_text [$block getDieArea]]"
puts $out "core [box_text [$block getCoreArea]]"
foreach inst $banks {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
    puts $out "bank $index [$inst getOrient] [box_text [$inst getBBox]]"
}
foreach blockage [$block getBlockages] {
    puts $out "keepout [box_text [$blockage getBBox]]"
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [box_text $box]"
        }
    }
}
foreach inst $logic {
    set group [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "none"}]
    puts $out "cell $group [box_text [$inst getBBox]]"
}

# Draw the wires of the nets listed in PICTURE_NETS, an ECO's touched nets
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
    set listed [open $::env(PICTURE_NETS)]
    set names [split [string trim [read $listed]] \n]
    close $listed
    set walker [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set drawn 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            puts "layout_picture: FAIL net $name of $::env(PICTURE_NETS) has no wire in the layout"
            exit 1
        }
        $walker begin [$net getWire]
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {![$shape isVia]} {
                    puts $out "wire [[$shape getTechLayer] getName] [format "%.3f %.3f %.3f %.3f" \
                        [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
                        [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]"
                    incr drawn
                }
            }
        }
    }
    puts "layout_picture: [llength $names] nets of $::env(PICTURE_NETS), $drawn wire shapes"
}
close $out
puts "layout_picture: wrote $::env(PICTURE_SHAPES) from $::env(PICTURE_DEF)"
