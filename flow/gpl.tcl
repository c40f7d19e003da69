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

# memory test
# The BIST's controller and compares are fenced before placement, each in a
# box sized from its cells at bist_density. A fence holds the registers named
# and the logic that only they read, found back from their inputs.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"}]
}

proc output_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            return [list port]
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
    }
    return $loads
}

proc exclusive_cone {members} {
    set inside [dict create]
    foreach inst $members {
        dict set inside $inst 1
    }
    set next $members
    while {[llength $next]} {
        set found {}
        foreach inst $next {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$iterm getNet] getITerms] {
                    set cell [$driver getInst]
                    if {![$driver isOutputSignal] || [dict exists $inside $cell] || ![is_logic $cell]} {
                        continue
                    }
                    set loads [output_loads $cell]
                    set outside [lmap load $loads {expr {[dict exists $inside $load] ? [continue] : $load}}]
                    if {[llength $loads] && ![llength $outside]} {
                        dict set inside $cell 1
                        lappend found $cell
                    }
                }
            }
        }
        set next $found
    }
    return [dict keys $inside]
}

proc macro_box {pattern} {
    global block
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "no macro matches $pattern"
}

proc cells_area {cells} {
    set area 0.0
    foreach inst $cells {
        set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
    return $area
}

# fence NAME CELLS X0 Y0 X1 Y1, in microns
proc fence {name cells x0 y0 x1 y1} {
    global block
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "memory test %s: %d cells, %.0f um2, fenced in %.2f x %.2f um at (%.2f, %.2f) um" \
        $name [llength $cells] [cells_area $cells] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

proc snap {value step origin} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

if {[info exists bist_controller]} {
    set core_x0 [microns [[$block getCoreArea] xMin]]
    set core_y0 [microns [[$block getCoreArea] yMin]]

    # Registers of each fence, and the fail bits that each compare ends in.
    set members [dict create controller {}]
    set compare_patterns {}
    foreach {name bits place} $bist_compares {
        dict set members $name {}
        lappend compare_patterns {*}$bits
    }
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        if {[is_logic $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach {compare bits place} $bist_compares {
            if {[matches_any $name $bits]} {
                dict lappend members $compare $inst
            }
        }
        if {[matches_any $name $bist_controller] && ![matches_any $name $compare_patterns]} {
            dict lappend members controller $inst
        }
    }
    dict for {name registers} $members {
        if {![llength $registers]} {
            error "the memory test's $name has no register"
        }
    }

    # The controller stands against the column's west halo, level with the
    # middle pair of strips and so between the mouths of the two channels.
    set cells [exclusive_cone [dict get $members controller]]
    set height [expr {[cells_area $cells] / $bist_density / $bist_controller_width}]
    set height [expr {ceil($height / $row_height) * $row_height}]
    set low [microns [[macro_box [lindex $corridor_strips 0]] yMin]]
    set high [microns [[macro_box [lindex $corridor_strips 1]] yMax]]
    set y0 [snap [expr {($low + $high - $height) / 2}] $row_height $core_y0]
    set x1 [expr {[microns [[macro_box [lindex $corridor_strips 0]] xMin]] - $macro_halo}]
    fence bist_controller $cells [expr {$x1 - $bist_controller_width}] $y0 $x1 [expr {$y0 + $height}]

    # A strip pair's compare fills the east mouth of the pair's channel, as
    # high as the channel and as wide as its cells need. The profile table's
    # stands under the table's east end, beside its read register.
    foreach {name bits place} $bist_compares {
        set cells [exclusive_cone [dict get $members $name]]
        set area [expr {[cells_area $cells] / $bist_density}]
        lassign $place side first second
        set box [macro_box $first]
        if {$side eq "east_mouth"} {
            set other [macro_box $second]
            set low [microns [expr {min([$box yMax], [$other yMax])}]]
            set high [microns [expr {max([$box yMin], [$other yMin])}]]
            set height [expr {ceil($area / $bist_compare_width / $row_height) * $row_height}]
            set y0 [snap [expr {($low + $high - $height) / 2}] $row_height $core_y0]
            set x0 [snap [expr {[microns [$box xMax]] + $macro_halo + $bist_compare_gap}] $site_width $core_x0]
            fence bist_$name $cells $x0 $y0 [expr {$x0 + $bist_compare_width}] [expr {$y0 + $height}]
        } else {
            set x1 [snap [microns [$box xMax]] $site_width $core_x0]
            set y1 [snap [expr {[microns [$box yMin]] - $macro_halo}] $row_height $core_y0]
            set height [expr {ceil($area / $bist_compare_width / $row_height) * $row_height}]
            fence bist_$name $cells [expr {$x1 - $bist_compare_width}] [expr {$y1 - $height}] $x1 $y1
        }
    }
}

# At the top, the start synchronizer and the gates that join the partitions'
# done and fail go into a fence by the west pins, level with the memory
# test's ports.
if {[info exists bist_port_cells]} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[matches_any [plain_name $inst] $bist_port_cells] && ![is_logic $inst]} {
            lappend registers $inst
        }
    }
    set pins {}
    foreach name $bist_port_outputs {
        set net [[$block findBTerm $name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend registers [$iterm getInst]
            }
        }
    }
    foreach name [concat $bist_port_inputs $bist_port_outputs] {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend pins [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $registers]} {
        error "no cell matches the memory test's port cells $bist_port_cells"
    }
    set cells [exclusive_cone $registers]
    set height [expr {ceil([cells_area $cells] / $bist_density / $bist_port_width / $row_height) * $row_height}]
    set core_x0 [microns [[$block getCoreArea] xMin]]
    set core_y0 [microns [[$block getCoreArea] yMin]]
    set middle [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
    set y0 [snap [expr {$middle - $height / 2}] $row_height $core_y0]
    set x0 [snap [expr {$core_x0 + $bist_port_gap}] $site_width $core_x0]
    fence bist_ports $cells $x0 $y0 [expr {$x0 + $bist_port_width}] [expr {$y0 + $height}]
}

# Placement's repair would buffer a strip's read data net, or a BIST input
# net, while its register still stands far from the macro, and the register
# could then no longer be moved to its pins, so these nets are kept as they
# are until it has been.
set pin_nets {}
foreach {masters pins} [list \
        [expr {[info exists read_register_macro] ? $read_register_macro : {}}] \
        [expr {[info exists read_register_pins] ? $read_register_pins : {}}] \
        [expr {[info exists bist_driver_macros] ? $bist_driver_macros : {}}] \
        [expr {[info exists bist_driver_pins] ? $bist_driver_pins : {}}]] {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[matches_any [[$iterm getMTerm] getName] $pins] && $net ne "NULL" && ![$net isSpecial]} {
                lappend pin_nets $net
            }
        }
    }
}
foreach net [lsort -unique $pin_nets] {
    $net setDoNotTouch 1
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

# memory test drivers
# Each register behind a macro's BIST inputs, through any buffers that
# placement put on the way, is moved to the middle of the pins that it
# drives, in the channel row that lies bist_driver_rows beyond the row next
# to the macro, clear of the read registers.
if {[info exists bist_driver_pins]} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $bist_driver_macros} {
            continue
        }
        set macro_box [$inst getBBox]
        set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
        set pins_of [dict create]
        foreach iterm [$inst getITerms] {
            if {![matches_any [[$iterm getMTerm] getName] $bist_driver_pins] || ![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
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
            if {$driver ne "" && [[$driver getMaster] isSequential] && [$driver findITerm SCD] ne "NULL"} {
                dict lappend pins_of $driver $iterm
            }
        }
        if {![dict size $pins_of]} {
            error "no register drives $bist_driver_pins of [$inst getName]"
        }
        dict for {register pins} $pins_of {
            set xs [lmap pin $pins {expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set pin_y [[lindex $pins 0] getBBox]
            set width [[$register getMaster] getWidth]
            set height [[$register getMaster] getHeight]
            set offset [expr {[dbu $macro_halo] + $bist_driver_rows * [dbu $row_height]}]
            if {[$pin_y yMin] < $macro_middle} {
                set y [expr {[$macro_box yMin] - $offset - $height}]
            } else {
                set y [expr {[$macro_box yMax] + $offset}]
            }
            $register setLocation [expr {$x - $width / 2}] $y
            incr moved
        }
    }
    puts "memory test drivers moved next to their pins: $moved"
}

foreach net [lsort -unique $pin_nets] {
    $net setDoNotTouch 0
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
