# Strip clock advance: each pattern strip's clock is taken from higher up the
# tree until it arrives the planned advance ahead of its read registers

source $flow_dir/block_clock.tcl

# the clock pins of the registers that a strip's outputs drive
proc strip_read_registers {inst} {
    global strip_clock_outputs
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![string match $strip_clock_outputs [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend pins [[$load getInst] getName]/CLK
            }
        }
    }
    return $pins
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# the net's driving pin, or NULL at a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $strip_clock_macro} {
        lappend strips $inst
    }
}
if {![llength $strips]} {
    error "strip clock: no instance of $strip_clock_macro"
}

foreach inst $strips {
    set name [$inst getName]
    set clock_pin $name/$strip_clock_pin
    set registers [strip_read_registers $inst]
    if {![llength $registers]} {
        error "strip clock: $name drives no read register"
    }

    # The strip's other clock pins (A_BIST_CLK) share the net of its main one,
    # as in the RTL, so that a BIST read is launched like a functional read.
    # The tree builder may have hung them on another leaf.
    set net [[$inst findITerm $strip_clock_pin] getNet]
    foreach pin $strip_clock_shared_pins {
        set shared [$inst findITerm $pin]
        if {[$shared getNet] ne $net} {
            $shared disconnect
            $shared connect $net
        }
    }

    # The branch that moves is the strip's own leaf buffer when it drives
    # only the strip's clock pins, else those pins together.
    set branches {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[$iterm getInst] eq $inst} {
            lappend branches $iterm
        } else {
            incr others
        }
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && !$others} {
        set leaf [$driver getInst]
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set branches [list $iterm]
            }
        }
    }

    set register_arrival [mean_arrival $registers $strip_clock_corner]
    set before [expr {$register_arrival - [rise_arrival $clock_pin $strip_clock_corner]}]
    set advance $before
    set net [[lindex $branches 0] getNet]
    while {$advance < $strip_clock_advance - $strip_clock_tolerance} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error [format "strip clock: %s reaches the clock port with %.3f ns of advance" $name $advance]
        }
        set parent NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set parent [$iterm getNet]
            }
        }
        if {$parent eq "NULL"} {
            error "strip clock: [[$driver getInst] getName] has no input net"
        }
        set net $parent

        # A net that the branch would take past the fanout limit is passed by.
        if {[llength [$parent getITerms]] - 1 + [llength $branches] > $strip_clock_fanout} {
            continue
        }
        foreach branch $branches {
            $branch disconnect
            $branch connect $parent
        }
        estimate_parasitics -placement
        set register_arrival [mean_arrival $registers $strip_clock_corner]
        set advance [expr {$register_arrival - [rise_arrival $clock_pin $strip_clock_corner]}]
    }
    puts [format "strip clock: %s (%s) from %s, %.3f ns ahead of its %d read registers at %s (%.3f before)" \
        $name [join [concat $strip_clock_pin $strip_clock_shared_pins] {, }] [$net getName] $advance \
        [llength $registers] $strip_clock_corner $before]
    if {$advance > $strip_clock_limit} {
        error [format "strip clock: %s is %.3f ns ahead, more than the %.2f ns that its inputs allow" \
            $name $advance $strip_clock_limit]
    }
}
