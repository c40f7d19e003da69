# echo_part for place and route: functional clock, scan controls left free

# core_clk, at the speed grade's period
source constraints/grades.tcl
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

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

# scan
# The controls are left free here so that the shift paths and the scan_en tree get repaired
# as well. Every scan port takes the functional budget, which is tighter than shift needs.
set scan_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $part_port_budget $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max $part_port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
