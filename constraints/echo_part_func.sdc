# echo_part, functional mode

# core_clk, at the speed grade's period
source constraints/grades.tcl
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# mode
# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional mode.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# west: router packets, epoch start and the synchronized core reset
# rst_n is the top's synchronized reset, so it is timed for recovery and removal.
set west_in [get_ports {in_valid in_kind[*] in_data[*] epoch_start rst_n}]
set_input_delay {*}$outside -max $part_port_budget $west_in
set_input_delay {*}$outside -min 0.0 $west_in
set_output_delay {*}$outside -max $part_port_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# east: descriptor lane
set east_out [get_ports {lane_valid lane_data[*]}]
set_output_delay {*}$outside -max $part_port_budget $east_out
set_output_delay {*}$outside -min 0.0 $east_out

# memory test
# mbist_start comes from the top's synchronizer register, and mbist_done and mbist_fail
# leave from registers, so they take the same budget as the other partition ports.
set_input_delay {*}$outside -max $part_port_budget [get_ports mbist_start]
set_input_delay {*}$outside -min 0.0 [get_ports mbist_start]
set_output_delay {*}$outside -max $part_port_budget [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# scan data
# The ports keep the budget of shift mode, since a port needs a delay to count as constrained.
set_input_delay {*}$outside -max 18.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 18.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
# Scan data is ignored while scan_en is 0, and shift mode times these paths. Sign-off's
# equivalence check proves it: with scan_en held at 0 the netlist equals the RTL, which
# never reads scan_in.
set_false_path -from [get_ports {scan_in[*]}]
# Scan outputs are read only while shifting, and shift mode times these paths.
set_false_path -to [get_ports {scan_out[*]}]
