include = "signoff/dispatch_top.limits.toml"
design = "designs/dispatch_top.json"
patience = 4

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/dispatch_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dispatch_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/dispatch_top_mbist.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "dispatch_tile"
lef = "build/tile/views/dispatch_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/dispatch_tile_slow.lib", fast = "build/tile/views/dispatch_tile_fast.lib", typical = "build/tile/views/dispatch_tile_typical.lib" }

[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

# ports without a budget of their own in the specification (resets, IEEE 1687,
# scan, test controls, and every port in shift mode) are held to 40% of their
# clock, the tightest share that the specification gives any port
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
