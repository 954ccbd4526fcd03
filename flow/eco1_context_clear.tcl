# Metal edit of the ECO stepping: hold WALK_CONTEXT through a ring reset's first cycle
#
# Not sourced by the build or CI. The final revision's layout was made from RTL
# whose ring node cleared WALK_CONTEXT at the same ring_clk edge as the walk
# request, and this edit gave the ECO stepping the later clear in metal, with
# two NOR2 and an inverter of one spare group. The final revision's RTL now
# clears WALK_CONTEXT one edge after the request, so the ECO stepping's layout
# no longer needs the edit. Its procedures use the helpers of flow/eco1_edit.tcl,
# whose eco1::apply_registered_match called eco1::apply_context_clear, and the
# function check of the edit was part of flow/eco1_check.tcl; the README names
# the commit at which these run.

# WALK_CONTEXT clear

# Return the register's reset key and the dict of reset nets (1 for rst_n)
proc eco1::ring_reset {} {
    set register [one_register u_ring_rst_sync.stage2_q]
    return [list [$register getName] [reset_tree $register]]
}

# Find the enable that every WALK_CONTEXT register loads through
# Each register's D gate chooses between its held value and the ring data, and
# its select pins trace back through buffers and inverters to one shared net.
# Returns the root net, its level against the enable (0 when it carries
# reset | write) and a list of the select pins with their level.
proc eco1::context_enable {context reset_key} {
    set shared ""
    set pins {}
    dict for {bit inst} $context {
        lassign [trace_back [[$inst findITerm D] getNet]] data_net data_inverted
        set gate [[driver $data_net] getInst]
        set roots [dict create]
        foreach iterm [input_iterms $gate] {
            lassign [trace_back [$iterm getNet]] root inverted
            if {[leaf_of $root] ne ""} {
                continue
            }
            dict lappend roots [$root getName] [list $iterm $inverted]
        }
        set names [dict keys $roots]
        set shared [expr {$shared eq "" ? $names : [lmap name $shared {expr {$name in $names ? $name : [continue]}}]}]
        lappend pins $roots
    }
    if {[llength $shared] != 1} {
        error "eco1: the WALK_CONTEXT registers share [llength $shared] select nets, not one"
    }
    set root [$::block findNet [lindex $shared 0]]

    # The enable is 1 under reset, whatever the write
    lassign [cone $root 12] leaves
    if {$leaves eq "deep" || $reset_key ni $leaves || [llength $leaves] < 2} {
        error "eco1: the cone of [$root getName] does not hold the ring reset and a write"
    }
    set high 0
    for {set vector 0} {$vector < 64} {incr vector} {
        set state [dict create]
        foreach leaf $leaves {
            dict set state $leaf [expr {([zlib crc32 "$leaf:$vector"] >> 11) & 1}]
        }
        dict set state $reset_key 0
        incr high [lindex [values [list $root] $state] 0]
    }
    if {$high == 64} {
        set level 0
    } elseif {$high == 0} {
        set level 1
    } else {
        error "eco1: [$root getName] does not follow the ring reset"
    }
    set selects {}
    foreach roots $pins {
        foreach entry [dict get $roots [$root getName]] {
            lassign $entry iterm inverted
            lappend selects [list $iterm [expr {$inverted ^ $level}]]
        }
    }
    return [list $root $level $selects]
}

# Clear WALK_CONTEXT a ring_clk cycle after the walk request
# The shared enable becomes enable & ~(reset & started_q), so the registers
# hold through the first cycle of a ring reset, in which started_q is still
# set, and clear in the next. Returns the report as a list of lines.
proc eco1::apply_context_clear {} {
    set lines {}
    set context [register_bits u_ring.walk_context_q]
    if {[dict size $context] != 8} {
        error "eco1: u_ring.walk_context_q has [dict size $context] registers"
    }
    lassign [ring_reset] reset_key reset_nets
    lassign [context_enable $context $reset_key] root level selects
    set here [centroid [lmap entry $selects {[lindex $entry 0] getInst}]]
    lappend lines "WALK_CONTEXT enable on [$root getName] ([expr {$level ? "complement" : "true"}]),\
        [llength $selects] select pins of [dict size $context] registers"

    # Take ~enable from the root's tree, rst_n from the reset tree and
    # ~started_q from the register's own taps
    set enable_n ""
    dict for {name inverted} [buffer_tree $root] {
        if {$inverted ^ $level} {
            set enable_n [$::block findNet $name]
            break
        }
    }
    set reset_candidates {}
    dict for {name value} $reset_nets {
        if {$value} {
            lappend reset_candidates [$::block findNet $name]
        }
    }
    lassign [nearest_net $reset_candidates $here] reset_net reset_distance
    set started [one_register u_ring.started_q]
    set started_n ""
    foreach tap [register_taps $started $here] {
        if {[lindex $tap 1]} {
            set started_n [lindex $tap 0]
            break
        }
    }
    if {$started_n eq ""} {
        error "eco1: [$started getName] has no complemented tap"
    }

    # hold = reset & started_q, enable' = enable & ~hold and its complement
    set hold [new_net eco1_context_hold]
    take_spare nor2 $here "WALK_CONTEXT enable" "ring reset & started_q" [list A $reset_net B $started_n Y $hold]
    if {$enable_n eq ""} {
        set enable_n [new_net eco1_context_enable_n]
        take_spare inv $here "WALK_CONTEXT enable" "~enable" [list A $root Y $enable_n]
    }
    set enable [new_net eco1_context_enable]
    take_spare nor2 $here "WALK_CONTEXT enable" "enable & ~hold" [list A $enable_n B $hold Y $enable]
    set enable_low [new_net eco1_context_enable_n]
    take_spare inv $here "WALK_CONTEXT enable" "~(enable & ~hold)" [list A $enable Y $enable_low]
    set moved_true 0
    set moved_low 0
    foreach entry $selects {
        lassign $entry iterm inverted
        if {$inverted} {
            attach $iterm $enable_low
            incr moved_low
        } else {
            attach $iterm $enable
            incr moved_true
        }
    }
    lappend lines "WALK_CONTEXT hold from rst_n on [$reset_net getName] ([format %.1f $reset_distance] um) and\
        ~started_q on [$started_n getName], ~enable from [$enable_n getName]; $moved_true select pins on the enable,\
        $moved_low on its complement"
    return $lines
}

