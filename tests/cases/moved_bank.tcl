# Moved bank case

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/settings/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(MOVE_DEF)

# Move one bank east by one placement site
set block [ord::get_db_block]
set bank [$block findInst "g_bank\\\[$::env(MOVE_BANK)\\\].u_bank.u_sram"]
if {$bank eq "NULL"} {
    error "no bank $::env(MOVE_BANK) in $::env(MOVE_DEF)"
}
set site [[lindex [$block getRows] 0] getSite]
lassign [$bank getLocation] x y
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + [$site getWidth]}] $y
$bank setPlacementStatus $status
puts "moved_bank: [$bank getName] moved from ($x, $y) to ([expr {$x + [$site getWidth]}], $y) dbu"

file mkdir [file dirname $::env(MOVED_DEF)]
write_def $::env(MOVED_DEF)
