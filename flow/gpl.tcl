# Global placement, timing driven

source [file join [file dirname [info script]] open.tcl]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# constraint check
# Every endpoint must be timed before the placer spends effort on timing.
# Asynchronous inputs are bounded by set_max_delay alone, so they and the
# synchronizer inputs that only they reach are no gaps.
with_output_to_variable setup_report {
    check_setup -verbose
}
puts $setup_report
set asynchronous [expr {[info exists asynchronous_inputs] ? $asynchronous_inputs : {}}]
proc excused {kind name} {
    global asynchronous
    if {[string match "*set_input_delay*" $kind]} {
        return [expr {$name in $asynchronous}]
    }
    if {[string match "*unconstrained endpoint*" $kind] && [llength [get_pins -quiet $name]]} {
        set starts [get_fanin -to [get_pins $name] -startpoints_only]
        foreach start $starts {
            if {[get_full_name $start] ni $asynchronous} {
                return 0
            }
        }
        return [llength $starts]
    }
    return 0
}

# A warning counts unless every name listed under it is excused.
set warnings {}
set kind ""
foreach line [split $setup_report \n] {
    if {[regexp {^(Warning|\[WARNING)} $line]} {
        set kind $line
        dict set warnings $kind {}
    } elseif {$kind ne "" && [string trim $line] ne ""} {
        dict lappend warnings $kind [string trim $line]
    }
}
set gaps {}
dict for {kind names} $warnings {
    if {![llength $names]} {
        lappend gaps $kind
    }
    foreach name $names {
        if {![excused $kind $name]} {
            lappend gaps "$kind $name"
        }
    }
}
if {[llength $gaps]} {
    error "check_setup: [llength $gaps] gaps, such as [lindex $gaps 0]"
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
