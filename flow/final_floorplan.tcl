# Final floorplan from the base floorplan

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/settings/pdn.tcl
read_physical
read_timing
read_verilog [stage_input PNR_NETLIST]
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set base_def [file join [stage_input PNR_BASE] base_floorplan.def]
if {![file exists $base_def]} {
    error "$base_def is missing; make base-floorplan writes it"
}

# Note each bank pin's net in the netlist
proc bank_connections {} {
    set connections {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            lappend connections "[$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
    }
    return $connections
}
set netlist_connections [bank_connections]

# Split the base floorplan into its sections
set file [open $base_def]
set text [read $file]
close $file
proc section {name} {
    if {![regexp -line "^$name (\\d+) ;\$" $::text -> count]} {
        error "the base floorplan has no $name section"
    }
    set start [string first "\n$name $count ;\n" $::text]
    set end [string first "\nEND $name\n" $::text $start]
    return [list $count $start [expr {$end + [string length "\nEND $name"]}]]
}

# Leave out the nets, which belong to the base netlist
# The floorplan reader connects bank pins to the nets that the file names, so it
# gets a copy without them.
lassign [section NETS] net_count net_start net_end
set trimmed_def $work_dir/base_floorplan_without_nets.def
set file [open $trimmed_def w]
puts -nonewline $file [string replace $text $net_start [expr {$net_end - 1}] ""]
close $file
puts "floorplan: $base_def read without its $net_count nets"

# Create the taps and end caps of the base floorplan, which no netlist holds
lassign [section COMPONENTS] component_count component_start component_end
set placements [dict create]
set created 0
foreach line [split [string range $text $component_start $component_end] "\n"] {
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line \
            -> name master_name status x y orient]} {
        continue
    }
    dict set placements $name [list $x $y $orient]
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        error "$name ($master_name) of the base floorplan is neither in the netlist nor a tap"
    }
    odb::dbInst_create $block $master $name
    incr created
}
if {[dict size $placements] != $component_count} {
    error "read [dict size $placements] of the $component_count placed components of the base floorplan"
}
puts "floorplan: $created taps and end caps created for the base floorplan"

# Create the supply nets and pins, which the base floorplan's grid and pins fill in
foreach {net_name type} [list $power_net POWER $ground_net GROUND] {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
}

# Take outline, rows, tracks, pins, banks, taps, keep-out and grid from the base
read_def -floorplan_initialize $trimmed_def
file delete $trimmed_def
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_layers

# Count the lines of a base floorplan section that match a pattern
proc section_lines {name pattern} {
    lassign [section $name] count start end
    return [regexp -all -line $pattern [string range $::text $start $end]]
}

# Check that everything frozen arrived
set failures {}
proc check_equal {label found wanted} {
    if {$found ne $wanted} {
        lappend ::failures "$label: $found, the base floorplan has $wanted"
    } else {
        puts "floorplan: $label $found, as in the base floorplan"
    }
}
proc check_none {label items} {
    if {[llength $items]} {
        lappend ::failures "[llength $items] $label, such as [join [lrange $items 0 2] {, }]"
    } else {
        puts "floorplan: no $label"
    }
}
regexp -line {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $text -> die_x0 die_y0 die_x1 die_y1
set die [$block getDieArea]
check_equal "die" "[$die xMin] [$die yMin] [$die xMax] [$die yMax]" "$die_x0 $die_y0 $die_x1 $die_y1"
check_equal "rows" [llength [$block getRows]] [regexp -all -line {^ROW } $text]
set track_patterns 0
foreach grid [$block getTrackGrids] {
    incr track_patterns [expr {[$grid getNumGridPatternsX] + [$grid getNumGridPatternsY]}]
}
check_equal "track patterns" $track_patterns [regexp -all -line {^TRACKS } $text]
set pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[llength [$bpin getBoxes]] && [$bpin getPlacementStatus] ne "NONE"} {
            incr pins
        }
    }
}
check_equal "placed pins" $pins [lindex [section PINS] 0]
check_equal "blockages" [expr {[llength [$block getBlockages]] + [llength [$block getObstructions]]}] \
    [lindex [section BLOCKAGES] 0]
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        incr shapes [llength [$swire getWires]]
    }
}
check_equal "grid shapes" $shapes [section_lines SPECIALNETS {(?:\+ ROUTED|NEW) \S+ }]

# Check that every base cell stands where it stood
set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
set moved {}
dict for {name placement} $placements {
    lassign $placement x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isFixed] || [$inst getLocation] ne [list $x $y]
            || [$inst getOrient] ne [dict get $def_orients $orient]} {
        lappend moved $name
    }
}
check_none "base cells out of place" $moved

# Check that the reader left the bank connections of the netlist alone
check_none "bank pins on other nets than in the netlist" \
    [lmap before $netlist_connections after [bank_connections] {expr {$before eq $after ? [continue] : $after}}]

if {[llength $failures]} {
    foreach failure $failures {
        puts "floorplan: FAIL $failure"
    }
    error "[llength $failures] frozen items differ from the base floorplan"
}
puts "floorplan: [llength [$block getInsts]] cells, [dict size $placements] of them from the base floorplan"

write_db $work_dir/1_floorplan.odb
write_def $work_dir/1_floorplan.def
