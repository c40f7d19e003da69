# Scan chain trace of a routed netlist, for the shift simulation

set top $::env(SCAN_TOP)
set chain_file $::env(SCAN_CHAINS)

foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
    read_verilog $netlist
}
# The partitions' netlists are linked into the top, so the trace is flat.
link_design $top
set block [ord::get_db_block]

set failures 0
proc result {status item detail} {
    global failures
    puts [format "%-5s %s: %s" $status $item $detail]
    if {$status eq "FAIL"} {
        incr failures
    }
}

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    return $drivers
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return "NULL"
    }
    return [$iterm getNet]
}

# The clock port behind a clock pin, through the tree and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set drivers [driver_of $net]
        if {[llength $drivers] != 1} {
            return ""
        }
        set inst [[lindex $drivers 0] getInst]
        set next "NULL"
        foreach pin {A CLK} {
            set next [input_net $inst $pin]
            if {$next ne "NULL"} {
                break
            }
        }
        set net $next
    }
    return ""
}

# scan flops
# Every cell with a scan data pin counts, inside the partitions too.
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops $inst ""
    }
}
if {![dict size $scan_flops]} {
    result FAIL flops "no scan flop in $top"
}

# chains
# Each chain is followed backwards from its scan_out port, through the
# buffers and delay cells that repair added, and from each scan flop's Q to
# its SCD pin, until a port or some other driver is met. An inverter on the
# way is counted, because the simulation must then expect the stream
# inverted.
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend chains $chain
    }
}
set chains [lsort -integer $chains]

set channel [open $chain_file w]
foreach chain $chains {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set inverted 0
    set clocks {}
    set source "nothing"
    set seen [dict create]
    while {$net ne "NULL"} {
        if {[dict exists $seen $net]} {
            set source "a loop at [$net getName]"
            break
        }
        dict set seen $net 1
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            set source $port
            break
        }
        set drivers [driver_of $net]
        if {[llength $drivers] != 1} {
            set source "[llength $drivers] drivers on [$net getName]"
            break
        }
        set iterm [lindex $drivers 0]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $scan_flops $inst] && [[$iterm getMTerm] getName] eq "Q"} {
            if {[dict get $scan_flops $inst] ne ""} {
                set source "[$inst getName], already on chain [dict get $scan_flops $inst]"
                break
            }
            dict set scan_flops $inst $chain
            incr length
            dict set clocks [clock_port [input_net $inst CLK]] 1
            set net [input_net $inst SCD]
        } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+|dlyb\w+)$} $master]} {
            set net [input_net $inst A]
        } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
            set inverted [expr {!$inverted}]
            set net [input_net $inst A]
        } else {
            set source "[$inst getName]/[[$iterm getMTerm] getName] ($master)"
            break
        }
    }

    set clocks [dict keys $clocks]
    set clock [expr {[llength $clocks] == 1 && [lindex $clocks 0] ne "" ? [lindex $clocks 0] : "none"}]
    puts $channel "$chain $clock $length $inverted"
    set detail "$length flops on [join $clocks {, }], from $source"
    if {$inverted} {
        append detail ", inverted"
    }
    if {$source ne "scan_in\[$chain\]"} {
        result FAIL "chain $chain" "starts at $source, not scan_in\[$chain\] ($length flops back from scan_out)"
    } elseif {$clock eq "none"} {
        result FAIL "chain $chain" "$length flops on clocks {$clocks}"
    } else {
        result PASS "chain $chain" $detail
    }
}
close $channel

# coverage
# An unused spare flop keeps its clock on a tie cell and stays off the
# chains, so it is not counted. A used one must be on a chain like any other.
proc unused_spare_flop {inst} {
    if {![string match spare_* [lindex [split [$inst getName] /] end]]} {
        return 0
    }
    set net [input_net $inst CLK]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [driver_of $net] {
        if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set missed {}
set spares_left 0
dict for {inst chain} $scan_flops {
    if {$chain ne ""} {
        continue
    }
    if {[unused_spare_flop $inst]} {
        incr spares_left
    } else {
        lappend missed [$inst getName]
    }
}
set total [expr {[dict size $scan_flops] - $spares_left}]
if {[llength $missed]} {
    result FAIL coverage "[llength $missed] of $total scan flops on no chain, such as [lindex $missed 0]"
} else {
    set detail "all $total scan flops on the [llength $chains] chains"
    if {$spares_left} {
        append detail ", leaving out $spares_left unused spare flops whose clocks are tied off"
    }
    result PASS coverage $detail
}

if {$failures} {
    puts "scan trace: $top fails $failures items"
    exit 1
}
puts "scan trace: $top has [llength $chains] whole chains"
