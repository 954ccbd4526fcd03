# carmine-btb compact derivative limits: both revisions at 933 MHz in the outline
# that 48 % utilization of the final revision gives

kind = "block"
kit = "asap7"

# planned size of the base, 46,000 cells; synthesis may give at most 1.5 times this
cells = 46000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# drop and power at the slow corner, 3.5 mW for each SRAM
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.5 }

# every set_max_delay bound (crossings, resets, chain ends) at most one core period
[timing]
max_delay_ns = 1.071

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.071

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

# fetch unit, adjacent on the north edge
[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
output_ns = [0.0, 0.430]

# branch unit, across the core on the south edge
[[timing.port]]
name = ["train_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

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

# outline sized for 47 to 48 % utilization of the final revision's routed cell
# area (10,164.5 um2 in release 1.1): about 35,410 um2 at 47.5 %, and 35,660 um2
# at 47 % with a 1.6:1 core; shared by both compact revisions
[[goal]]
figure = "die_area_um2"
max = 35700
