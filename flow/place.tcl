# Repair and detailed placement

source [file join [file dirname [info script]] open.tcl]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair
# Sign-off wants a buffer of its own at every port that switches.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# A buffer that stood at a port before buffer_ports, and so kept it from
# adding its own, may have been taken out by repair.
buffer_ports

detailed_placement
check_placement -verbose

# checks
global_connect
set cells_legal 1
source $flow_dir/check_supply.tcl
source $flow_dir/check_macros.tcl

# reports
# The clocks are still ideal here, so hold is left to the clock tree stage.
estimate_parasitics -placement
set report $out/reports/place.rpt
set channel [open $report w]
close $channel
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
set empty_groups {}
foreach {group selection} $report_groups {
    set channel [open $report a]
    puts $channel "\n$group"
    close $channel
    if {[catch {eval report_checks -path_delay max $selection -fields fanout -digits 3 >> $report}]} {
        lappend empty_groups $group
    }
}
report_design_area >> $report
report_cell_usage >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "reports in $report"

save_stage place def verilog
if {[llength $empty_groups]} {
    error "report groups that could not be timed: $empty_groups"
}
