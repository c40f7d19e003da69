# Clock arrival at the registers on port paths, one corner and mode a session

source [file join [file dirname [info script]] open_timing.tcl]

# A port register may stand this far from its clock's mean arrival: 2% of
# the period or 300 ps, or 3% or 500 ps in a level with macros, whichever
# is larger.
set with_macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set with_macros 1
        break
    }
}
lassign [expr {$with_macros ? {0.03 0.5} : {0.02 0.3}}] share least

# The partition instance that holds a pin, or the top.
proc place_of {pin} {
    global partitions
    set name [get_full_name $pin]
    foreach instance $partitions {
        if {[string match "$instance/*" $name]} {
            return $instance
        }
    }
    return top
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# sinks
# A sink is the clock pin of a rising-edge register, midway between its
# early and late arrival. Macros and clock gates are no sinks.
set arrival [dict create]
set clock_of [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        with_output_to_variable text {
            report_arrival -digits 6 $pin
        }
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            result FAIL "$name arrival" "no rising arrival at [get_full_name $pin]"
            continue
        }
        dict set arrival $pin [expr {($early + $late) / 2}]
        dict set clock_of $pin $name
    }
}

set means [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set by_place [dict create]
    dict for {pin time} $arrival {
        if {[dict get $clock_of $pin] eq $name} {
            dict lappend by_place [place_of $pin] $time
            dict lappend by_place all $time
        }
    }
    if {![dict exists $by_place all]} {
        result FAIL "$name tree" "no register takes $name"
        continue
    }
    set times [dict get $by_place all]
    set average [mean $times]
    dict set means $name $average
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set detail [format "%d sinks, insertion delay mean %.3f, min %.3f, max %.3f ns, skew %.3f ns" \
        [llength $times] $average $low $high [expr {$high - $low}]]
    if {[llength $partitions]} {
        set parts {}
        dict for {place values} $by_place {
            if {$place ne "all"} {
                lappend parts [format "%s %.3f" $place [mean $values]]
            }
        }
        append detail " (means: [join $parts {, }])"
    }
    result [expr {$low > 0 ? "PASS" : "FAIL"}] "$name tree" $detail
}

# port registers
# A register is on a port path if a port reaches it with no register
# between, or it reaches an output port so. Delay limits without a clock
# (crossings and resets) and false paths bound no budget and are left out.
# In the top the partitions' pins count as ports too, from both sides.
proc registers_after {args} {
    set found {}
    foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
        if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
            lappend found [[$end target_clk_path] pin]
        }
    }
    return $found
}

proc registers_before {pins} {
    if {![llength $pins]} {
        return {}
    }
    set found {}
    foreach pin [get_fanin -to $pins -flat -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend found $pin
        }
    }
    return $found
}

set groups [dict create]
set inputs [all_inputs -no_clocks]
set outputs {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
        lappend outputs [$end pin]
    }
}
dict set groups ports [concat [registers_after -from $inputs] [registers_before $outputs]]
if {[llength $partitions]} {
    set boundary {}
    foreach instance $partitions {
        set into [get_pins -filter "direction == input" $instance/*]
        set out_of [get_pins -filter "direction == output" $instance/*]
        lappend boundary {*}[registers_before $into] {*}[registers_after -through $into]
        lappend boundary {*}[registers_before $out_of] {*}[registers_after -through $out_of]
    }
    dict set groups boundary $boundary
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $means $name]} {
        continue
    }
    set average [dict get $means $name]
    set bar [expr {max($share * [get_property $clock period], $least)}]
    dict for {group pins} $groups {
        set offsets {}
        set outside 0
        foreach pin [lsort -unique $pins] {
            if {![dict exists $arrival $pin] || [dict get $clock_of $pin] ne $name} {
                continue
            }
            set offset [expr {abs([dict get $arrival $pin] - $average)}]
            lappend offsets [list $offset $pin]
            if {$offset > $bar} {
                incr outside
            }
        }
        set item "$name $group"
        if {![llength $offsets]} {
            result PASS $item "no register of $name on a $group path in this mode"
            continue
        }
        lassign [lindex [lsort -real -decreasing -index 0 $offsets] 0] worst pin
        set times [lmap pair $offsets {dict get $arrival [lindex $pair 1]}]
        set detail [format "%d registers at %.3f to %.3f ns, the farthest %.3f ns from the mean %.3f (%s), limit %.3f ns" \
            [llength $offsets] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            $worst $average [get_full_name $pin] $bar]
        if {$outside} {
            result FAIL $item "$outside of $detail"
        } else {
            result PASS $item $detail
        }
    }
}

if {$failures} {
    puts "port clocks $mode $corner: $top fails $failures items"
    exit 1
}
puts "port clocks $mode $corner: $top meets every item"
