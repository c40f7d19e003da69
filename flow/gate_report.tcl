# Clock gate enable slack by gate group, and the level's named groups, on one stage at one grade

if {[info exists ::env(FLOW_CORNERS)]} {
    source [file join [file dirname [info script]] corners.tcl]
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] open.tcl]
estimate_parasitics -placement

set grade $::env(ECHO_GRADE)
set stage [file rootname [file tail $::env(FLOW_INPUT)]]
set report $out/reports/gates_${stage}_$grade.rpt
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow}}]

# gate groups
# Each group's enables are timed at the gates' own clock pins, which the tree
# reaches ahead of the flops behind them.
set channel [open $report w]
puts $channel "$level $stage at $grade MHz, [expr {[info exists ::clock_tree_built] ? {propagated} : {ideal}}] clocks\n"
puts $channel [format "%-22s %6s %8s %8s" group gates setup hold]
foreach {group pattern} $gate_groups {
    set gates [get_cells -quiet $pattern]
    if {[llength $gates] == 0} {
        close $channel
        error "gate group $group matches no cell"
    }
    set pins [get_pins -of_objects $gates -filter "name == GATE"]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pins] 0] slack]
    set hold -
    if {[llength $corners] > 1} {
        set hold [format %.3f [get_property [lindex [find_timing_paths -path_delay min -to $pins] 0] slack]]
    }
    puts $channel [format "%-22s %6d %8.3f %8s" $group [llength $gates] $setup $hold]
}
close $channel

# worst gate path of each group
foreach {group pattern} $gate_groups {
    set channel [open $report a]
    puts $channel "\n$group"
    close $channel
    report_checks -path_delay max -to [get_pins -of_objects [get_cells $pattern] -filter "name == GATE"] \
        -format full_clock_expanded -fields fanout -digits 3 >> $report
}

# named groups of the level
foreach {group selection} $report_groups {
    set channel [open $report a]
    puts $channel "\n$group"
    close $channel
    eval report_checks -path_delay max $selection -fields fanout -digits 3 >> $report
}
if {[llength $corners] > 1} {
    foreach {group selection} $hold_groups {
        set channel [open $report a]
        puts $channel "\n$group, hold at fast"
        close $channel
        eval report_checks -path_delay min $selection -scenes fast -fields fanout -digits 3 >> $report
    }
}
puts "gate report: $report"
