# carmine_btb synthesis

# sort the words from make
lassign $argv top out_dir sdc threads
set libraries {}
set includes {}
set sources {}
foreach word [lrange $argv 4 end] {
    switch -glob -- $word {
        -L* { lappend libraries [string range $word 2 end] }
        -I* { lappend includes [string range $word 2 end] }
        default { lappend sources $word }
    }
}
file mkdir $out_dir
set_thread_count $threads

# Read the Liberty files in the given order. The first sets the units (ps, fF),
# so the SRAM's, which is in ns and pF, must come last.
foreach library $libraries {
    read_liberty $library
}

# restrict the cell choice
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICG*DC*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# keep every register of the RTL, stored true
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# infer clock gates beside the instantiated ones
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

# read the design
foreach dir $includes {
    read_rtl -include $dir
}
read_rtl -top $top {*}$sources

# keep the instantiated clock gates, also those that never close
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

# write the reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt

# count the threshold flavours of the standard cells
set total 0
set counts [dict create L 0 SL 0 R 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}
set share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
set channel [open $out_dir/vt.txt w]
puts $channel "standard cells $total"
dict for {flavour count} $counts {
    puts $channel [format "%-4s %6d %5.1f %%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $channel
puts [format "synthesis: %d standard cells, SLVT %.1f %%" $total $share]

# SLVT is limited to a quarter of the cells
if {$share > 25.0} {
    puts stderr [format "synthesis: SLVT share %.1f %% is over 25 %%" $share]
    exit 1
}

# write the netlist and the hints for equivalence checking
write_netlist $out_dir/$top.v
write_hints $out_dir/stages
