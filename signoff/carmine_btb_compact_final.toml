# carmine_btb sign-off configuration, final revision in the compact outline

include = "signoff/carmine_btb_compact.limits.toml"

# design list of the patched copy, written by make (LEVEL=carmine_btb_compact_final);
# the netlist is the released final revision's, from the same sources
design = "build/carmine_btb_compact_final/design.json"

[files]
synth = "build/carmine_btb_compact_final/synth/carmine_btb.v"
def = "build/carmine_btb_compact_final/final/carmine_btb.def"
gds = "build/carmine_btb_compact_final/final/carmine_btb.gds"

# The compact final revision keeps the compact base revision's floorplan and
# reimplements the standard cells. V7 and V8 carry only the grid, because
# signals stop at M7.
[frozen]
start = "build/carmine_btb_compact/base/base_floorplan.def"
keep = ["pins", "pin_order", "outline", "placement"]
layers = ["M8", "V7", "V8", "M9"]
reason = "outline, pins, bank placement, keep-out and power grid of the compact outline are frozen for the final RTL drop, and the compact final layout starts from the compact base revision's floorplan database"

# Supply feed points under the bumps of the compact outline, the same as the
# compact base revision's, whose grid this level keeps. make signoff holds both
# copies to flow/power_sources_compact.toml.
[power]
sources.VDD = [
    ["M9", 23.160, 9.060],
    ["M9", 23.160, 13.060],
    ["M9", 23.160, 17.060],
    ["M9", 23.160, 21.060],
    ["M9", 15.160, 9.060],
    ["M9", 15.160, 13.060],
    ["M9", 15.160, 17.060],
    ["M9", 15.160, 21.060],
    ["M9", 103.160, 9.060],
    ["M9", 103.160, 13.060],
    ["M9", 103.160, 17.060],
    ["M9", 103.160, 21.060],
    ["M9", 95.160, 9.060],
    ["M9", 95.160, 13.060],
    ["M9", 95.160, 17.060],
    ["M9", 95.160, 21.060],
    ["M9", 183.160, 9.060],
    ["M9", 183.160, 13.060],
    ["M9", 183.160, 17.060],
    ["M9", 183.160, 21.060],
    ["M9", 175.160, 9.060],
    ["M9", 175.160, 13.060],
    ["M9", 175.160, 17.060],
    ["M9", 175.160, 21.060],
    ["M9", 63.160, 49.060],
    ["M9", 63.160, 53.060],
    ["M9", 63.160, 57.060],
    ["M9", 63.160, 61.060],
    ["M9", 55.160, 49.060],
    ["M9", 55.160, 53.060],
    ["M9", 55.160, 57.060],
    ["M9", 55.160, 61.060],
    ["M9", 143.160, 49.060],
    ["M9", 143.160, 53.060],
    ["M9", 143.160, 57.060],
    ["M9", 143.160, 61.060],
    ["M9", 135.160, 49.060],
    ["M9", 135.160, 53.060],
    ["M9", 135.160, 57.060],
    ["M9", 135.160, 61.060],
    ["M9", 223.160, 49.060],
    ["M9", 223.160, 53.060],
    ["M9", 223.160, 57.060],
    ["M9", 223.160, 61.060],
    ["M9", 215.160, 49.060],
    ["M9", 215.160, 53.060],
    ["M9", 215.160, 57.060],
    ["M9", 215.160, 61.060],
    ["M9", 23.160, 89.060],
    ["M9", 23.160, 93.060],
    ["M9", 23.160, 97.060],
    ["M9", 23.160, 101.060],
    ["M9", 15.160, 89.060],
    ["M9", 15.160, 93.060],
    ["M9", 15.160, 97.060],
    ["M9", 15.160, 101.060],
    ["M9", 103.160, 89.060],
    ["M9", 103.160, 93.060],
    ["M9", 103.160, 97.060],
    ["M9", 103.160, 101.060],
    ["M9", 95.160, 89.060],
    ["M9", 95.160, 93.060],
    ["M9", 95.160, 97.060],
    ["M9", 95.160, 101.060],
    ["M9", 183.160, 89.060],
    ["M9", 183.160, 93.060],
    ["M9", 183.160, 97.060],
    ["M9", 183.160, 101.060],
    ["M9", 175.160, 89.060],
    ["M9", 175.160, 93.060],
    ["M9", 175.160, 97.060],
    ["M9", 175.160, 101.060],
    ["M9", 63.160, 129.060],
    ["M9", 63.160, 133.060],
    ["M9", 63.160, 137.060],
    ["M9", 63.160, 141.060],
    ["M9", 55.160, 129.060],
    ["M9", 55.160, 133.060],
    ["M9", 55.160, 137.060],
    ["M9", 55.160, 141.060],
    ["M9", 143.160, 129.060],
    ["M9", 143.160, 133.060],
    ["M9", 143.160, 137.060],
    ["M9", 143.160, 141.060],
    ["M9", 135.160, 129.060],
    ["M9", 135.160, 133.060],
    ["M9", 135.160, 137.060],
    ["M9", 135.160, 141.060],
    ["M9", 223.160, 129.060],
    ["M9", 223.160, 133.060],
    ["M9", 223.160, 137.060],
    ["M9", 223.160, 141.060],
    ["M9", 215.160, 129.060],
    ["M9", 215.160, 133.060],
    ["M9", 215.160, 137.060],
    ["M9", 215.160, 141.060],
]
sources.VSS = [
    ["M9", 59.160, 9.060],
    ["M9", 59.160, 13.060],
    ["M9", 59.160, 17.060],
    ["M9", 59.160, 21.060],
    ["M9", 139.160, 9.060],
    ["M9", 139.160, 13.060],
    ["M9", 139.160, 17.060],
    ["M9", 139.160, 21.060],
    ["M9", 219.160, 9.060],
    ["M9", 219.160, 13.060],
    ["M9", 219.160, 17.060],
    ["M9", 219.160, 21.060],
    ["M9", 19.160, 49.060],
    ["M9", 19.160, 53.060],
    ["M9", 19.160, 57.060],
    ["M9", 19.160, 61.060],
    ["M9", 99.160, 49.060],
    ["M9", 99.160, 53.060],
    ["M9", 99.160, 57.060],
    ["M9", 99.160, 61.060],
    ["M9", 179.160, 49.060],
    ["M9", 179.160, 53.060],
    ["M9", 179.160, 57.060],
    ["M9", 179.160, 61.060],
    ["M9", 59.160, 89.060],
    ["M9", 59.160, 93.060],
    ["M9", 59.160, 97.060],
    ["M9", 59.160, 101.060],
    ["M9", 139.160, 89.060],
    ["M9", 139.160, 93.060],
    ["M9", 139.160, 97.060],
    ["M9", 139.160, 101.060],
    ["M9", 219.160, 89.060],
    ["M9", 219.160, 93.060],
    ["M9", 219.160, 97.060],
    ["M9", 219.160, 101.060],
    ["M9", 19.160, 129.060],
    ["M9", 19.160, 133.060],
    ["M9", 19.160, 137.060],
    ["M9", 19.160, 141.060],
    ["M9", 99.160, 129.060],
    ["M9", 99.160, 133.060],
    ["M9", 99.160, 137.060],
    ["M9", 99.160, 141.060],
    ["M9", 179.160, 129.060],
    ["M9", 179.160, 133.060],
    ["M9", 179.160, 137.060],
    ["M9", 179.160, 141.060],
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

# final revision's own targets: about 50,000 synthesized cells, and 47 to 48 %
# of the core less the eight banks (11,235.8 um2) and the compact keep-out
# (1,132.2 um2), the window that the compact outline was sized for
[[goal]]
figure = "synth_cells"
max = 50000

[[goal]]
figure = "utilization_pct"
value = "cell_area_um2 / (core_area_um2 - 12368.0) * 100"
min = 47
max = 48
