set layer_adjustment 0.0
set congestion_iterations 100
set route_bottom_layer M2
set route_top_layer M7
set route_end_iterations 64
set fill_cells {}
foreach flavor {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
}
set physical_cells {TAPCELL_ASAP7_75t_* DECAP* FILLER*}
set extraction_rules $platform_dir/rcx_patterns.rules

# scan_en tree slew after the ECO, against the slow corner's limit of the cells' inputs
set scan_enable_slew_limit 320.0
set scan_enable_slew_share 0.85
# rounds of sizing on the ECO's own routes, the last one held to the limit
set scan_enable_rounds 3
