# Global placement, timing driven

source [file join [file dirname [info script]] open.tcl]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# constraint check
# Every endpoint must be timed before the placer spends effort on timing.
with_output_to_variable setup_report {
    check_setup -verbose
}
puts $setup_report
set setup_warnings [regexp -all -line {^.*(Warning|WARNING).*$} $setup_report]
if {$setup_warnings} {
    error "check_setup: $setup_warnings warnings"
}

global_placement -timing_driven -density $place_density

# checks
global_connect
source $flow_dir/check_supply.tcl
source $flow_dir/check_macros.tcl

estimate_parasitics -placement
report_tns
report_wns

save_stage gpl def verilog
