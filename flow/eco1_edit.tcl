# Registered match of the first metal-only ECO

# Edits

proc eco1::touch {net} {
    dict set ::eco_touched [$net getName] 1
}

# Move a pin to NET, recording the net it leaves and the net it joins
# The spares' logic cells and tie nets are dont_touch, which the database
# enforces on every connection, so the marks are lifted for the move and set
# again.
proc eco1::attach {iterm net} {
    set old [$iterm getNet]
    set objects [list [$iterm getInst] $net]
    if {$old ne "NULL"} {
        if {[$old getSigType] in {POWER GROUND}} {
            error "eco1: [pin_name $iterm] is on the supply net [$old getName]"
        }
        lappend objects $old
    }
    set kept [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    foreach object $objects mark $kept {
        $object setDoNotTouch $mark
    }
}

proc eco1::new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco1: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# Wire a spare: PINS is a list of pin name and net
# The spare's output pin gets its net before any load moves to it, so that
# the spare no longer counts as free.
proc eco1::wire_spare {inst pins} {
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco1: [$inst getName] has no pin $pin"
        }
        attach $iterm $net
    }
}

# Geometry

proc eco1::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco1::centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc eco1::point_text {point} {
    return [format "(%.1f, %.1f)" {*}$point]
}

# Shortest distance from POINT to a pin of NET, by the cells' centres
proc eco1::net_distance {net point} {
    set best -1
    foreach iterm [$net getITerms] {
        set distance [distance $point [centre [$iterm getInst]]]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Registers by bit

# Return a dict of bit to register instance for an RTL register BASE
proc eco1::register_bits {base} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $base $name] != 0} {
            continue
        }
        set rest [string range $name [string length $base] end]
        if {[regexp {^(?:\[(\d+)\])?\$} $rest -> bit]} {
            dict set found [expr {$bit eq "" ? 0 : $bit}] $inst
        }
    }
    return $found
}

proc eco1::one_register {base} {
    set found [registers $base]
    if {[llength $found] != 1} {
        error "eco1: $base names [llength $found] registers"
    }
    return [lindex $found 0]
}

# Mask point

# Find the output gates, the pure roots of the reset tree above them and the
# gates on mixed nets
# Returns a dict: reset_register, reset_tree, gates, roots (the root cells'
# input pins), singles (the gate entries on mixed nets) and below (the nets
# under the roots, which the mask will drive).
proc eco1::mask_point {} {
    variable pure_memo
    variable gate_pins
    variable tree
    array unset pure_memo
    set reset_register [core_reset_register]
    set tree [reset_tree $reset_register]
    set gates [output_gates [prediction_ports] $tree]
    set gate_pins {}
    foreach entry $gates {
        lappend gate_pins [pin_name [dict get $entry reset_pin]]
    }
    set roots {}
    set root_names {}
    set singles {}
    foreach entry $gates {
        set net [dict get $entry reset_net]
        if {![pure [$net getName]]} {
            lappend singles $entry
            continue
        }
        while {1} {
            set cell [[driver $net] getInst]
            set input [lindex [input_iterms $cell] 0]
            if {![dict exists $tree [[$input getNet] getName]] || ![pure [[$input getNet] getName]]} {
                break
            }
            set net [$input getNet]
        }
        if {[pin_name $input] ni $root_names} {
            lappend roots $input
            lappend root_names [pin_name $input]
        }
    }
    set below [dict create]
    foreach input $roots {
        dict for {name level} [buffer_tree [[output_iterm [$input getInst]] getNet]] {
            dict set below $name 1
        }
    }
    return [dict create reset_register $reset_register reset_tree $tree gates $gates \
        roots $roots singles $singles below $below]
}

# Return 1 when every load below the reset net NAME is an output gate
proc eco1::pure {name} {
    variable pure_memo
    variable gate_pins
    variable tree
    if {[info exists pure_memo($name)]} {
        return $pure_memo($name)
    }
    set result 1
    foreach iterm [loads [$::block findNet $name]] {
        if {[pin_name $iterm] in $gate_pins} {
            continue
        }
        set output [output_iterm [$iterm getInst]]
        if {$output eq "" || [$output getNet] eq "NULL" || ![dict exists $tree [[$output getNet] getName]] \
                || ![pure [[$output getNet] getName]]} {
            set result 0
            break
        }
    }
    set pure_memo($name) $result
    return $result
}

# Level that a root's input carries: 1 for rst_n, 0 for its complement
proc eco1::root_level {point input} {
    return [dict get [dict get $point reset_tree] [[$input getNet] getName]]
}

# Match sources

# The block flag: clear_q | walk_left | slot_busy & walker | tail_q != 0
proc eco1::block_parts {} {
    set busy [register_bits u_wbuf.slot_busy]
    set tail [register_bits u_walk.tail_q]
    set parts [dict create \
        clear [one_register u_walk.clear_q] \
        walk_left [one_register u_wbuf.walk_left] \
        busy0 [dict get $busy 0] busy1 [dict get $busy 1] \
        walker0 [one_register u_wbuf.g_slot\[0\].walker] \
        walker1 [one_register u_wbuf.g_slot\[1\].walker]]
    foreach bit {0 1 2} {
        dict set parts tail$bit [dict get $tail $bit]
    }
    set names [dict create]
    dict for {label inst} $parts {
        dict set names $label [$inst getName]
    }
    return $names
}

proc eco1::block_reference {names state} {
    foreach label {clear walk_left busy0 busy1 walker0 walker1 tail0 tail1 tail2} {
        set $label [dict get $state [dict get $names $label]]
    }
    return [expr {$clear || $walk_left || ($busy0 && $walker0) || ($busy1 && $walker1) || $tail0 || $tail1 || $tail2}]
}

# Find the net that carries the block flag in true polarity
proc eco1::block_flag {names} {
    set candidates {}
    foreach label {clear tail0} {
        set inst [$::block findInst [dict get $names $label]]
        lappend candidates {*}[fanout_nets [[output_iterm $inst] getNet] 6]
    }
    set found {}
    foreach item [find_function [lsort -unique $candidates] [dict values $names] [list eco1::block_reference $names]] {
        lassign $item net verdict
        if {$verdict eq "same"} {
            lappend found $net
        }
    }
    if {![llength $found]} {
        error "eco1: no net carries the walk block flag in true polarity"
    }
    return [lindex $found 0]
}

# The value that response_hash loads, from the response unit's RTL
# Lanes hold {valid, last, block, start, tag, hash, address} as one packed
# vector, so the hash is bits 45:42 and valid, last and block are 66, 65, 64.
proc eco1::next_hash_reference {names bit state} {
    foreach lane {0 1} {
        foreach {field index} [list valid 66 last 65 block 64 hash [expr {42 + $bit}]] {
            set ${field}$lane [dict get $state [dict get $names lane$lane.$index]]
        }
    }
    set half_block [dict get $state [dict get $names half_block]]
    set half_hash [dict get $state [dict get $names half_hash.$bit]]
    set pair [expr {$valid0 && !$last0 && $valid1 && $last1}]
    set respond [expr {($valid0 && $last0) || $pair}]
    set from_half [expr {$valid0 && $last0 && !$half_block}]
    set from_a [expr {$respond && !$block0}]
    set from_b [expr {$pair && !$block1}]
    return [expr {($from_half && $half_hash) || ($from_a && $hash0) || ($from_b && $hash1)}]
}

proc eco1::next_hash_names {} {
    set names [dict create half_block [[one_register u_resp.half_block] getName]]
    set half [register_bits u_resp.half_hash]
    foreach lane {0 1} {
        set bits [register_bits u_xbar.g_lane\[$lane\].compare_lane]
        foreach index {42 43 44 45 64 65 66} {
            if {![dict exists $bits $index]} {
                error "eco1: no register for bit $index of lane $lane"
            }
            dict set names lane$lane.$index [[dict get $bits $index] getName]
        }
    }
    foreach bit {0 1 2 3} {
        dict set names half_hash.$bit [[dict get $half $bit] getName]
    }
    return $names
}

# Return the D nets of response_hash[3:0] after proving each equal to next_hash
proc eco1::next_hash_nets {names} {
    set registers [register_bits u_resp.response_hash]
    set nets {}
    foreach bit {0 1 2 3} {
        set net [[[dict get $registers $bit] findITerm D] getNet]
        set leaves {}
        foreach key [list half_block half_hash.$bit lane0.66 lane0.65 lane0.64 lane0.[expr {42 + $bit}] \
                lane1.66 lane1.65 lane1.64 lane1.[expr {42 + $bit}]] {
            lappend leaves [dict get $names $key]
        }
        lassign [cone $net] support
        foreach leaf $support {
            if {$leaf ni $leaves} {
                error "eco1: D of response_hash\[$bit\] ([$net getName]) depends on $leaf"
            }
        }
        set verdict [compare_function $net $leaves [list eco1::next_hash_reference $names $bit]]
        if {$verdict ne "same"} {
            error "eco1: D of response_hash\[$bit\] ([$net getName]) is $verdict to next_hash"
        }
        lappend nets $net
    }
    return $nets
}

# Find the STATUS factors in the ring node: read served (complement), address
# bits 1:0 = 01 and address bit 2 (true)
proc eco1::status_nets {} {
    set out_data [registers u_ring.out_data_q]
    set parts [status_parts]
    set nets {}
    foreach bit {4 5} {
        lassign [cone [[[lindex $out_data $bit] findITerm D] getNet] 16] support cone_gates
        foreach name $cone_gates {
            lappend nets [[output_iterm [$::block findInst $name]] getNet]
        }
    }
    set nets [lsort -unique $nets]
    set result [dict create parts $parts register [lindex $out_data 4]]
    foreach {key reference verdict} {served_n serve_read inverse address_low address_low same address_high address_high same} {
        set found ""
        foreach item [find_function $nets [dict values $parts] [list eco1::status_$reference $parts]] {
            if {[lindex $item 1] eq $verdict} {
                set found [lindex $item 0]
                break
            }
        }
        if {$found eq ""} {
            error "eco1: no net carries $key"
        }
        dict set result $key $found
    }
    return $result
}

# Name the leaves of a STATUS read: the ring reset, the ring input's valid,
# the serve, data phase and write registers and the address bits
proc eco1::status_parts {} {
    set parts [dict create \
        reset [[lindex [registers u_ring_rst_sync.stage2_q] 0] getName] valid ring_in_valid \
        serve [[one_register u_ring.serve_q] getName] \
        data_phase [[one_register u_ring.data_phase_q] getName] \
        write [[one_register u_ring.serve_write_q] getName]]
    foreach inst [registers u_ring.serve_address_q] bit {0 1 2} {
        dict set parts address$bit [$inst getName]
    }
    return $parts
}

proc eco1::status_serve_read {parts state} {
    foreach label {reset valid serve data_phase write} {
        set $label [dict get $state [dict get $parts $label]]
    }
    return [expr {$reset && $valid && $serve && $data_phase && !$write}]
}

proc eco1::status_address_low {parts state} {
    return [expr {[dict get $state [dict get $parts address0]] && ![dict get $state [dict get $parts address1]]}]
}

proc eco1::status_address_high {parts state} {
    return [dict get $state [dict get $parts address2]]
}

# Clock and scan

# Return the leaf nets of core_clk: driven by a buffer, reached from the port
# through buffers and inverters in true polarity (so never behind a clock
# gate), with register clock pins among their loads
proc eco1::core_clock_leaves {} {
    set result {}
    dict for {name inverted} [buffer_tree [[$::block findBTerm core_clk] getNet]] {
        set net [$::block findNet $name]
        set source [driver $net]
        if {$inverted || $source eq "" || [single_kind $source] ne "buffer"} {
            continue
        }
        foreach iterm [loads $net] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [is_state [output_iterm [$iterm getInst]]]} {
                lappend result $net
                break
            }
        }
    }
    return $result
}

# Return the nets of the scan_en tree in true polarity with fewer than LIMIT loads
proc eco1::scan_enable_nets {limit} {
    set result {}
    dict for {name inverted} [buffer_tree [[$::block findBTerm scan_en] getNet]] {
        set net [$::block findNet $name]
        if {!$inverted && [llength [loads $net]] < $limit && [llength [$net getBTerms]] == 0} {
            lappend result $net
        }
    }
    return $result
}

proc eco1::nearest_net {nets point} {
    set best ""
    set best_distance 0
    foreach net $nets {
        set distance [net_distance $net $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no candidate net"
    }
    return [list $best $best_distance]
}

# Read a chain list: one line per flop, chain index and instance name
proc eco1::read_chains {path} {
    set file [open $path]
    set chains [dict create]
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
            close $file
            error "eco1: unparsed chain line '$line'"
        }
        dict lappend chains $chain $name
    }
    close $file
    return $chains
}

proc eco1::write_chains {path chains} {
    set file [open $path w]
    dict for {chain names} $chains {
        foreach name $names {
            puts $file "$chain $name"
        }
    }
    close $file
}

# Find the chain link F -> G of a core_clk chain that costs the least detour
# through POINT, among links where G's SI sits on F's QN net and, when LEAF is
# given, F is clocked from LEAF
proc eco1::nearest_link {chains point {leaf ""}} {
    set clock_net [[$::block findBTerm core_clk] getNet]
    set best ""
    set best_cost 0
    set skipped 0
    dict for {chain names} $chains {
        set head [$::block findInst [lindex $names 0]]
        if {$head eq "NULL"} {
            error "eco1: chain $chain names no instance [lindex $names 0]"
        }
        if {[lindex [trace_back_clock [[$head findITerm CLK] getNet]] 0] ne $clock_net} {
            continue
        }
        for {set index 0} {$index < [llength $names] - 1} {incr index} {
            set from [$::block findInst [lindex $names $index]]
            set to [$::block findInst [lindex $names $index+1]]
            if {[[$to findITerm SI] getNet] ne [[$from findITerm QN] getNet]} {
                incr skipped
                continue
            }
            if {$leaf ne "" && [[$from findITerm CLK] getNet] ne $leaf} {
                continue
            }
            set a [centre $from]
            set b [centre $to]
            set cost [expr {[distance $a $point] + [distance $point $b] - [distance $a $b]}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $chain $index $from $to]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no direct link in a core_clk chain[expr {$leaf eq "" ? "" : " from leaf [$leaf getName]"}]"
    }
    return [concat $best [list $best_cost $skipped]]
}

# Follow a clock net back through buffers, inverters and clock gates
proc eco1::trace_back_clock {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set source [driver $net]
        if {$source eq ""} {
            return [list $net $depth]
        }
        set inst [$source getInst]
        if {[single_kind $source] ne ""} {
            set net [[lindex [input_iterms $inst] 0] getNet]
        } elseif {[$inst findITerm CLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list $net $depth]
        }
    }
    error "eco1: clock trace of [$net getName] too deep"
}

# Timing

# Latest arrival at a pin, from the timer with the layout's constraints
# The choice of the match flop's clock leaf depends on it, so a pin without
# an arrival stops the edit.
proc eco1::arrival {iterm} {
    set pin [get_pins -quiet [pin_name $iterm]]
    if {![llength $pin]} {
        set pin [get_pins -quiet [string map {\\ \\\\} [pin_name $iterm]]]
    }
    if {![llength $pin]} {
        error "eco1: the timer has no pin [pin_name $iterm]"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || [string match *INF* $arrival]} {
        error "eco1: the timer has no arrival at [pin_name $iterm]; the edit needs the constraints with the clock tree"
    }
    return $arrival
}

# Arrival of a clock net at its register clock pins, the latest of them
proc eco1::clock_arrival {net} {
    set latest ""
    foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            set arrival [arrival $iterm]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    if {$latest eq ""} {
        error "eco1: clock net [$net getName] has no register clock pin"
    }
    return $latest
}

# Spare groups

# Return the free spares of KIND in GROUP
proc eco1::group_spares {group kind} {
    variable spare_cache
    variable taken
    if {![info exists spare_cache]} {
        set spare_cache [spares]
    }
    set result {}
    dict for {suffix insts} $spare_cache {
        if {[regsub {_\d+$} $suffix {}] ne $kind} {
            continue
        }
        foreach inst $insts {
            if {[string match spare_g${group}_* [$inst getName]] && [$inst getName] ni $taken && [spare_free $inst]} {
                lappend result $inst
            }
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $result]
}

# Find the group nearest POINT that holds every spare of NEEDS, a dict of kind
# to count, still free
proc eco1::nearest_group {needs point} {
    variable spare_cache
    if {![info exists spare_cache]} {
        set spare_cache [spares]
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $spare_cache dff] {
        regexp {^spare_g(\d+)_} [$inst getName] -> group
        set complete 1
        dict for {kind count} $needs {
            if {[llength [group_spares $group $kind]] < $count} {
                set complete 0
                break
            }
        }
        if {!$complete} {
            continue
        }
        set distance [distance [centre $inst] $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no spare group holds [dict keys $needs]"
    }
    return $best
}

# Take the first free spare of KIND in GROUP, wire it and list it
proc eco1::take_group_spare {group kind point label function pins} {
    variable taken
    variable used
    set inst [lindex [group_spares $group $kind] 0]
    if {$inst eq ""} {
        error "eco1: group $group has no free $kind"
    }
    lappend taken [$inst getName]
    wire_spare $inst $pins
    lappend used [list $group [$inst getName] [master_of $inst] $function [distance [centre $inst] $point] $label]
    return $inst
}

# Walk register taps

# Return the nets of the buffer tree of a register output with their
# inversion against the register's value, nearest POINT first
proc eco1::register_taps {register point} {
    set output [output_iterm $register]
    set start [expr {[[$output getMTerm] getName] eq "QN"}]
    set taps {}
    dict for {name inverted} [buffer_tree [$output getNet]] {
        set net [$::block findNet $name]
        lappend taps [list $net [expr {$start ^ $inverted}] [net_distance $net $point]]
    }
    return [lsort -real -index 2 $taps]
}

# The change

# Take the nearest free spare of KIND to POINT, wire it and list it
proc eco1::take_spare {kind point label function pins} {
    variable taken
    variable used
    set inst [nearest_spare $kind {*}$point $taken]
    lappend taken [$inst getName]
    wire_spare $inst $pins
    regexp {^spare_g(\d+)_} [$inst getName] -> group
    lappend used [list $group [$inst getName] [master_of $inst] $function [distance [centre $inst] $point] $label]
    return $inst
}

# Apply the registered match on the open routed database
# Every new connection goes to a pin of a spare cell, except the loads that
# move onto the spares' outputs (the roots' inputs, the gates on mixed nets,
# G's scan input and the STATUS register's D). CHAINS_IN is the chain list of
# the layout, and CHAINS_OUT receives it with the spare flop in its place.
# Returns the report as a list of lines.
proc eco1::apply_registered_match {chains_in chains_out} {
    variable spare_cache
    variable taken {}
    variable used {}
    unset -nocomplain spare_cache
    set ::eco_touched [dict create]
    set lines {}

    # Find the mask point and the sources
    set point [mask_point]
    set roots [dict get $point roots]
    set singles [dict get $point singles]
    set tree [dict get $point reset_tree]
    lappend lines "[llength [dict get $point gates]] output gates, [llength $roots] root inputs, [llength $singles] gates on mixed nets"
    set block_names [block_parts]
    set block_net [block_flag $block_names]
    lappend lines "block flag on [$block_net getName] from [[[driver $block_net] getInst] getName] ([master_of [[driver $block_net] getInst]])"
    set hash_names [next_hash_names]
    set next_nets [next_hash_nets $hash_names]
    lappend lines "D of response_hash\[3:0\] proved equal to next_hash over all 1024 values of its 10 registers: [lmap net $next_nets {$net getName}]"
    set walk_hash [register_bits u_walk.hash_q]

    # Tap each hash_q bit on the net of its buffer tree nearest its next_hash
    # driver
    # A tap on the register's own output loads its weakest driver, which
    # slowed hash_q[3] to read_index by 49 ps in the first route.
    set next_taps {}
    set walk_taps {}
    foreach bit {0 1 2 3} {
        lassign [trace_back [lindex $next_nets $bit]] next_net next_inverted
        set here [centre [[driver $next_net] getInst]]
        lappend next_taps [list $next_net $next_inverted [arrival [driver $next_net]]]
        lappend walk_taps [register_taps [dict get $walk_hash $bit] $here]
    }

    # Keep an even count of bits whose taps differ in polarity, so that two
    # XOR2 and two XNOR2 spares serve the compare
    set chosen [lmap taps $walk_taps {lindex $taps 0}]
    set odd 0
    foreach bit {0 1 2 3} {
        set odd [expr {$odd ^ [lindex $next_taps $bit 1] ^ [lindex $chosen $bit 1]}]
    }
    if {$odd} {
        set best ""
        foreach bit {0 1 2 3} {
            set first [lindex $chosen $bit]
            foreach tap [lindex $walk_taps $bit] {
                if {[lindex $tap 1] != [lindex $first 1]} {
                    set cost [expr {[lindex $tap 2] - [lindex $first 2]}]
                    if {$best eq "" || $cost < [lindex $best 1]} {
                        set best [list $bit $cost $tap]
                    }
                    break
                }
            }
        }
        if {$best eq ""} {
            error "eco1: no hash_q tap of the other polarity"
        }
        lset chosen [lindex $best 0] [lindex $best 2]
    }

    # The latest pair of next_hash bits that leaves two XOR2 and two XNOR2
    # takes the shorter branch (equal, NAND2), the other two the longer one
    # (differ, NOR2, then NAND2 with the block flag)
    set pairs {}
    foreach {a b} {0 1 0 2 0 3 1 2 1 3 2 3} {
        lappend pairs [list $a $b [expr {[lindex $next_taps $a 2] + [lindex $next_taps $b 2]}]]
    }
    set short_bits ""
    foreach pair [lsort -real -decreasing -index 2 $pairs] {
        set trial [lrange $pair 0 1]
        set kinds [dict create]
        set xors 0
        foreach bit {0 1 2 3} {
            set polarity [expr {[lindex $next_taps $bit 1] ^ [lindex $chosen $bit 1]}]
            set equal [expr {$bit in $trial}]
            dict set kinds $bit [expr {$equal == $polarity ? "xor2" : "xnor2"}]
            incr xors [expr {$equal == $polarity}]
        }
        if {$xors == 2} {
            set short_bits $trial
            break
        }
    }
    if {$short_bits eq ""} {
        error "eco1: no split of the hash bits fits two XOR2 and two XNOR2"
    }

    # Compare the hashes next to the next_hash drivers
    # XOR of a true and a complemented bit is equality, XNOR is difference.
    # next_hash is taken ahead of the buffers on the D nets (hold buffers
    # among them), because it arrives late in the cycle.
    set bit_nets {}
    set bit_cells {}
    foreach bit {0 1 2 3} {
        lassign [lindex $next_taps $bit] next_net next_inverted next_arrival
        lassign [lindex $chosen $bit] walk_net walk_inverted walk_distance
        set want [expr {$bit in $short_bits ? "equal" : "differ"}]
        set net [new_net eco1_hash_${want}_$bit]
        set here [centre [[driver $next_net] getInst]]
        lappend bit_cells [take_spare [dict get $kinds $bit] $here "next_hash\[$bit\]" "hash bit $bit $want" \
            [list A $next_net B $walk_net Y $net]]
        lappend bit_nets $net
        lappend lines "next_hash\[$bit\] taken from [$next_net getName] (arrival [format %.1f $next_arrival] ps),\
            hash_q\[$bit\] from [$walk_net getName] ([format %.1f $walk_distance] um)"
    }
    set long_bits [lmap bit {0 1 2 3} {expr {$bit in $short_bits ? [continue] : $bit}}]
    set short_nets [lmap bit $short_bits {lindex $bit_nets $bit}]
    set long_nets [lmap bit $long_bits {lindex $bit_nets $bit}]

    # Gate the equality with the block flag, and register it, in one group
    # next to the compare, whose inputs come last
    set compare_point [centroid $bit_cells]
    set group [nearest_group [dict create nand2 2 nor2 2 dff 1 buf 1] $compare_point]
    set short_differ [new_net eco1_hash_short_differ]
    take_group_spare $group nand2 $compare_point "hash compare" "bits $short_bits differ" \
        [list A [lindex $short_nets 0] B [lindex $short_nets 1] Y $short_differ]
    set long_equal [new_net eco1_hash_long_equal]
    take_group_spare $group nor2 $compare_point "hash compare" "bits $long_bits equal" \
        [list A [lindex $long_nets 0] B [lindex $long_nets 1] Y $long_equal]
    set blocked_n [new_net eco1_blocked_long_n]
    take_group_spare $group nand2 $compare_point "hash compare" "~(block & long bits equal)" \
        [list A $block_net B $long_equal Y $blocked_n]
    set match [new_net eco1_match]
    take_group_spare $group nor2 $compare_point "hash compare" "match" [list A $blocked_n B $short_differ Y $match]
    set flop [take_group_spare $group dff $compare_point "hash compare" "match_q" {}]
    set flop_point [centre $flop]

    # Clock the match flop from the leaf within reach whose arrival is
    # nearest that of the registers that launch next_hash
    # That leaf's skew lends the compare the launch's own clock delay, where
    # the nearest leaf may be a short one that arrives 40 ps earlier.
    set launch 0
    foreach name [dict values $hash_names] {
        set launch [expr {max($launch, [arrival [[$::block findInst $name] findITerm CLK]])}]
    }
    set leaves [core_clock_leaves]
    set reach 15.0
    set clock_net ""
    foreach net $leaves {
        set distance [net_distance $net $flop_point]
        if {$distance > $reach} {
            continue
        }
        set gap [expr {abs([clock_arrival $net] - $launch)}]
        if {$clock_net eq "" || $gap < $clock_gap} {
            set clock_net $net
            set clock_gap $gap
            set clock_distance $distance
        }
    }
    if {$clock_net eq ""} {
        error "eco1: no core_clk leaf within $reach um of [place_text $flop]"
    }

    # Scan enable and chain splice, at a link whose F shares the clock leaf
    set enables [scan_enable_nets 24]
    lassign [nearest_net $enables $flop_point] enable_net enable_distance
    set chains [read_chains $chains_in]
    lassign [nearest_link $chains $flop_point $clock_net] chain index from to detour skipped
    set match_n [new_net eco1_match_n]
    set chain_in [[$from findITerm QN] getNet]
    wire_spare $flop [list CLK $clock_net SE $enable_net SI $chain_in D $match QN $match_n]
    attach [$to findITerm SI] $match_n
    dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [$flop getName]]
    write_chains $chains_out $chains
    lappend lines "match flop [$flop getName] at [place_text $flop]: CLK on leaf [$clock_net getName] ([format %.1f $clock_distance] um,\
        arrival [format %.1f [clock_arrival $clock_net]] ps against [format %.1f $launch] ps at the launching registers,\
        [llength $leaves] core_clk leaves), SE on [$enable_net getName] ([format %.1f $enable_distance] um,\
        [llength [loads $enable_net]] loads before)"
    lappend lines "scan chain $chain: [$from getName] -> [$flop getName] -> [$to getName], detour [format %.1f $detour] um\
        ([expr {[llength [dict get $chains $chain]]}] flops, $skipped links through repeaters passed over)"

    # Drive match_q's long wire to the mask gate with the group's buffer
    set root_cells [lmap input $roots {$input getInst}]
    set match_far [new_net eco1_match_n_buffered]
    take_group_spare $group buf $compare_point "match flop" "match_q to the mask" [list A $match_n Y $match_far]

    # Take rst_n from the nearest reset net that carries it and is not below a root
    set below [dict get $point below]
    set reset_candidates {}
    dict for {name level} $tree {
        if {$level && ![dict exists $below $name]} {
            lappend reset_candidates [$::block findNet $name]
        }
    }

    # Mask: ~(rst_n & ~match_q), and its complement for loads that carry rst_n
    set mask_set [new_net eco1_mask_set]
    set set_loads {}
    set clear_loads {}
    foreach input $roots {
        if {[root_level $point $input]} {
            lappend clear_loads $input
        } else {
            lappend set_loads $input
        }
    }
    foreach entry $singles {
        if {[dict get $entry reset_level]} {
            lappend clear_loads [dict get $entry reset_pin]
        } else {
            lappend set_loads [dict get $entry reset_pin]
        }
    }
    set fanout_point [centroid [concat $root_cells [lmap entry $singles {dict get $entry gate}]]]
    set nand [take_spare nand2 $fanout_point "reset roots and gates" "~(rst_n & ~match_q)" [list B $match_far Y $mask_set]]
    lassign [nearest_net $reset_candidates [centre $nand]] reset_net reset_distance
    wire_spare $nand [list A $reset_net]
    lappend lines "rst_n taken from [$reset_net getName], [format %.1f $reset_distance] um from [$nand getName]"
    if {[llength $set_loads]} {
        set net [new_net eco1_mask_set_buffered]
        set here [centroid [lmap iterm $set_loads {$iterm getInst}]]
        take_spare buf $here "[llength $set_loads] loads on ~rst_n" "~rst_n | match_q" [list A $mask_set Y $net]
        foreach iterm $set_loads {
            attach $iterm $net
        }
    }
    if {[llength $clear_loads]} {
        set net [new_net eco1_mask_clear]
        set here [centroid [lmap iterm $clear_loads {$iterm getInst}]]
        take_spare inv $here "[llength $clear_loads] loads on rst_n" "rst_n & ~match_q" [list A $mask_set Y $net]
        foreach iterm $clear_loads {
            attach $iterm $net
        }
    }
    lappend lines "mask: [llength $set_loads] pins on ~rst_n | match_q, [llength $clear_loads] pins on rst_n & ~match_q"

    # STATUS[7:4] = 3: out_data_q[4] takes D | (read served & address 5)
    set status [status_nets]
    set register [dict get $status register]
    set data_pin [$register findITerm D]
    set old_data [$data_pin getNet]
    set ring_point [centre $register]
    set address_n [new_net eco1_status_address_n]
    take_spare nand2 $ring_point "out_data_q\[4\]" "~address 5" \
        [list A [dict get $status address_low] B [dict get $status address_high] Y $address_n]
    set data_n [new_net eco1_status_data_n]
    take_spare inv $ring_point "out_data_q\[4\]" "~D" [list A $old_data Y $data_n]
    set new_data [new_net eco1_status_data]
    take_spare oai22 $ring_point "out_data_q\[4\]" "D | read of STATUS" \
        [list A1 $address_n A2 [dict get $status served_n] B1 $data_n Y $new_data]
    attach $data_pin $new_data
    lappend lines "STATUS bit 4 of [$register getName] from [$old_data getName] to [$new_data getName]"

    # List the spares
    lappend lines [format "%-6s %-18s %-22s %-28s %8s  %s" group cell master function "um" "near"]
    foreach item $used {
        lassign $item group name master function distance label
        lappend lines [format "%-6s %-18s %-22s %-28s %8.1f  %s" $group $name $master $function $distance $label]
    }
    lappend lines "[llength $used] spares used"
    lappend lines "[dict size $::eco_touched] nets touched"
    return $lines
}
