set power_net VDD
set ground_net VSS

set rail_width 0.018

set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 5.400
set m5_offset 0.300

set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.400
set m6_offset 0.513

set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 8.000
set m7_offset 1.000

set m8_width 1.600
set m8_spacing 2.400
set m8_pitch 8.000
set m8_offset 1.000

set m9_width 1.600
set m9_spacing 2.400
set m9_pitch 8.000
set m9_offset 1.000

set sram_m5_width 0.120
set sram_m5_spacing 0.072
set sram_m5_pitch 2.880
set sram_m5_offset 1.000

set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

set bump_pitch 40.000
set bump_size 16.000
set bump_point_offsets {-6.0 -2.0 2.0 6.0}

set supply_voltage 0.63
set ir_drop_limit_pct 3.0
set sram_power_mw 3.5
set power_activity 0.1
