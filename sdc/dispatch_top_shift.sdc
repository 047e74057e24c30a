set period 10000
set ctl_period 10000
set tck_period 20000

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ctl_clk
# Shift runs both core clocks at 100 MHz with aligned edges, so ctl_clk is timed synchronously.
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
set_clock_uncertainty -setup 33 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

# tck
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 33 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# tck crossings
# tck is asynchronous to the core clocks. Every crossing ends in a two-flop synchronizer, so the
# groups keep their paths. The bound of one functional core_clk period lets each bit of a word
# arrive at most one edge of the receiving clock after the others, and the network takes a BIST
# status word only after it has stood still over two tck edges.
set_clock_groups -asynchronous -allow_paths -group [get_clocks {core_clk ctl_clk}] -group [get_clocks tck]
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] 1111
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] 1111
# A synchronizer's first stage has no hold relation with the launching clock.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
# The core reset pin reaches tck only through a reset synchronizer and has no word to hold
# together, so its bound is one tck period instead of the core_clk period above.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks tck] $tck_period

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram models have a typical view only, so their arcs carry 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# mode
# test_mode is high in every scan mode.
set_case_analysis 1 [get_ports test_mode]
# Every scanned flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside [at_mean_arrival ctl_clk]
set tck_outside [at_mean_arrival tck]

# message input and reply output
set_input_delay {*}$core_outside -max [expr {0.40 * $period}] [get_ports {msg_in_tdata* msg_in_tvalid msg_in_tlast reply_out_tready}]
set_input_delay {*}$core_outside -min 0 [get_ports {msg_in_tdata* msg_in_tvalid msg_in_tlast reply_out_tready}]
set_output_delay {*}$core_outside -max [expr {0.40 * $period}] [get_ports {msg_in_tready reply_out_tdata* reply_out_tvalid reply_out_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {msg_in_tready reply_out_tdata* reply_out_tvalid reply_out_tlast}]

# memory port
set_input_delay {*}$core_outside -max [expr {0.50 * $period}] [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data* mem_rsp_tag*}]
set_input_delay {*}$core_outside -min 0 [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data* mem_rsp_tag*}]
set_output_delay {*}$core_outside -max [expr {0.50 * $period}] [get_ports {mem_req_valid mem_req_write mem_req_addr* mem_req_wdata* mem_req_wstrb* mem_req_tag* mem_rsp_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {mem_req_valid mem_req_write mem_req_addr* mem_req_wdata* mem_req_wstrb* mem_req_tag* mem_rsp_ready}]

# neighbor bus
set_input_delay {*}$core_outside -max [expr {0.55 * $period}] [get_ports nbr_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports nbr_in_*]
set_output_delay {*}$core_outside -max [expr {0.45 * $period}] [get_ports nbr_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports nbr_out_*]

# AXI4-Lite, on ctl_clk
set axil_inputs [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready ctl_rst_n}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid}]
set_input_delay {*}$ctl_outside -max [expr {0.50 * $ctl_period}] $axil_inputs
set_input_delay {*}$ctl_outside -min 0 $axil_inputs
set_output_delay {*}$ctl_outside -max [expr {0.50 * $ctl_period}] $axil_outputs
set_output_delay {*}$ctl_outside -min 0 $axil_outputs

# core reset and scan, on core_clk
set_input_delay {*}$core_outside -max [expr {0.50 * $period}] [get_ports {core_rst_n scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n scan_in* scan_en test_mode}]
set_output_delay {*}$core_outside -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# IEEE 1687 client, on tck
set_input_delay {*}$tck_outside -max [expr {0.40 * $tck_period}] [get_ports {ijtag_select ijtag_capture ijtag_shift ijtag_update ijtag_si tck_rst_n}]
set_input_delay {*}$tck_outside -min 0 [get_ports {ijtag_select ijtag_capture ijtag_shift ijtag_update ijtag_si tck_rst_n}]
set_output_delay {*}$tck_outside -max [expr {0.40 * $tck_period}] [get_ports ijtag_so]
set_output_delay {*}$tck_outside -min 0 [get_ports ijtag_so]

# lock key
# lock_key is tied or fused at chip level and never changes while the block runs. Only the
# locking segment reads it, at an update on tck, so it is timed as a tck input.
set_input_delay {*}$tck_outside -max [expr {0.40 * $tck_period}] [get_ports lock_key*]
set_input_delay {*}$tck_outside -min 0 [get_ports lock_key*]
