# Scan chain stitching by location

source [file join [file dirname [info script]] open.tcl]

# clock domains
# Each scan flop belongs to the clock port that its clock pin traces back
# to, through buffers, inverters and clock gates.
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
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

set scan_masters [dict values $scan_twins]
set domains [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        lappend unclocked [$inst getName]
    } else {
        dict lappend domains $port $inst
    }
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops reach no clock port, such as [lindex $unclocked 0]"
}
foreach port [dict keys $domains] {
    if {![dict exists $scan_chains $port]} {
        error "[llength [dict get $domains $port]] scan flops on $port, which has no chains"
    }
}

# ordering
# A domain's flops are cut into one band per chain, south to north. Within
# a band, flops that stand apart in x (the top's west and east strips) form
# groups that are visited west to east, and each group is swept in an even
# number of horizontal strips, so the chain leaves and returns on its west
# side.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
    expr {[lindex $a 1] - [lindex $b 1]}
}

proc sweep {items strip_height} {
    set ys [lmap item $items {lindex $item 2}]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set strips [expr {2 * max(1, int(round(($high - $low) / (2.0 * $strip_height))))}]
    set height [expr {($high - $low + 1.0) / $strips}]
    set rows [lrepeat $strips {}]
    foreach item $items {
        set row [expr {int(([lindex $item 2] - $low) / $height)}]
        lset rows $row [linsert [lindex $rows $row] end $item]
    }
    set order {}
    set row 0
    foreach members $rows {
        set members [lsort -command by_x $members]
        if {$row % 2} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        incr row
    }
    return $order
}

set strip_height [dbu $scan_strip]
set group_gap [dbu $scan_group_gap]
set chains {}
set first_chain 0
foreach {port count} $scan_chains {
    if {![dict exists $domains $port]} {
        error "no scan flop on $port, which should have $count chains"
    }
    set items [lmap inst [dict get $domains $port] {list $inst {*}[center $inst]}]
    set items [lsort -integer -index 2 $items]
    set total [llength $items]
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $items [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set band [lsort -command by_x $band]
        set groups {}
        set group {}
        set previous ""
        foreach item $band {
            if {$previous ne "" && [lindex $item 1] - $previous > $group_gap} {
                lappend groups $group
                set group {}
            }
            lappend group $item
            set previous [lindex $item 1]
        }
        lappend groups $group
        set order {}
        foreach group $groups {
            lappend order {*}[sweep $group $strip_height]
        }
        lappend chains [expr {$first_chain + $chain}] $port [lmap item $order {lindex $item 0}]
    }
    incr first_chain $count
}

# chain ends
# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the nearest one before it that may end the chain.
proc may_end {inst} {
    global chain_end_forbidden
    if {![info exists chain_end_forbidden]} {
        return 1
    }
    # The database keeps the netlist's escapes before brackets.
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $chain_end_forbidden {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

set reordered {}
foreach {chain port flops} $chains {
    set last [expr {[llength $flops] - 1}]
    if {![may_end [lindex $flops end]]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            if {[may_end [lindex $flops $index]]} {
                set held [lindex $flops end]
                lset flops end [lindex $flops $index]
                lset flops $index $held
                break
            }
        }
        if {![may_end [lindex $flops end]]} {
            error "chain $chain has no flop that may end it"
        }
    }
    lappend reordered $chain $port $flops
}
set chains $reordered

# stitching
# The scan outputs are tied low in the RTL, and the scan inputs first looped
# on each flop's own Q, some through buffers. Buffers, inverters and ties
# left without a load are removed.
proc drop_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" ||
            ![regexp {^sg13g2_(buf|inv)_\d+$|^sg13g2_tie(lo|hi)$} [[$driver getMaster] getName]]} {
            return
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

foreach {chain port flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "chain $chain has no scan_in or scan_out port"
    }

    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source
    }
    set loops {}
    foreach flop $flops {
        set input [$flop findITerm SCD]
        lappend loops [$input getNet]
        $input disconnect
        $input connect $source
        set source [[$flop findITerm Q] getNet]
    }
    foreach net [lsort -unique $loops] {
        drop_dead_drivers $net
    }

    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        drop_dead_drivers $tied
    }
    if {[llength [$source getBTerms]]} {
        # The last flop already drives a port, so the scan output gets a buffer of its own.
        set last [[lindex $flops end] getBBox]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
        $buffer setLocation [$last xMin] [$last yMin]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "scan_out_net_$chain"]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $output
        set source $output
    }
    $scan_out connect $source

    set length 0
    set previous [[lindex [$scan_in getBPins] 0] getBBox]
    set previous [list [$previous xMin] [$previous yMin]]
    foreach flop $flops {
        set here [center $flop]
        set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }
    puts [format "chain %d on %s: %d flops, %.0f um from scan_in to the last flop, which is %s at (%.0f, %.0f)" \
        $chain $port [llength $flops] [microns $length] [[lindex $flops end] getName] \
        [microns [lindex $previous 0]] [microns [lindex $previous 1]]]
}

# SCD pins of flops left off every chain still loop on their own Q.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        set input [$inst findITerm SCD]
        if {[$input getNet] eq [[$inst findITerm Q] getNet]} {
            error "[$inst getName] is on no chain"
        }
    }
}

save_stage stitch
