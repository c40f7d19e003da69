# Global route, repair on routed wires and antenna repair

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/reports.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# capacity held back on each layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# hardened blocks
# The router judges a block's pins by its abstract alone, so each of its
# inputs and each gate that it drives gets a diode beside it.
if {[llength $hardened_blocks]} {
    source $flow_dir/block_diodes.tcl
}

# route
# Overflow is judged here and stops the flow, after the congestion report
# and a checkpoint are written for a look.
proc route_overflow {args} {
    with_output_to_variable messages {
        global_route -verbose {*}$args
    }
    puts -nonewline $messages
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
        error "global route printed no congestion table"
    }
    return $overflow
}

set overflow [route_overflow -allow_congestion -congestion_report_file $out/reports/congestion.rpt]
if {$overflow} {
    save_stage grt_overflow
    error "global route left $overflow overflow, see $out/reports/congestion.rpt"
}
estimate_parasitics -global_routing
stage_report grt_route

# repair on routed wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Repair can hang a load straight on an input port's net again (core_rst_n
# on its traj_clk synchronizer), and sign-off wants a buffer at each port.
buffer_ports
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
set antennas [check_antennas -report_file $out/reports/antenna_grt.rpt]
puts "antenna violations left for detailed routing: $antennas"

# checks
global_connect
set cells_legal 1
source $flow_dir/check_supply.tcl
source $flow_dir/check_macros.tcl

estimate_parasitics -global_routing
stage_report grt
save_stage grt
