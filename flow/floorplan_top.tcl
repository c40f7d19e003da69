# Top floorplan: partition column, strips, channels and pins

source [file join [file dirname [info script]] open.tcl]

# outline
# The partitions' own size sets the column, and the strips and channels are
# added around it.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set count [expr {[llength $macro_column] / 2}]
set column_height [expr {$count * $partition_height + ($count - 1) * $partition_channel}]
set core_width [expr {$west_strip + $partition_width + $east_strip}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($column_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
puts [format "partition %.2f x %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
    $partition_width $partition_height $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y \
        [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]] \
    -site $site
source $flow_dir/tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

# partition column
# The last partition stands on the core's south edge and each one above it
# is a channel higher, so every copy sits on the same track grid.
set south_first {}
foreach {name orientation} $macro_column {
    set south_first [linsert $south_first 0 $name $orientation]
}
set x [expr {$core_x0 + $west_strip}]
set y $core_y0
foreach {name orientation} $south_first {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
        error "no partition $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $partition_height + $partition_channel}]
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $narrow_gap

# Channels carry wires only.
set column [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [lmap {name orientation} $macro_column {$block findInst $name}]]
foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
    set low [$lower getBBox]
    set high [$upper getBBox]
    odb::dbBlockage_create $block [expr {[$low xMin] - [dbu $macro_halo]}] [$low yMax] \
        [expr {[$low xMax] + [dbu $macro_halo]}] [$high yMin]
}

# pins
# west, centred
set inset [expr {[lindex $pin_size 0] / 2}]
set west [expand_ports $west_pins]
set track 0.42
set y [expr {round(($die_height - ([llength $west] - 1) * $west_pin_pitch) / 2 / $track) * $track}]
foreach name $west {
    place_pin -pin_name $name -layer $pin_layer -location [list $inset $y] -pin_size $pin_size
    set y [expr {$y + $west_pin_pitch}]
}

# east, level with each partition's lane pins
set placed_east 0
foreach {port lane_port width} $lanes {
    foreach {name orientation} $macro_column {
        set inst [$block findInst $name]
        set lane [regexp -inline {\d+$} $name]
        for {set bit 0} {$bit < $width} {incr bit} {
            set inner [expr {$width == 1 ? $lane_port : "$lane_port\[$bit\]"}]
            set outer "$port\[[expr {$lane * $width + $bit}]\]"
            set pin [lindex [[$partition findMTerm $inner] getMPins] 0]
            set box [lindex [$pin getGeometry] 0]
            set y [expr {[microns [[$inst getBBox] yMin]] + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
            place_pin -pin_name $outer -layer $pin_layer -location [list [expr {$die_width - $inset}] $y] \
                -pin_size $pin_size
            incr placed_east
        }
    }
}
puts "[llength $west] west pins at $west_pin_pitch um, $placed_east east pins level with their lanes"

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no place in the pin lists"
    }
}

# checks
source $flow_dir/check_macros.tcl

save_stage floorplan
