# Clock arrival at the hardened blocks' registers against the top's own

# mean insertion delay of a block's view: midway between its earliest and
# latest register, at the smallest clock slew of the table
proc block_insertion {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text]
        if {$at < 0} {
            error "$lib_file has no $kind arc"
        }
        if {![regexp -start $at {values\s*\(\s*"([0-9.eE+-]+)} $text -> value]} {
            error "$lib_file: no table after $kind"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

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

# whether a load is a block or a clock buffer with a block below it
proc leads_to_block {pin} {
    global hardened_blocks
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $hardened_blocks} {
        return 1
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1 || ![sta::is_clock [lindex $outputs 0]]} {
        return 0
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $outputs] -filter "direction == input"] {
        if {[leads_to_block $load]} {
            return 1
        }
    }
    return 0
}

# Loads that have no block below them, grouped by the net that drives them,
# on every net of the tree that leads to a block. Diodes stay where they are.
proc top_branches {net} {
    global hardened_blocks
    set groups {}
    set own {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {![llength [get_pins -of_objects $cell -filter "direction == output"]]} {
            continue
        }
        if {![leads_to_block $load]} {
            lappend own $load
            continue
        }
        if {[get_property $cell ref_name] in $hardened_blocks} {
            continue
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend groups {*}[top_branches [get_nets -of_objects $output]]
    }
    if {[llength $own]} {
        lappend groups $own
    }
    return $groups
}

# mean arrival at the top's registers and at each block's registers
proc block_clock_balance {} {
    global hardened_blocks block_clock block_clock_corner
    set insertion {}
    foreach lib $::env(FLOW_LIBS_$block_clock_corner) {
        if {[file rootname [file tail $lib]] eq "[lindex $hardened_blocks 0]_$block_clock_corner"} {
            set insertion [block_insertion $lib]
        }
    }
    if {$insertion eq ""} {
        error "no view of [lindex $hardened_blocks 0] at $block_clock_corner"
    }
    set top_mean [mean_clock_arrival $block_clock $block_clock_corner]
    set arrivals {}
    foreach pin [block_clock_pins] {
        lappend arrivals [expr {[rise_arrival $pin $block_clock_corner] + $insertion}]
    }
    set block_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "block clock at %s: top registers %.3f ns, block registers %.3f ns (%s), blocks later by %+.3f ns" \
        $block_clock_corner $top_mean $block_mean [join [lmap value $arrivals {format %.3f $value}] " "] \
        [expr {$block_mean - $top_mean}]]
    return [list $top_mean $block_mean]
}
