set period 1111

# core_clk
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# test_mode is low outside scan.
set_case_analysis 0 [get_ports test_mode]
# Flops take their functional input, and the lane clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Code flip-flops pass their contents, because code_mask is low outside scan.
set_case_analysis 0 [get_ports code_mask]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# spine ports
# Every port is registered next to its pin, so half the period is left to
# the top for its wire along the spine.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
