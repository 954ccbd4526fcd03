# Final views

# Write the layout before extraction, which drops the router's patches
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v

# Count router violations
set violations 0
if {[file exists $work_dir/reports/route_drc.rpt]} {
    set report [open $work_dir/reports/route_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $report
}
puts "route: $violations router violations"

# Time on extracted wires at each corner
extract_parasitics -ext_model_file $extraction_rules
write_spef $work_dir/$design.spef
foreach corner $scenes {
    read_spef -corner $corner $work_dir/$design.spef
}
foreach corner $scenes {
    puts [format "route: %s on extracted wires, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $work_dir/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $work_dir/reports/route_hold.rpt
report_checks -path_delay min -group_path_count 20 -corner shift_fast -digits 1 > $work_dir/reports/route_shift_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work_dir/reports/route_electrical.rpt
report_clock_skew -digits 1 > $work_dir/reports/route_skew.rpt
