# carmine-btb fast speed grade limits: the final revision at the LPDDR5X-8533
# controller clock, on the frozen floorplan

kind = "block"
kit = "asap7"

# planned size of the final revision, 50,000 cells; synthesis may give at most 1.5 times this
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# drop and power at the slow corner; 3.5 mW for each SRAM at 933 MHz, scaled
# with the clock to 4.0 mW at 1066.7 MHz
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 4.0 }

# every set_max_delay bound (crossings, resets, chain ends) at most one core period
[timing]
max_delay_ns = 0.9375

# clocks: core_clk is one eighth of the 8533 MT/s data rate
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9375

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# Port budgets keep their share of the core period, because the fetch and
# branch units close at the same clock: 450 and 430 ps of 1.071 ns become 394
# and 377 ps of 0.9375 ns, rounded toward the stricter figure. The branch unit
# keeps the 140 ps that the wire across the core adds to the fetch unit's
# figure, since that wire does not scale with the clock: 394 + 140 = 534 ps.

# fetch unit, adjacent on the north edge
[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.394]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
output_ns = [0.0, 0.377]

# branch unit, across the core on the south edge
[[timing.port]]
name = ["train_*"]
modes = ["func"]
input_ns = [0.0, 0.534]
output_ns = [0.0, 0.534]

# register ring, 100 MHz
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan shift at 100 MHz, every port held to the ring's share of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# drivers and loads
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained trace, one update every four cycles
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.8

# the outline of both released revisions, unchanged
[[goal]]
figure = "die_area_um2"
max = 37990
