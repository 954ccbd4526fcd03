# Resolved constraints of both modes

source [file join [file dirname [file dirname [file normalize [info script]]]] load.tcl]
set view_dir [stage_input VIEW_DIR]
read_db [stage_input VIEW_LAYOUT]

# Load both corners on extracted wires, as the routing stage closed the block
read_corners
set spef [stage_input VIEW_SPEF]
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_modes

# Measure the mean clock arrival at the registers for the header
set arrivals {}
foreach clock {core_clk ring_clk} {
    set times [lmap corner {slow fast} {format %.1f [mean_clock_arrival $clock $corner]}]
    lappend arrivals [format "# %s: %s ps at SS, %s ps at FF" $clock {*}$times]
}

# Write each mode and make it stand alone
# The writer names the SS library in every set_driving_cell, which a session
# with only the FF libraries can't find, so the library name is dropped.
foreach mode {func shift} {
    set file $view_dir/${design}_$mode.sdc
    write_sdc -mode $mode $file.raw
    set channel [open $file.raw]
    set body [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+ } $body {\1 } body
    set channel [open $file w]
    puts $channel "# $design, mode $mode, resolved on the routed layout with the clock tree built"
    puts $channel "# Port delays count from the clock arrival at the -reference_pin register,"
    puts $channel "# the one nearest the mean arrival at SS and FF. Mean register clock arrival:"
    puts $channel [join $arrivals \n]
    puts $channel "set_units -time ps -capacitance fF"
    puts -nonewline $channel $body
    close $channel
    file delete $file.raw
    puts "views: wrote $file"
}
