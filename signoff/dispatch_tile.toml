include = "signoff/dispatch_tile.limits.toml"
design = "designs/dispatch_tile.json"
patience = 2

[files]
synth = "build/tile/synth.v"
odb = "build/tile/final.odb"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/dispatch_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dispatch_tile_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/dispatch_tile_mbist.sdc"]

[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

# tile pins are registered inside, so half the period is left to the top
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, code_mask = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the flow after synthesis"
