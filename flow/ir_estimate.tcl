# Static drop estimate

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/settings/pdn.tcl
read_db $work_dir/4_place.odb
read_timing
read_sdc [stage_input PNR_SDC]
set_layers

# Give M8 and M9 the resistance of the extraction rules, which the wire values leave out
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Load each bank with its planned power and every net with one activity
# Before the clock tree each clock gate drives its whole gated clock, so its power
# lands on one cell, which the tree will later spread over its buffers.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power_mw / 1000.0}]
    }
}
set_power_activity -global -activity $power_activity
report_power > $work_dir/reports/ir_power.rpt
puts "ir: power at the slow corner with activity $power_activity on every net"
report_power

# Solve each net from its bumps and read the worst pin
set limit_mv [expr {10.0 * $ir_drop_limit_pct * $supply_voltage}]
set_pdnsim_net_voltage -net $power_net -voltage $supply_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0.0
set over 0
foreach net [list $power_net $ground_net] {
    set voltages $work_dir/reports/ir_$net.csv
    analyze_power_grid -net $net -vsrc $work_dir/bumps_$net.csv -voltage_file $voltages
    set source [expr {$net eq $power_net ? $supply_voltage : 0.0}]
    set worst 0.0
    set worst_at ""
    set total 0.0
    set pins 0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $source)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [format "%s at (%s, %s)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
        }
        set total [expr {$total + $drop}]
        incr pins
    }
    close $file
    if {!$pins} {
        error "no pin voltages in $voltages"
    }
    puts [format "ir: %s worst static drop %.2f mV at %s, mean %.2f mV over %d pins, limit %.1f mV (%.1f %% of %.2f V)" \
        $net [expr {1000.0 * $worst}] $worst_at [expr {1000.0 * $total / $pins}] $pins $limit_mv \
        $ir_drop_limit_pct $supply_voltage]
    if {1000.0 * $worst > $limit_mv} {
        incr over
    }
}
if {$over} {
    error "$over supply nets drop more than $limit_mv mV"
}
