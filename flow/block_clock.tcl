# Clock arrival at the hardened blocks' registers against the top's own

# arrival of a rising clock edge at a pin, midway between early and late
proc rise_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 4 [get_pins $pin]
    }
    if {![regexp {\(\S+ \^\) r ([0-9.eE+-]+):([0-9.eE+-]+)} $text -> early late]} {
        error "no rising clock arrival at $pin: [string trim $text]"
    }
    return [expr {($early + $late) / 2.0}]
}

# clock pins of the block instances
proc block_clock_pins {} {
    global hardened_blocks block_clock
    set pins {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] in $hardened_blocks} {
            lappend pins [get_pins [get_full_name $cell]/$block_clock]
        }
    }
    return $pins
}

# mean arrival at the top's registers and at each block's registers
# A block's registers arrive at its clock pin's arrival plus their mean
# latency inside the block, which its views step writes beside the view.
proc block_clock_balance {} {
    global hardened_blocks block_clock block_clock_corner
    set latency {}
    foreach lib $::env(FLOW_LIBS_$block_clock_corner) {
        if {[file rootname [file tail $lib]] eq "[lindex $hardened_blocks 0]_$block_clock_corner"} {
            set file [file rootname $lib]_clock.tcl
            if {![file exists $file]} {
                error "no register latency of [lindex $hardened_blocks 0] beside its view: $file"
            }
            source $file
            set latency $block_register_latency($block_clock)
        }
    }
    if {$latency eq ""} {
        error "no view of [lindex $hardened_blocks 0] at $block_clock_corner"
    }
    set top_mean [mean_clock_arrival $block_clock $block_clock_corner]
    set arrivals {}
    foreach pin [block_clock_pins] {
        lappend arrivals [expr {[rise_arrival $pin $block_clock_corner] + $latency}]
    }
    set block_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "block clock at %s: top registers %.3f ns, block registers %.3f ns (%s), blocks later by %+.3f ns" \
        $block_clock_corner $top_mean $block_mean [join [lmap value $arrivals {format %.3f $value}] " "] \
        [expr {$block_mean - $top_mean}]]
    return [list $top_mean $block_mean]
}

# Clock pins of the registers that launch the given output ports, grouped by
# the clock net that drives them. Constant outputs start at no register.
proc launch_groups {ports} {
    set groups [dict create]
    foreach start [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
        if {[catch {get_property $start is_register_clock} clock_pin] || !$clock_pin} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $start]]
        dict lappend groups $net [get_full_name $start]
    }
    return $groups
}
