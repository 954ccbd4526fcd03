set place_density 0.62
set place_seed 1
set scan_chains_core 15
set scan_chains_ring 1
set scan_balance_limit 10.0
set scan_enable_fanout 24

set pair_step [expr {2 * $bank_width + $pair_channel}]
set channel_x0 [expr {$bank_width}]
set channel_x1 [expr {$pair_step + $bank_width}]
set channel_x2 [expr {2 * $pair_step + $centre_gap + $bank_width}]
set channel_x3 [expr {3 * $pair_step + $centre_gap + $bank_width}]
set gap_x [expr {2 * $pair_step}]
set channel_north_y [expr {$bank_height / 2.0}]
set band_y $bank_height
set west_edge_width 12.0

set fences [list \
    [list west_edge {u_ring u_ring_rst_sync u_core_rst_sync u_cfg} middle \
        [list [list 0 $west_pin_start $west_edge_width $west_pin_end]]] \
    [list group_west {u_group_west} north \
        [list [list $channel_x0 $channel_north_y [expr {$channel_x0 + $pair_channel}] $bank_height] \
              [list $channel_x1 $channel_north_y [expr {$channel_x1 + $pair_channel}] $bank_height]]] \
    [list group_east {u_group_east} north \
        [list [list $channel_x2 $channel_north_y [expr {$channel_x2 + $pair_channel}] $bank_height] \
              [list $channel_x3 $channel_north_y [expr {$channel_x3 + $pair_channel}] $bank_height]]]]
set fence_fill_target 0.60
set fence_fill_limit 0.80

set pin_guided_units {u_l0 u_queue u_conflict u_xbar u_compare_a u_compare_b u_resp u_ctrl}

set scan_column_width 10.0
set scan_sync_pattern {^u_cfg\.u_toggle_sync\.|^u_ring\.u_reload_sync\.|^u_ring\.u_busy_sync\.|^u_walk\.u_request_sync\.}
