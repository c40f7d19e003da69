# Timing and size reports of a stage, at every corner loaded

# The clock arrival at a pin, in ns, at the corner that gives the latest.
proc clock_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
        return untimed
    }
    return [format %.3f $arrival]
}

proc stage_report {name} {
    global out report_groups block
    set report $out/reports/$name.rpt
    set channel [open $report w]
    close $channel

    report_tns >> $report
    report_wns >> $report
    report_tns -min >> $report
    report_wns -min >> $report
    foreach corner $::env(FLOW_CORNERS) {
        set channel [open $report a]
        puts $channel "\ncorner $corner"
        close $channel
        report_check_types -max_delay -min_delay -recovery -removal -scenes $corner >> $report
        report_clock_latency -scenes $corner >> $report
        report_clock_skew -scenes $corner >> $report
        report_clock_skew -hold -scenes $corner >> $report
    }

    # Macros are no sinks of the register tree, so their clock pins are
    # listed against the registers' mean latency.
    set channel [open $report a]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        puts $channel "\nregisters' mean clock latency"
        foreach clock [get_clocks *] {
            foreach corner $::env(FLOW_CORNERS) {
                puts $channel [format "  %s %s %.3f" [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]]
            }
        }
    }
    puts $channel "\nmacro clock pins, latest arrival"
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "CLOCK" || [regexp {^(A_|B_)?CLK$|^core_clk$|^clk$} [$mterm getName]]} {
                set pin "[$inst getName]/[$mterm getName]"
                puts $channel "  $pin [clock_arrival $pin]"
            }
        }
    }
    close $channel

    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $report
    foreach {group selection} $report_groups {
        set channel [open $report a]
        puts $channel "\n$group"
        close $channel
        if {[catch {eval report_checks -path_delay max $selection -fields fanout -digits 3 >> $report} message]} {
            error "report group $group could not be timed: $message"
        }
    }
    report_design_area >> $report
    report_cell_usage >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    # one line for the run table
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set summary [format "%s: setup worst slack %.3f ns TNS %.2f ns, hold worst slack %.3f ns TNS %.2f ns" $name \
        $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
    set channel [open $report a]
    puts $channel "\n$summary"
    close $channel
    puts $summary
    puts "reports in $report"
}
