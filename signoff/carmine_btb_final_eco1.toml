# carmine_btb sign-off configuration, first ECO stepping of the final revision

include = "signoff/carmine_btb.limits.toml"

# design list of the patched copy, written by make (LEVEL=carmine_btb_final_eco1)
design = "build/carmine_btb_final_eco1/design.json"

# synthesis of the patched RTL, the reference of equivalence after the change
[files]
synth = "build/carmine_btb_final_eco1/synth/carmine_btb.v"
def = "build/carmine_btb_final_eco1/final/carmine_btb.def"
gds = "build/carmine_btb_final_eco1/final/carmine_btb.gds"

# The change is made in metal on the final revision's routed layout, as on a
# stepping whose base layers are already made. V7 and V8 carry only the grid,
# because signals stop at M7.
[frozen]
start = "build/carmine_btb_final/final/carmine_btb.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V7", "V8", "M9"]
reason = "the ECO stepping changes metal alone: the final revision's cells, fill and taps stay in their places, with its pins, outline and power grid, and only spare cells and the nets of the change are connected again on M1 to M7"

# Supply feed points under the bumps, the same as the final revision's, whose grid the
# ECO stepping keeps. make signoff holds both copies to flow/power_sources.toml.
[power]
sources.VDD = [
    ["M9", 23.160, 11.490],
    ["M9", 23.160, 15.490],
    ["M9", 23.160, 19.490],
    ["M9", 23.160, 23.490],
    ["M9", 103.160, 11.490],
    ["M9", 103.160, 15.490],
    ["M9", 103.160, 19.490],
    ["M9", 103.160, 23.490],
    ["M9", 183.160, 11.490],
    ["M9", 183.160, 15.490],
    ["M9", 183.160, 19.490],
    ["M9", 183.160, 23.490],
    ["M9", 63.160, 51.490],
    ["M9", 63.160, 55.490],
    ["M9", 63.160, 59.490],
    ["M9", 63.160, 63.490],
    ["M9", 143.160, 51.490],
    ["M9", 143.160, 55.490],
    ["M9", 143.160, 59.490],
    ["M9", 143.160, 63.490],
    ["M9", 223.160, 51.490],
    ["M9", 223.160, 55.490],
    ["M9", 223.160, 59.490],
    ["M9", 223.160, 63.490],
    ["M9", 23.160, 91.490],
    ["M9", 23.160, 95.490],
    ["M9", 23.160, 99.490],
    ["M9", 23.160, 103.490],
    ["M9", 103.160, 91.490],
    ["M9", 103.160, 95.490],
    ["M9", 103.160, 99.490],
    ["M9", 103.160, 103.490],
    ["M9", 183.160, 91.490],
    ["M9", 183.160, 95.490],
    ["M9", 183.160, 99.490],
    ["M9", 183.160, 103.490],
    ["M9", 63.160, 131.490],
    ["M9", 63.160, 135.490],
    ["M9", 63.160, 139.490],
    ["M9", 63.160, 143.490],
    ["M9", 143.160, 131.490],
    ["M9", 143.160, 135.490],
    ["M9", 143.160, 139.490],
    ["M9", 143.160, 143.490],
    ["M9", 223.160, 131.490],
    ["M9", 223.160, 135.490],
    ["M9", 223.160, 139.490],
    ["M9", 223.160, 143.490],
]
sources.VSS = [
    ["M9", 67.160, 11.490],
    ["M9", 67.160, 15.490],
    ["M9", 67.160, 19.490],
    ["M9", 67.160, 23.490],
    ["M9", 59.160, 11.490],
    ["M9", 59.160, 15.490],
    ["M9", 59.160, 19.490],
    ["M9", 59.160, 23.490],
    ["M9", 147.160, 11.490],
    ["M9", 147.160, 15.490],
    ["M9", 147.160, 19.490],
    ["M9", 147.160, 23.490],
    ["M9", 139.160, 11.490],
    ["M9", 139.160, 15.490],
    ["M9", 139.160, 19.490],
    ["M9", 139.160, 23.490],
    ["M9", 227.160, 11.490],
    ["M9", 227.160, 15.490],
    ["M9", 227.160, 19.490],
    ["M9", 227.160, 23.490],
    ["M9", 219.160, 11.490],
    ["M9", 219.160, 15.490],
    ["M9", 219.160, 19.490],
    ["M9", 219.160, 23.490],
    ["M9", 27.160, 51.490],
    ["M9", 27.160, 55.490],
    ["M9", 27.160, 59.490],
    ["M9", 27.160, 63.490],
    ["M9", 19.160, 51.490],
    ["M9", 19.160, 55.490],
    ["M9", 19.160, 59.490],
    ["M9", 19.160, 63.490],
    ["M9", 107.160, 51.490],
    ["M9", 107.160, 55.490],
    ["M9", 107.160, 59.490],
    ["M9", 107.160, 63.490],
    ["M9", 99.160, 51.490],
    ["M9", 99.160, 55.490],
    ["M9", 99.160, 59.490],
    ["M9", 99.160, 63.490],
    ["M9", 187.160, 51.490],
    ["M9", 187.160, 55.490],
    ["M9", 187.160, 59.490],
    ["M9", 187.160, 63.490],
    ["M9", 179.160, 51.490],
    ["M9", 179.160, 55.490],
    ["M9", 179.160, 59.490],
    ["M9", 179.160, 63.490],
    ["M9", 67.160, 91.490],
    ["M9", 67.160, 95.490],
    ["M9", 67.160, 99.490],
    ["M9", 67.160, 103.490],
    ["M9", 59.160, 91.490],
    ["M9", 59.160, 95.490],
    ["M9", 59.160, 99.490],
    ["M9", 59.160, 103.490],
    ["M9", 147.160, 91.490],
    ["M9", 147.160, 95.490],
    ["M9", 147.160, 99.490],
    ["M9", 147.160, 103.490],
    ["M9", 139.160, 91.490],
    ["M9", 139.160, 95.490],
    ["M9", 139.160, 99.490],
    ["M9", 139.160, 103.490],
    ["M9", 227.160, 91.490],
    ["M9", 227.160, 95.490],
    ["M9", 227.160, 99.490],
    ["M9", 227.160, 103.490],
    ["M9", 219.160, 91.490],
    ["M9", 219.160, 95.490],
    ["M9", 219.160, 99.490],
    ["M9", 219.160, 103.490],
    ["M9", 27.160, 131.490],
    ["M9", 27.160, 135.490],
    ["M9", 27.160, 139.490],
    ["M9", 27.160, 143.490],
    ["M9", 19.160, 131.490],
    ["M9", 19.160, 135.490],
    ["M9", 19.160, 139.490],
    ["M9", 19.160, 143.490],
    ["M9", 107.160, 131.490],
    ["M9", 107.160, 135.490],
    ["M9", 107.160, 139.490],
    ["M9", 107.160, 143.490],
    ["M9", 99.160, 131.490],
    ["M9", 99.160, 135.490],
    ["M9", 99.160, 139.490],
    ["M9", 99.160, 143.490],
    ["M9", 187.160, 131.490],
    ["M9", 187.160, 135.490],
    ["M9", 187.160, 139.490],
    ["M9", 187.160, 143.490],
    ["M9", 179.160, 131.490],
    ["M9", 179.160, 135.490],
    ["M9", 179.160, 139.490],
    ["M9", 179.160, 143.490],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_final.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/shift_final.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into 16 chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.*"]
to = ["u_cfg.u_toggle_sync.*"]
reason = "the configuration toggle changes on ring_clk and is taken into core_clk by a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.*"]
to = ["u_cfg.*"]
reason = "the configuration registers hold still for several ring_clk cycles and are captured only when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.*"]
to = ["u_ring.u_reload_sync.*"]
reason = "the reload request is raised on core_clk after a core reset and held until the capture, and the ring node samples it through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.*"]
to = ["u_walk.u_request_sync.*"]
reason = "the walk start request is a level on ring_clk, held until the ring node sees the core's busy flag, and the core samples it through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.*"]
to = ["u_walk.*"]
reason = "WALK_CONTEXT holds still from the start write until the busy flag has fallen, and a ring reset clears it one ring_clk cycle after the start request, by when the core has seen the request fall. The walk register loads its hash only in the cycle that the synchronized start request is taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_walk.*"]
to = ["u_ring.u_busy_sync.*"]
reason = "the walk busy flag is raised on core_clk at the start and held until the walk has ended and the request is seen low, and the ring node samples it through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

# the final revision's own targets, which the stepping keeps: about 50,000
# synthesized cells, and 48 % of the core less the banks and the keep-out
[[goal]]
figure = "synth_cells"
max = 50000

[[goal]]
figure = "utilization_pct"
value = "cell_area_um2 / (core_area_um2 - 12444.8) * 100"
max = 48

# the stepping's own targets: no cell added, removed, moved or resized, and
# exactly the nets that the change touches routed again, a count that the ECO
# stage fixes before its route and holds to this goal
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 42
max = 42
