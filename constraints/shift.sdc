# carmine_btb scan shift mode

# units of the standard-cell Liberty
set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built and reads this file again after the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays get 10 % in place of 5 %,
# and its setup and hold checks 10 % more: 50 ps each become 55 ps. The timer
# applies the late check factor to the setup check and the early one to the
# hold check, so both are 1.10.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# drivers and loads
set clocks [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clocks
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# ring_clk ports: the ring and chain 15
set ring_inputs [get_ports {ring_in_* scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]

# core_clk ports: every other port and chains 0 to 14
# scan_en is left free, so that its changes between shift and capture are timed
# at every SE pin and clock-gate test enable. The tester pulses both clocks on
# the same edge of its cycle, so scan_en reaches the ring_clk flops from
# core_clk like any path between the two, with no exception.
set resets [get_ports {core_rst_n ring_rst_n}]
set core_inputs [all_inputs -no_clocks]
foreach port [concat $ring_inputs $resets] {
    set core_inputs [delete_from_list $core_inputs $port]
}
set core_outputs [all_outputs]
foreach port $ring_outputs {
    set core_outputs [delete_from_list $core_outputs $port]
}

# tester, half of the shift period on every port
set_input_delay {*}$core_edge -max 4500 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4500 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$ring_edge -max 4500 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4500 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# resets
# Each reset is asserted asynchronously and reaches only its own synchronizer.
# Bound it to one core period and leave removal to the synchronizer.
set_max_delay -ignore_clock_latency 1071 -from [get_ports core_rst_n] -to [get_cells u_core_rst_sync.*]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1071 -from [get_ports ring_rst_n] -to [get_cells u_ring_rst_sync.*]
set_false_path -hold -from [get_ports ring_rst_n]

# ring_clk to core_clk
# The configuration toggle enters u_cfg.u_toggle_sync, and the held configuration
# registers are captured in u_cfg only after the synchronized toggle changes.
# Bound both to one core period so the data settles before the toggle is seen.
set_max_delay -ignore_clock_latency 1071 -from [get_clocks ring_clk] -to [get_cells u_cfg.*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_cfg.*]

# core_clk to ring_clk
# The reload request enters u_ring.u_reload_sync, a two-stage synchronizer.
# The bound ends at the D pins, because scan_en is a core_clk input too and
# keeps its setup and hold at the synchronizer's SE pins.
set_max_delay -ignore_clock_latency 1071 -from [get_clocks core_clk] -to [get_pins u_ring.u_reload_sync.*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_ring.u_reload_sync.*/D]
