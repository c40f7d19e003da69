# Flat timing of the top with its partitions, one corner and mode a session

source [file join [file dirname [info script]] open_timing.tcl]
set report [open $::env(TIMING_REPORT) w]

proc slack_of {end} {
    return [get_property $end slack]
}

proc slack_text {value} {
    return [format "%.3f ns" $value]
}

proc path_text {end} {
    set start [get_full_name [get_property $end startpoint]]
    return "[slack_text [slack_of $end]] from $start to [get_full_name [$end pin]]"
}

# whole design
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        result FAIL $check "no timed path"
        continue
    }
    set worst [lindex $ends 0]
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set detail "WNS [slack_text $wns], TNS [slack_text $tns], worst [path_text $worst]"
    result [expr {$wns < 0 ? "FAIL" : "PASS"}] $check $detail
    puts $report "worst $check path of each group"
    with_output_to_variable text {
        report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
    puts $report $text
}

# east edge
# Hold at the descriptor ports is the top's smallest margin at the fast
# corner, so its worst path is shown on its own.
set ends [find_timing_paths -to [get_ports {desc_data[*]}] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends]} {
    result INFO "hold at desc_data" [path_text [lindex $ends 0]]
} else {
    result FAIL "hold at desc_data" "no timed path"
}

# named endpoints
# TIMING_ENDPOINTS may name groups of ports or pins (patterns allowed), and
# the worst setup and hold path into each group is listed and judged. A
# pattern that matches nothing, or a group with no timed path, fails.
if {[info exists ::env(TIMING_ENDPOINTS)]} {
    foreach pattern $::env(TIMING_ENDPOINTS) {
        set objects [get_ports -quiet $pattern]
        if {![llength $objects]} {
            set objects [get_pins -quiet $pattern]
        }
        if {![llength $objects]} {
            result FAIL endpoint "nothing matches $pattern"
            continue
        }
        foreach {side check} {max setup min hold} {
            set ends [find_timing_paths -to $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                result FAIL "$check at endpoint" "no timed path to $pattern"
                continue
            }
            set end [lindex $ends 0]
            result [expr {[slack_of $end] < 0 ? "FAIL" : "PASS"}] "$check at $pattern" [path_text $end]
            puts $report "worst $check path to $pattern"
            with_output_to_variable text {
                report_checks -to [$end pin] -path_delay $side -format full_clock_expanded -digits 3
            }
            puts $report $text
        }
    }
}

# partition boundary
# A crossing path enters or leaves a partition through its instance pins.
# The worst one of each partition is listed in the report, and the worst of
# all is judged.
foreach {side check} {max setup min hold} {
    foreach {direction word} {input into output "out of"} {
        set worst ""
        set figures {}
        foreach instance $partitions {
            set pins [get_pins -filter "direction == $direction" $instance/*]
            if {![llength $pins]} {
                result FAIL "$check $word" "$instance has no $direction pins"
                continue
            }
            set ends [find_timing_paths -through $pins -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                lappend figures "$instance none"
                continue
            }
            set end [lindex $ends 0]
            lappend figures "$instance [format %.3f [slack_of $end]]"
            if {$worst eq "" || [slack_of $end] < [slack_of $worst]} {
                set worst $end
            }
            puts $report "worst $check path $word $instance"
            with_output_to_variable text {
                report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 3
            }
            puts $report $text
        }
        set item "$check $word [expr {[llength $partitions] > 1 ? {partitions} : {partition}}]"
        if {$worst eq ""} {
            result FAIL $item "no path crosses ([join $figures {, }])"
        } else {
            set status [expr {[slack_of $worst] < 0 ? "FAIL" : "PASS"}]
            result $status $item "[path_text $worst] ([join $figures {, }])"
        }
    }
}
close $report

if {$failures} {
    puts "flat timing $mode $corner: $top fails $failures items"
    exit 1
}
puts "flat timing $mode $corner: $top meets every item"
