# Unrouted bank clocks case

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/settings/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(CLOCK_DEF)

# Remove the wires of the net at each SRAM clock pin, and keep every other route
set block [ord::get_db_block]
set cleared 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set wire [[[$inst findITerm clk] getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "unrouted_bank_clocks: wires removed from $cleared SRAM clock nets"
if {!$cleared} {
    puts "unrouted_bank_clocks: no routed SRAM clock net found"
    exit 1
}

file mkdir [file dirname $::env(CASE_DEF)]
write_def $::env(CASE_DEF)
