#!/usr/bin/env tclsh
# Lists the pins of a LEF macro by edge and layer, and its supply stripes
#   tclsh scripts/lef_pins.tcl LEF MACRO

lassign $argv lef macro
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel

# pins of the macro, each with its direction, use and shapes
set inside 0
set pin ""
set pins [dict create]
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        MACRO {
            set inside [expr {[lindex $words 1] eq $macro}]
        }
        SIZE {
            if {$inside} {
                set width [lindex $words 1]
                set height [lindex $words 3]
            }
        }
        PIN {
            if {$inside} {
                set pin [lindex $words 1]
                dict set pins $pin {direction "" use SIGNAL shapes {}}
            }
        }
        DIRECTION - USE {
            if {$pin ne ""} {
                dict set pins $pin [string tolower [lindex $words 0]] [lindex $words 1]
            }
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin ne ""} {
                dict with pins $pin {
                    lappend shapes [list $layer {*}[lrange $words 1 4]]
                }
            }
        }
        END {
            if {[lindex $words 1] eq $pin} {
                set pin ""
            } elseif {[lindex $words 1] eq $macro} {
                set inside 0
            }
        }
    }
}
if {![info exists width] || ![dict size $pins]} {
    puts stderr "lef_pins: no macro $macro with pins in $lef"
    exit 1
}

# Edge of a shape that touches the outline, or inside.
proc edge_of {x0 y0 x1 y1} {
    global width height
    set near 0.01
    if {$x0 < $near} { return west }
    if {$x1 > $width - $near} { return east }
    if {$y0 < $near} { return south }
    if {$y1 > $height - $near} { return north }
    return inside
}

# Bus bits as ranges, such as in_data[127:0]
proc ranges {names} {
    set buses [dict create]
    set singles {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            lappend singles $name
        }
    }
    set parts [lsort -dictionary $singles]
    foreach base [lsort -dictionary [dict keys $buses]] {
        set bits [lsort -integer -decreasing [dict get $buses $base]]
        set high [lindex $bits 0]
        set low $high
        foreach bit [lrange $bits 1 end] {
            if {$bit == $low - 1} {
                set low $bit
                continue
            }
            lappend parts [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
            set high $bit
            set low $bit
        }
        lappend parts [expr {$high == $low ? "$base\[$high\]" : "$base\[$high:$low\]"}]
    }
    return $parts
}

# signal pins by edge, layer and direction
set groups [dict create]
set supplies [dict create]
dict for {name pin} $pins {
    set use [dict get $pin use]
    foreach shape [dict get $pin shapes] {
        lassign $shape layer x0 y0 x1 y1
        if {$use in {POWER GROUND}} {
            dict lappend supplies "$name $layer" [list $x0 $y0 $x1 $y1]
            continue
        }
        set key [list [edge_of $x0 $y0 $x1 $y1] $layer [string tolower [dict get $pin direction]]]
        set along [expr {[lindex $key 0] in {west east inside} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
        dict lappend groups $key [list $name $along]
        break
    }
}

puts [format "%s: %.2f x %.2f um" $macro $width $height]
puts [format "%-6s %-10s %-7s %6s  %-17s %s" edge layer dir pins "span (um)" names]
foreach key [lsort -index 0 [dict keys $groups]] {
    set members [dict get $groups $key]
    set positions [lmap member $members {lindex $member 1}]
    set span [format "%.1f to %.1f" [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
    puts [format "%-6s %-10s %-7s %6d  %-17s %s" {*}$key [llength $members] $span \
        [join [ranges [lsort -unique [lmap member $members {lindex $member 0}]]] {, }]]
}

# supply stripes, by direction and width, with their pitch
puts ""
puts [format "%-6s %-10s %7s  %-10s %8s %9s  %s" supply layer stripes direction width pitch "from (um)"]
foreach key [lsort [dict keys $supplies]] {
    lassign $key name layer
    set classes [dict create]
    foreach box [dict get $supplies $key] {
        lassign $box x0 y0 x1 y1
        set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
        set class [list [expr {$vertical ? "vertical" : "horizontal"}] [format %.2f [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]]]
        dict lappend classes $class [expr {$vertical ? $x0 : $y0}]
    }
    foreach class [lsort [dict keys $classes]] {
        set starts [lsort -real [dict get $classes $class]]
        set gaps [dict create]
        foreach first [lrange $starts 0 end-1] second [lrange $starts 1 end] {
            dict incr gaps [format %.2f [expr {$second - $first}]]
        }
        set pitch -
        if {[dict size $gaps]} {
            set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $gaps] 0]
        }
        puts [format "%-6s %-10s %7d  %-10s %8s %9s  %.2f to %.2f" $name $layer [llength $starts] {*}$class $pitch \
            [lindex $starts 0] [lindex $starts end]]
    }
}
