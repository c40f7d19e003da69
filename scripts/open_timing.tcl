# Opens a routed level for timing at one corner in one mode, with its partitions linked in

set top $::env(TIMING_TOP)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

set failures 0
proc result {status item detail} {
    global failures
    puts [format "%-5s %-24s %s" $status $item $detail]
    if {$status eq "FAIL"} {
        incr failures
    }
}

# libraries and netlists
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
}
foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
}
# The partitions stay instances of their own module, so that each one's
# parasitics can be read under its instance path.
link_design -hier $top

set partitions {}
if {[info exists ::env(TIMING_PARTITIONS)]} {
    set partitions $::env(TIMING_PARTITIONS)
}
proc read_parasitics {} {
    global partitions
    read_spef $::env(TIMING_SPEF)
    foreach instance $partitions {
        read_spef -path $instance $::env(TIMING_PARTITION_SPEF)
    }
}
read_parasitics

# constraints
# The SDCs take port budgets from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set periods {}
foreach clock [all_clocks] {
    set_propagated_clock $clock
    lappend periods [format "%s %.4f ns" [get_name $clock] [get_property $clock period]]
}
result INFO clocks "grade $::env(ECHO_GRADE) MHz: [join $periods {, }]"
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asked for arrivals before its loads were set, and the timer keeps
# each net's reduced model from then on, so the parasitics are read again.
read_parasitics

# Every driver must have its extracted parasitics, or its nets would be
# timed as ideal wires. An output that drives nothing, such as an unused
# spare cell's, has no wire to extract and no path to time.
proc drives_nothing {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 1
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {![llength $loads] && ![llength $ports]}]
}

with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    result FAIL parasitics "annotation report not understood: [string trim $annotation]"
} else {
    set bare {}
    set open 0
    foreach line [lrange [split [string trim $annotation] \n] 1 end] {
        set pin [string trim $line]
        if {[string match "Found *" $pin]} {
            break
        }
        if {$pin eq ""} {
            continue
        }
        if {[drives_nothing $pin]} {
            incr open
        } else {
            lappend bare $pin
        }
    }
    if {[llength $bare] || $partial} {
        result FAIL parasitics "[llength $bare] drivers without parasitics (first [lindex $bare 0]), $partial partly without"
    } else {
        set detail "every driver annotated"
        if {$open} {
            append detail " but $open open outputs"
        }
        if {[llength $partitions]} {
            append detail ", with [llength $partitions] partition instances"
        }
        result PASS parasitics $detail
    }
}
