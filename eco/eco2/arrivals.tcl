# Clock arrival at the strip read registers and the east launch registers, one corner a session

set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) open.tcl]
read_spef $::env(ARRIVAL_SPEF)

# strip read registers
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $read_register_macro} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match $read_register_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                dict set registers [[$load getInst] getName] strip_read
            }
        }
    }
}

# east launch registers
foreach start [get_fanin -to [get_ports {lane_valid lane_data*}] -startpoints_only -only_cells] {
    if {[get_pins -quiet [get_full_name $start]/CLK] ne ""} {
        dict set registers [get_full_name $start] east_launch
    }
}

set channel [open $::env(ARRIVAL_OUT) w]
dict for {name group} $registers {
    set pin [get_pins "[string map {\[ \\\[ \] \\\]} $name]/CLK"]
    puts $channel [format "%s %s %.4f %.4f" $group $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $channel
puts "arrivals: [dict size $registers] registers"
