# Scan flop swap

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $work_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Keep the reset synchronizers plain, since they need an asynchronous reset that no scan flop has
set plain_pattern {^u_(core|ring)_rst_sync\.}

# Swap each plain flop for the scan flop of the same drive and Vt
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $plain_pattern $name]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        error "no scan flop SDFHx${drive}_$suffix for $name"
    }

    # Note the connections, then rebuild the cell under its own name
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }

    # Enable on scan_en, and SI on the flop's own D until the chains are stitched
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets D]
    dict incr swapped "$master_name -> [$scan_master getName]"
}
dict for {change count} $swapped {
    puts "scan: $count x $change"
}

# Check that no other flop stays without scan
set plain {}
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        continue
    }
    if {[regexp $plain_pattern [$inst getName]]} {
        lappend kept [$inst getName]
    } else {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan: [llength $kept] reset synchronizer flops kept plain: [join $kept {, }]"

write_db $work_dir/2_scan.odb
