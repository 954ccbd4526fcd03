# Base floorplan

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $work_dir/3_pdn.odb

# Keep outline, pins, banks, keep-out, taps and grid, and drop the logic
set block [ord::get_db_block]
set dropped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
    incr dropped
}
puts "base: $dropped logic cells dropped, [llength [$block getInsts]] banks and taps kept"

# Check what the final revision takes over
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr banks
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            error "bank [$inst getName] is not fixed"
        }
    }
}
if {$banks != 8} {
    error "$banks banks in the base floorplan, not 8"
}
puts "base: [llength [$block getBTerms]] pins, $banks banks, [llength [$block getBlockages]] placement blockages"

file mkdir $::env(PNR_BASE)
write_db $::env(PNR_BASE)/base_floorplan.odb
write_def $::env(PNR_BASE)/base_floorplan.def
