kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

[power]
workload = "test=virus"
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_256x32 = 2.5
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "ctl_clk"
modes = ["func", "mbist"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[[timing.port]]
name = "msg_in_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "reply_out_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "mem_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "nbr_in_*"
modes = ["func", "mbist"]
input_pct = [0, 55]

[[timing.port]]
name = "nbr_out_*"
modes = ["func", "mbist"]
output_pct = [0, 45]

[[timing.port]]
name = "axil_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]

[[goal]]
figure = "bench_message_interval_cycles"
max = 2.5

[[goal]]
figure = "bench_first_issue_cycles"
max = 9
