# Clock arrival of the routed level's blocks against its own registers

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] open.tcl]

set plan [open $out/clock_plan.tcl w]
if {![llength $hardened_blocks]} {
    puts $plan "set clock_eco_stages 0"
    puts $plan "set clock_eco_side none"
    close $plan
} else {
    source $flow_dir/block_clock.tcl
    extract_parasitics -ext_model_file $::env(FLOW_RCX)
    write_spef $out/clock_plan.spef
    read_spef $out/clock_plan.spef
    lassign [block_clock_balance] top_mean block_mean

    # The port budgets count from the mean of all registers, nearly all of
    # them in the blocks, so the top's own registers are brought to the
    # blocks' mean with whole buffer stages. The merge registers launch the
    # east outputs, whose hold counts from that mean, so the top's registers
    # end at the mean or just after it, never short of it.
    set late [expr {$block_mean - $top_mean}]
    if {$late > 0} {
        set stages [expr {int(ceil($late / $block_clock_step))}]
    } else {
        set stages [expr {int(floor(-$late / $block_clock_step))}]
    }
    set side [expr {$late > 0 ? "top" : "blocks"}]
    puts "clock plan: $stages buffer stages ahead of the [expr {$side eq "top" ? "top's own registers" : "blocks"}]"
    puts $plan "set clock_eco_stages $stages"
    puts $plan "set clock_eco_side $side"
    close $plan
}
