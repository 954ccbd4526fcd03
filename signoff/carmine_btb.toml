# carmine_btb sign-off configuration, base revision

include = "signoff/carmine_btb.limits.toml"
design = "design.json"

[files]
synth = "build/carmine_btb/synth/carmine_btb.v"
def = "build/carmine_btb/final/carmine_btb.def"
gds = "build/carmine_btb/final/carmine_btb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[allow]]
what = "unread_input"
names = ["lookup_context", "train_context"]
reason = "the base revision leaves the context fields unused and keeps the pins, so that the final revision changes no pin"
