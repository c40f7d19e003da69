# Global placement, timing driven

source [file join [file dirname [info script]] open.tcl]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# constraint check
# Every endpoint must be timed before the placer spends effort on timing.
# Asynchronous inputs and outputs are bounded by set_max_delay alone, so they
# and the synchronizer inputs that only such inputs reach are no gaps.
with_output_to_variable setup_report {
    check_setup -verbose
}
puts $setup_report
set asynchronous {}
foreach ports {asynchronous_inputs asynchronous_outputs} {
    if {[info exists $ports]} {
        lappend asynchronous {*}[set $ports]
    }
}
proc excused {kind name} {
    global asynchronous
    if {[string match "*set_input_delay*" $kind] || [string match "*set_output_delay*" $kind]} {
        return [expr {$name in $asynchronous}]
    }
    if {[string match "*unconstrained endpoint*" $kind] && $name in $asynchronous} {
        return 1
    }
    if {[string match "*unconstrained endpoint*" $kind] && [llength [get_pins -quiet $name]]} {
        set starts [get_fanin -to [get_pins $name] -startpoints_only]
        foreach start $starts {
            if {[get_full_name $start] ni $asynchronous} {
                return 0
            }
        }
        return [llength $starts]
    }
    return 0
}

# A warning counts unless every name listed under it is excused.
set warnings {}
set kind ""
foreach line [split $setup_report \n] {
    if {[regexp {^(Warning|\[WARNING)} $line]} {
        set kind $line
        dict set warnings $kind {}
    } elseif {$kind ne "" && [string trim $line] ne ""} {
        dict lappend warnings $kind [string trim $line]
    }
}
set gaps {}
dict for {kind names} $warnings {
    if {![llength $names]} {
        lappend gaps $kind
    }
    foreach name $names {
        if {![excused $kind $name]} {
            lappend gaps "$kind $name"
        }
    }
}
if {[llength $gaps]} {
    error "check_setup: [llength $gaps] gaps, such as [lindex $gaps 0]"
}

global_placement -timing_driven -density $place_density

# read registers
# The strip access takes nearly the whole cycle at the slow corner, so the
# register that each A_DOUT pin drives is moved to the channel row right
# next to that pin. Detailed placement legalizes it there.
if {[info exists read_register_macro]} {
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $read_register_macro} {
            continue
        }
        set macro_box [$inst getBBox]
        set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            if {![string match $read_register_pins [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin_box [$iterm getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            foreach load [$net getITerms] {
                set register [$load getInst]
                if {[[$load getMTerm] getName] ne "D" || [$register getName] eq [$inst getName]} {
                    continue
                }
                set width [[$register getMaster] getWidth]
                set height [[$register getMaster] getHeight]
                set halo [ord::microns_to_dbu $macro_halo]
                if {[$pin_box yMin] < $macro_middle} {
                    set y [expr {[$macro_box yMin] - $halo - $height}]
                } else {
                    set y [expr {[$macro_box yMax] + $halo}]
                }
                $register setLocation [expr {$pin_x - $width / 2}] $y
                incr moved
            }
        }
    }
    puts "read registers moved next to their pins: $moved"
    if {$moved == 0} {
        error "no read register found at $read_register_pins of $read_register_macro"
    }
}

# lane registers
# Each register that drives a partition's input pin is fixed in the row
# nearest that pin, a gap west of the partition's halo, so the long wire of
# the cycle lies in front of the register. The pins are 6.3 um apart, more
# than a row, so no two registers meet. With the FIFO entries gated, the
# FIFO's flops and read multiplexer spread north into this column, and the
# legalizer had pushed two registers more than two rows off their pins, so
# the registers are fixed and the other cells give way.
if {[info exists lane_register_pins]} {
    set moved 0
    set lane_gates [dict create]
    set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]

    # the row nearest a height that holds x, as its y, orientation and x origin
    proc lane_row {y x} {
        global block
        set best {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$x < [$box xMin] || $x > [$box xMax]} {
                continue
            }
            set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [$box yMin] [$row getOrient] [$box xMin]]
            }
        }
        return [lrange $best 1 end]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} {
            continue
        }
        set macro_box [$inst getBBox]
        set halo [ord::microns_to_dbu $macro_halo]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set lane_pin 0
            foreach pattern $lane_register_pins {
                if {[string match $pattern [$mterm getName]]} {
                    set lane_pin 1
                }
            }
            if {!$lane_pin || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "partition pin [$inst getName]/[$mterm getName] is not connected"
            }

            # The timing-driven placer may have buffered the net, so buffers are passed.
            set driver ""
            while {$net ne "NULL"} {
                set driver ""
                foreach pin [$net getITerms] {
                    if {[$pin isOutputSignal]} {
                        set driver [$pin getInst]
                    }
                }
                if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
            if {$driver eq "" || ![string match $lane_register_cells [[$driver getMaster] getName]]} {
                error "[$inst getName]/[$mterm getName] is not driven by a lane register"
            }
            set pin_box [$iterm getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set width [[$driver getMaster] getWidth]
            set x [expr {[$macro_box xMin] - $halo - [ord::microns_to_dbu $lane_register_gap] - $width}]
            set row [lane_row $pin_y $x]
            set x [expr {$x - ($x - [lindex $row 2]) % $site_dbu}]
            $driver setOrient [lindex $row 1]
            $driver setLocation $x [lindex $row 0]
            $driver setPlacementStatus FIRM
            incr moved

            # the gate of the lane's data registers
            set clock [[$driver findITerm CLK] getNet]
            foreach pin [$clock getITerms] {
                set gate [$pin getInst]
                if {[$pin isOutputSignal] && [string match *slgcp* [[$gate getMaster] getName]]} {
                    dict lappend lane_gates [$gate getName] [list $x [lindex $row 0]]
                }
            }
        }
    }
    puts "lane registers fixed next to their partition pins: $moved"
    if {$moved == 0} {
        error "no lane register found at $lane_register_pins of $partition_master"
    }

    # Each lane gate goes west of its registers, level with the middle one, so
    # that it sits at the root of its own subtree.
    dict for {name places} $lane_gates {
        set gate [$block findInst $name]
        set ys [lsort -integer [lmap place $places {lindex $place 1}]]
        set middle [expr {[lindex $ys [expr {[llength $ys] / 2}]] + 1}]
        set x [expr {[lindex [lindex $places 0] 0] - [[$gate getMaster] getWidth] - 4 * $site_dbu}]
        set row [lane_row $middle $x]
        $gate setOrient [lindex $row 1]
        $gate setLocation [expr {$x - ($x - [lindex $row 2]) % $site_dbu}] [lindex $row 0]
    }
    puts "lane gates moved beside their registers: [dict size $lane_gates]"
}

# checks
global_connect
source $flow_dir/check_supply.tcl
source $flow_dir/check_macros.tcl

estimate_parasitics -placement
report_tns
report_wns

save_stage gpl def verilog
