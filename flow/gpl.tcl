# Global placement, timing driven

source [file join [file dirname [info script]] open.tcl]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# constraint check
# Every endpoint must be timed before the placer spends effort on timing.
# Asynchronous inputs are bounded by set_max_delay alone, so they and the
# synchronizer inputs that only they reach are no gaps.
with_output_to_variable setup_report {
    check_setup -verbose
}
puts $setup_report
set asynchronous [expr {[info exists asynchronous_inputs] ? $asynchronous_inputs : {}}]
proc excused {kind name} {
    global asynchronous
    if {[string match "*set_input_delay*" $kind]} {
        return [expr {$name in $asynchronous}]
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
# Each register that drives a partition's input pin is moved level with
# that pin, a gap west of the partition's halo, so the long wire of the
# cycle lies in front of the register. Detailed placement legalizes it
# there.
if {[info exists lane_register_pins]} {
    set moved 0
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
            set height [[$driver getMaster] getHeight]
            set x [expr {[$macro_box xMin] - $halo - [ord::microns_to_dbu $lane_register_gap] - $width}]
            $driver setLocation $x [expr {$pin_y - $height / 2}]
            incr moved
        }
    }
    puts "lane registers moved next to their partition pins: $moved"
    if {$moved == 0} {
        error "no lane register found at $lane_register_pins of $partition_master"
    }
}

# checks
global_connect
source $flow_dir/check_supply.tcl
source $flow_dir/check_macros.tcl

estimate_parasitics -placement
report_tns
report_wns

save_stage gpl def verilog
