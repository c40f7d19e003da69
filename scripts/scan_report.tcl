# Chain and position of named scan flops in a routed netlist

set top $::env(SCAN_TOP)
set patterns $::env(REPORT_FLOPS)
set expected $::env(REPORT_COUNT)
set table $::env(REPORT_TABLE)

foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
    read_verilog $netlist
}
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

# The database keeps the netlist's escapes before brackets.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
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

# chains
# Each chain is walked back from its scan_out port through buffers, delay
# cells and inverters, and from each scan flop's Q to its SCD pin, until it
# reaches a port. Positions count from scan_in, so the first flop after the
# port is 1.
set chains [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set source "nothing"
    set seen [dict create]
    while {$net ne "NULL" && ![dict exists $seen $net]} {
        dict set seen $net 1
        set port ""
        foreach input [$net getBTerms] {
            if {[$input getIoType] eq "INPUT"} {
                set port [$input getName]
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
        if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "Q"} {
            set flops [linsert $flops 0 $inst]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+|dlyb\w+)$} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            set source "[$inst getName] ([[$inst getMaster] getName])"
            break
        }
    }
    if {$source ne "scan_in\[$chain\]"} {
        result FAIL "chain $chain" "starts at $source, not scan_in\[$chain\]"
        continue
    }
    dict set chains $chain $flops
}

set place [dict create]
dict for {chain flops} $chains {
    set position 0
    foreach inst $flops {
        incr position
        dict set place $inst [list $chain $position [llength $flops]]
    }
}

# named flops
# In the top the partitions' chains run from scan_in[4+4p] on, so each
# partition's own chain is the top's chain less its first number.
set partitions [dict create]
set rows {}
set missing {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set matched 0
    foreach pattern $patterns {
        if {[string match $pattern $name] || [string match */$pattern $name]} {
            set matched 1
        }
    }
    if {!$matched || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set partition [expr {[string first / $name] >= 0 ? [lindex [split $name /] 0] : $top}]
    dict incr partitions $partition
    if {![dict exists $place $inst]} {
        lappend missing $name
        continue
    }
    lassign [dict get $place $inst] chain position length
    set own [expr {$partition eq $top ? $chain : $chain % 4}]
    lappend rows [list $partition [lindex [split $name /] end] $chain $own $position $length [expr {$length - $position}]]
}

if {[llength $missing]} {
    result FAIL coverage "[llength $missing] named flops on no whole chain, such as [lindex $missing 0]"
}
if {![dict size $partitions]} {
    result FAIL flops "no scan flop matches $patterns"
}
dict for {partition count} $partitions {
    if {$count != $expected} {
        result FAIL $partition "$count flops match $patterns, not $expected"
    }
}

set channel [open $table w]
puts $channel [format "%-10s %-34s %5s %9s %9s %7s %13s" level flop chain "own chain" position length "shift clocks"]
foreach row [lsort -dictionary $rows] {
    puts $channel [format "%-10s %-34s %5d %9d %9d %7d %13d" {*}$row]
}
close $channel
set channel [open $table]
puts -nonewline [read $channel]
close $channel

if {$failures} {
    puts "scan report: $top fails $failures items"
    exit 1
}
puts "scan report: $top has every one of its [llength $rows] named flops on a whole chain"
