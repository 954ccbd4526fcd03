# Floorplan tables of the integration notes

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/common.tcl
proc stop {message} {
    puts "integration_tables: FAIL $message"
    exit 1
}
proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}
set mode [input TABLES_MODE]
if {$mode ni {floorplan layout}} {
    stop "TABLES_MODE is $mode, not floorplan or layout"
}
set def_file [input TABLES_DEF]
if {![file exists $def_file]} {
    stop "$def_file does not exist"
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc fmt {value {digits 3}} {
    return [format "%.${digits}f" $value]
}
proc width {box} {
    return [um [expr {[$box xMax] - [$box xMin]}]]
}
proc height {box} {
    return [um [expr {[$box yMax] - [$box yMin]}]]
}
proc area {box} {
    return [expr {[width $box] * [height $box]}]
}

# Find the outline, the banks and the keep-out
set die [$block getDieArea]
set core [$block getCoreArea]
set banks [dict create]
set bank_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram$} [$inst getName] -> index]} {
        stop "macro [$inst getName] is not a bank"
    }
    dict set banks $index $inst
    set bank_area [expr {$bank_area + [area [$inst getBBox]]}]
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    stop "banks [lsort -integer [dict keys $banks]] in $def_file, not 0 to 7"
}
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
    stop "[llength $blockages] placement blockages in $def_file, not the one keep-out"
}
set keepout [[lindex $blockages 0] getBBox]
set free_area [expr {[area $core] - $bank_area - [area $keepout]}]

# Measure a layout's standard cells without taps, fill and decaps, and stop
if {$mode eq "layout"} {
    set level [input TABLES_LEVEL]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
                || [string match DECAP* [$master getName]]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set out [open [input TABLES_OUT] w]
    puts $out [join [list $level $cells [fmt $cell_area 1] [fmt $free_area 1] \
        [fmt [expr {100.0 * $cell_area / $free_area}] 1] $def_file] \t]
    close $out
    puts "integration_tables: $level, $cells cells, [fmt $cell_area 1] um2, [fmt [expr {100.0 * $cell_area / $free_area}] 1] %"
    exit 0
}

# Collect the text of each generated region of the document
set fragments [dict create]
proc emit {region args} {
    dict append ::fragments $region [join $args \n] \n
}

# Emit a paragraph, wrapped at 79 columns
proc paragraph {region text} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > 79} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    emit $region {*}$lines $line ""
}

# Write a simple table: region, column names, rows
proc table {region columns rows} {
    set widths [lmap column $columns {string length $column}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule]
    foreach row [concat [list $columns] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        set line {}
        foreach cell $row width $widths {
            lappend line [format "%-${width}s" $cell]
        }
        lappend lines [string trimright [join $line " "]]
    }
    lappend lines $rule ""
    emit $region {*}$lines
}

# Outline
paragraph outline "These figures are read from the base floorplan ([file tail $def_file]) of [input TABLES_RUN]."
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set row_ys [lsort -unique -integer [lmap row $rows {[$row getBBox] yMin}]]
proc corner {x y} {
    return "[fmt [um $x]], [fmt [um $y]]"
}
table outline {Outline {Lower left (um)} {Upper right (um)} {Size (um)} {Area (um2)}} [list \
    [list Die [corner [$die xMin] [$die yMin]] [corner [$die xMax] [$die yMax]] \
        "[fmt [width $die]] x [fmt [height $die]]" [fmt [area $die] 1]] \
    [list Core [corner [$core xMin] [$core yMin]] [corner [$core xMax] [$core yMax]] \
        "[fmt [width $core]] x [fmt [height $core]]" [fmt [area $core] 1]] \
    [list Keep-out [corner [$keepout xMin] [$keepout yMin]] [corner [$keepout xMax] [$keepout yMax]] \
        "[fmt [width $keepout]] x [fmt [height $keepout]]" [fmt [area $keepout] 1]]]
paragraph outline "The core holds [llength $row_ys] rows of [fmt [um [$site getHeight]]] um with a site of\
[fmt [um [$site getWidth]]] um, and its margin to the die is [fmt [um [expr {[$core xMin] - [$die xMin]}]]] um\
on every side."

# Keep-out layers
set obstruction_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] != [$keepout xMin] || [$box yMin] != [$keepout yMin] || [$box xMax] != [$keepout xMax]
            || [$box yMax] != [$keepout yMax]} {
        stop "an obstruction on [[$box getTechLayer] getName] is not the keep-out"
    }
    lappend obstruction_layers [[$box getTechLayer] getName]
}
set obstruction_layers [lsort -dictionary $obstruction_layers]
paragraph outline "The keep-out holds a placement blockage and routing obstructions on\
[join [lrange $obstruction_layers 0 end-1] ", "] and [lindex $obstruction_layers end]."

# Banks
set bank_rows {}
set def_orients {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}
foreach index [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $index]
    set box [$inst getBBox]
    lappend bank_rows [list $index "``g_bank\[$index\].u_bank.u_sram``" \
        "[$inst getOrient] ([dict get $def_orients [$inst getOrient]])" \
        "[fmt [um [$box xMin]]] to [fmt [um [$box xMax]]]" "[fmt [um [$box yMin]]] to [fmt [um [$box yMax]]]" \
        [string tolower [$inst getPlacementStatus]]]
}
table banks {Bank Instance {Orientation (DEF)} {x (um)} {y (um)} Placement} $bank_rows

# Find each signal pin's edge and place along it, and the supply pins
set pins {}
set supply_pins [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set shape "[fmt [width $box]] x [fmt [height $box]]"
            if {[$net getSigType] in {POWER GROUND}} {
                dict lappend supply_pins [list [$bterm getName] $layer $shape] [expr {([$box xMin] + [$box xMax]) / 2}]
                continue
            }
            if {[$box yMax] == [$die yMax]} {
                set edge north
                set along [expr {([$box xMin] + [$box xMax]) / 2}]
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set along [expr {([$box xMin] + [$box xMax]) / 2}]
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
                set along [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set along [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                stop "pin [$bterm getName] lies on no edge"
            }
            lappend pins [list $edge $along [$bterm getName] $layer $shape]
        }
    }
}

# Summarize each edge, then list its ports in order
# Each scan chain's input and output lie side by side, so the pairs of a group
# of chains make one run.
set edge_rows {}
set run_rows {}
foreach edge {north south west east} {
    set edge_pins [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
    if {![llength $edge_pins]} {
        lappend edge_rows [list [string totitle $edge] 0 none]
        continue
    }
    set steps [lsort -unique -integer [lmap first [lrange $edge_pins 0 end-1] second [lrange $edge_pins 1 end] {
        expr {[lindex $second 1] - [lindex $first 1]}}]]
    lappend edge_rows [list [string totitle $edge] [llength $edge_pins] \
        [join [lsort -unique [lmap pin $edge_pins {lindex $pin 3}]] ", "] \
        [join [lsort -unique [lmap pin $edge_pins {lindex $pin 4}]] ", "] \
        [join [lmap step $steps {fmt [um $step]}] ", "] \
        [fmt [um [lindex $edge_pins 0 1]]] [fmt [um [lindex $edge_pins end 1]]]]
    set runs {}
    foreach pin $edge_pins {
        set name [lindex $pin 2]
        set bit ""
        if {![regexp {^(.*)\[(\d+)\]$} $name -> port bit]} {
            set port $name
        }
        set key [expr {$port in {scan_in scan_out} ? "scan" : $port}]
        if {[llength $runs] && [lindex $runs end 0] eq $key} {
            set run [lindex $runs end]
            lset run 2 [concat [lindex $run 2] [list $bit]]
            lset run 4 [lindex $pin 1]
            lset run 5 [expr {[lindex $run 5] + 1}]
            lset runs end $run
        } else {
            lappend runs [list $key $port [list $bit] [lindex $pin 1] [lindex $pin 1] 1]
        }
    }
    foreach run $runs {
        lassign $run key port bits from to count
        set bits [lsort -unique -integer [lsearch -all -inline -not $bits ""]]
        if {$key eq "scan"} {
            set name "``scan_in``, ``scan_out`` [lindex $bits 0] to [lindex $bits end]"
            set order "in, out by chain"
        } elseif {[llength $bits]} {
            set name "``$port\[[lindex $bits end]:[lindex $bits 0]\]``"
            set order "bit [lindex $bits 0] first"
        } else {
            set name "``$port``"
            set order ""
        }
        if {$count == 1} {
            set order ""
        }
        lappend run_rows [list [string totitle $edge] $name $count [fmt [um $from]] [fmt [um $to]] $order]
    }
}
table pins {Edge Pins Layer {Pin shape (um)} {Pitch (um)} {First (um)} {Last (um)}} $edge_rows
paragraph pins "A pin's place is the centre of its shape, along the edge from the die's lower-left\
corner (x on the north and south edges, y on the west edge). The ports lie in this order:"
table pins {Edge Port Pins {First (um)} {Last (um)} Order} $run_rows

# Supply pins
set supply_rows {}
dict for {key centres} $supply_pins {
    lassign $key net layer shape
    set centres [lsort -integer $centres]
    lappend supply_rows [list $net $layer [llength $centres] $shape [fmt [um [lindex $centres 0]]] \
        [fmt [um [lindex $centres end]]]]
}
table grid {Net Layer Pins {Pin shape (um)} {First x (um)} {Last x (um)}} [lsort -index 0 $supply_rows]

# Sort the grid's rails and straps by layer, with the straps over the banks apart
proc over_bank {box} {
    foreach inst [dict values $::banks] {
        set bank [$inst getBBox]
        if {[$box xMin] >= [$bank xMin] && [$box xMax] <= [$bank xMax]
                && [$box yMin] >= [$bank yMin] && [$box yMax] <= [$bank yMax]} {
            return 1
        }
    }
    return 0
}
set stripes [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stop "no supply net $net_name in $def_file"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN}} {
                continue
            }
            set vertical [expr {[$box getDY] > [$box getDX]}]
            set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
            set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            if {[$box getWireShapeType] eq "FOLLOWPIN"} {
                set use rails
            } elseif {[over_bank $box]} {
                set use "straps over the banks"
            } else {
                set use straps
            }
            set key [list [[$box getTechLayer] getName] $use [expr {$vertical ? "vertical" : "horizontal"}] $width]
            dict lappend stripes $key [list $net_name $centre]
        }
    }
}

# Take the most common spacing between one net's lines as the pitch
set grid_rows {}
dict for {key shapes} $stripes {
    lassign $key layer use direction width
    set counts {}
    set steps [dict create]
    foreach net_name {VDD VSS} {
        set centres [lsort -unique -integer [lmap shape [lsearch -all -inline -index 0 $shapes $net_name] {lindex $shape 1}]]
        lappend counts [llength $centres]
        foreach first [lrange $centres 0 end-1] second [lrange $centres 1 end] {
            dict incr steps [expr {$second - $first}]
        }
    }
    set pitch 0
    set seen 0
    dict for {step times} $steps {
        if {$times > $seen} {
            set pitch $step
            set seen $times
        }
    }
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    lappend grid_rows [list $level $layer $use $direction [fmt [um $width]] [fmt [um $pitch]] [join $counts " / "]]
}
set grid_rows [lmap row [lsort -integer -index 0 [lsort -index 2 $grid_rows]] {lrange $row 1 end}]
table grid {Layer Use Direction {Width (um)} {Pitch (um)} {VDD / VSS lines}} $grid_rows

# Utilization of the floorplan, and of each layout measured before
table utilization {Area {um2}} [list [list Core [fmt [area $core] 1]] [list {Eight banks} [fmt $bank_area 1]] \
    [list Keep-out [fmt [area $keepout] 1]] [list {Free for standard cells} [fmt $free_area 1]]]
set use_rows {}
if {[info exists ::env(TABLES_USE)]} {
    foreach file $::env(TABLES_USE) {
        set channel [open $file]
        lassign [split [string trim [read $channel]] \t] level cells cell_area layout_free utilization layout_def
        close $channel
        if {abs($layout_free - $free_area) > 0.05} {
            stop "$layout_def has $layout_free um2 free, the floorplan $free_area"
        }
        lappend use_rows [list "``$level``" [format %d $cells] $cell_area "$utilization %"]
    }
}
if {[llength $use_rows]} {
    paragraph utilization "Standard-cell area counts every cell but taps, fill and decaps:"
    table utilization {Level Cells {Area (um2)} Utilization} $use_rows
}

# Replace each generated region of the document
set doc [input TABLES_DOC]
set channel [open $doc]
set text [read $channel]
close $channel
# TABLES_PREFIX names the outline whose regions these are, as in "compact
# outline", and is empty for the released outline.
set prefix [expr {[info exists ::env(TABLES_PREFIX)] ? $::env(TABLES_PREFIX) : ""}]
dict for {region body} $fragments {
    set label [string trim "$prefix $region"]
    set begin ".. Generated by make integration-tables: $label"
    set end ".. End of generated $label"
    set first [string first $begin\n $text]
    set last [string first $end\n $text]
    if {$first < 0 || $last < $first} {
        stop "$doc has no region $label"
    }
    set text "[string range $text 0 [expr {$first + [string length $begin]}]]\n$body[string range $text $last end]"
}
set pattern {^\.\. Generated by make integration-tables: }
if {$prefix ne ""} {
    append pattern "$prefix "
}
append pattern "([join [dict keys $fragments] |])\$"
set regions [regexp -all -line $pattern $text]
if {$regions != [dict size $fragments]} {
    stop "$doc has $regions generated regions, the script writes [dict size $fragments]"
}
set channel [open $doc w]
puts -nonewline $channel $text
close $channel
puts "integration_tables: wrote [dict size $fragments] regions of $doc from $def_file"
