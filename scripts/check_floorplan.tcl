# Holds a placed level and its flow settings to the floorplan and scan targets

set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/sg13g2.tcl
source $root/flow/$level.cfg.tcl

if {[file extension $input] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

set failures 0
proc result {status item detail} {
    global failures
    puts [format "%-5s %-14s %s" $status $item $detail]
    if {$status eq "FAIL"} {
        incr failures
    }
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {![string match {sg13g2_fill_*} [[$inst getMaster] getName]] &&
              ![string match {sg13g2_decap_*} [[$inst getMaster] getName]]} {
        lappend cells $inst
    }
}

proc find_macros {pattern} {
    global macros
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# utilization
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% of %.0f x %.0f um (cells %.0f um2, macros %.0f um2)" [expr {100 * $used}] \
    [microns [$core dx]] [microns [$core dy]] $cell_area $macro_area]
if {![info exists utilization_tolerance]} {
    result N/A utilization "$detail, no target at this level"
} elseif {abs($used - $utilization) <= $utilization_tolerance} {
    result PASS utilization "$detail, target [expr {100 * $utilization}]%"
} else {
    result FAIL utilization "$detail, target [expr {100 * $utilization}] +/- [expr {100 * $utilization_tolerance}]%"
}

# keep-outs
set halo [ord::microns_to_dbu $macro_halo]
set intruders {}
foreach macro $macros {
    lassign [inst_box $macro] x0 y0 x1 y1
    foreach inst $cells {
        lassign [inst_box $inst] a0 b0 a1 b1
        if {$a1 > $x0 - $halo && $a0 < $x1 + $halo && $b1 > $y0 - $halo && $b0 < $y1 + $halo} {
            lappend intruders "[$inst getName] by [$macro getName]"
        }
    }
}
if {[llength $intruders]} {
    result FAIL keep-outs "[llength $intruders] cells within $macro_halo um of a macro, such as [lindex $intruders 0]"
} else {
    result PASS keep-outs "no cell within $macro_halo um of any of [llength $macros] macros"
}

# pin sides
set misplaced {}
set counted 0
foreach {side patterns edge} [list west $west_pins [$die xMin] east $east_pins [$die xMax]] {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set listed 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        if {!$listed} {
            continue
        }
        incr counted
        set on_edge 0
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            if {[$box xMin] == $edge || [$box xMax] == $edge} {
                set on_edge 1
            }
        }
        if {!$on_edge} {
            lappend misplaced "$name off the $side edge"
        }
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial]} {
        incr signal_ports
    }
}
if {$counted != $signal_ports} {
    lappend misplaced "[expr {$signal_ports - $counted}] signal ports in no side's list"
}
if {[info exists lanes]} {
    # Each lane's pins lie level with the partition that drives it.
    foreach {port lane_port width} $lanes {
        foreach bterm [$block getBTerms] {
            if {![regexp "^$port\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
                continue
            }
            set partition [lindex $macro_column [expr {2 * ($bit / $width)}]]
            set box [[$block findInst $partition] getBBox]
            foreach pin [$bterm getBPins] {
                set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
                if {$y < [$box yMin] || $y > [$box yMax]} {
                    lappend misplaced "[$bterm getName] not level with $partition"
                }
            }
        }
    }
}
if {[llength $misplaced]} {
    result FAIL "pin sides" "[llength $misplaced] faults, such as [lindex $misplaced 0]"
} else {
    result PASS "pin sides" "$counted ports on their edges"
}

# macro orientation and column
# The column is listed north to south, and the southmost member stands on
# the core's south edge.
set wrong {}
set column {}
foreach {pattern orientation} $macro_column {
    set found [find_macros $pattern]
    if {[llength $found] != 1} {
        lappend wrong "[llength $found] macros match $pattern"
        continue
    }
    set inst [lindex $found 0]
    lappend column $inst
    if {[$inst getOrient] ne $orientation} {
        lappend wrong "[$inst getName] is [$inst getOrient], not $orientation"
    }
}
foreach {pattern orientation} $other_macros {
    foreach inst [find_macros $pattern] {
        if {[$inst getOrient] ne $orientation} {
            lappend wrong "[$inst getName] is [$inst getOrient], not $orientation"
        }
    }
}
if {[llength $wrong]} {
    result FAIL orientation "[join $wrong {; }]"
} else {
    result PASS orientation "every macro as planned"
}

set faults {}
if {[llength $column]} {
    set west [[lindex $column 0] getBBox]
    set west [$west xMin]
    if {[microns $west] < $column_west} {
        lappend faults "west edge at [microns $west] um, less than $column_west um"
    }
    set previous ""
    foreach inst $column {
        set box [$inst getBBox]
        if {[$box xMin] != $west} {
            lappend faults "[$inst getName] is out of line"
        }
        if {$previous ne ""} {
            set gap [microns [expr {[[$previous getBBox] yMin] - [$box yMax]}]]
            if {$gap < 0} {
                lappend faults "[$inst getName] is not south of [$previous getName]"
            } elseif {[info exists max_channel] && $gap > $max_channel} {
                lappend faults "$gap um between [$previous getName] and [$inst getName]"
            }
        }
        set previous $inst
    }
    if {[[$previous getBBox] yMin] != [$core yMin]} {
        lappend faults "[$previous getName] is not on the south edge of the core"
    }
}
if {![llength $column]} {
    result FAIL column "no column member found"
} elseif {[llength $faults]} {
    result FAIL column "[join $faults {; }]"
} else {
    result PASS column "[llength $column] macros in line from x [microns $west] um, north to south as listed"
}

# routing layers
# The limits name the highest signal and supply layers, and the settings,
# the pins and any wire must keep to them.
set channel [open $::env(CHECK_LIMITS)]
set limits [read $channel]
close $channel
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply_layer
set tech [[ord::get_db] getTech]
proc level_of {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}
set faults {}
set top [level_of $limit_layer]
if {[level_of [lindex [split $signal_layers -] end]] > $top} {
    lappend faults "signal layers $signal_layers reach above $limit_layer"
}
if {[level_of [lindex [split $clock_layers -] end]] > $top} {
    lappend faults "clock layers $clock_layers reach above $limit_layer"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set net [$bterm getNet]
            if {[$net isSpecial]} {
                if {$layer ne $limit_supply_layer} {
                    lappend faults "supply pin [$bterm getName] on $layer"
                }
            } elseif {[level_of $layer] > $top} {
                lappend faults "pin [$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
            lappend faults "net [$net getName] on [[$shape getTechLayer] getName]"
            break
        }
    }
}
if {[llength $faults]} {
    result FAIL layers "[llength $faults] faults, such as [lindex $faults 0]"
} else {
    result PASS layers "signals up to $limit_layer, supply pins on $limit_supply_layer"
}

# scan chains
# Each chain is followed from its scan_in port through the flops' SCD pins,
# past any buffers or delay cells that repair put on the way, to the
# scan_out port of the same number. Chains of a hardened block pass through
# its own scan pins and are counted in its own check.

# A spare flop keeps its clock on a tie cell until an ECO connects it, and
# only then joins a chain, so an unused one is not counted as a scan flop.
proc tie_level {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            switch -glob [[[$iterm getInst] getMaster] getName] {
                *tielo* { return low }
                *tiehi* { return high }
            }
        }
    }
    return ""
}

proc unused_spare_flop {inst} {
    set clock [$inst findITerm CLK]
    return [expr {[string match spare_* [$inst getName]] && $clock ne "NULL" && [tie_level [$clock getNet]] ne ""}]
}

set scan_masters [dict values $scan_twins]
set flops {}
set unused_spare_flops 0
foreach inst $cells {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    if {[unused_spare_flop $inst]} {
        incr unused_spare_flops
    } else {
        lappend flops $inst
    }
}

proc passes_scan_data {inst} {
    regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+|dlyb\w+)$} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# The flop or block pin that takes scan data from a net: {flop INST} or
# {block INST PIN}, or empty.
proc scan_successor {net} {
    set next [list $net]
    set found {}
    while {[llength $next]} {
        set net [lindex $next 0]
        set next [lrange $next 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match {scan_in*} $pin]} {
                lappend found [list block $inst $pin]
            } elseif {[passes_scan_data $inst]} {
                lappend next [output_net $inst]
            }
        }
    }
    if {[llength $found] > 1} {
        return [list fork]
    }
    return [lindex $found 0]
}

# The scan_out ports that a net reaches, past buffers.
proc scan_ports_reached {net} {
    set next [list $net]
    set ports {}
    while {[llength $next]} {
        set net [lindex $next 0]
        set next [lrange $next 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [passes_scan_data [$iterm getInst]]} {
                lappend next [output_net [$iterm getInst]]
            }
        }
    }
    return $ports
}

# The clock port behind a clock pin, through the tree and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input "NULL"
        foreach pin {A CLK} {
            if {[set input [$driver findITerm $pin]] ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set chain_clock {}
set number 0
foreach {clock count} $scan_chains {
    for {set chain 0} {$chain < $count} {incr chain} {
        dict set chain_clock $number $clock
        incr number
    }
}
set block_chains 0
foreach inst $macros {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[string match {scan_in*} [$mterm getName]]} {
                incr block_chains
            }
        }
    }
}

set faults {}
set visited [dict create]
set lengths {}
set through_blocks 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set name "chain $chain"
    set step [scan_successor [$bterm getNet]]
    if {[lindex $step 0] eq "block"} {
        lassign $step kind inst pin
        set out [string map {scan_in scan_out} $pin]
        set reached [scan_ports_reached [[$inst findITerm $out] getNet]]
        if {$reached ne [list "scan_out\[$chain\]"]} {
            lappend faults "$name leaves [$inst getName]/$out for [expr {[llength $reached] ? [join $reached] : {no port}}]"
        }
        incr through_blocks
        continue
    }
    if {![dict exists $chain_clock $chain]} {
        if {$step ne ""} {
            lappend faults "$name is not planned but has flops"
        }
        continue
    }
    set clock [dict get $chain_clock $chain]
    set length 0
    set last ""
    while {[lindex $step 0] eq "flop"} {
        set inst [lindex $step 1]
        if {[dict exists $visited $inst]} {
            lappend faults "$name meets [$inst getName] again"
            break
        }
        dict set visited $inst $chain
        incr length
        set domain [clock_port [$inst findITerm CLK]]
        if {$domain ne $clock} {
            lappend faults "$name on $clock holds [$inst getName] clocked by [expr {$domain eq {} ? {no port} : $domain}]"
        }
        set last $inst
        set step [scan_successor [[$inst findITerm Q] getNet]]
    }
    if {[lindex $step 0] eq "fork"} {
        lappend faults "$name forks after [expr {$last eq {} ? {its port} : [$last getName]}]"
    } elseif {[lindex $step 0] eq "block"} {
        lappend faults "$name runs into [[lindex $step 1] getName]"
    }
    if {!$length} {
        lappend faults "$name has no flop"
        continue
    }
    lappend lengths $length
    set reached [scan_ports_reached [[$last findITerm Q] getNet]]
    if {$reached ne [list "scan_out\[$chain\]"]} {
        lappend faults "$name ends at [expr {[llength $reached] ? [join $reached] : {no port}}]"
    }
    if {[info exists chain_end_forbidden]} {
        foreach pattern $chain_end_forbidden {
            if {[string match $pattern [string map {\\ {}} [$last getName]]]} {
                lappend faults "$name ends on the synchronizer stage [$last getName]"
            }
        }
    }
}

set own_chains [dict size $chain_clock]
set traced [llength $lengths]
if {$traced != $own_chains} {
    lappend faults "$traced chains with flops, $own_chains planned"
}
if {$through_blocks != $block_chains} {
    lappend faults "$through_blocks chains pass through hardened blocks, $block_chains planned"
}
set missed [expr {[llength $flops] - [dict size $visited]}]
if {$missed} {
    foreach inst $flops {
        if {![dict exists $visited $inst]} {
            lappend faults "$missed scan flops on no chain, such as [$inst getName]"
            break
        }
    }
}
if {![llength $flops]} {
    result FAIL chains "no scan flop found"
} elseif {[llength $faults]} {
    result FAIL chains "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
} else {
    set detail "$own_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all [llength $flops] scan flops, each chain on one clock"
    if {$block_chains} {
        append detail ", and $block_chains chains pass through hardened blocks"
    }
    if {$unused_spare_flops} {
        append detail ", besides $unused_spare_flops unused spare flops"
    }
    result PASS chains $detail
}

# lane registers
# The register behind each partition input pin, past any buffers, stands
# in the west strip within one row pitch of the pin's height and within the
# settings' gap of the partition's halo.
if {[info exists lane_register_pins]} {
    set faults {}
    set counted 0
    set row [expr {2 * [ord::microns_to_dbu 3.78]}]
    set reach [ord::microns_to_dbu [expr {$macro_halo + $lane_register_gap + 40.0}]]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        set west [[$inst getBBox] xMin]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set lane_pin 0
            foreach pattern $lane_register_pins {
                if {[string match $pattern [$mterm getName]]} {
                    set lane_pin 1
                }
            }
            if {!$lane_pin || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set net [$iterm getNet]
            set driver ""
            while {$net ne "NULL"} {
                set driver ""
                foreach pin [$net getITerms] {
                    if {[$pin isOutputSignal]} {
                        set driver [$pin getInst]
                    }
                }
                if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
            set name "[$inst getName]/[$mterm getName]"
            if {$driver eq "" || ![string match $lane_register_cells [[$driver getMaster] getName]]} {
                lappend faults "$name has no lane register"
                continue
            }
            set pin_box [$iterm getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set box [$driver getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($y - $pin_y) > $row || $west - [$box xMax] > $reach || [$box xMax] > $west} {
                lappend faults [format "%s: register at (%.2f, %.2f) um, pin at y %.2f um" $name \
                    [microns [$box xMin]] [microns $y] [microns $pin_y]]
            }
            incr counted
        }
    }
    if {!$counted} {
        result FAIL "lane registers" "no partition input pin found"
    } elseif {[llength $faults]} {
        result FAIL "lane registers" "[llength $faults] faults, such as [lindex $faults 0]"
    } else {
        result PASS "lane registers" "$counted partition inputs, each with its register level with the pin"
    }
}

# spares
# A group spare_<region>_<nn> holds the cells of the settings, each named
# spare_<region>_<nn>_<kind>, with an index after the kind where there are
# several. The west region runs from the core's west edge to the column's
# halo, and the east region from the halo to the core's east edge.
proc loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

set spares {}
foreach inst $cells {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
set groups [dict create]
if {![info exists spare_cells] || ![info exists spare_grid] || ![info exists spare_tie_fanout]} {
    result FAIL spares "the settings give no spare_cells, spare_grid or spare_tie_fanout"
} elseif {![llength $spares]} {
    result FAIL spares "no spare cell at this level"
} elseif {![llength $column]} {
    result FAIL spares "no column member found to bound the regions"
} else {
    set faults {}
    set left [tcl::mathfunc::min {*}[lmap inst $column {[$inst getBBox] xMin}]]
    set right [tcl::mathfunc::max {*}[lmap inst $column {[$inst getBBox] xMax}]]
    set regions [dict create \
        west [list [$core xMin] [expr {$left - $halo}]] \
        east [list [expr {$right + $halo}] [$core xMax]]]

    set expected [dict create]
    foreach {kind master count} $spare_cells {
        if {$count == 1} {
            dict set expected $kind $master
        } else {
            for {set index 0} {$index < $count} {incr index} {
                dict set expected $kind$index $master
            }
        }
    }

    # names and places
    set group_of [dict create]
    set misplaced [dict create]
    foreach inst $spares {
        set name [$inst getName]
        if {![regexp {^(spare_([a-z]+)_(\d\d))_(\w+)$} $name -> group region number kind]} {
            lappend faults "$name is named after no group"
            continue
        }
        dict set groups $group $kind $inst
        dict set group_of $inst $group
        lassign [inst_box $inst] a0 b0 a1 b1
        if {![dict exists $regions $region]} {
            dict lappend misplaced [list $group "are in no region"] $name
        } elseif {$a1 > $left - $halo && $a0 < $right + $halo} {
            dict lappend misplaced [list $group "lie within the column's x-range"] $name
        } else {
            lassign [dict get $regions $region] x0 x1
            if {$a0 < $x0 || $a1 > $x1 || $b0 < [$core yMin] || $b1 > [$core yMax]} {
                dict lappend misplaced [list $group "lie outside the $region region"] $name
            }
        }
        foreach macro $macros {
            lassign [inst_box $macro] x0 y0 x1 y1
            if {$a1 > $x0 - $halo && $a0 < $x1 + $halo && $b1 > $y0 - $halo && $b0 < $y1 + $halo} {
                dict lappend misplaced [list $group "lie within $macro_halo um of [$macro getName]"] $name
            }
        }
    }
    dict for {key names} $misplaced {
        lassign $key group where
        lappend faults "[llength $names] cells of $group $where, such as [lindex $names 0]"
    }

    # groups
    set counts [dict create]
    dict for {group members} $groups {
        regexp {^spare_([a-z]+)_(\d\d)$} $group -> region number
        dict incr counts $region
        if {[dict exists $spare_grid $region]} {
            lassign [dict get $spare_grid $region] columns rows
            if {[scan $number %d] >= $columns * $rows} {
                lappend faults "$group is numbered past the $columns x $rows grid of the $region region"
            }
        }
        dict for {kind master} $expected {
            if {![dict exists $members $kind]} {
                lappend faults "$group has no $kind"
            } elseif {[[[dict get $members $kind] getMaster] getName] ne $master} {
                lappend faults "${group}_$kind is [[[dict get $members $kind] getMaster] getName], not $master"
            }
        }
        dict for {kind inst} $members {
            if {![dict exists $expected $kind]} {
                lappend faults "$group has a cell [$inst getName] that the settings do not list"
            }
        }
    }
    set spread {}
    dict for {region size} $spare_grid {
        set count [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
        if {!$count} {
            lappend faults "no group in the $region region"
        }
        lappend spread "$region $count"
    }

    # dont_touch, ties and inputs
    # A spare gate counts as used once an output drives a pin, and a spare
    # flop once its clock is off the ties. An unused spare has every input on
    # a tie of its own group, low but for a flop's RESET_B.
    set loose {}
    set fixed_flops {}
    set most 0
    set used 0
    set idle_flops 0
    foreach inst $spares {
        if {![dict exists $group_of $inst]} {
            continue
        }
        set group [dict get $group_of $inst]
        set name [$inst getName]
        set tie [string match *tie* [[$inst getMaster] getName]]
        set flop [expr {[$inst findITerm CLK] ne "NULL"}]
        if {$flop && [$inst isDoNotTouch]} {
            lappend fixed_flops $name
        } elseif {!$flop && ![$inst isDoNotTouch]} {
            lappend loose $name
        }
        if {$tie} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set count [loads $iterm]
                    set most [expr {max($most, $count)}]
                    if {$count > $spare_tie_fanout} {
                        lappend faults "$name drives $count pins, more than $spare_tie_fanout"
                    }
                }
            }
            continue
        }
        if {$flop} {
            set clock [[$inst findITerm CLK] getNet]
            set in_use [expr {$clock ne "NULL" && [tie_level $clock] eq ""}]
        } else {
            set in_use 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [loads $iterm]} {
                    set in_use 1
                }
            }
        }
        if {$in_use} {
            incr used
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                    lappend faults "$name is used but its [[$iterm getMTerm] getName] is open"
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal] && [loads $iterm]} {
                lappend faults "unused $name drives [loads $iterm] pins from $pin"
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set wanted [expr {$pin eq "RESET_B" ? "high" : "low"}]
            set net [$iterm getNet]
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [[$other getInst] getName]
                    }
                }
            }
            if {$net eq "NULL"} {
                lappend faults "unused $name has $pin open"
            } elseif {[tie_level $net] eq ""} {
                lappend faults "unused $name has $pin on [$net getName], which no tie drives"
            } elseif {![string match ${group}_* $driver]} {
                lappend faults "unused $name has $pin tied by $driver, outside its group"
            } elseif {[tie_level $net] ne $wanted} {
                lappend faults "unused $name has $pin tied [tie_level $net], not $wanted"
            }
        }
        if {$flop} {
            incr idle_flops
            if {[dict exists $visited $inst]} {
                lappend faults "unused $name is on chain [dict get $visited $inst]"
            }
        }
    }
    set from_def [expr {[file extension $input] eq ".def"}]
    if {!$from_def} {
        if {[llength $loose]} {
            lappend faults "[llength $loose] spare gates and ties are not dont_touch, such as [lindex $loose 0]"
        }
        if {[llength $fixed_flops]} {
            lappend faults "[llength $fixed_flops] spare flops are dont_touch, which would stop the tree builder once used, such as [lindex $fixed_flops 0]"
        }
    }

    if {[llength $faults]} {
        result FAIL spares "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
    } else {
        result PASS spares [format "%d groups (%s) of %d cells, each in its region clear of the column and the halos,%s ties at most %d of %d pins, %d in use, %d unused flops tied off and on no chain" \
            [dict size $groups] [join $spread {, }] [dict size $expected] [expr {$from_def ? "" : " gates and ties dont_touch,"}] \
            $most $spare_tie_fanout $used $idle_flops]
    }
    if {$from_def} {
        result N/A dont_touch "a DEF does not carry it, so only the placed database is held to it"
    }
}

# spare reach
# Every logic cell is measured from its centre to the centre of the nearest
# group. Fill, decap, tap and antenna cells are not logic. Cells within the
# column's x-range, such as the read registers in the partition's channels,
# take the group at their channel's mouth, so their distance is given but
# not held to the reach.
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {![info exists spare_reach]} {
    result FAIL "spare reach" "the settings give no spare_reach"
} elseif {![dict size $groups]} {
    result FAIL "spare reach" "no spare group"
} else {
    set centres {}
    dict for {group members} $groups {
        set boxes [lmap inst [dict values $members] {inst_box $inst}]
        set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] + [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]) / 2.0}]
        lappend centres $group $x $y
    }
    set spare_area 0.0
    foreach inst $spares {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set logic_area 0.0
    set farthest [dict create region {-1.0 {} {}} column {-1.0 {} {}}]
    set column_cells 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
            continue
        }
        set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        lassign [centre [$inst getBBox]] x y
        set nearest Inf
        foreach {group gx gy} $centres {
            set distance [expr {($x - $gx) * ($x - $gx) + ($y - $gy) * ($y - $gy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
        }
        set place region
        if {$x > $left - $halo && $x < $right + $halo} {
            set place column
            incr column_cells
        }
        if {$nearest > [lindex [dict get $farthest $place] 0]} {
            dict set farthest $place [list $nearest $inst $nearest_group]
        }
    }

    set reach [dict create]
    set found [dict create]
    foreach place {region column} {
        lassign [dict get $farthest $place] nearest inst group
        if {$inst eq ""} {
            continue
        }
        set distance [microns [expr {round(sqrt($nearest))}]]
        lassign [lmap value [centre [$inst getBBox]] {microns [expr {round($value)}]}] x y
        dict set reach $place $distance
        dict set found $place [format "%s at (%.1f, %.1f) um is %.1f um from the centre of %s" [$inst getName] $x $y $distance $group]
    }
    set areas [format "%d spares take %.0f um2, %.2f%% of the %.0f um2 of logic" \
        [llength $spares] $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]
    if {![dict exists $reach region]} {
        result FAIL "spare reach" "no logic cell in the regions, $areas"
    } elseif {[dict get $reach region] <= $spare_reach} {
        result PASS "spare reach" "farthest logic cell [dict get $found region], within $spare_reach um, $areas"
    } else {
        result FAIL "spare reach" "farthest logic cell [dict get $found region], beyond $spare_reach um, $areas"
    }
    if {$column_cells} {
        result INFO "spare reach" "of $column_cells logic cells within the column's x-range, which take the group at their channel's mouth, [dict get $found column]"
    }
}

# memory test
# Each fence of the BIST holds its cells, the strips' compares stand east of
# the column and the profile table's west of it, the top's port cells west
# of the column, and each register behind a macro's BIST inputs stands
# within bist_driver_reach of the middle of the pins that it drives, past
# any buffers.
if {[info exists bist_compares] || [info exists bist_port_cells]} {
    set faults {}
    set column_x {}
    foreach inst $column {
        lappend column_x [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
    set column_west [expr {[tcl::mathfunc::min {*}$column_x] - $halo}]
    set column_east [expr {[tcl::mathfunc::max {*}$column_x] + $halo}]
    set sides [dict create]
    if {[info exists bist_compares]} {
        dict set sides bist_controller west
        foreach {name bits place} $bist_compares {
            dict set sides bist_$name [expr {[lindex $place 0] eq "east_mouth" ? "east" : "west"}]
        }
    }
    if {[info exists bist_port_cells]} {
        dict set sides bist_ports west
    }
    set fenced {}
    dict for {name side} $sides {
        set region [$block findRegion $name]
        if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
            lappend faults "no fence $name"
            continue
        }
        set box [lindex [$region getBoundaries] 0]
        set members 0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                incr members
                lassign [inst_box $inst] a0 b0 a1 b1
                if {$a0 < [$box xMin] || $a1 > [$box xMax] || $b0 < [$box yMin] || $b1 > [$box yMax]} {
                    lappend faults "[$inst getName] lies outside the fence $name"
                }
                if {($side eq "east" && $a0 < $column_east) || ($side eq "west" && $a1 > $column_west)} {
                    lappend faults "[$inst getName] of $name lies outside the $side region"
                }
            }
        }
        if {!$members} {
            lappend faults "the fence $name holds no cell"
        }
        lappend fenced "$name $members"
    }

    set drivers 0
    set farthest 0.0
    foreach inst $macros {
        if {![info exists bist_driver_macros] || [[$inst getMaster] getName] ni $bist_driver_macros} {
            continue
        }
        set pins_of [dict create]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set listed 0
            foreach pattern $bist_driver_pins {
                if {[string match $pattern $pin]} {
                    set listed 1
                }
            }
            if {!$listed} {
                continue
            }
            set net [$iterm getNet]
            set driver ""
            while {$net ne "NULL"} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq "" || ![passes_scan_data $driver]} {
                    break
                }
                set net [[lindex [lmap other [$driver getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] 0] getNet]
            }
            if {$driver eq "" || [[$driver getMaster] getName] ni $scan_masters} {
                lappend faults "[$inst getName]/$pin is driven by no register"
                continue
            }
            dict lappend pins_of $driver $iterm
        }
        dict for {driver pins} $pins_of {
            set xs [lmap pin $pins {expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}}]
            set ys [lmap pin $pins {expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            set box [$driver getBBox]
            set distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $bist_driver_reach} {
                lappend faults [format "%s stands %.1f um from the middle of its pins on %s" [$driver getName] $distance [$inst getName]]
            }
            incr drivers
        }
    }
    if {[llength $faults]} {
        result FAIL "memory test" "[llength $faults] faults, such as [join [lrange $faults 0 2] {; }]"
    } elseif {$drivers} {
        result PASS "memory test" [format "fences hold their cells (%s), compares in their regions, %d BIST drivers at most %.1f um from the middle of their pins, within %.1f um" \
            [join $fenced {, }] $drivers $farthest $bist_driver_reach]
    } else {
        result PASS "memory test" "fences hold their cells in their regions ([join $fenced {, }])"
    }
}

# SRAM shapes
# Only the release's allowed macros may appear, and never the withdrawn
# 1024x64 single-port shape.
set faults {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {[string match {RM_IHPSG13_1P_1024x64_*} $master]} {
        lappend faults "[$inst getName] is the withdrawn shape"
    } elseif {$master ni $::env(CHECK_ALLOWED) && $master ni $hardened_blocks} {
        lappend faults "[$inst getName] is $master, not an allowed macro"
    }
}
if {[llength $faults]} {
    result FAIL shapes "[join $faults {; }]"
} else {
    result PASS shapes "[llength $macros] macros, all of allowed shapes"
}

if {$failures} {
    puts "check_floorplan: $level fails $failures items"
    exit 1
}
puts "check_floorplan: $level meets every item"
