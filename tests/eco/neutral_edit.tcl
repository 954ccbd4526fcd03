# Logically neutral ECO edit

# Swap the inputs of two-input gates whose function is symmetric, spread over
# the top of the north band, and move a load of a buffered net from one of its
# buffers to another. The touched nets differ in their pins, not their logic.
set edit_band 25000
set edit_bins 12
set edit_gates_per_bin 2
set edit_moves 3
set edit_max_pins 8

set core [$eco_block getCoreArea]
set band_bottom [expr {[$core yMax] - $edit_band}]

# Skip supplies, clocks, ports, wide nets and held cells' nets
proc edit_net_ok {net} {
    expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]
        && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= $::edit_max_pins
        && ![dict exists $::edit_used [$net getName]]}
}
set edit_used [dict create]

# Find the topmost symmetric gates in each slice of the band
set bin_width [expr {([$core xMax] - [$core xMin]) / $edit_bins}]
set gates [dict create]
foreach inst [$eco_block getInsts] {
    lassign [$inst getLocation] x y
    if {$y < $band_bottom || [$inst isDoNotTouch]
            || ![regexp {^(NAND2|NOR2|AND2|OR2|XOR2|XNOR2)x} [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend gates [expr {($x - [$core xMin]) / $bin_width}] [list $y $x [$inst getName]]
}

# Swap each chosen gate's A and B
set swaps 0
foreach bin [lsort -integer [dict keys $gates]] {
    set taken 0
    foreach gate [lsort -decreasing -integer -index 0 [dict get $gates $bin]] {
        set name [lindex $gate 2]
        set net_a [[eco_find_iterm $name A] getNet]
        set net_b [[eco_find_iterm $name B] getNet]
        if {![edit_net_ok $net_a] || ![edit_net_ok $net_b] || $net_a eq $net_b} {
            continue
        }
        dict set edit_used [$net_a getName] 1
        dict set edit_used [$net_b getName] 1
        set name_a [eco_disconnect $name A]
        set name_b [eco_disconnect $name B]
        eco_connect $name A $name_b
        eco_connect $name B $name_a
        incr swaps
        if {[incr taken] == $edit_gates_per_bin} {
            break
        }
    }
}

# Move a gate input from one buffer's output to another buffer of the same net
# Hold buffers are left alone, since their delay is what holds the path.
set moves 0
foreach net [$eco_block getNets] {
    if {$moves >= $edit_moves} {
        break
    }
    if {![edit_net_ok $net]} {
        continue
    }
    set outputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [lindex [$inst getLocation] 1] >= $band_bottom
                && [regexp {^BUFx} [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {[edit_net_ok $output]} {
                lappend outputs $output
            }
        }
    }
    if {[llength $outputs] < 2} {
        continue
    }
    lassign $outputs from to
    set load {}
    foreach iterm [$from getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
                && ![regexp {^BUFx} [[$inst getMaster] getName]]} {
            set load [list [$inst getName] [[$iterm getMTerm] getName]]
            break
        }
    }
    if {$load eq "" || [llength [$from getITerms]] < 3} {
        continue
    }
    dict set edit_used [$net getName] 1
    dict set edit_used [$from getName] 1
    dict set edit_used [$to getName] 1
    eco_disconnect {*}$load
    eco_connect {*}$load [$to getName]
    incr moves
}
puts "neutral_edit: $swaps gates with swapped inputs, $moves loads moved between buffers"
