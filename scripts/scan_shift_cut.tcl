# Bad input for the scan shift check: a copy of the partition netlist in
# which a flop halfway along chain 1 takes its scan data from chain 2

foreach lef $::env(FAULT_LEFS) {
    read_lef $lef
}
read_verilog $::env(FAULT_INPUT)
link_design echo_part
set block [ord::get_db_block]

proc flop_back {chain steps} {
    global block
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flop ""
    while {$steps > 0 && $net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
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

set victim [flop_back 1 700]
set donor [flop_back 2 700]
set pin [$victim findITerm SCD]
set net [[$donor findITerm SCD] getNet]
puts "cut: [$victim getName] on chain 1 now takes its scan data from [$net getName] of chain 2"
$pin disconnect
$pin connect $net
write_verilog $::env(FAULT_OUTPUT)
