# Parasitics at each corner

source [file join [file dirname [file dirname [file normalize [info script]]]] load.tcl]
source $flow_dir/settings/route.tcl
set view_dir [stage_input VIEW_DIR]
read_db [stage_input VIEW_LAYOUT]

# Extract once and write a copy for each corner
# The platform's rules hold one model, as sign-off uses for every corner, so
# the files of the corners hold the same values.
extract_parasitics -ext_model_file $extraction_rules
foreach corner [stage_input VIEW_CORNERS] {
    write_spef $view_dir/${design}_$corner.spef
    puts "views: wrote $view_dir/${design}_$corner.spef"
}
