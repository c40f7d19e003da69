# echo_part, scan shift mode

# core_clk, 25 MHz shift
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# mode
# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Scan controls every reset pin directly.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets against the mean clock arrival
# Every port gets 18 ns outside, the top's 16 ns plus its wire to the partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 18.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 18.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
