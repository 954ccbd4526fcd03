# carmine_btb functional mode, final revision

# These lines are read after constraints/func.sdc, whose clocks and units they use.

# ring_clk to core_clk
# The walk start request enters u_walk.u_request_sync, a two-stage synchronizer.
# WALK_CONTEXT holds still from the start write until the busy flag has fallen,
# and u_walk.hash_q loads its hash only in the cycle that the synchronized
# request is taken. A ring reset clears the context a ring_clk cycle after the
# request, by when the core has seen the request fall. Bound both to one core
# period so the context settles before the request is seen.
set_max_delay -ignore_clock_latency 1071 -from [get_clocks ring_clk] -to [get_cells {u_walk.u_request_sync.* u_walk.hash_q*}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {u_walk.u_request_sync.* u_walk.hash_q*}]

# core_clk to ring_clk
# The walk busy flag enters u_ring.u_busy_sync, a two-stage synchronizer.
set_max_delay -ignore_clock_latency 1071 -from [get_clocks core_clk] -to [get_cells u_ring.u_busy_sync.*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_ring.u_busy_sync.*]
