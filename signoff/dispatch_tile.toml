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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the flow after synthesis"

# The lane number on the spine is three bits wide, so that every accepted
# LANES value (3 to 5) fits. At four lanes its top bit is always 0.
[[allow]]
what = "constant_output"
names = ["fetch_req_lane[2]", "mem_req_lane[2]"]
reason = "lane numbers are three bits wide for up to five lanes, and at LANES = 4 bit 2 is never set"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile keeps the full scan control set of the top's ports; its clock gates take scan_en as test enable and its code masking takes code_mask, which the top derives from test_mode, so no tile cell reads test_mode itself"
