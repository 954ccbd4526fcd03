# Spare cell with an input cut from its tie

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/settings/common.tcl
source $flow_dir/settings/spares.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(CHECK_DEF)

# Leave input A of one spare NAND2 open
set block [ord::get_db_block]
set inst [$block findInst ${spare_prefix}g3_nand2_0]
if {$inst eq "NULL"} {
    error "spare_untied: the layout has no ${spare_prefix}g3_nand2_0"
}
[$inst findITerm A] disconnect
puts "spare_untied: [$inst getName]/A cut from its tie"

file mkdir [file dirname $::env(CASE_DEF)]
write_def $::env(CASE_DEF)
