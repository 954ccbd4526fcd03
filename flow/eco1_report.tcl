# Mask point of the first metal-only ECO

source [file join [file dirname [file normalize [info script]]] load.tcl]
source $flow_dir/eco1_map.tcl
read_db [stage_input ECO1_DB]
read_timing
set block [ord::get_db_block]

proc heading {text} {
    puts ""
    puts "eco1: == $text"
}

proc net_text {net} {
    set source [eco1::driver $net]
    set from [expr {$source eq "" ? "port" : "[[$source getInst] getName] ([eco1::master_of [$source getInst]])"}]
    return "[$net getName] from $from, [llength [eco1::loads $net]] loads"
}

# Find the core reset and its tree
heading "core reset"
set reset_register [eco1::core_reset_register]
set reset_tree [eco1::reset_tree $reset_register]
puts "eco1: synchronizer output [$reset_register getName] ([eco1::master_of $reset_register]) at [eco1::place_text $reset_register]"
puts "eco1: reset tree of [dict size $reset_tree] nets through buffers and inverters"

# Trace the prediction ports to their masking gates
heading "output gates"
set ports [eco1::prediction_ports]
set gates [eco1::output_gates $ports $reset_tree]
set failures 0
puts [format "eco1: %-18s %-26s %-22s %-4s %-12s %-6s %s" port gate master pin "reset net" carries register]
foreach entry $gates {
    set problem [eco1::check_output $entry $reset_register]
    if {$problem ne ""} {
        puts "eco1: FAIL $problem"
        incr failures
    }
    set reset_pin [dict get $entry reset_pin]
    puts [format "eco1: %-18s %-26s %-22s %-4s %-12s %-6s %s%s" [dict get $entry port] [[dict get $entry gate] getName] \
        [dict get $entry master] [[$reset_pin getMTerm] getName] [[dict get $entry reset_net] getName] \
        [expr {[dict get $entry reset_level] ? "rst_n" : "~rst_n"}] [[dict get $entry register] getName] \
        [expr {[llength [dict get $entry data_cells]] ? " via [dict get $entry data_cells]" : ""}]]
}
puts "eco1: [llength $gates] output gates traced, $failures fail the check port = register & rst_n"
if {$failures} {
    error "eco1: $failures output gates fail the check"
}

# Group the gates by the reset net on their reset pin
heading "reset nets of the output gates"
set gate_names {}
set by_net [dict create]
foreach entry $gates {
    lappend gate_names [[dict get $entry gate] getName]
    dict lappend by_net [[dict get $entry reset_net] getName] $entry
}
dict for {name entries} $by_net {
    set net [$block findNet $name]
    set others {}
    foreach iterm [eco1::loads $net] {
        if {[[$iterm getInst] getName] ni $gate_names} {
            lappend others [eco1::pin_name $iterm]
        }
    }
    set kinds [lsort -unique [lmap entry $entries {dict get $entry master}]]
    puts "eco1: [net_text $net], carries [expr {[dict get $reset_tree $name] ? "rst_n" : "~rst_n"}]"
    puts "eco1:   [llength $entries] output gates ($kinds), [llength $others] other loads: $others"
}

# Split the reset tree where every load below a net is an output gate
# Such a net is pure. The ECO can drive the input of the cell that drives a
# pure net whose parent is not pure, and rewire only the gates left on mixed
# nets.
heading "reset tree split"
set gate_pins {}
foreach entry $gates {
    lappend gate_pins [eco1::pin_name [dict get $entry reset_pin]]
}
proc pure {name} {
    global pure_memo gate_pins reset_tree block
    if {[info exists pure_memo($name)]} {
        return $pure_memo($name)
    }
    set result 1
    foreach iterm [eco1::loads [$block findNet $name]] {
        if {[eco1::pin_name $iterm] in $gate_pins} {
            continue
        }
        set output [eco1::output_iterm [$iterm getInst]]
        if {$output eq "" || [$output getNet] eq "NULL" || ![dict exists $reset_tree [[$output getNet] getName]] \
                || ![pure [[$output getNet] getName]]} {
            set result 0
            break
        }
    }
    set pure_memo($name) $result
    return $result
}
set roots {}
set single_gates {}
foreach entry $gates {
    set net [dict get $entry reset_net]
    if {![pure [$net getName]]} {
        lappend single_gates $entry
        continue
    }
    while {1} {
        set cell [[eco1::driver $net] getInst]
        set above [[lindex [eco1::input_iterms $cell] 0] getNet]
        if {![dict exists $reset_tree [$above getName]] || ![pure [$above getName]]} {
            break
        }
        set net $above
    }
    dict lappend roots [$cell getName] [[dict get $entry gate] getName]
}
dict for {name cell_gates} $roots {
    set cell [$block findInst $name]
    set input [lindex [eco1::input_iterms $cell] 0]
    puts "eco1: root $name ([eco1::master_of $cell]) at [eco1::place_text $cell], input [[$input getMTerm] getName] on [[$input getNet] getName]\
        carrying [expr {[dict get $reset_tree [[$input getNet] getName]] ? "rst_n" : "~rst_n"}], [llength $cell_gates] output gates below"
}
puts "eco1: [dict size $roots] roots cover [llength [concat {*}[dict values $roots]]] gates"
foreach entry $single_gates {
    puts "eco1: single gate [[dict get $entry gate] getName] ([dict get $entry port]) pin\
        [[[dict get $entry reset_pin] getMTerm] getName] on mixed net [[dict get $entry reset_net] getName] at [eco1::place_text [dict get $entry gate]]"
}
puts "eco1: [llength $single_gates] gates on mixed nets are rewired one by one"

# Show the path of each reset net from the synchronizer
heading "reset paths"
dict for {name entries} $by_net {
    lassign [eco1::trace_back [$block findNet $name]] top inverted cells
    puts "eco1: $name <- [join $cells { <- }] <- [$top getName]"
}

# List the registers of the match
heading "match registers"
proc register_line {label inst} {
    set output [eco1::output_iterm $inst]
    set net [$output getNet]
    puts [format "eco1: %-18s %-40s %-20s %s pin %s on %s, %d loads" $label [$inst getName] [eco1::master_of $inst] \
        [eco1::place_text $inst] [[$output getMTerm] getName] [$net getName] [llength [eco1::loads $net]]]
}
set response_hash [eco1::registers u_resp.response_hash]
set walk_hash [eco1::registers u_walk.hash_q]
if {[llength $response_hash] != 4 || [llength $walk_hash] != 4} {
    error "eco1: found [llength $response_hash] response_hash and [llength $walk_hash] hash_q registers, not 4 each"
}
foreach inst $response_hash bit {0 1 2 3} {
    register_line "response_hash\[$bit\]" $inst
}
foreach inst $walk_hash bit {0 1 2 3} {
    register_line "hash_q\[$bit\]" $inst
}

# Find the walk block flag
# The flag is no register: it is clear_q | rows_running | (tail_q != 0), with
# rows_running = walk_left | (slot_busy[k] & walker[k]) from the write buffer.
heading "walk block flag"
proc one_register {base} {
    set found [eco1::registers $base]
    if {[llength $found] != 1} {
        error "eco1: $base names [llength $found] registers"
    }
    return [lindex $found 0]
}
set block_parts [dict create \
    clear [one_register u_walk.clear_q] \
    walk_left [one_register u_wbuf.walk_left] \
    busy0 [lindex [eco1::registers u_wbuf.slot_busy] 0] \
    busy1 [lindex [eco1::registers u_wbuf.slot_busy] 1] \
    walker0 [one_register u_wbuf.g_slot\[0\].walker] \
    walker1 [one_register u_wbuf.g_slot\[1\].walker]]
foreach inst [eco1::registers u_walk.tail_q] bit {0 1 2} {
    dict set block_parts tail$bit $inst
}
set block_names {}
dict for {label inst} $block_parts {
    if {$inst eq ""} {
        error "eco1: no register for $label of the block flag"
    }
    dict set block_names $label [$inst getName]
    register_line $label $inst
}
proc block_reference {state} {
    set names $::block_names
    foreach label {clear walk_left busy0 busy1 walker0 walker1 tail0 tail1 tail2} {
        set $label [dict get $state [dict get $names $label]]
    }
    return [expr {$clear || $walk_left || ($busy0 && $walker0) || ($busy1 && $walker1) || $tail0 || $tail1 || $tail2}]
}
set candidates {}
foreach label {clear tail0} {
    set output [eco1::output_iterm [dict get $block_parts $label]]
    lappend candidates {*}[eco1::fanout_nets [$output getNet] 6]
}
set candidates [lsort -unique $candidates]
set block_found [eco1::find_function $candidates [dict values $block_names] block_reference]
foreach found $block_found {
    lassign $found net verdict depth
    puts "eco1: block flag net [net_text $net], [expr {$verdict eq "same" ? "true" : "complement"}], $depth gates from the registers"
    puts "eco1:   at [eco1::place_text [[eco1::driver $net] getInst]]"
}
puts "eco1: [llength $block_found] nets of [llength $candidates] in the fan-out of clear_q and tail_q\[0\] carry the block flag"
if {![llength $block_found]} {
    error "eco1: no net carries the walk block flag"
}

# Read the STATUS path of the ring node
# out_data_q takes beat_out, which takes read_data while a read is served, and
# read_data is a case over serve_address_q with STATUS = {REVISION, 3'b000,
# reload_sync} at address 5. Synthesis folds the case into one decoded term
# per address and bit, so a bit of REVISION that is 0 has no term at all.
heading "STATUS read path"
set out_data [eco1::registers u_ring.out_data_q]
set address [eco1::registers u_ring.serve_address_q]
set ring_reset [lindex [eco1::registers u_ring_rst_sync.stage2_q] 0]
set status_parts [dict create \
    reset [$ring_reset getName] valid ring_in_valid \
    serve [[one_register u_ring.serve_q] getName] \
    data_phase [[one_register u_ring.data_phase_q] getName] \
    write [[one_register u_ring.serve_write_q] getName]]
foreach inst $address bit {0 1 2} {
    dict set status_parts address$bit [$inst getName]
}

# Return 1 in a cycle that serves a read of STATUS
proc status_read {state} {
    set names $::status_parts
    foreach label [dict keys $names] {
        set $label [dict get $state [dict get $names $label]]
    }
    return [expr {$reset && $valid && $serve && $data_phase && !$write && $address0 && !$address1 && $address2}]
}

# Show the value of each bit while STATUS is read, over random other leaves
set status_terms [dict create]
foreach bit {4 5 6 7} {
    set register [lindex $out_data $bit]
    set data [[$register findITerm D] getNet]
    lassign [eco1::cone $data 16] support cone_gates
    set seen {}
    for {set vector 0} {$vector < 256} {incr vector} {
        set state {}
        foreach leaf $support {
            dict set state $leaf [expr {int(rand() * 2)}]
        }
        foreach {label value} {reset 1 valid 1 serve 1 data_phase 1 write 0 address0 1 address1 0 address2 1} {
            dict set state [dict get $status_parts $label] $value
        }
        lappend seen [eco1::values [list $data] $state]
    }
    set seen [lsort -unique $seen]
    puts "eco1: out_data_q\[$bit\] [$register getName] at [eco1::place_text $register], D on [$data getName] from\
        [[[eco1::driver $data] getInst] getName] ([eco1::master_of [[eco1::driver $data] getInst]]), reads $seen while STATUS is served"
    if {[llength $seen] != 1} {
        error "eco1: out_data_q\[$bit\] is not constant while STATUS is served"
    }
    set nets {}
    foreach name $cone_gates {
        lappend nets [[eco1::output_iterm [$block findInst $name]] getNet]
    }
    foreach item [eco1::find_function $nets [dict values $status_parts] status_read] {
        lassign $item net verdict depth
        puts "eco1:   STATUS term [net_text $net], [expr {$verdict eq "same" ? "true" : "complement"}], at [eco1::place_text [[eco1::driver $net] getInst]]"
        foreach iterm [eco1::loads $net] {
            puts "eco1:     load [eco1::pin_name $iterm] ([eco1::master_of [$iterm getInst]])"
        }
        dict lappend status_terms $bit [list $net $verdict]
    }
}

# Find the factors of the STATUS term among the nets of the bit-4 and bit-5 cones
# Bit 5's term lies inside a complex gate, so no net carries it whole.
proc serve_read {state} {
    set names $::status_parts
    foreach label {reset valid serve data_phase write} {
        set $label [dict get $state [dict get $names $label]]
    }
    return [expr {$reset && $valid && $serve && $data_phase && !$write}]
}
proc address_low {state} {
    set names $::status_parts
    return [expr {[dict get $state [dict get $names address0]] && ![dict get $state [dict get $names address1]]}]
}
proc address_high {state} {
    return [dict get $state [dict get $::status_parts address2]]
}
set nets {}
foreach bit {4 5} {
    lassign [eco1::cone [[[lindex $out_data $bit] findITerm D] getNet] 16] support cone_gates
    foreach name $cone_gates {
        lappend nets [[eco1::output_iterm [$block findInst $name]] getNet]
    }
}
set nets [lsort -unique $nets]
set status_factors [dict create]
foreach {label reference} {"read served" serve_read "address bits 1:0 = 01" address_low "address bit 2" address_high} {
    set found [eco1::find_function $nets [dict values $status_parts] $reference]
    foreach item $found {
        lassign $item net verdict depth
        puts "eco1: $label: [net_text $net], [expr {$verdict eq "same" ? "true" : "complement"}], at [eco1::place_text [[eco1::driver $net] getInst]]"
        dict lappend status_factors $reference [list $net $verdict]
    }
    if {![llength $found]} {
        error "eco1: no net carries $label"
    }
}
puts "eco1: REVISION\[1\] is the address-5 term inside the bit-5 gate; bits 7, 6 and 4 have no term and read 0"
puts "eco1: for STATUS\[7:4\] = 3, OR (read served & address 5) into the D input of out_data_q\[4\] from spares"
