# carmine_btb functional mode, fast speed grade (final revision at 1066.7 MHz)

# The final revision's constraints (constraints/func.sdc followed by
# constraints/func_final.sdc) with every figure tied to the core period at
# 0.9375 ns: the clock, the chain-end, reset and crossing bounds of one core
# period, and the port budgets of the fetch and branch units.

# units of the standard-cell Liberty
set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 937.5 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built and reads this file again after the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en low, because the chains shift only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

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

# fetch unit, north edge
# The fetch unit's budgets keep their share of the period: 450 and 430 ps of
# 1071 ps become 394 and 377 ps of 937.5 ps, rounded toward the stricter figure.
set lookup_inputs [get_ports -filter "direction == input" lookup_*]
set_input_delay {*}$core_edge -max 394 $lookup_inputs
set_input_delay {*}$core_edge -min 0 $lookup_inputs
set predictions [get_ports {pred_* lookup_ready}]
set_output_delay {*}$core_edge -max 377 $predictions
set_output_delay {*}$core_edge -min 0 $predictions

# branch unit, south edge
# The branch unit's budget is the fetch unit's 394 ps plus the 140 ps of wire
# across the core, which does not scale with the clock.
set train_inputs [get_ports -filter "direction == input" train_*]
set_input_delay {*}$core_edge -max 534 $train_inputs
set_input_delay {*}$core_edge -min 0 $train_inputs
set_output_delay {*}$core_edge -max 534 [get_ports train_ready]
set_output_delay {*}$core_edge -min 0 [get_ports train_ready]

# register ring, west edge
set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring_edge -max 4500 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_edge -max 4500 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# The chain ends carry nothing while scan_en is low. Bound them to one core
# period so that the paths through the first and last scan cells stay timed.
set_max_delay -ignore_clock_latency 937.5 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 937.5 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# resets
# Each reset is asserted asynchronously and reaches only its own synchronizer.
# Bound it to one core period and leave removal to the synchronizer.
set_max_delay -ignore_clock_latency 937.5 -from [get_ports core_rst_n] -to [get_cells u_core_rst_sync.*]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 937.5 -from [get_ports ring_rst_n] -to [get_cells u_ring_rst_sync.*]
set_false_path -hold -from [get_ports ring_rst_n]

# ring_clk to core_clk
# The configuration toggle enters u_cfg.u_toggle_sync, and the held configuration
# registers are captured in u_cfg only after the synchronized toggle changes.
# Bound both to one core period so the data settles before the toggle is seen.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks ring_clk] -to [get_cells u_cfg.*]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_cfg.*]

# core_clk to ring_clk
# The reload request enters u_ring.u_reload_sync, a two-stage synchronizer.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks core_clk] -to [get_cells u_ring.u_reload_sync.*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ring.u_reload_sync.*]

# ring_clk to core_clk
# The walk start request enters u_walk.u_request_sync, a two-stage synchronizer.
# WALK_CONTEXT holds still from the start write until the busy flag has fallen,
# and u_walk.hash_q loads its hash only in the cycle that the synchronized
# request is taken. A ring reset clears the context a ring_clk cycle after the
# request, by when the core has seen the request fall. Bound both to one core
# period so the context settles before the request is seen.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks ring_clk] -to [get_cells {u_walk.u_request_sync.* u_walk.hash_q*}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {u_walk.u_request_sync.* u_walk.hash_q*}]

# core_clk to ring_clk
# The walk busy flag enters u_ring.u_busy_sync, a two-stage synchronizer.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks core_clk] -to [get_cells u_ring.u_busy_sync.*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ring.u_busy_sync.*]
