set period 10000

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
# test_mode is high in every scan mode.
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input, and the lane clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# Shift is timed with the locking SIB shut. code_mask is static through a
# scan load, and with the key it is 0, which only adds the path from chain 0
# into scan_out[0], timed at the functional period.
set_case_analysis 1 [get_ports code_mask]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# spine ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
