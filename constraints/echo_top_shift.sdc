# echo_top, scan shift mode

# core_clk and traj_clk, 25 MHz shift
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name traj_clk -period 40.0 [get_ports traj_clk]
set_clock_uncertainty -setup 1.2 [get_clocks traj_clk]
set_clock_uncertainty -hold 0.05 [get_clocks traj_clk]

# crossings
source constraints/grades.tcl
# No chain crosses between the clocks, and the FIFO crossings carry nothing while shifting.
# They keep the functional bound so that none is left untimed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks traj_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks traj_clk] -to [get_clocks core_clk]
# Hold between the two clock trees is not balanced and carries no shift data.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks traj_clk]
set_false_path -hold -from [get_clocks traj_clk] -to [get_clocks core_clk]

# mode
# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Scan controls every reset pin directly.
set_case_analysis 1 [get_ports test_mode]
# Both resets are held inactive while the chains shift, and only func times them.
set_case_analysis 1 [get_ports {core_rst_n traj_rst_n}]
# The test controller holds mbist_start low while the chains shift, because scan is entered
# only after a memory test has ended, and only func times it.
set_case_analysis 0 [get_ports mbist_start]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets against the mean clock arrival
# Every port gets 16 ns outside. Chains 2 and 3 and the west records are on traj_clk,
# the other ports on core_clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set traj [at_mean_arrival traj_clk]

set core_in [get_ports epoch_strobe]
set core_out [get_ports {desc_valid[*] desc_data[*] mbist_done mbist_fail}]
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain in {2 3}} continue
    lappend core_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 16.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 16.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

set traj_in [get_ports {rec_valid rec_data[*] scan_in[2] scan_in[3]}]
set traj_out [get_ports {rec_ready scan_out[2] scan_out[3]}]
set_input_delay {*}$traj -max 16.0 $traj_in
set_input_delay {*}$traj -min 0.0 $traj_in
set_output_delay {*}$traj -max 16.0 $traj_out
set_output_delay {*}$traj -min 0.0 $traj_out
