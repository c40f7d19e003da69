# Abstract and timing view of the routed partition, one corner a session

set corner $::env(VIEW_CORNER)
set views $::env(FLOW_OUT)/views
file mkdir $views

# The model would count the port drivers into every arc, so it is written
# from a copy of the constraints without them.
set sdc_files {}
foreach sdc $::env(FLOW_SDC) {
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel
    set copy $views/[file rootname [file tail $sdc]]_views.sdc
    set channel [open $copy w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
    close $channel
    lappend sdc_files $copy
}
set ::env(FLOW_SDC) $sdc_files

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

read_spef $out/final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# mean clock latency of the registers, which the model does not carry
# A top's clock ECO counts the block's mean register arrival from it.
set channel [open $views/${level}_${corner}_clock.tcl w]
foreach clock [get_clocks *] {
    puts $channel [list set block_register_latency([get_name $clock]) [format %.4f [mean_clock_arrival [get_name $clock]]]]
}
close $channel
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
