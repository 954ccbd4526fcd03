# Clock insertion and skew report

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/cts.tcl

proc stop {message} {
    puts "clock_report: FAIL $message"
    exit 1
}
foreach name {CLOCK_DEF CLOCK_SDC CLOCK_CORNER CLOCK_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {CLOCK_DEF CLOCK_SDC} {
    if {![file exists $::env($name)]} {
        stop "$::env($name) does not exist"
    }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} {
    stop "corner $corner is not SS, TT or FF"
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# Decide between a routed layout and a placed one
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set propagate [expr {$routed || ([info exists ::env(CLOCK_PROPAGATE)] && $::env(CLOCK_PROPAGATE) eq "1")}]

# An ideal clock reaches every sink at its edge, so there is nothing to measure
if {!$propagate} {
    set result [open $::env(CLOCK_RESULT) w]
    puts $result "FAIL $corner ideal clocks, no tree"
    close $result
    stop "$corner: $::env(CLOCK_DEF) is not routed, so its clocks are ideal and give no insertion delay or skew to judge"
}
set ::clock_tree_built 1

# Read the cells of one corner. The SRAM has a single view for every corner.
set libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        if {[llength $found] != 1} {
            stop "[llength $found] Liberty files for $group $vt at $corner"
        }
        lappend libs {*}$found
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_liberty $macro_lib
read_sdc $::env(CLOCK_SDC)
if {$routed} {
    # Extraction keeps its results in the database, and the timer sees them only
    # through a SPEF. Without one every wire times as zero.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $::env(CLOCK_RESULT)].spef
    write_spef $spef
    read_spef $spef

    # Count the drivers without parasitics that have loads, since a driver
    # without loads (an unread input, an unused carry) has no wire to extract
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [split [sta::redirect_string_end] \n]
    set first [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
    set partial [lsearch -inline -regexp $annotation {^Found \d+ partially unannotated drivers}]
    if {$first < 0 || $partial eq ""} {
        stop "the parasitic annotation report can't be read"
    }
    regexp {(\d+)} [lindex $annotation $first] -> unannotated
    regexp {(\d+)} $partial -> partly
    if {$partly} {
        stop "$corner: $partly nets have parasitics on only some of their loads"
    }
    set missing {}
    foreach name [lrange $annotation [expr {$first + 1}] [expr {$first + $unannotated}]] {
        set name [string trim $name]
        # Take a port's net by the port's name, which the DEF gives it
        if {[llength [get_pins -quiet $name]] == 1} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[llength [get_ports -quiet $name]] == 1} {
            set net [get_nets -quiet $name]
        } else {
            stop "the unannotated driver $name can't be found"
        }
        if {[llength $net] && [llength [concat \
                [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
            lappend missing [get_full_name $net]
        }
    }
    if {[llength $missing]} {
        stop "$corner: [llength $missing] nets with loads have no extracted parasitics, so their wires\
            would time as zero: [lrange $missing 0 4]"
    }
    puts "clock_report: $unannotated drivers without parasitics, none with loads"
    set layout "routed, extracted parasitics"
} else {
    source $rc_script
    estimate_parasitics -placement
    set layout "placed, clocks propagated on estimated wires"
}
puts "clock_report: $::env(CLOCK_DEF) at $corner ($layout)"

# Find the registers on port paths, from the ports that carry budgets
set inputs [get_ports -quiet {lookup_* train_* ring_in_*} -filter "direction == input"]
set outputs [get_ports -quiet {lookup_ready train_ready pred_* ring_out_*} -filter "direction == output"]
set flops [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        dict set flops [get_full_name $cell] 1
    }
}
set port_cells [dict create]
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
        [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $flops $name]} {
        dict set port_cells $name 1
    }
}
puts "clock_report: [dict size $port_cells] registers on port paths"
if {![dict size $port_cells]} {
    stop "no register found on a port path"
}

# Latency of a clock pin, midway between its early and late rising arrival
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early < -1e20 || $late > 1e20} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set limit_share [expr {[info exists ::env(CLOCK_LIMIT_SHARE)] ? $::env(CLOCK_LIMIT_SHARE) : 0.05}]
set limit_floor [expr {[info exists ::env(CLOCK_LIMIT_PS)] ? $::env(CLOCK_LIMIT_PS) : 30.0}]
set result [open $::env(CLOCK_RESULT) w]
set failures 0

foreach clock {core_clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set bar [expr {max($limit_share * $period, $limit_floor)}]

    # Gather every flop clock pin of this clock, without macros and clock gates
    set sinks [dict create]
    set missing 0
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {![dict exists $flops [get_full_name $cell]]} {
            continue
        }
        set value [latency $pin]
        if {$value eq ""} {
            incr missing
            continue
        }
        dict set sinks [get_full_name $cell] $value
    }
    if {$missing || ![dict size $sinks]} {
        stop "$clock: $missing clock pins without an arrival, [dict size $sinks] with one"
    }
    set values [dict values $sinks]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "clock_report: %s %s: %d registers, insertion %.1f ps mean (%.1f to %.1f), skew %.1f ps" \
        $corner $clock [llength $values] $mean $low $high [expr {$high - $low}]]
    puts $result [format "%s %s registers %d insertion_mean_ps %.1f insertion_min_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
        $corner $clock [llength $values] $mean $low $high [expr {$high - $low}]]

    # Report the port registers and hold the SRAM clock pins to the mean
    set groups [dict create]
    dict for {name value} $sinks {
        if {[dict exists $port_cells $name]} {
            dict set groups "port registers" $name $value
        }
    }
    if {$clock eq "core_clk"} {
        foreach pin [get_pins -quiet -hierarchical g_bank*/$macro_clock_pin] {
            set value [latency $pin]
            if {$value eq ""} {
                stop "SRAM pin [get_full_name $pin] has no arrival"
            }
            dict set groups "SRAM pins" [get_full_name $pin] $value
        }
        if {[dict size [dict get $groups "SRAM pins"]] != 8} {
            stop "[dict size [dict get $groups {SRAM pins}]] SRAM clock pins found, not 8"
        }

        # Hold each bank to the registers on its address and read data
        dict for {name value} [dict get $groups "SRAM pins"] {
            set bank [get_cells -of_objects [get_pins $name]]
            set inputs [get_pins -of_objects $bank -filter "direction == input && lib_pin_name != $macro_clock_pin"]
            set outputs [get_pins -of_objects $bank -filter "direction == output"]
            set neighbours [dict create]
            foreach cell [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
                    [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
                set cell_name [get_full_name $cell]
                if {[dict exists $sinks $cell_name]} {
                    dict set neighbours $cell_name [dict get $sinks $cell_name]
                }
            }
            if {![dict size $neighbours]} {
                stop "$name: no register found on the bank's address or read data"
            }
            set local [expr {[tcl::mathop::+ {*}[dict values $neighbours]] / [dict size $neighbours]}]
            set offset [expr {$value - $local}]
            set verdict [expr {abs($offset) > $bar ? "FAIL" : "PASS"}]
            if {$verdict eq "FAIL"} {
                incr failures
            }
            set line [format "%s %s bank %s: insertion %.1f ps, %+.1f ps from the mean, %+.1f ps from its %d address and read registers (%.1f ps), limit %.1f ps" \
                $corner $clock $name $value [expr {$value - $mean}] $offset [dict size $neighbours] $local $bar]
            puts "clock_report: $verdict $line"
            puts $result "$verdict $line"
        }
    }
    dict for {group members} $groups {
        set worst 0.0
        set worst_name ""
        set over 0
        set group_values [dict values $members]
        dict for {name value} $members {
            set offset [expr {abs($value - $mean)}]
            if {$offset > $bar} {
                incr over
            }
            if {$offset >= $worst} {
                set worst $offset
                set worst_name $name
            }
        }
        # Port registers are only reported, because the sign-off clocks check
        # judges them against the same bar.
        set verdict [expr {$over ? "FAIL" : "PASS"}]
        if {$group eq "port registers"} {
            set verdict INFO
        } elseif {$over} {
            incr failures
        }
        set line [format "%s %s %s: %d, insertion %.1f to %.1f ps, worst %.1f ps from the mean at %s, limit %.1f ps, %d over" \
            $corner $clock $group [dict size $members] [tcl::mathfunc::min {*}$group_values] \
            [tcl::mathfunc::max {*}$group_values] $worst $worst_name $bar $over]
        puts "clock_report: $verdict $line"
        puts $result "$verdict $line"
    }
}
close $result

if {$failures} {
    puts "clock_report: FAIL $corner: $failures groups or banks off their mean"
    exit 1
}
puts "clock_report: PASS $corner"
