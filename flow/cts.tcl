# Clock tree and timing repair at both corners

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/reports.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# tree
# The kit's fanout limit of 8 holds on clock nets too, so no cluster may be
# larger.
clock_tree_synthesis \
    -sink_clustering_size $cts_cluster_size \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew

# strip clock advance
if {[info exists strip_clock_advance]} {
    estimate_parasitics -placement
    source $flow_dir/strip_clock.tcl
}

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
estimate_parasitics -placement
stage_report cts_tree

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Repair can hang a load straight on an input port's net again (core_rst_n
# on its traj_clk synchronizer), and sign-off wants a buffer at each port.
buffer_ports
detailed_placement
check_placement -verbose

# checks
global_connect
set cells_legal 1
source $flow_dir/check_supply.tcl
source $flow_dir/check_macros.tcl

estimate_parasitics -placement
stage_report cts
save_stage cts
