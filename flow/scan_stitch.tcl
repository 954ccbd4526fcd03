# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {master_name} {
    return [regexp {^(BUFx|INVx|HB\d+x|CKINVDCx)} $master_name]
}

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sort the scan flops by clock
set core_flops {}
set ring_flops {}
# Spare flip-flops stay out of the chains
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[info exists spare_prefix] && [string match ${spare_prefix}* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [clock_source [$inst findITerm CLK]] {
        core_clk {lappend core_flops $entry}
        ring_clk {lappend ring_flops $entry}
        default {error "scan flop [$inst getName] is on an unknown clock"}
    }
}
puts "scan: [llength $core_flops] flops on core_clk, [llength $ring_flops] on ring_clk, $spare_flops spare flops left out"

# Order flops in columns, up one column and down the next
proc snake_order {flops column_width} {
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set column [expr {int($x / $column_width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $entry]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}
set column_dbu [expr {round($scan_column_width * $dbu)}]

# Keep every chain from ending on a synchronizer
# Move the synchronizer stages at the end of a chain to its start, in their
# order. The base revision's chains end on one stage at most, and they come out
# as before, while a chain of the final revision can end on two.
proc end_clear {chain} {
    set stages {}
    while {[llength $chain] && [regexp $::scan_sync_pattern [[lindex $chain end 0] getName]]} {
        set stages [linsert $stages 0 [lindex $chain end]]
        set chain [lrange $chain 0 end-1]
    }
    if {![llength $chain]} {
        error "a chain holds only synchronizer flops"
    }
    return [concat $stages $chain]
}

# Cut the core flops into chains of equal length
set ordered [snake_order $core_flops $column_dbu]
set count [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set length [expr {$count / $scan_chains_core + ($chain < $count % $scan_chains_core ? 1 : 0)}]
    lappend chains [end_clear [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length
}
lappend chains [end_clear [snake_order $ring_flops $column_dbu]]

# Find the net that a scan input drives, past its port buffer, and give it one if it has none
proc chain_head {index} {
    set port "scan_in\[$index\]"
    set net [[$::block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[is_repeater [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    if {[llength $loads]} {
        error "$port already drives logic"
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer] scan_input_buffer_$index]
    set head [odb::dbNet_create $::block scan_input_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $head
    $buffer setDoNotTouch 1
    return $head
}

# Find the pin that feeds a scan output, past its port buffer, and give it one if it has none
proc chain_tail {index} {
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_repeater [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] findITerm A]
    }
    if {$driver ne "NULL"} {
        $driver disconnect
    }
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer] scan_output_buffer_$index]
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
    return [$buffer findITerm A]
}

# Stitch each chain from scan_in to scan_out
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set source [chain_head $chain]
    foreach entry $flops {
        set inst [lindex $entry 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [[$inst findITerm QN] getNet]
    }
    set tail [chain_tail $chain]
    $tail disconnect
    $tail connect $source
    lappend lengths [llength $flops]
    puts [format "scan: chain %2d %4d flops, %s to %s" $chain [llength $flops] \
        [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}

# Remove tie cells that no longer drive anything
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# Report the balance of the core chains
set core_lengths [lrange $lengths 0 [expr {$scan_chains_core - 1}]]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "scan: %d chains, core chains %d to %d flops (%.1f %% apart), ring chain %d flops" \
    [llength $chains] $shortest $longest $spread [lindex $lengths end]]
if {$spread > $scan_balance_limit} {
    error "core chains differ by more than $scan_balance_limit %"
}

# Write the chain order for the shift test
set report [open $work_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach entry [lindex $chains $chain] {
        puts $report "$chain [[lindex $entry 0] getName]"
    }
}
close $report
