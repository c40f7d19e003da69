# Clock arrival of the routed level's blocks against its own registers

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] open.tcl]

set plan [open $out/clock_plan.tcl w]
if {![llength $hardened_blocks]} {
    puts $plan "set clock_eco_groups {}"
    close $plan
} else {
    source $flow_dir/block_clock.tcl
    extract_parasitics -ext_model_file $::env(FLOW_RCX)
    write_spef $out/clock_plan.spef
    read_spef $out/clock_plan.spef
    lassign [block_clock_balance] top_mean block_mean

    # The east outputs' hold counts from the mean of all registers, nearly
    # all of them in the blocks. Every leaf net of registers that launch
    # those outputs gets whole buffer stages until its earliest register
    # arrives the margin after the blocks' mean. No other register moves.
    set stages_total 0
    set groups {}
    dict for {net pins} [launch_groups $block_clock_outputs] {
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins {rise_arrival $pin $block_clock_corner}]]
        set early [expr {$block_mean + $block_clock_margin - $earliest}]
        if {$early <= 0} {
            continue
        }
        set stages [expr {int(ceil($early / $block_clock_step))}]
        lappend groups [list $stages $pins]
        incr stages_total $stages
        puts [format "clock plan: %s, %d registers, earliest %.3f ns, %d stages" $net [llength $pins] $earliest $stages]
    }
    puts "clock plan: $stages_total buffer stages on [llength $groups] leaf nets of the east launch registers"
    puts $plan [list set clock_eco_groups $groups]
    close $plan
}
