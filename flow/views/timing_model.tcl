# Timing model at one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] load.tcl]
set view_dir [stage_input VIEW_DIR]
set corner [stage_input VIEW_CORNER]
read_db [stage_input VIEW_LAYOUT]

# Load this corner alone
# With a second corner loaded, the model takes the slow clock-to-output at both.
switch $corner {
    SS {set libs $slow_libs}
    FF {set libs $fast_libs}
    default {error "no Liberty set for corner $corner"}
}
foreach lib $libs {
    read_liberty $lib
}
read_liberty $macro_lib
read_spef [stage_input VIEW_SPEF]

# Read the constraints without drivers
# A driving cell on the clock port would count its delay into every arc.
set ::clock_tree_built 1
read_sdc [stage_input VIEW_SDC]

# Free scan_en, which the functional mode holds at 0
# The model then carries its setup and hold at the SE pins and clock-gate test
# enables, which a chip's scan timing needs. No functional arc goes through it.
unset_case_analysis [get_ports scan_en]
puts [format "views: %s func on extracted wires, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max] [worst_slack -min]]

set lib_name ${design}_[string tolower $corner]
write_timing_model -library_name $lib_name -cell_name $design $view_dir/${design}_$corner.lib
puts "views: wrote $view_dir/${design}_$corner.lib"
