# Function check of the first ECO's edit

# Run once on the database before the edit (ECO1_CHECK_MODE=reference) to
# record the ports and registers that must not change, then on the edited
# database (ECO1_CHECK_MODE=edited) against that record.
source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/eco1_map.tcl
source $flow_dir/eco1_edit.tcl
set mode [stage_input ECO1_CHECK_MODE]
set reference_path [stage_input ECO1_CHECK_REFERENCE]
read_db [stage_input ECO1_CHECK_DB]
read_timing
set block [ord::get_db_block]
set failures 0

proc fail {text} {
    puts "eco1: FAIL $text"
    incr ::failures
}

# Give every leaf a value that depends on its name and the vector alone, so
# that both databases see the same vectors over different cones
proc leaf_value {name vector} {
    return [expr {([zlib crc32 "$name:$vector"] >> 11) & 1}]
}

proc vector_state {leaves vector {overrides {}}} {
    set state [dict create]
    foreach leaf $leaves {
        dict set state $leaf [leaf_value $leaf $vector]
    }
    return [dict merge $state $overrides]
}

# Values of NET over COUNT vectors as a string of 0 and 1
proc signature {net leaves count} {
    set bits ""
    for {set vector 0} {$vector < $count} {incr vector} {
        append bits [eco1::values [list $net] [vector_state $leaves $vector]]
    }
    return $bits
}

# Ports and register inputs that must not change
proc kept_ports {} {
    set prediction [eco1::prediction_ports]
    set result {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] ni $prediction} {
            lappend result [$bterm getName]
        }
    }
    return [lsort $result]
}

proc status_data_nets {} {
    set result {}
    foreach inst [lrange [eco1::registers u_ring.out_data_q] 4 7] {
        lappend result [[$inst findITerm D] getNet]
    }
    return $result
}

proc is_spare {inst} {
    return [string match spare_g* [$inst getName]]
}

set vector_count 256

# Record the reference
if {$mode eq "reference"} {
    set file [open $reference_path w]
    foreach name [kept_ports] {
        set net [[$block findBTerm $name] getNet]
        lassign [eco1::cone $net 24] leaves
        puts $file [list port $name $leaves [signature $net $leaves $vector_count]]
    }
    foreach net [status_data_nets] bit {4 5 6 7} {
        lassign [eco1::cone $net 20] leaves
        puts $file [list status $bit $leaves [signature $net $leaves $vector_count]]
    }
    set pins 0
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                puts $file [list pin [eco1::pin_name $iterm] [$net getName]]
                incr pins
            }
        }
    }
    close $file
    puts "eco1: reference of [llength [kept_ports]] ports, 4 STATUS bits and $pins pins in $reference_path"
    exit 0
}

# Read the reference
set file [open $reference_path]
set reference_ports {}
set reference_status [dict create]
set reference_pins [dict create]
while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
        port {lappend reference_ports [lrange $line 1 end]}
        status {dict set reference_status [lindex $line 1] [lrange $line 2 end]}
        pin {dict set reference_pins [lindex $line 1] [lindex $line 2]}
    }
}
close $file
if {![llength $reference_ports] || [dict size $reference_status] != 4 || ![dict size $reference_pins]} {
    error "eco1: the reference $reference_path is incomplete"
}

# Find the match flop: the one spare flop whose clock left its tie net
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_dff$} [$inst getName] -> group]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [$clock getName] ne "spare_g${group}_lo"} {
            lappend flops $inst
        }
    }
}
if {[llength $flops] != 1} {
    error "eco1: [llength $flops] spare flops are in use, not 1"
}
set flop [lindex $flops 0]
set flop_name [$flop getName]
puts "eco1: match flop $flop_name at [eco1::place_text $flop]"

# The match flop's D is block & (next_hash == hash_q)
set block_names [eco1::block_parts]
set hash_names [eco1::next_hash_names]
set walk_hash [eco1::register_bits u_walk.hash_q]
set data_net [[$flop findITerm D] getNet]
lassign [eco1::cone $data_net 24] leaves
set allowed [concat [dict values $block_names] [dict values $hash_names] [lmap inst [dict values $walk_hash] {$inst getName}]]
set outside {}
foreach leaf $leaves {
    if {$leaf ni $allowed} {
        lappend outside $leaf
    }
}
if {[llength $outside]} {
    fail "D of $flop_name depends on $outside"
} else {
    set wrong 0
    set matches 0
    for {set vector 0} {$vector < 1024} {incr vector} {
        set state [vector_state $allowed $vector]
        set next {}
        foreach bit {0 1 2 3} {
            lappend next [eco1::next_hash_reference $hash_names $bit $state]
        }
        # make the hashes equal in half of the vectors, so that matches occur
        if {$vector % 2} {
            foreach bit {0 1 2 3} {
                dict set state [[dict get $walk_hash $bit] getName] [lindex $next $bit]
            }
        }
        set equal 1
        foreach bit {0 1 2 3} {
            if {[dict get $state [[dict get $walk_hash $bit] getName]] != [lindex $next $bit]} {
                set equal 0
            }
        }
        set expected [expr {[eco1::block_reference $block_names $state] && $equal}]
        incr matches $expected
        if {[eco1::values [list $data_net] $state] != $expected} {
            incr wrong
        }
    }
    puts "eco1: D of $flop_name against block & (next_hash == hash_q): 1024 vectors, $matches matches, $wrong wrong"
    if {$wrong} {
        fail "D of $flop_name is wrong in $wrong vectors"
    }
}

# Each prediction port is register & rst_n & ~match_q, over all 8 values
# The cone of a port must hold the reset synchronizer, the match flop and one
# register, which is taken as the port's response register.
set reset_register [eco1::core_reset_register]
set sync [$reset_register getName]
set ports [eco1::prediction_ports]
set port_failures 0
foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    lassign [eco1::cone $net 24] support
    set others [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $support $sync] $flop_name]
    if {[llength $support] != 3 || [llength $others] != 1} {
        fail "$port has the leaves $support"
        incr port_failures
        continue
    }
    set register [lindex $others 0]
    set wrong {}
    foreach q {0 1} {
        foreach reset {0 1} {
            foreach match {0 1} {
                set value [eco1::values [list $net] [dict create $register $q $sync $reset $flop_name $match]]
                if {$value != ($q && $reset && !$match)} {
                    lappend wrong "$value at $q$reset$match"
                }
            }
        }
    }
    if {[llength $wrong]} {
        fail "$port against $register, rst_n and match_q: [join $wrong {, }]"
        incr port_failures
    }
}
puts "eco1: [llength $ports] prediction ports checked against register & rst_n & ~match_q, $port_failures fail"

# Every other output port keeps its cone and function
set port_failures 0
foreach item $reference_ports {
    lassign $item name leaves bits
    set net [[$block findBTerm $name] getNet]
    lassign [eco1::cone $net 24] support
    if {[lsort $support] ne [lsort $leaves]} {
        fail "$name has the leaves $support, not $leaves"
        incr port_failures
    } elseif {[signature $net $leaves $vector_count] ne $bits} {
        fail "$name changed its function"
        incr port_failures
    }
}
puts "eco1: [llength $reference_ports] other output ports (pred_valid, L0, ring, scan) against the reference, $port_failures fail"

# STATUS[7:4] reads 3, and bit 4 is as before outside a read of STATUS
set parts [eco1::status_parts]
set serve [dict create]
foreach {label value} {reset 1 valid 1 serve 1 data_phase 1 write 0 address0 1 address1 0 address2 1} {
    dict set serve [dict get $parts $label] $value
}
set status_failures 0
set served {}
foreach net [status_data_nets] bit {4 5 6 7} {
    lassign [dict get $reference_status $bit] leaves bits
    lassign [eco1::cone $net 20] support
    set support [lsort -unique [concat $support [dict values $parts]]]
    set seen {}
    for {set vector 0} {$vector < $vector_count} {incr vector} {
        set state [vector_state $support $vector]
        set reading [expr {[eco1::status_serve_read $parts $state] && [eco1::status_address_low $parts $state] \
            && [eco1::status_address_high $parts $state]}]
        set expected [expr {[string index $bits $vector] || ($bit == 4 && $reading)}]
        if {[eco1::values [list $net] $state] != $expected} {
            incr status_failures
        }
        lappend seen [eco1::values [list $net] [dict merge $state $serve]]
    }
    lappend served [lsort -unique $seen]
}
set nibble [expr {[lindex $served 3] ne "0" || [lindex $served 2] ne "0" || [lindex $served 1] ne "1" || [lindex $served 0] ne "1" ? "not 3" : 3}]
puts "eco1: STATUS\[7:4\] reads [lreverse $served] bit by bit while STATUS is served ($nibble),\
    $status_failures vectors differ from the reference outside a read"
if {$nibble ne "3" || $status_failures} {
    fail "STATUS\[7:4\] is wrong"
}

# Every cell pin that moved now hangs on a spare's output
set moved 0
set pins 0
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        incr pins
        set name [eco1::pin_name $iterm]
        if {![dict exists $reference_pins $name]} {
            fail "$name is new on [$net getName]"
            continue
        }
        if {[dict get $reference_pins $name] eq [$net getName]} {
            continue
        }
        incr moved
        set source [eco1::driver $net]
        if {$source eq "" || ![is_spare [$source getInst]]} {
            fail "$name moved to [$net getName], which no spare drives"
        }
    }
}
if {$pins != [dict size $reference_pins]} {
    fail "$pins cell pins on signal nets, [dict size $reference_pins] before"
}
puts "eco1: $moved cell pins moved, each to a spare's output, of $pins"

# The chain list follows the netlist, and the match flop is in a core_clk chain
set chains [eco1::read_chains [stage_input ECO1_CHAINS]]
set links 0
set found {}
dict for {chain names} $chains {
    for {set index 0} {$index < [llength $names]} {incr index} {
        set inst [$block findInst [lindex $names $index]]
        if {$inst eq "NULL"} {
            fail "chain $chain names no instance [lindex $names $index]"
            continue
        }
        if {$inst eq $flop} {
            lappend found $chain
        }
        if {$index == 0} {
            continue
        }
        set previous [$block findInst [lindex $names $index-1]]
        lassign [eco1::trace_back [[$inst findITerm SI] getNet]] source inverted
        if {$source ne [[$previous findITerm QN] getNet] || $inverted} {
            fail "chain $chain: SI of [lindex $names $index] does not come from [lindex $names $index-1]"
        }
        incr links
    }
}
lassign [eco1::trace_back [[$flop findITerm CLK] getNet]] clock_root clock_inverted
set clock_port [lindex [$clock_root getBTerms] 0]
set enable_tree [eco1::buffer_tree [[$block findBTerm scan_en] getNet]]
set enable_net [[$flop findITerm SE] getNet]
puts "eco1: $links chain links checked, $flop_name in chain(s) $found, CLK from\
    [expr {$clock_port eq "" ? [$clock_root getName] : [$clock_port getName]}] through buffers\
    ([expr {$clock_inverted ? "inverted" : "true"}]), SE on [$enable_net getName]"
if {[llength $found] != 1} {
    fail "$flop_name is in [llength $found] chains"
}
if {$clock_port eq "" || [$clock_port getName] ne "core_clk" || $clock_inverted} {
    fail "CLK of $flop_name is not core_clk through buffers"
}
if {![dict exists $enable_tree [$enable_net getName]] || [dict get $enable_tree [$enable_net getName]]} {
    fail "SE of $flop_name is not scan_en"
}

puts "eco1: check of the edit: $failures failures"
if {$failures} {
    error "eco1: the edit fails $failures checks"
}
