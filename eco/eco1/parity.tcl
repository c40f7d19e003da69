# Descriptor parity ECO on the routed top: an XOR tree and a parity register per lane

set ::clock_tree_built 1
set flow_dir [file normalize [file join [file dirname [info script]] ../../flow]]
source $flow_dir/corners.tcl
source $flow_dir/open.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# settings
set xor_cell sg13g2_xor2_1
set inverter_cell sg13g2_inv_1
set parity_flop_cell sg13g2_sdfrbpq_1
set max_fanout 8
# Tree cells stand east of the lane's merge registers, between them and the port buffers.
set tree_offset 12.0
set lanes {0 1 2 3}
# Lanes 1 and 2 carry the lane number's odd parity in bits 115:114.
set inverted_lanes {1 2}

remove_fillers
set start_insts [$block getInsts]
set start_nets [$block getNets]
global_route -start_incremental

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

proc new_inst {master name x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "instance $name exists"
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::added_insts $inst
    return $inst
}

# loads of a net, and the one with room nearest to a point
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc nearest_with_room {nets x y} {
    global max_fanout
    set best ""
    set best_distance inf
    foreach net $nets {
        if {[load_count $net] >= $max_fanout} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [location [$iterm getInst]] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no net with room among [llength $nets]"
    }
    return $best
}

set added_insts {}
set touched {}
set diode [[ord::get_db] findMaster $block_diode]
set diodes {}
set report {}

foreach lane $lanes {
    # merge registers of the lane
    set registers {}
    foreach inst $start_insts {
        if {[regexp "^u_merge\\.g_lane\\\\\\\[$lane\\\\\\\]\\.(upper|local_channel|lower)" [$inst getName]]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] != 91} {
        error "lane $lane: [llength $registers] merge registers, not 91"
    }

    # tree inputs in the order of the registers along the lane
    set items {}
    foreach register $registers {
        lassign [location $register] x y
        lappend items [list [[$register findITerm D] getNet] $x $y lane]
    }
    set items [lsort -integer -index 2 $items]
    set register_east [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]

    # balanced XOR2 tree, neighbours paired level by level
    # Each lane net gains one gate, and a diode beside it as the base flow gives every gate a partition drives.
    set count 0
    set level 0
    while {[llength $items] > 1} {
        set next {}
        foreach {left right} $items {
            if {$right eq ""} {
                lappend next $left
                continue
            }
            lassign $left left_net left_x left_y left_kind
            lassign $right right_net right_x right_y right_kind
            set x [expr {$register_east + [dbu $tree_offset] + $level * [dbu 2.0]}]
            set y [expr {($left_y + $right_y) / 2}]
            set name eco1_lane${lane}_xor$count
            set gate [new_inst $xor_cell $name $x $y]
            [$gate findITerm A] connect $left_net
            [$gate findITerm B] connect $right_net
            set output [new_net ${name}_net]
            [$gate findITerm X] connect $output
            foreach net [list $left_net $right_net] kind [list $left_kind $right_kind] {
                if {$kind eq "lane"} {
                    set cell [odb::dbInst_create $block $diode "eco1_diode_[llength $diodes]"]
                    $cell setLocation [expr {round($x)}] [expr {round($y)}]
                    $cell setPlacementStatus PLACED
                    [$cell findITerm A] connect $net
                    lappend diodes $cell
                    lappend added_insts $cell
                    lappend touched $net
                }
            }
            lappend next [list $output $x $y tree]
            incr count
        }
        set items $next
        incr level
    }
    lassign [lindex $items 0] root root_x root_y

    # The parity register joins a delayed leaf of the lane's launch registers, so
    # it arrives with them at the east ports.
    set leaves [lsort -unique [lmap register $registers {[$register findITerm CLK] getNet}]]
    set clock_net [nearest_with_room $leaves $root_x $root_y]
    set leaf_loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set x [expr {[tcl::mathfunc::max {*}[lmap inst $leaf_loads {lindex [location $inst] 0}]] + [dbu 4.0]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap inst $leaf_loads {lindex [location $inst] 1}]] / [llength $leaf_loads]}]
    set flop_name "u_merge.g_lane\\\[$lane\\\].parity\$_DFF_PP0_"
    set flop [new_inst $parity_flop_cell $flop_name $x $y]
    [$flop findITerm D] connect $root
    [$flop findITerm CLK] connect $clock_net
    lappend touched $clock_net

    set resets [lsort -unique [lmap register $registers {[$register findITerm RESET_B] getNet}]]
    set reset_net [nearest_with_room $resets $x $y]
    [$flop findITerm RESET_B] connect $reset_net
    lappend touched $reset_net

    set enables [lsort -unique [lmap register $registers {[$register findITerm SCE] getNet}]]
    set enable_net [nearest_with_room $enables $x $y]
    [$flop findITerm SCE] connect $enable_net
    lappend touched $enable_net

    set parity_net [new_net "u_merge.g_lane\\\[$lane\\\].parity"]
    [$flop findITerm Q] connect $parity_net

    # scan: into the chain after a register on the same leaf, whose Q feeds the next scan input
    set link ""
    foreach inst $leaf_loads {
        set q_net [[$inst findITerm Q] getNet]
        foreach iterm [$q_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set link [list $inst $iterm]
                break
            }
        }
        if {$link ne ""} {
            break
        }
    }
    if {$link eq ""} {
        error "lane $lane: no register on [$clock_net getName] feeds a scan input directly"
    }
    lassign $link previous next_scan
    set q_net [[$previous findITerm Q] getNet]
    $next_scan disconnect
    [$flop findITerm SCD] connect $q_net
    $next_scan connect $parity_net
    lappend touched $q_net

    # output: the port's buffer leaves the constant net for the parity
    set bit [expr {128 * $lane + 34}]
    set port_net [[$block findBTerm "desc_data\[$bit\]"] getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq "" || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
        error "desc_data\[$bit\] has no port buffer"
    }
    set constant_net [[$port_buffer findITerm A] getNet]
    lappend touched $constant_net
    [$port_buffer findITerm A] disconnect
    if {$lane in $inverted_lanes} {
        lassign [location $port_buffer] buffer_x buffer_y
        set inverter [new_inst $inverter_cell eco1_lane${lane}_parity_inverter [expr {$buffer_x - [dbu 4.0]}] $buffer_y]
        [$inverter findITerm A] connect $parity_net
        set output [new_net eco1_lane${lane}_parity_inverted]
        [$inverter findITerm Y] connect $output
        [$port_buffer findITerm A] connect $output
    } else {
        [$port_buffer findITerm A] connect $parity_net
    }

    lappend report [format "lane %d: %d XOR2 in %d levels, register on %s (%d loads), reset %s, scan enable %s, after %s in its chain, port buffer %s" \
        $lane $count $level [$clock_net getName] [load_count $clock_net] [$reset_net getName] [$enable_net getName] \
        [$previous getName] [$port_buffer getName]]
}
puts [join $report \n]
puts "parity ECO: [llength $added_insts] cells added, [llength $diodes] of them diodes"

# Every start cell and signal net is held, so that repair works on the new
# logic alone. The diodes serve the antenna rule only and are held for good.
set held_cells {}
foreach inst $start_insts {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net $start_nets {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
foreach inst $diodes {
    $inst setDoNotTouch 1
}

# legal places for the new cells only
set held {}
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement

# slew, capacitance and fanout of the new nets
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
check_placement -verbose

set new_cells [expr {[llength [$block getInsts]] - [llength $start_insts]}]
puts "parity ECO: $new_cells cells after repair"

# The touched nets lose their wires, and the router takes them with the new nets.
foreach name [lsort -unique [lmap net $touched {$net getName}]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# new paths at global route
estimate_parasitics -global_routing
set parity_pins [get_pins -hierarchical {u_merge.g_lane*.parity$_DFF_PP0_/D}]
set parity_ports [get_ports {desc_data[34] desc_data[162] desc_data[290] desc_data[418]}]
set report $out/reports/eco_grt.rpt
report_checks -through $parity_pins -group_path_count 4 -format end -scenes slow > $report
report_checks -to $parity_ports -group_path_count 4 -format end -scenes slow >> $report
report_checks -to $parity_ports -path_delay min -group_path_count 4 -format end -scenes fast >> $report
report_checks -through $parity_pins -path_delay min -group_path_count 4 -format end -scenes fast >> $report
report_checks -through $parity_pins -scenes slow >> $report
puts [exec cat $report]
save_stage eco_grt

detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1

# Rerouted lane nets can break the antenna rule, which a diode at the gate mends.
set antennas [check_antennas -report_file $out/reports/eco_antenna.rpt]
if {$antennas} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose

set cells_legal 1
source $flow_dir/check_supply.tcl
source $flow_dir/check_macros.tcl
with_output_to_variable drc_messages {
    detailed_route -check_only -output_drc $out/reports/final_drc.rpt -verbose 1
}
puts -nonewline $drc_messages
if {![regexp {Number of violations = (\d+)} $drc_messages -> violations]} {
    error "the router's check printed no count of violations"
}
if {$violations} {
    save_stage eco_failed def
    error "$violations routing violations are left after the parity ECO, see $out/reports/final_drc.rpt"
}
puts "parity ECO: routed with no violation, [expr {[llength [$block getInsts]] - [llength $start_insts]}] cells more than at the start, fill included"

save_stage final def verilog
