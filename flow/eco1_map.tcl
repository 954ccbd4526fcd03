# Queries for the first metal-only ECO

namespace eval eco1 {
    variable expressions
    array set expressions {}
    variable memo
    array set memo {}
}

# Cell functions

# Turn a Liberty function into a Tcl expression over the array v
# Precedence, highest first: ! and the postfix quote, then ^, then * & and
# juxtaposition, then + and |.
proc eco1::liberty_to_tcl {function} {
    variable tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()']|[01]} $function]
    variable position 0
    set result [parse_or]
    if {$position != [llength $tokens]} {
        error "eco1: unparsed function '$function'"
    }
    return $result
}

proc eco1::peek {} {
    variable tokens
    variable position
    return [lindex $tokens $position]
}

proc eco1::take {} {
    variable tokens
    variable position
    set token [lindex $tokens $position]
    incr position
    return $token
}

proc eco1::parse_or {} {
    set terms [list [parse_and]]
    while {[peek] in {+ |}} {
        take
        lappend terms [parse_and]
    }
    return "([join $terms { || }])"
}

proc eco1::parse_and {} {
    set terms [list [parse_xor]]
    while {1} {
        set next [peek]
        if {$next in {* &}} {
            take
        } elseif {$next eq "" || $next in {+ | )}} {
            break
        }
        lappend terms [parse_xor]
    }
    return "([join $terms { && }])"
}

proc eco1::parse_xor {} {
    set terms [list [parse_unary]]
    while {[peek] eq "^"} {
        take
        lappend terms [parse_unary]
    }
    return "([join $terms { ^ }])"
}

proc eco1::parse_unary {} {
    if {[peek] eq "!"} {
        take
        return "(![parse_unary])"
    }
    set token [take]
    if {$token eq "("} {
        set inner [parse_or]
        if {[take] ne ")"} {
            error "eco1: unbalanced parentheses"
        }
    } elseif {$token in {0 1}} {
        set inner $token
    } elseif {[regexp {^[A-Za-z_]} $token]} {
        set inner "\$v($token)"
    } else {
        error "eco1: unexpected '$token'"
    }
    while {[peek] eq "'"} {
        take
        set inner "(!$inner)"
    }
    return $inner
}

# Return the Tcl expression of an output pin, or "" for a state output
proc eco1::pin_expression {master pin} {
    variable expressions
    set key $master/$pin
    if {[info exists expressions($key)]} {
        return $expressions($key)
    }
    set function ""
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    if {[llength $lib_pins]} {
        set function [get_property [lindex $lib_pins 0] function]
    }
    set expression ""
    if {$function ne ""} {
        set expression [liberty_to_tcl $function]
        set inputs {}
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getIoType] eq "INPUT"} {
                lappend inputs [$mterm getName]
            }
        }
        # a name that is no input pin is internal state
        foreach name [regexp -all -inline {\$v\(([^)]+)\)} $expression] {
            if {[string match {$v(*} $name]} {
                continue
            }
            if {$name ni $inputs} {
                set expression ""
                break
            }
        }
    }
    set expressions($key) $expression
    return $expression
}

proc eco1::evaluate {expression values} {
    array set v $values
    return [expr $expression]
}

# Connectivity

proc eco1::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco1::loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc eco1::input_iterms {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isSpecial]} {
            lappend result $iterm
        }
    }
    return $result
}

proc eco1::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco1::master_of {inst} {
    return [[$inst getMaster] getName]
}

# Return 1 when an output pin holds state or has no function
proc eco1::is_state {iterm} {
    return [expr {[pin_expression [master_of [$iterm getInst]] [[$iterm getMTerm] getName]] eq ""}]
}

# Return buffer, inverter or "" for the cell that drives ITERM
proc eco1::single_kind {iterm} {
    set inst [$iterm getInst]
    set inputs [input_iterms $inst]
    if {[llength $inputs] != 1} {
        return ""
    }
    set expression [pin_expression [master_of $inst] [[$iterm getMTerm] getName]]
    if {$expression eq ""} {
        return ""
    }
    set pin [[[lindex $inputs 0] getMTerm] getName]
    set low [evaluate $expression [list $pin 0]]
    set high [evaluate $expression [list $pin 1]]
    if {!$low && $high} {
        return buffer
    } elseif {$low && !$high} {
        return inverter
    }
    return ""
}

# Follow a net back through buffers and inverters
# Returns the first net that is not driven by one, its inversion against the
# start, and the cells passed.
proc eco1::trace_back {net} {
    set inverted 0
    set passed {}
    while {1} {
        set source [driver $net]
        if {$source eq ""} {
            break
        }
        set kind [single_kind $source]
        if {$kind eq ""} {
            break
        }
        lappend passed [[$source getInst] getName]
        if {$kind eq "inverter"} {
            set inverted [expr {!$inverted}]
        }
        set net [[lindex [input_iterms [$source getInst]] 0] getNet]
    }
    return [list $net $inverted $passed]
}

# Collect the buffer and inverter tree below NET
# Returns a dict of net name to inversion against NET.
proc eco1::buffer_tree {net} {
    set tree [dict create [$net getName] 0]
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current inverted]
        foreach iterm [loads $current] {
            set inst [$iterm getInst]
            set outputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} {
                    lappend outputs $candidate
                }
            }
            if {[llength $outputs] != 1} {
                continue
            }
            set kind [single_kind [lindex $outputs 0]]
            set next [[lindex $outputs 0] getNet]
            if {$kind eq "" || $next eq "NULL"} {
                continue
            }
            set level [expr {$kind eq "inverter" ? !$inverted : $inverted}]
            dict set tree [$next getName] $level
            lappend queue $next $level
        }
    }
    return $tree
}

# Cone evaluation

# Name the value that a state pin or port gives: instance or port name, and
# whether the pin is the complement of the state
proc eco1::leaf_of {net} {
    set source [driver $net]
    if {$source eq ""} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] 0]
        }
        return [list "undriven:[$net getName]" 0]
    }
    if {[is_state $source]} {
        set pin [[$source getMTerm] getName]
        return [list [[$source getInst] getName] [expr {[string match QN* $pin] || $pin eq "QN"}]]
    }
    return ""
}

# Collect the state pins and ports in the cone of NET, up to DEPTH gates
proc eco1::cone {net {depth 12}} {
    set leaves {}
    set gates {}
    set seen [dict create]
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current level]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        set leaf [leaf_of $current]
        if {$leaf ne ""} {
            lappend leaves [lindex $leaf 0]
            continue
        }
        if {$level >= $depth} {
            return [list deep $gates]
        }
        set inst [[driver $current] getInst]
        lappend gates [$inst getName]
        foreach iterm [input_iterms $inst] {
            lappend queue [$iterm getNet] [expr {$level + 1}]
        }
    }
    return [list [lsort -unique $leaves] $gates]
}

# Value of NET for the state and port values in STATE (name -> 0 or 1)
proc eco1::net_value {net state} {
    variable memo
    set name [$net getName]
    if {[info exists memo($name)]} {
        return $memo($name)
    }
    set leaf [leaf_of $net]
    if {$leaf ne ""} {
        lassign $leaf key inverted
        if {![dict exists $state $key]} {
            error "eco1: no value for $key"
        }
        set value [expr {[dict get $state $key] ^ $inverted}]
    } else {
        set source [driver $net]
        set inst [$source getInst]
        set values {}
        foreach iterm [input_iterms $inst] {
            lappend values [[$iterm getMTerm] getName] [net_value [$iterm getNet] $state]
        }
        set value [evaluate [pin_expression [master_of $inst] [[$source getMTerm] getName]] $values]
    }
    set memo($name) $value
    return $value
}

proc eco1::values {nets state} {
    variable memo
    array unset memo
    set result {}
    foreach net $nets {
        lappend result [net_value $net $state]
    }
    return $result
}

# Compare NET with a reference over vectors of its leaves
# REFERENCE is a proc that takes the state dict. Returns same, inverse or
# different. With up to 12 leaves every vector is tried, otherwise COUNT random
# ones.
proc eco1::compare_function {net leaves reference {count 512}} {
    set width [llength $leaves]
    set exhaustive [expr {$width <= 12}]
    set total [expr {$exhaustive ? (1 << $width) : $count}]
    set same 1
    set inverse 1
    for {set vector 0} {$vector < $total} {incr vector} {
        set state {}
        for {set bit 0} {$bit < $width} {incr bit} {
            set value [expr {$exhaustive ? (($vector >> $bit) & 1) : int(rand() * 2)}]
            dict set state [lindex $leaves $bit] $value
        }
        set expected [{*}$reference $state]
        set actual [values [list $net] $state]
        if {$actual != $expected} {
            set same 0
        } else {
            set inverse 0
        }
        if {!$same && !$inverse} {
            return different
        }
    }
    return [expr {$same ? "same" : "inverse"}]
}

# Nets in the fan-out of NET up to DEPTH gates, stopping at state pins
proc eco1::fanout_nets {net depth} {
    set result {}
    set seen [dict create]
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current level]
        if {[dict exists $seen [$current getName]] || $level > $depth} {
            continue
        }
        dict set seen [$current getName] 1
        lappend result $current
        foreach iterm [loads $current] {
            set inst [$iterm getInst]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && ![is_state $output] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$level + 1}]
                }
            }
        }
    }
    return $result
}

# Find the nets among CANDIDATES whose function over LEAVES is REFERENCE or
# its inverse; each cone must lie within LEAVES
proc eco1::find_function {candidates leaves reference} {
    set found {}
    foreach net $candidates {
        lassign [cone $net] support gates
        if {$support eq "deep"} {
            continue
        }
        set outside 0
        foreach leaf $support {
            if {$leaf ni $leaves} {
                set outside 1
                break
            }
        }
        if {$outside} {
            continue
        }
        set verdict [compare_function $net $leaves $reference]
        if {$verdict ne "different"} {
            lappend found [list $net $verdict [llength $gates]]
        }
    }
    return $found
}

# Named registers

# Return the register instances of an RTL register, bit by bit
# The netlist names a register "<path>[<bit>]$<kind>", so BASE is matched up
# to the bit index and the kind suffix.
proc eco1::registers {base} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $base $name] != 0} {
            continue
        }
        set rest [string range $name [string length $base] end]
        if {[regexp {^(?:\[(\d+)\])?\$} $rest -> bit]} {
            lappend found [list [expr {$bit eq "" ? 0 : $bit}] $inst]
        }
    }
    set result {}
    foreach pair [lsort -integer -index 0 $found] {
        lappend result [lindex $pair 1]
    }
    return $result
}

proc eco1::output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco1::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc eco1::place_text {inst} {
    return [format "(%.1f, %.1f)" {*}[centre $inst]]
}

# Core reset

# Find the last stage of the core reset synchronizer: the asynchronously
# reset register on core_rst_n whose data comes from another one
proc eco1::core_reset_register {} {
    set port_net [[$::block findBTerm core_rst_n] getNet]
    set stages {}
    foreach net [trace_forward_nets $port_net] {
        foreach iterm [loads $net] {
            lappend stages [$iterm getInst]
        }
    }
    set stages [lsort -unique $stages]
    foreach inst $stages {
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            continue
        }
        set source [driver [lindex [trace_back [$data getNet]] 0]]
        if {$source ne "" && [$source getInst] ne $inst && [$source getInst] in $stages} {
            return $inst
        }
    }
    error "eco1: no second synchronizer stage on core_rst_n"
}

# Collect the reset tree below the synchronizer's output
# Returns a dict of net name to 1 where the net carries rst_n and 0 where it
# carries its complement.
proc eco1::reset_tree {register} {
    set output [output_iterm $register]
    set start [expr {[[$output getMTerm] getName] eq "QN" ? 0 : 1}]
    set tree [dict create]
    dict for {name inverted} [buffer_tree [$output getNet]] {
        dict set tree $name [expr {$start ^ $inverted}]
    }
    return $tree
}

proc eco1::trace_forward_nets {net} {
    set result {}
    dict for {name level} [buffer_tree $net] {
        lappend result [$::block findNet $name]
    }
    return $result
}

# Output gates

# Trace each port of PORTS back to its masking gate
# Returns one dict per port with the port buffers, the gate, its reset pin and
# net, and the response register on its data input. The reset tree is a dict
# of net name to level (1 where the net carries rst_n, 0 where it carries its
# complement).
proc eco1::output_gates {ports reset_tree} {
    set result {}
    foreach port $ports {
        set bterm [$::block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "eco1: no port $port"
        }
        lassign [trace_back [$bterm getNet]] gate_net port_inverted port_cells
        set source [driver $gate_net]
        if {$source eq ""} {
            error "eco1: $port has no driving gate"
        }
        set gate [$source getInst]
        set entry [dict create port $port port_cells $port_cells port_inverted $port_inverted \
            gate $gate gate_net $gate_net master [master_of $gate]]
        set reset_pins {}
        set data_pins {}
        foreach iterm [input_iterms $gate] {
            set net [$iterm getNet]
            if {[dict exists $reset_tree [$net getName]]} {
                lappend reset_pins $iterm
            } else {
                lappend data_pins $iterm
            }
        }
        if {[llength $reset_pins] != 1 || [llength $data_pins] != 1} {
            error "eco1: gate [$gate getName] of $port has [llength $reset_pins] reset and [llength $data_pins] other inputs"
        }
        set reset_pin [lindex $reset_pins 0]
        lassign [trace_back [[lindex $data_pins 0] getNet]] register_net register_inverted register_cells
        set register_driver [driver $register_net]
        if {$register_driver eq "" || ![is_state $register_driver]} {
            error "eco1: the data input of [$gate getName] ($port) comes from no register"
        }
        dict set entry reset_pin $reset_pin
        dict set entry reset_net [$reset_pin getNet]
        dict set entry reset_level [dict get $reset_tree [[$reset_pin getNet] getName]]
        dict set entry data_pin [lindex $data_pins 0]
        dict set entry data_cells $register_cells
        dict set entry register [$register_driver getInst]
        lappend result $entry
    }
    return $result
}

# Check that PORT equals the register ANDed with the core reset
proc eco1::check_output {entry reset_register} {
    set port_net [[$::block findBTerm [dict get $entry port]] getNet]
    set register [[dict get $entry register] getName]
    set sync [$reset_register getName]
    lassign [cone $port_net] support
    if {[lsort $support] ne [lsort [list $register $sync]]} {
        return "cone of [dict get $entry port] has $support"
    }
    foreach q {0 1} {
        foreach r {0 1} {
            set value [values [list $port_net] [dict create $register $q $sync $r]]
            if {$value != ($q && $r)} {
                return "[dict get $entry port] is $value with the register at $q and rst_n at $r"
            }
        }
    }
    return ""
}

# Prediction ports of the change, in port order
proc eco1::prediction_ports {} {
    set ports {}
    foreach block {0 1} {
        lappend ports pred_hit_$block
        foreach {field width low} {offset 4 0 type 3 0 target 46 2} {
            for {set bit 0} {$bit < $width} {incr bit} {
                set name "pred_${field}_$block\[[expr {$bit + $low}]\]"
                if {[$::block findBTerm $name] eq "NULL"} {
                    set name "pred_${field}_$block\[$bit\]"
                }
                lappend ports $name
            }
        }
    }
    return $ports
}

# Spares

# Spare kinds of the groups: instance suffix and master
set eco1::spare_kinds {
    nand2_0 NAND2xp5_ASAP7_75t_L nand2_1 NAND2xp5_ASAP7_75t_L
    nor2_0 NOR2xp33_ASAP7_75t_L nor2_1 NOR2xp33_ASAP7_75t_L
    inv_0 INVx1_ASAP7_75t_L inv_1 INVx1_ASAP7_75t_L
    xor2 XOR2xp5_ASAP7_75t_L xnor2 XNOR2xp5_ASAP7_75t_L
    aoi22 AOI22xp5_ASAP7_75t_L oai22 OAI22xp5_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L dff SDFHx1_ASAP7_75t_L
}

# Return 1 when the output of a spare drives nothing
proc eco1::spare_free {inst} {
    set output [output_iterm $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
        return 1
    }
    return [expr {[llength [loads [$output getNet]]] == 0 && [llength [[$output getNet] getBTerms]] == 0}]
}

# Return the spares of the block by kind: a dict of kind to instances
proc eco1::spares {} {
    set result [dict create]
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group kind]} {
            dict lappend result $kind $inst
        }
    }
    return $result
}

# Pick the nearest free spare of KIND (nand2, nor2, inv, xor2, xnor2, aoi22,
# oai22, buf, dff) to the point X Y in microns, skipping TAKEN instance names
proc eco1::nearest_spare {kind x y {taken {}}} {
    variable spare_cache
    if {![info exists spare_cache]} {
        set spare_cache [spares]
    }
    set best ""
    set best_distance 0
    dict for {suffix insts} $spare_cache {
        if {[regsub {_\d+$} $suffix {}] ne $kind} {
            continue
        }
        foreach inst $insts {
            if {[$inst getName] in $taken || ![spare_free $inst]} {
                continue
            }
            lassign [centre $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no free spare of kind $kind"
    }
    return $best
}
