# Partition floorplan: outline, SRAM column, keep-outs and pins

source [file join [file dirname [info script]] open.tcl]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins $name]]
        set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        set scan_extra [expr {$scan_extra + $twin_area - $area}]
        incr flops
    }
}

# outline
# The core holds the placed cells and the macros at the target utilization,
# at the given width over height, rounded up to whole sites and rows.
set placed_area [expr {($cell_area + $scan_extra) * $growth}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$core_height * $aspect}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]

# A frozen outline keeps its core, whatever the netlist now needs. The width
# that the netlist would take at the frozen height is given too, because a
# revision grows the outline only in width.
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
    set rows [expr {int(round($core_height / $row_height))}]
    puts [format "outline frozen: the netlist alone would take a core of %.2f x %.2f um" \
        [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}] \
        [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]]
    puts [format "outline frozen: at the frozen height of %.2f um the netlist would take a core %.2f um wide (%.0f um2)" \
        $core_height [expr {ceil($core_area / $core_height / $site_width) * $site_width}] $core_area]
}
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]

puts [format "cells %d (%d flops), cell area %.0f um2, scan twins add %.0f um2" \
    $cells $flops $cell_area $scan_extra]
puts [format "placed area %.0f um2 with %.1f%% growth, macros %.0f um2" \
    $placed_area [expr {($growth - 1) * 100}] $macro_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y \
        [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]] \
    -site $site
source $flow_dir/tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

# macros by query
proc find_macro {master pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# pattern column
# From the south: u_odd1 (MX) on the core edge, a channel, u_odd0 (R0), the
# back-to-back gap, u_even1 (MX), a channel, u_even0 (R0). Each pair faces its
# pins into its channel, and the two channels share what the gap leaves.
set column_x [expr {ceil(($column_west - $core_x0) / $site_width) * $site_width + $core_x0}]
set strip_height [microns [[[ord::get_db] findMaster $pattern_master] getHeight]]
set strip_rows [expr {int(ceil($strip_height / $row_height))}]
set gap_rows [expr {int(round($back_gap / $row_height))}]
set channel_rows [expr {($rows - 4 * $strip_rows - $gap_rows) / 2}]
if {$channel_rows < 10} {
    error "the core leaves only $channel_rows rows for each channel"
}
set steps [list 0 [expr {$strip_rows + $channel_rows}] [expr {$strip_rows + $gap_rows}] \
    [expr {$strip_rows + $channel_rows}]]

set south_first {}
foreach {pattern orientation} $macro_column {
    set south_first [linsert $south_first 0 $pattern $orientation]
}
set row 0
foreach {pattern orientation} $south_first step $steps {
    set inst [find_macro $pattern_master $pattern]
    incr row $step
    set y [expr {$core_y0 + $row * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $column_x $y] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
puts [format "pattern column at x %.2f um, channels %.2f um" \
    $column_x [expr {$channel_rows * $row_height + $strip_rows * $row_height - $strip_height}]]

# profile strip in the north-west corner
set profile [find_macro $profile_master [lindex $other_macros 0]]
set profile_height [microns [[$profile getMaster] getHeight]]
set profile_y [expr {$core_y0 + floor(($core_height - $profile_height) / $row_height) * $row_height}]
place_macro -macro_name [$profile getName] -location [list $core_x0 $profile_y] \
    -orientation R0 -exact
$profile setPlacementStatus FIRM

# keep-outs
# Rows are cut back from every macro by the halo, and pieces left narrower
# than a useful region are dropped, so no cell lands in a slot between macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $narrow_gap

# corridor
# Nets between the two channels can pass the middle pair of strips only at
# the column's ends. Beside its east end, where the east region's cells
# crowd in, a strip of the core as high as that pair is kept free of cells
# for their wires.
set middle_low {}
set middle_high {}
foreach pattern $corridor_strips {
    set box [[find_macro $pattern_master $pattern] getBBox]
    lappend middle_low [microns [$box yMin]]
    lappend middle_high [microns [$box yMax]]
}
set corridor_x [expr {$column_x + [microns [[[ord::get_db] findMaster $pattern_master] getWidth]] + $macro_halo}]
set corridor_y [expr {[tcl::mathfunc::min {*}$middle_low] - $macro_halo}]
set corridor_top [expr {[tcl::mathfunc::max {*}$middle_high] + $macro_halo}]
set corridor [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $corridor_x] [ord::microns_to_dbu $corridor_y] \
    [ord::microns_to_dbu [expr {$corridor_x + $corridor_width}]] [ord::microns_to_dbu $corridor_top]]
puts [format "corridor %.2f um wide at x %.2f um, y %.2f to %.2f um" \
    $corridor_width $corridor_x $corridor_y $corridor_top]

# pins
# West pins spread evenly below the profile strip, in the listed order from
# the south. The lane leaves the middle of the east edge in bit order.
proc place_edge_pins {names x y_low y_high} {
    global pin_layer pin_size
    set count [llength $names]
    set track 0.42
    set pitch [expr {floor(($y_high - $y_low) / $count / $track) * $track}]
    set y [expr {ceil(($y_low + $pitch / 2) / $track) * $track}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size
        set y [expr {$y + $pitch}]
    }
    return $pitch
}

set west [expand_ports $west_pins]
set east [expand_ports $east_pins]
set west_top [expr {$profile_y - $macro_halo}]
set inset [expr {[lindex $pin_size 0] / 2}]
set west_pitch [place_edge_pins $west $inset $core_y0 $west_top]
set middle [expr {$die_height / 2}]
set east_pitch [place_edge_pins $east [expr {$die_width - $inset}] \
    [expr {$middle - $east_pin_span / 2}] [expr {$middle + $east_pin_span / 2}]]
puts [format "%d west pins at %.2f um, %d east pins at %.2f um" \
    [llength $west] $west_pitch [llength $east] $east_pitch]

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no place in the pin lists"
    }
}

# checks
source $flow_dir/check_macros.tcl

save_stage floorplan
