# Block ports timed at a chip top

source [file join [file dirname [file dirname [file normalize [info script]]]] load.tcl]
set view_dir [stage_input VIEW_DIR]
set corner [stage_input VIEW_CORNER]
set kind [stage_input CHECK_VIEW]
set out [stage_input CHECK_OUT]
set handoff_sdc $view_dir/${design}_func.sdc
set netlist $view_dir/$design.v
set top chip_top
set instance u_btb
set top_dir [file dirname $out]
file mkdir $top_dir

# Collect the block's ports from its netlist
set ports {}
set stream [open $netlist]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;} $line -> direction - high low name]} {
        lappend ports [list $direction $name $high $low]
    } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+[\\A-Za-z_])} $line] && [llength $ports] > 0} {
        break
    }
}
close $stream
if {[llength $ports] == 0} {
    error "no ports found in $netlist"
}

# Write the top: one instance, each port wired to a top port of its own name
set bits {}
set stream [open $top_dir/$top.v w]
puts $stream "module $top ([join [lmap port $ports {lindex $port 1}] {, }]);"
foreach port $ports {
    lassign $port direction name high low
    if {$high eq ""} {
        puts $stream "  $direction $name;"
        lappend bits [list $direction $name]
    } else {
        puts $stream "  $direction \[$high:$low\] $name;"
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend bits [list $direction "$name\[$bit\]"]
        }
    }
}
puts $stream "  $design $instance ([join [lmap port $ports {format {.%s(%s)} [lindex $port 1] [lindex $port 1]}] {, }]);"
puts $stream "endmodule"
close $stream

# Join each top port to the block pin below it with a 1 mOhm resistor
# With read_spef -path alone, the block's port nets reach their loads by
# capacitors only: the timer finds no resistor from the top port to them.
set stream [open $top_dir/$top.spef w]
puts $stream "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $stream "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $stream "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
foreach bit $bits {
    lassign $bit direction name
    set ends [expr {$direction eq "input" ? {I O} : {O I}}]
    puts $stream "*D_NET $name 0\n*CONN\n*P $name [lindex $ends 0]\n*I $instance:$name [lindex $ends 1]"
    puts $stream "*RES\n1 $name $instance:$name 0.001\n*END\n"
}
close $stream

# Read the hand-off constraints one command at a time
set commands {}
set command ""
set stream [open $handoff_sdc]
while {[gets $stream line] >= 0} {
    if {[string index $line end] eq "\\"} {
        append command [string range $line 0 end-1] " "
        continue
    }
    append command $line
    if {[string trim $command] ne "" && [string index [string trim $command] 0] ne "#"} {
        lappend commands [string trim $command]
    }
    set command ""
}
close $stream

# Write the top's constraints, the same for both views
# Clocks, uncertainty, the derates and the loads come from the hand-off
# constraints, with the hold exceptions that name ports alone. Each port is
# timed from and to each clock at the top port.
# The functional mode's case analysis is left out, so that scan_en is timed
# into its SE pins and clock-gate test enables in both views.
set uncertainty [dict create]
set stream [open $top_dir/$top.sdc w]
foreach command $commands {
    set words [regexp -all -inline {\S+} $command]
    set verb [lindex $words 0]
    switch -- $verb {
        set_units - create_clock - set_timing_derate - set_load {
            puts $stream $command
        }
        set_clock_uncertainty {
            puts $stream $command
            set type [expr {[string match "* -setup *" $command] ? "setup" : "hold"}]
            dict set uncertainty [lindex $words end] $type [lindex $words end-1]
        }
        set_false_path {
            if {[string match "* -hold *" $command] && ![regexp {get_(cells|pins|clocks|nets)} $command]} {
                puts $stream $command
            }
        }
    }
}
set clock_ports [lmap command $commands {
    if {![string match "create_clock *" $command]} continue
    regexp {get_ports \{?([^\}\]]+)\}?\]} $command -> port
    string trim $port
}]
puts $stream "set_propagated_clock \[all_clocks\]"
puts $stream "set_clock_groups -asynchronous [join [lmap clock [dict keys $uncertainty] {format {-group %s} $clock}]]"
puts $stream "set_input_transition 20 \[all_inputs\]"
foreach clock [dict keys $uncertainty] {
    puts $stream "set_input_delay -add_delay 0 -clock $clock \[all_inputs -no_clocks\]"
    puts $stream "set_output_delay -add_delay 0 -clock $clock \[all_outputs\]"
}
close $stream
if {[dict size $uncertainty] == 0} {
    error "no clock uncertainty in $handoff_sdc"
}
puts "views: model check, $kind at $corner, clocks [dict keys $uncertainty], no port held constant"

# Load this corner alone
switch $corner {
    SS {set libs $slow_libs}
    FF {set libs $fast_libs}
    default {error "no Liberty set for corner $corner"}
}
read_physical
foreach lib $libs {
    read_liberty $lib
}
read_liberty $macro_lib

# Load the view under the top
switch $kind {
    model {
        read_lef $view_dir/$design.lef
        read_liberty [stage_input CHECK_MODEL]
        read_verilog $top_dir/$top.v
        link_design -hier $top
    }
    netlist {
        read_verilog $netlist
        read_verilog $top_dir/$top.v
        link_design -hier $top
        read_spef $top_dir/$top.spef
        read_spef -path $instance $view_dir/${design}_$corner.spef
        report_parasitic_annotation
    }
    default {error "no view $kind"}
}
if {[get_cells $instance] eq ""} {
    error "$instance did not link"
}
read_sdc $top_dir/$top.sdc

# Time each port bit from or to each clock
# Setup and hold are the block's own requirements at its pin, clear of the
# uncertainty. Clock-to-output counts from the clock edge at the top port,
# which is the block's clock pin.
set arcs 0
set stream [open $out w]
puts $stream "port\tdirection\tclock\tarc\tvalue_ps\tpath"
foreach bit $bits {
    lassign $bit direction name
    if {$name in $clock_ports} {
        continue
    }
    set found 0
    foreach clock [dict keys $uncertainty] {
        foreach min_max {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from [get_ports $name] -to [get_clocks $clock] -path_delay $min_max]
            } else {
                set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $name] -path_delay $min_max]
            }
            if {[llength $ends] == 0} {
                continue
            }
            set end [lindex $ends 0]
            set slack [expr {[$end slack] * 1e12}]
            set edge [expr {[$end target_clk_time] * 1e12}]
            set type [expr {$min_max eq "max" ? "setup" : "hold"}]
            set margin [dict get $uncertainty $clock $type]
            if {$direction eq "input"} {
                set arc $type
                if {$min_max eq "max"} {
                    set value [expr {$edge - $slack - $margin}]
                } else {
                    set value [expr {-$slack - $edge - $margin}]
                }
                set path [get_full_name [$end pin]]
            } else {
                set arc clock_to_output_$min_max
                set value [expr {[$end data_arrival_time] * 1e12}]
                set path [get_full_name [get_property $end startpoint]]
            }
            puts $stream [format "%s\t%s\t%s\t%s\t%.2f\t%s" $name $direction $clock $arc $value $path]
            incr found
            incr arcs
        }
    }
    if {$found == 0} {
        set reason untimed
        if {$kind eq "netlist" && $direction eq "input"} {
            set net [get_nets -quiet $instance/$name]
            if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
                set reason "no load"
            }
        }
        puts $stream "$name\t$direction\t-\tnone\t-\t$reason"
    }
}
close $stream
puts "views: model check, $kind at $corner, [llength $bits] port bits, $arcs arcs timed, written to $out"
