set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_sink_buffer BUFx8_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_max_skew 30
set clock_max_slew 50
set clock_slew_limit 60
set macro_clock_pin clk

set scan_latency_window 4.0

set setup_margin 10
set hold_margin 3
set hold_buffer_percent 40

# The level's spare-cell settings, read over these
if {[info exists ::env(SPARE_SETTINGS)] && $::env(SPARE_SETTINGS) ne ""} {
    source $::env(SPARE_SETTINGS)
}
