# Scan flop swap

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $work_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Drive the scan enable through one port buffer, the one from synthesis where it has one
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
set first_load [lindex $port_loads 0]
if {[llength $port_loads] == 1 && [regexp {^BUFx} [[[$first_load getInst] getMaster] getName]]} {
    set enable_buffer [$first_load getInst]
    set scan_enable [[$enable_buffer findITerm Y] getNet]
} else {
    set enable_buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_enable_buffer]
    set scan_enable [odb::dbNet_create $block scan_enable]
    foreach iterm $port_loads {
        $iterm disconnect
        $iterm connect $scan_enable
    }
    [$enable_buffer findITerm A] connect $port_net
    [$enable_buffer findITerm Y] connect $scan_enable
}
$enable_buffer setDoNotTouch 1
puts "scan: scan_en enters through [$enable_buffer getName]"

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

# Put the test enable of every clock gate on scan_en, so that gated flops shift
# Synthesis ties the test enable of the clock gates that it infers low.
set enable_nets [dict create $port_net 1]
set pending [list $port_net]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $enable_nets $output]} {
                dict set enable_nets $output 1
                lappend pending $output
            }
        }
    }
}
set gates 0
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {[dict exists $enable_nets $net]} {
        continue
    }
    set driver NULL
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
    }
    if {$net ne "NULL" && ($driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]])} {
        error "clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
}
puts "scan: $gates clock gates, $moved test enables moved from a tie to scan_en"

# Remove tie cells that no longer drive anything
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
            break
        }
    }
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
