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
