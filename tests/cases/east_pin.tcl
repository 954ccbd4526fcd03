# East pin case

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/settings/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(CHECK_DEF)

# Move lookup_valid from the north edge to the middle of the east edge
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm lookup_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set depth [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $depth}] [expr {$y - $width / 2}] [$die xMax] [expr {$y + $width / 2}]
puts "east_pin: lookup_valid moved to the east edge at y [expr {$y / double([$block getDbUnitsPerMicron])}] um"

file mkdir [file dirname $::env(CASE_DEF)]
write_def $::env(CASE_DEF)
