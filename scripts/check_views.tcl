# Reads a level's hand-off views into a fresh session and times one mode at one corner

set top $::env(VIEW_TOP)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
set block_name ""
set block_lef ""
set block_lib ""
if {[info exists ::env(VIEW_BLOCK)]} {
    set block_name $::env(VIEW_BLOCK)
    set block_lef [file normalize $::env(VIEW_BLOCK_LEF)]
    set block_lib [file normalize $::env(VIEW_BLOCK_LIB)]
}

# The tool layer knows which reader warnings a check may accept.
source $::env(VIEW_MESSAGES)

set failures 0
proc result {status item detail} {
    global failures
    puts [format "%-5s %-12s %s" $status $item $detail]
    if {$status eq "FAIL"} {
        incr failures
    }
}

proc finish {} {
    global failures top mode corner sdc
    set run "views $top $mode $corner at $::env(ECHO_GRADE) MHz with [file tail $sdc]"
    if {$failures} {
        puts "$run: $failures items fail"
        exit 1
    }
    puts "$run: every item met"
    exit 0
}

# Runs a reader and returns its warnings and errors. A reader that stops
# ends the session.
proc problems_of {item script} {
    if {[catch {with_output_to_variable text {uplevel 1 $script}} error]} {
        result FAIL $item "stopped: $error"
        finish
    }
    return [regexp -all -inline -line {^.*(?:\[WARNING|\[ERROR|Warning:|Error:).*$} $text]
}

proc judge_problems {item problems detail} {
    if {[llength $problems]} {
        result FAIL $item "[llength $problems] messages, first: [lindex $problems 0]"
    } else {
        result PASS $item $detail
    }
}

# Pins and directions of a level's own LEF macro and Liberty cell, read as text
proc lef_pins {file cell} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pins {}
    set inside ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set inside $name
        } elseif {$inside eq $cell && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
            dict set pins $pin [string tolower $direction]
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
            dict unset pins $pin
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    return $pins
}

proc liberty_pins {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pins {}
    set constants {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*(bus|bundle|cell|type)\s*\(} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set pins $pin $direction
        } elseif {$pin ne "" && [regexp {^\s*same_signal\s*:} $line]} {
            lappend constants $pin
        }
    }
    return [list $pins $constants]
}

proc compare_pins {expected found} {
    set differences {}
    dict for {pin direction} $expected {
        if {![dict exists $found $pin]} {
            lappend differences "$pin missing"
        } elseif {[dict get $found $pin] ne $direction} {
            lappend differences "$pin [dict get $found $pin], not $direction"
        }
    }
    foreach pin [dict keys $found] {
        if {![dict exists $expected $pin]} {
            lappend differences "$pin extra"
        }
    }
    return $differences
}

# LEFs
set problems {}
foreach lef $::env(VIEW_LEFS) {
    set libs_before [llength [[ord::get_db] getLibs]]
    lappend problems {*}[problems_of lef [list read_lef $lef]]
    if {[file normalize $lef] eq $block_lef} {
        set block_lef_lib [lindex [[ord::get_db] getLibs] $libs_before]
    }
}
judge_problems lef $problems "[llength $::env(VIEW_LEFS)] files"

# Liberty
# A hardened block's constant outputs have no arcs, which the reader warns
# about. That warning is accepted when it names exactly those pins.
set problems {}
set detail "[llength $::env(VIEW_LIBS)] files"
set block_constants {}
foreach lib $::env(VIEW_LIBS) {
    set found [problems_of liberty [list read_liberty $lib]]
    if {$block_name ne "" && [file normalize $lib] eq $block_lib} {
        lassign [liberty_pins $lib] block_pins block_constants
        set found [lmap problem $found {
            lassign [pin_without_arcs $problem] pin cell count
            if {$cell eq $block_name && $pin in $block_constants && $count == [llength $block_constants]} {
                append detail ", [llength $block_constants] constant outputs of $block_name without arcs"
                continue
            }
            set problem
        }]
    }
    lappend problems {*}$found
}
judge_problems liberty $problems $detail

# netlist
set problems [problems_of netlist [list read_verilog $::env(VIEW_NETLIST)]]
lappend problems {*}[problems_of netlist [list link_design $top]]
judge_problems netlist $problems "[file tail $::env(VIEW_NETLIST)] linked as $top"
set block [ord::get_db_block]

# own views against the netlist's ports
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
        dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
}
set differences [compare_pins $ports [lef_pins $::env(VIEW_OWN_LEF) $top]]
lappend differences {*}[compare_pins $ports [lindex [liberty_pins $::env(VIEW_OWN_LIB)] 0]]
if {[llength $differences]} {
    result FAIL ports "[llength $differences] differences from the netlist, first: [lindex $differences 0]"
} else {
    result PASS ports "[dict size $ports] ports of $top in its LEF and [file tail $::env(VIEW_OWN_LIB)]"
}

# Every cell that has signal pins must have a Liberty cell with the same pins.
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set unmatched {}
foreach name [dict keys $masters] {
    set master [[ord::get_db] findMaster $name]
    set lef_side {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG}} {
            dict set lef_side [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    if {![dict size $lef_side]} {
        continue
    }
    set cell [get_lib_cells -quiet */$name]
    if {![llength $cell]} {
        lappend unmatched "$name has no Liberty cell"
        continue
    }
    set liberty_side {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin direction] in {input output inout}} {
            dict set liberty_side [get_name $pin] [get_property $pin direction]
        }
    }
    foreach difference [compare_pins $lef_side $liberty_side] {
        lappend unmatched "$name: $difference"
    }
}
if {[llength $unmatched]} {
    result FAIL cells "[llength $unmatched] mismatches of LEF and Liberty, first: [lindex $unmatched 0]"
} else {
    result PASS cells "[dict size $masters] cell types, each with matching LEF and Liberty pins"
}

# hardened block instances
set block_instances {}
if {$block_name ne ""} {
    set faults {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $block_name} {
            continue
        }
        set name [$inst getName]
        lappend block_instances $name
        if {![info exists block_lef_lib] || [[$master getLib] getName] ne [$block_lef_lib getName]} {
            lappend faults "$name is not the LEF macro of [file tail $block_lef]"
        }
        set cell [get_lib_cells -quiet -of_objects [get_cells $name]]
        if {![llength $cell] || [file normalize [[get_property $cell library] filename]] ne $block_lib} {
            lappend faults "$name is not timed by [file tail $block_lib]"
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
                lappend faults "$name/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    if {![llength $block_instances]} {
        result FAIL block "no instance of $block_name"
    } elseif {[llength $faults]} {
        result FAIL block "[llength $faults] faults, first: [lindex $faults 0]"
    } else {
        result PASS block "[llength $block_instances] instances of $block_name ([join $block_instances {, }]) linked to its LEF and Liberty"
    }
}

# parasitics
proc read_parasitics {} {
    return [problems_of spef [list read_spef $::env(VIEW_SPEF)]]
}
judge_problems spef [read_parasitics] [file tail $::env(VIEW_SPEF)]

# constraints
# A source SDC takes its port budgets from the built tree, and a resolved
# one ignores the flag.
# Case analysis may reach the pins of a block's model, which the timer
# warns about once it updates. Those warnings are set aside in tied.
set tied {}
proc untied {problems} {
    global block_instances tied
    set kept {}
    foreach problem $problems {
        set pins [tied_model_pins $problem]
        set outside [lmap pin $pins {
            if {[lindex [split $pin /] 0] in $block_instances} continue
            set pin
        }]
        if {[llength $pins] && ![llength $outside]} {
            lappend tied {*}[lmap pin $pins {lindex [split $pin /] end}]
            continue
        }
        lappend kept $problem
    }
    return $kept
}

set ::clock_tree_built 1
judge_problems sdc [untied [problems_of sdc [list read_sdc $sdc]]] [file tail $sdc]

foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A load set after the arrivals were asked for is timed on the reduced
# model of that moment, so the parasitics are read once more.
set kept [untied [read_parasitics]]
if {[llength $kept]} {
    judge_problems spef $kept "second read"
}
if {[llength $tied]} {
    result INFO model "case analysis holds the pins [join [lsort -unique $tied] {, }] of the $block_name model"
}

# Every driver has its parasitics, except a block's constant outputs, whose
# nets carry no wire, and outputs that drive nothing, such as an unused
# spare cell's.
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
    result FAIL annotation "report not understood: [string trim $annotation]"
} else {
    set bare {}
    set constant 0
    set open 0
    foreach line [lrange [split [string trim $annotation] \n] 1 end] {
        set pin [string trim $line]
        if {$pin eq "" || [string match "Found *" $pin]} {
            continue
        }
        lassign [split $pin /] instance port
        if {$instance in $block_instances && $port in $block_constants} {
            incr constant
        } elseif {[drives_nothing $pin]} {
            incr open
        } else {
            lappend bare $pin
        }
    }
    if {[llength $bare] || $partial} {
        result FAIL annotation "[llength $bare] drivers without parasitics (first [lindex $bare 0]), $partial partly without"
    } else {
        set kept {}
        if {$constant} {
            lappend kept "$constant constant block outputs"
        }
        if {$open} {
            lappend kept "$open open outputs"
        }
        set detail "every driver annotated"
        if {[llength $kept]} {
            append detail " but [join $kept { and }]"
        }
        result PASS annotation $detail
    }
}

# figures
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return none
    }
    return [format %.4f [get_property [lindex $ends 0] slack]]
}

set figures [dict create]
dict set figures setup [worst max]
dict set figures hold [worst min]
dict set figures setup_tns [format %.4f [total_negative_slack -max]]
dict set figures setup_from_inputs [worst max -from [all_inputs -no_clocks]]
dict set figures hold_from_inputs [worst min -from [all_inputs -no_clocks]]
dict set figures setup_to_outputs [worst max -to [all_outputs]]
dict set figures hold_to_outputs [worst min -to [all_outputs]]

# worst slack of each port, buses taken whole
set groups [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict lappend groups [regsub {\[\d+\]$} [get_name $port] {}] $port
}
foreach group [lsort [dict keys $groups]] {
    set ports [dict get $groups $group]
    set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    dict set figures setup_$group [worst max $side $ports]
    dict set figures hold_$group [worst min $side $ports]
}
with_output_to_variable gaps {
    check_setup -verbose
}
puts -nonewline $gaps
set warnings [regexp -all -inline -line {^Warning: (.*)$} $gaps]
foreach {line message} $warnings {
    result INFO check_setup $message
}
dict set figures check_setup_warnings [expr {[llength $warnings] / 2}]

set channel [open $::env(VIEW_FIGURES) w]
dict for {name value} $figures {
    puts $channel "$name $value"
}
close $channel

set late [dict get $figures setup]
set early [dict get $figures hold]
if {$late eq "none" || $early eq "none"} {
    result FAIL timing "no timed path (setup $late, hold $early)"
} elseif {$late < 0 || $early < 0} {
    result FAIL timing "setup $late ns, hold $early ns"
} else {
    result PASS timing "setup $late ns, hold $early ns"
}

# Port budgets count from the clock pins that a resolved SDC names, and
# their arrival is the insertion delay that the chip balances against.
set channel [open $sdc]
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
close $channel
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    with_output_to_variable text {
        report_arrival -digits 4 [get_pins $name]
    }
    if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
        result INFO arrival [format "%s at %s, %.3f ns (%.3f to %.3f)" $clock $name [expr {($early + $late) / 2}] $early $late]
    } else {
        result FAIL arrival "no rising arrival at $name"
    }
}

# The resolved SDC must time as its source did, within 1 ps.
if {[info exists ::env(VIEW_BASELINE)]} {
    set tolerance 0.001
    set channel [open $::env(VIEW_BASELINE)]
    set baseline [dict create {*}[read $channel]]
    close $channel
    set apart {}
    dict for {name value} $baseline {
        if {![dict exists $figures $name]} {
            lappend apart "$name missing"
            continue
        }
        set mine [dict get $figures $name]
        if {[string is double -strict $value] && [string is double -strict $mine]} {
            if {abs($mine - $value) > $tolerance} {
                lappend apart "$name $mine against $value"
            }
        } elseif {$mine ne $value} {
            lappend apart "$name $mine against $value"
        }
    }
    if {[llength $apart]} {
        result FAIL source "[llength $apart] figures apart from [file tail $::env(VIEW_BASELINE)]: [join $apart {, }]"
    } else {
        result PASS source "[dict size $baseline] figures within 1 ps of [file tail $::env(VIEW_BASELINE)]"
    }
}

finish
