# Bad input for the scan shift check: a copy of a netlist in which one flop
# takes its scan data from another chain

set top echo_part
if {[info exists ::env(FAULT_TOP)]} {
    set top $::env(FAULT_TOP)
}

foreach lef $::env(FAULT_LEFS) {
    read_lef $lef
}
read_verilog $::env(FAULT_INPUT)
link_design $top
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc flop_back {chain steps} {
    global block
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flop ""
    while {$steps > 0 && $net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "chain $chain ends before its flops are counted"
        }
        if {[$driver findITerm SCD] ne "NULL"} {
            set flop $driver
            incr steps -1
            set net [[$driver findITerm SCD] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return $flop
}

# The chain that holds a flop, found by walking every chain back from its port.
proc chain_of {victim} {
    global block
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
            continue
        }
        set net [$bterm getNet]
        set seen [dict create]
        while {$net ne "NULL" && ![dict exists $seen $net]} {
            dict set seen $net 1
            set driver [driver_of $net]
            if {$driver eq "" || [[$driver getMaster] isBlock]} {
                break
            }
            if {$driver eq $victim} {
                return $chain
            }
            set pin [expr {[$driver findITerm SCD] ne "NULL" ? "SCD" : "A"}]
            set iterm [$driver findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
    }
    error "[$victim getName] is on no chain"
}

# victim
# FAULT_VICTIM picks the flop by name, or else it is the one halfway along chain 1.
if {[info exists ::env(FAULT_VICTIM)]} {
    set victims {}
    foreach inst [$block getInsts] {
        if {[string match $::env(FAULT_VICTIM) [string map {\\ {}} [$inst getName]]]} {
            lappend victims $inst
        }
    }
    if {![llength $victims]} {
        error "no flop matches $::env(FAULT_VICTIM)"
    }
    set victim [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $victims] 0]
    set chain [chain_of $victim]
} else {
    set chain 1
    set victim [flop_back $chain 700]
}
set donor [flop_back 2 700]
set pin [$victim findITerm SCD]
set net [[$donor findITerm SCD] getNet]
puts "cut: [$victim getName] on chain $chain now takes its scan data from [$net getName] of chain 2"
$pin disconnect
$pin connect $net
write_verilog $::env(FAULT_OUTPUT)
