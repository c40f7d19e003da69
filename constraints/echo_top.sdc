# echo_top for place and route: functional clocks, scan controls left free

# core_clk, at the speed grade's period
source constraints/grades.tcl
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# traj_clk, 62.5 MHz
create_clock -name traj_clk -period 16.0 [get_ports traj_clk]
set_clock_uncertainty -setup 0.48 [get_clocks traj_clk]
set_clock_uncertainty -hold 0.05 [get_clocks traj_clk]

# crossings
# The clocks are asynchronous, and every crossing goes through the input FIFO or a reset
# synchronizer. The FIFO's Gray pointer bits must reach their synchronizers within one core_clk
# period, so crossings are bounded, not cut.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks traj_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks traj_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, since their phase drifts.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks traj_clk]
set_false_path -hold -from [get_clocks traj_clk] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# resets
# Both reset ports enter synchronizers on traj_clk, and in test mode they reach the reset pins
# directly, so their ports are bounded like a crossing and have no hold check.
set resets [get_ports {core_rst_n traj_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# Hold from an asynchronous reset port has no meaning.
set_false_path -hold -from $resets

# test mode
# test_mode changes only while both resets are held, so it is bounded like them and not
# timed as functional data.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports test_mode]
# Hold from a static mode input has no meaning.
set_false_path -hold -from [get_ports test_mode]

# memory test
# mbist_start comes from the chip's test controller with no clock and enters a two-flop
# synchronizer, so it is bounded like the resets.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports mbist_start]
# Hold from an asynchronous input has no meaning.
set_false_path -hold -from [get_ports mbist_start]
# The test controller reads mbist_done and mbist_fail as levels once the test has ended, with
# no clock of ours, so their paths from the partitions' registers are bounded, not timed to core_clk.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {mbist_done mbist_fail}]
# Hold into an unclocked reader has no meaning.
set_false_path -hold -to [get_ports {mbist_done mbist_fail}]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set traj [at_mean_arrival traj_clk]

# west: records on the trajectory clock
set_input_delay {*}$traj -max 7.2 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$traj -min 0.0 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$traj -max 7.2 [get_ports rec_ready]
set_output_delay {*}$traj -min 0.0 [get_ports rec_ready]

# west: epoch strobe
set_input_delay {*}$core -max 4.3 [get_ports epoch_strobe]
set_input_delay {*}$core -min 0.0 [get_ports epoch_strobe]

# east: descriptor lanes to the NCO bank
set_output_delay {*}$core -max 3.5 [get_ports {desc_valid[*] desc_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {desc_valid[*] desc_data[*]}]

# scan
# scan_en is left free here so that the shift paths and its tree get repaired as well.
# Each scan port takes the functional budget of its clock's west or east ports, which is
# tighter than shift needs. Chains 2 and 3 are on traj_clk, the others on core_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain in {2 3}} continue
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4.3 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.5 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

set traj_scan_in [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$traj -max 7.2 $traj_scan_in
set_input_delay {*}$traj -min 0.0 $traj_scan_in
set_output_delay {*}$traj -max 7.2 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$traj -min 0.0 [get_ports {scan_out[2] scan_out[3]}]

# scan_en is static in func and has 40 ns in shift, so the flow only needs its tree built and
# buffered. It gets 2.0 ns on core_clk, and the crossing bound covers its traj_clk loads.
set_input_delay {*}$core -max 2.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
