include = "signoff/dispatch_top.limits.toml"
design = "designs/dispatch_top.json"
patience = 4
# ctl_clk is core_clk divided by two outside the block, with rising edges aligned
related_clocks = [["core_clk", "ctl_clk"]]

# top_dir: the build folder of the top's layout (signoff run ... -D top_dir=FOLDER)
[vars]
top_dir = "build/top"

[files]
synth = "build/top/synth.v"
odb = "$top_dir/final.odb"
gds = "$top_dir/final.gds"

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

# The flow stitches each tile's two scan_in pins into the top's chains, where synthesis leaves
# them tied to 0. With scan_en at 0 the tiles' flip-flops take their functional inputs, so the
# comparisons hold those pins at 0 as synthesis does.
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in, chains stitched through the tiles and lockup latches added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from ctl_clk to core_clk flip-flops"

[[allow]]
what = "constant_output"
names = ["mem_req_addr[0]", "mem_req_addr[1]", "mem_req_addr[2]", "mem_req_tag[6]", "mem_req_tag[7]"]
reason = "requests are 8-byte aligned, and the tag is {2'b00, tile, lane} as the interface gives it"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, whose low response bit is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_sram.u_bist.*", "u_fetch_*.u_sram.u_bist.*", "u_msg_dispatch.g_bank[*].u_bank.u_sram.u_bist.*", "u_msg_dispatch.u_handler_table.u_bist.*", "u_msg_dispatch.u_queue.u_sram.u_bist.*"]
to = ["u_ijtag_network.u_status_sync.stage1"]
reason = "BIST status enters tck through two-flop synchronizers, and the network takes each engine's status word only after it has stood still over two tck edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ijtag_network.u_core_reset_sync.stage1"]
reason = "the core reset pin enters tck through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ijtag_network.lsib_open", "u_ijtag_network.g_bist_reg[*].u_bist_reg.continuous", "u_ijtag_network.g_bist_reg[*].u_bist_reg.run"]
to = ["u_test_ctrl.u_lsib_sync.stage1", "u_test_ctrl.u_run_sync.stage1"]
gated_by = ["u_test_ctrl.pin_reset_stage2", "u_test_ctrl.forced_reset"]
reason = "IEEE 1687 controls enter core_clk through two-flop synchronizers, which the core reset clears"

[[crossing]]
scheme = "static"
from = ["u_tile_*.mem_req_lane", "u_tile_*.fetch_req_lane"]
reason = "bit 2 of a tile's lane number is tied to 0 at four lanes, and the other bits are timed with core_clk"
