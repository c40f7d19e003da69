# Synthesis of one level at the slow corner, with settings from the SYNTH_* variables of tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries
# Standard cells come first because the first Liberty sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech [lindex $::env(SYNTH_LEFS) 0]
foreach lef [lrange $::env(SYNTH_LEFS) 1 end] {
    read_lef -library $lef
}

# cells kept out of the netlist
# Scan flops are swapped in after the floorplan, so only their plain twins are mapped.
# Latches and three-state cells would escape scan, and delay cells are left for hold repair.
# sg13g2_lgcp_1 lacks the test enable that scan needs.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_dlygate4sd*
    sg13g2_lgcp_1
}
# The library bars its clock gates, but the wrapper instantiates this one.
unset_dont_use sg13g2_slgcp_1

# registers as written
# Registers keep their names and values so that the layout and the RTL pair one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

# netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/timing.txt
report_self_check > $out/self_check.txt

# cell counts
# Logic cells leave out buffers, ties and macros, as the size limit counts them.
set count [dict create logic_cells 0 cells 0 buffers 0 ties 0 macros 0 registers 0 clock_gates 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr count cells
    switch -glob -- $master {
        sg13g2_buf_* { dict incr count buffers }
        sg13g2_tie* { dict incr count ties }
        RM_IHPSG13_* - echo_part { dict incr count macros }
        default {
            dict incr count logic_cells
            switch -glob -- $master {
                sg13g2_df* { dict incr count registers }
                sg13g2_slgcp_* { dict incr count clock_gates }
            }
        }
    }
}
set channel [open $out/cells.txt w]
puts $channel "level $top"
dict for {key value} $count {
    puts $channel "$key $value"
}
close $channel
puts "synth: $top [dict get $count logic_cells] logic cells"
