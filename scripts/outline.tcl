# Outline aspect and partition channels of a routed level

set level $::env(OUTLINE_LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/$level.cfg.tcl

foreach lef $::env(OUTLINE_LEFS) {
    read_lef $lef
}
read_def $::env(OUTLINE_INPUT)
set block [ord::get_db_block]

set failures 0
proc result {status item detail} {
    global failures
    puts [format "%-5s %-14s %s" $status $item $detail]
    if {$status eq "FAIL"} {
        incr failures
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Aspect targets are width over height: the partition about 2:1 and the top
# about 1:2. The band of 15% either way also holds the top's planned 1:1.8.
set aspect_target [dict create echo_part 2.0 echo_top 0.5]
set aspect_band 0.15

# outline
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
set target [dict get $aspect_target $level]
proc ratio {value} {
    if {$value >= 1.0} {
        return [format "%.2f:1" $value]
    }
    return [format "1:%.2f" [expr {1.0 / $value}]]
}
set detail [format "%.2f x %.2f um, width to height %s, target %s +/- %.0f%%" \
    $width $height [ratio $aspect] [ratio $target] [expr {100 * $aspect_band}]]
if {abs($aspect / $target - 1.0) <= $aspect_band} {
    result PASS outline $detail
} else {
    result FAIL outline $detail
}

# channels
# The column is listed north to south, so each channel lies between a
# member and the next one. The floorplan check holds them to their limit.
set column {}
foreach {pattern orientation} $macro_column {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend column $inst
        }
    }
}
if {[llength $column] != [llength $macro_column] / 2} {
    result FAIL channels "[llength $column] column members found, [expr {[llength $macro_column] / 2}] listed"
} else {
    set gaps {}
    foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
        set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        lappend gaps [format "%s to %s %.2f um" [$upper getName] [$lower getName] $gap]
    }
    result INFO channels [join $gaps {, }]
}

# own area
# With hardened blocks the floorplan check counts them as macros, so the
# level's own cells are also given over the core area that the blocks leave.
if {[llength $hardened_blocks]} {
    set core [$block getCoreArea]
    set free [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master getName] in $hardened_blocks} {
            set free [expr {$free - $area}]
        } elseif {![$master isBlock] && ![string match {sg13g2_fill_*} [$master getName]] &&
                  ![string match {sg13g2_decap_*} [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    result INFO "own area" [format "%.0f um2 of cells over %.0f um2 outside the %s blocks, %.1f%%" \
        $cells $free [join $hardened_blocks] [expr {100 * $cells / $free}]]
}

if {$failures} {
    puts "outline: $level fails $failures items"
    exit 1
}
puts "outline: $level meets every item"
