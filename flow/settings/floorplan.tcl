set row_height 0.270
set site_width 0.054

set bank_count 8
set bank_width 16.720
set bank_height 84.000
set pair_channel 19.000
set centre_gap 31.000
set north_band 66.500
set die_margin 2.160
set macro_halo 1.080
set keepout_offset 40.000
set north_pin_start 20.000
set utilization_target 44.0
set utilization_floor 0.0
set utilization_limit 48.0
set north_band_limit 70.0
set utilization_windows {}
set power_sources_file power_sources.toml

# Another outline's figures, read over these (the compact derivative's)
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
    source $::env(FLOORPLAN_SETTINGS)
}

set bank_row_width [expr {$bank_count * $bank_width + 4 * $pair_channel + $centre_gap}]
set core_width [expr {$site_width * ceil($bank_row_width / $site_width - 1e-6)}]
set core_height [expr {$row_height * ceil(($bank_height + $north_band) / $row_height - 1e-6)}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]

set keepout_width [expr {$core_width / 6.0}]
set keepout_height [expr {$core_height / 5.0}]
set keepout_x [expr {$core_width / 2.0 + $keepout_offset}]
set keepout_y [expr {$bank_height + ($core_height - $bank_height - $keepout_height) / 2.0}]
set keepout_layers {M1 M2 M3 M4 M5}

set pin_layer_ns M5
set pin_layer_w M4
set pin_pitch_north 0.432
set pin_pitch_south 0.192
set pin_pitch_west 0.768
set pin_clearance 4.000
set north_pin_end [expr {$keepout_x - $pin_clearance}]
set south_pin_start [expr {4 * $bank_width + 2 * $pair_channel + $macro_halo}]
set south_pin_end [expr {4 * $bank_width + 2 * $pair_channel + $centre_gap - $macro_halo}]
set west_pin_start [expr {$bank_height + 2 * $macro_halo}]
set west_pin_end [expr {$core_height - 2 * $macro_halo}]

set tap_distance 25.0
