# Abstract and routed netlists

source [file join [file dirname [file dirname [file normalize [info script]]]] load.tcl]
source $flow_dir/settings/route.tcl
set view_dir [stage_input VIEW_DIR]
read_db [stage_input VIEW_LAYOUT]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the keep-out, the routing obstructions of the layout
set keepout_layers [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict lappend keepout_layers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$layer getName]
    }
}
if {[dict size $keepout_layers] != 1} {
    error "views: the layout holds [dict size $keepout_layers] routing obstruction boxes, not one keep-out"
}
set keepout [lindex [dict keys $keepout_layers] 0]
set open_layers [lsort -unique [dict get $keepout_layers $keepout]]
set die [$block getDieArea]
puts "views: keep-out [join [lmap value $keepout {format %.3f [expr {$value / double($dbu)}]}]] um,\
    open on $open_layers"

# Block every used layer over the whole die
# The two revisions differ only in their standard cells, so an abstract that
# followed the cells' shapes would differ between them. A full blockage of each
# layer keeps the abstract identical.
set full_lef $view_dir/work/${design}_full.lef
write_abstract_lef -bloat_occupied_layers $full_lef

# Split the blockage of each keep-out layer around the keep-out
# write_abstract_lef can't leave a window in a layer, so its full-die rectangle
# on each of these layers is replaced here by the four rectangles that surround
# the keep-out. The chip places its sensor and oscillator inside and routes to
# them on these layers. Every other layer stays blocked over the keep-out,
# because the block's own wires cross it there.
lassign [lmap value $keepout {expr {$value / double($dbu)}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set digits [expr {int(round(log10($dbu)))}]
set around {}
foreach {x0 y0 x1 y1} [list \
        0 0 $die_x1 $keepout_y0 \
        0 $keepout_y1 $die_x1 $die_y1 \
        0 $keepout_y0 $keepout_x0 $keepout_y1 \
        $keepout_x1 $keepout_y0 $die_x1 $keepout_y1] {
    if {$x1 > $x0 && $y1 > $y0} {
        lappend around "     RECT  [join [lmap value [list $x0 $y0 $x1 $y1] {format %.${digits}f $value}]] ;"
    }
}

set source [open $full_lef]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set edited {}
set section ""
set layer ""
set split_layers {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key eq "OBS"} {
        set section OBS
    } elseif {$section eq "OBS" && $key eq "END"} {
        set section ""
        set layer ""
    } elseif {$section eq "OBS" && $key eq "LAYER"} {
        set layer [lindex $words 1]
        if {$layer in $open_layers} {
            lappend edited $line {*}$around
            lappend split_layers $layer
            continue
        }
    } elseif {$section eq "OBS" && $layer in $open_layers} {
        # Drop only the full-die rectangle, and refuse any other shape
        if {$key ne "RECT" || [llength $words] != 6
                || abs([lindex $words 1]) > 1e-6 || abs([lindex $words 2]) > 1e-6
                || abs([lindex $words 3] - $die_x1) > 1e-6 || abs([lindex $words 4] - $die_y1) > 1e-6} {
            error "views: unexpected obstruction on $layer in $full_lef: $line"
        }
        continue
    }
    lappend edited $line
}
if {[lsort $split_layers] ne $open_layers} {
    error "views: the abstract blocks [lsort $split_layers] of the keep-out layers $open_layers"
}
set target [open $view_dir/$design.lef w]
puts $target [join $edited "\n"]
close $target
puts "views: wrote $view_dir/$design.lef with the keep-out open on $split_layers"

# Write the netlist with and without the physical cells
write_verilog -remove_cells $physical_cells $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_physical.v
puts "views: wrote $view_dir/$design.v and $view_dir/${design}_physical.v"
