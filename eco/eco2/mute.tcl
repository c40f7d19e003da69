# eco2: the exact mute mapped onto the routed partition's spare cells

source [file join $::env(FLOW_DIR) open.tcl]

# the difference
# The patched RTL adds s9_muted, a zero test of s8_attenuation on stage 9's
# gated clock, and masks the three low bits of stage 10's amplitude with it.
# Each line is a spare function and its pins. A pin takes the net now on a
# base pin (pin:), a new net of the ECO (net:), the leaf clock net of the
# nearest base register of a stage (clock:), or moves a base pin onto the
# cell's output (drive:). Functions are mapped in this order, so that the
# zero test gathers at the attenuation registers, the masks at stage 10 and
# the flag between them, and only one of the ECO's nets crosses the column.
set amplitude u_interp.s10_amplitude
set stage_registers {u_interp.s9_*}

# The zero test is symmetric in its inputs, so the attenuation registers
# are paired from west to east, which keeps each pair's gate short.
set attenuation {}
for {set bit 102} {$bit <= 111} {incr bit} {
    set inst [$block findInst "u_pattern.s8_side\[$bit\]\$_DFF_P_"]
    if {$inst eq "NULL"} {
        error "eco2: no register for attenuation bit [expr {$bit - 102}]"
    }
    lappend attenuation [list [$inst getName] [[$inst getBBox] xMin]]
}
set bits [lmap entry [lsort -integer -index 1 $attenuation] {lindex $entry 0}]

set difference [subst {
    zero_pair0  nor2  {A pin:[lindex $bits 0]/Q B pin:[lindex $bits 1]/Q Y net:zero_pair0}
    zero_pair1  nor2  {A pin:[lindex $bits 2]/Q B pin:[lindex $bits 3]/Q Y net:zero_pair1}
    zero_pair2  nor2  {A pin:[lindex $bits 4]/Q B pin:[lindex $bits 5]/Q Y net:zero_pair2}
    zero_pair3  nor2  {A pin:[lindex $bits 6]/Q B pin:[lindex $bits 7]/Q Y net:zero_pair3}
    any_high    or2   {A pin:[lindex $bits 8]/Q B pin:[lindex $bits 9]/Q X net:any_high}
    any_low     nand2 {A net:zero_pair0 B net:zero_pair1 Y net:any_low}
    any_middle  nand2 {A net:zero_pair2 B net:zero_pair3 Y net:any_middle}
    any_eight   or2   {A net:any_low B net:any_middle X net:any_eight}
    zero        nor2  {A net:any_eight B net:any_high Y net:zero}
    mask0       mux2  {S net:muted A0 pin:${amplitude}\[0\]\$_DFF_P_/D X drive:${amplitude}\[0\]\$_DFF_P_/D}
    mask1       mux2  {S net:muted A0 pin:${amplitude}\[1\]\$_DFF_P_/D X drive:${amplitude}\[1\]\$_DFF_P_/D}
    mask2       mux2  {S net:muted A0 pin:${amplitude}\[2\]\$_DFF_P_/D X drive:${amplitude}\[2\]\$_DFF_P_/D}
    muted       flop  {D net:zero CLK clock:$stage_registers Q net:muted}
}]
set outputs {Y X Q}

proc base_iterm {reference} {
    global block
    set slash [string last / $reference]
    set inst [$block findInst [string range $reference 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco2: no instance [string range $reference 0 [expr {$slash - 1}]]"
    }
    set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco2: $reference has no net"
    }
    return $iterm
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free spares by kind, with their places
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+_\d+)_([a-z]+[0-9]*[a-z]*)$} [$inst getName] -> group cell]} {
        continue
    }
    set kind [regsub {^(inv|tielo)\d$} $cell {\1}]
    if {[string match tie* $kind]} {
        continue
    }
    dict lappend free $kind [list [$inst getName] {*}[centre [$inst getBBox]]]
}

# mapping
# Each function takes the free spare nearest the middle of the pins that it
# joins, in the order above, so a function placed late sees the spares
# already chosen for its inputs.
set touched [dict create]
set new_nets [dict create]
set mapped [dict create]
set report {}
proc new_net {name} {
    global block new_nets touched
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block eco2_$name]
        dict set new_nets $name $net
        dict set touched [$net getName] new
    }
    return [dict get $new_nets $name]
}
proc touch {net why} {
    global touched
    if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $why
    }
}

foreach {function kind pins} $difference {
    # the places this function joins
    set places {}
    foreach {pin target} $pins {
        lassign [split $target :] how what
        switch $how {
            pin - drive {
                lappend places [centre [[base_iterm $what] getBBox]]
            }
            net {
                foreach {other other_kind other_pins} $difference {
                    if {[dict exists $mapped $other] && [lsearch -exact $other_pins $target] >= 0} {
                        lappend places [lrange [dict get $mapped $other] 1 2]
                    }
                }
            }
        }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]

    # the nearest free spare of the kind
    set best -1
    set candidates [dict get $free $kind]
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        lassign [lindex $candidates $index] name spare_x spare_y
        set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "eco2: no free spare $kind for $function"
    }
    lassign [lindex $candidates $best] spare spare_x spare_y
    dict set free $kind [lreplace $candidates $best $best]
    dict set mapped $function [list $spare $spare_x $spare_y]
    set inst [$block findInst $spare]
    $inst setDoNotTouch 0

    # connections
    foreach {pin target} $pins {
        lassign [split $target :] how what
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            touch $old tie
            $iterm disconnect
        }
        switch $how {
            pin {
                set net [[base_iterm $what] getNet]
                touch $net gains
            }
            clock {
                set nearest ""
                foreach register [$block getInsts] {
                    if {![string match $what [$register getName]] || [$register findITerm CLK] eq "NULL"} {
                        continue
                    }
                    lassign [centre [$register getBBox]] register_x register_y
                    set distance [expr {hypot($register_x - $spare_x, $register_y - $spare_y)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                        set nearest [list $register $distance]
                    }
                }
                set net [[[lindex $nearest 0] findITerm CLK] getNet]
                touch $net gains
                lappend report [format "clock: %s from %s, %.1f um" $function [[lindex $nearest 0] getName] \
                    [expr {[lindex $nearest 1] / [$block getDbUnitsPerMicron]}]]
            }
            net {
                set net [new_net $what]
            }
            drive {
                set net [new_net $function]
                set base [base_iterm $what]
                touch [$base getNet] loses
                $base disconnect
                $base connect $net
            }
        }
        $iterm connect $net
    }
    set farthest 0
    foreach place $places {
        set farthest [expr {max($farthest, hypot([lindex $place 0] - $spare_x, [lindex $place 1] - $spare_y))}]
    }
    lappend report [format "%-11s %-6s %-22s %7.1f um from the middle of its pins, %7.1f um to the farthest" \
        $function $kind $spare [expr {$best_distance / [$block getDbUnitsPerMicron]}] \
        [expr {$farthest / [$block getDbUnitsPerMicron]}]]
}

# scan
# The used flop joins the chain of its own clock at the nearest link
# between two flops, with the scan enable of the flop that follows it.
foreach {function kind pins} $difference {
    if {$kind ne "flop"} {
        continue
    }
    set flop [$block findInst [lindex [dict get $mapped $function] 0]]
    lassign [centre [$flop getBBox]] x y
    set best ""
    foreach inst [$block getInsts] {
        if {$inst eq $flop || [string match spare_* [$inst getName]]} {
            continue
        }
        set scan_data [$inst findITerm SCD]
        if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} {
            continue
        }
        set driver ""
        foreach iterm [[$scan_data getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[$driver getMTerm] getName] ne "Q"} {
            continue
        }
        lassign [centre [$inst getBBox]] inst_x inst_y
        set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance [[$driver getInst] getName]]
        }
    }
    set next [lindex $best 0]
    set link [[$next findITerm SCD] getNet]
    set enable [[$next findITerm SCE] getNet]
    foreach {pin net why} [list SCD $link gains SCE $enable gains] {
        set iterm [$flop findITerm $pin]
        [$iterm getNet] setDoNotTouch 0
        touch [$iterm getNet] tie
        $iterm disconnect
        $iterm connect $net
        touch $net $why
    }
    set muted [[$flop findITerm Q] getNet]
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $muted
    touch $link loses
    lappend report [format "scan: %s between %s and %s, %.1f um" [$flop getName] [lindex $best 2] \
        [$next getName] [expr {[lindex $best 1] / [$block getDbUnitsPerMicron]}]]
}

# touched nets lose their wires
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set channel [open $out/reports/eco2_map.rpt w]
foreach line $report {
    puts $line
    puts $channel $line
}
puts $channel "\ntouched nets: [dict size $touched]"
dict for {name why} $touched {
    puts $channel "$why $name"
}
close $channel
set channel [open $out/eco2_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel
puts "touched nets: [dict size $touched]"

save_stage patched def
