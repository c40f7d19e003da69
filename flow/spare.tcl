# Spare cell groups, after global placement and scan stitching

source [file join [file dirname [info script]] open.tcl]

# regions
# The macro column splits the core into a west and an east region. Groups
# stay out of the column's x-range, so none lands in the channels between
# the column's macros, where the partition's strip read registers and the
# top's partition channels are.
set core [$block getCoreArea]
set halo [dbu $macro_halo]
set column {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach {pattern orient} $macro_column {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            if {$column eq ""} {
                set column [list [$box xMin] [$box xMax]]
            } else {
                set column [list [expr {min([lindex $column 0], [$box xMin])}] [expr {max([lindex $column 1], [$box xMax])}]]
            }
        }
    }
}
if {$column eq ""} {
    error "no macro of the column found"
}
set regions [dict create \
    west [list [$core xMin] [$core yMin] [expr {[lindex $column 0] - $halo}] [$core yMax]] \
    east [list [expr {[lindex $column 1] + $halo}] [$core yMin] [$core xMax] [$core yMax]]]

# keep-outs: macros with their halo, placement blockages, fences and fixed cells
set keepouts {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                  [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# group contents
# Two rows: the flop with its ties, then the gates. Each tie drives at most
# spare_tie_fanout pins.
set masters [dict create]
set kinds [dict create]
set instances {}
foreach {kind master count} $spare_cells {
    dict set masters $kind [[ord::get_db] findMaster $master]
    if {[dict get $masters $kind] eq "NULL"} {
        error "spare master $master not found"
    }
    for {set index 0} {$index < $count} {incr index} {
        set name [expr {$count == 1 ? $kind : "$kind$index"}]
        lappend instances $name
        dict set kinds $name $kind
    }
}
proc kind_of {name} {
    global kinds
    return [dict get $kinds $name]
}
set rows_of_group [list \
    [lsearch -all -inline -regexp $instances {^(flop|tie)}] \
    [lsearch -all -inline -not -regexp $instances {^(flop|tie)}]]
set group_width 0
foreach row $rows_of_group {
    set width 0
    foreach name $row {
        incr width [[dict get $masters [kind_of $name]] getWidth]
    }
    set group_width [expr {max($group_width, $width)}]
}
set site_dbu [dbu $site_width]
set row_dbu [dbu $row_height]
set group_height [expr {2 * $row_dbu}]

# inputs to tie, by kind, and the tie level of each
set tied_inputs {
    inv {A low} buf {A low}
    nand2 {A low B low} nor2 {A low B low} and2 {A low B low} or2 {A low B low} xor2 {A low B low}
    mux2 {A0 low A1 low S low}
    aoi21 {A1 low A2 low B1 low} oai21 {A1 low A2 low B1 low}
    flop {CLK low D low SCD low SCE low RESET_B high}
}
set tie_pins {tielo L_LO tiehi L_HI}

# rows by their lower edge, each with its pieces
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# the row piece at height y that holds x0 to x1, or nothing
proc row_piece {y x0 x1} {
    global rows
    if {![dict exists $rows $y]} {
        return {}
    }
    foreach piece [dict get $rows $y] {
        if {[lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1]} {
            return $piece
        }
    }
    return {}
}

# the free footprint nearest a point, inside a region, as x, y
proc find_site {region x y} {
    global rows keepouts group_width group_height row_dbu site_dbu
    set best {}
    set heights [lsort -integer [dict keys $rows]]
    set x0 [expr {$x - $group_width / 2}]
    set order [lsort -integer -index 0 [lmap low $heights {list [expr {abs($low + $row_dbu - $y)}] $low}]]
    foreach entry $order {
        lassign $entry row_distance low
        if {$best ne "" && $row_distance >= [lindex $best 0]} {
            break
        }
        for {set step 0} {$step < 400} {incr step} {
            if {$best ne "" && $row_distance + $step * $site_dbu * 4 >= [lindex $best 0]} {
                break
            }
            foreach sign {1 -1} {
                set left [expr {$x0 + $sign * $step * $site_dbu * 4}]
                set distance [expr {$row_distance + abs($left - $x0)}]
                set right [expr {$left + $group_width}]
                set lower [row_piece $low $left $right]
                set upper [row_piece [expr {$low + $row_dbu}] $left $right]
                if {$lower eq "" || $upper eq ""} {
                    continue
                }
                set left [expr {$left - ($left - [lindex $lower 0]) % $site_dbu}]
                set right [expr {$left + $group_width}]
                set box [list $left $low $right [expr {$low + $group_height}]]
                if {$left < [lindex $region 0] || $right > [lindex $region 2] ||
                    $low < [lindex $region 1] || [lindex $box 3] > [lindex $region 3]} {
                    continue
                }
                set free 1
                foreach keepout $keepouts {
                    if {[overlaps $box $keepout]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $distance $left $low]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no free site for a spare group near [microns $x] [microns $y]"
    }
    return [lrange $best 1 2]
}

# groups
# The grid of each region puts a group at the middle of each tile.
set groups {}
dict for {region box} $regions {
    lassign [dict get $spare_grid $region] columns tile_rows
    lassign $box x_min y_min x_max y_max
    set tile_x [expr {double($x_max - $x_min) / $columns}]
    set tile_y [expr {double($y_max - $y_min) / $tile_rows}]
    set number 0
    for {set row 0} {$row < $tile_rows} {incr row} {
        for {set column_index 0} {$column_index < $columns} {incr column_index} {
            set x [expr {round($x_min + ($column_index + 0.5) * $tile_x)}]
            set y [expr {round($y_min + ($row + 0.5) * $tile_y)}]
            lassign [find_site $box $x $y] left low
            set group [format "spare_%s_%02d" $region $number]
            incr number
            lappend groups $group
            lappend keepouts [list $left $low [expr {$left + $group_width}] [expr {$low + $group_height}]]

            # cells
            foreach row_names $rows_of_group height [list $low [expr {$low + $row_dbu}]] {
                set piece [row_piece $height $left [expr {$left + $group_width}]]
                set cursor $left
                foreach name $row_names {
                    set master [dict get $masters [kind_of $name]]
                    set inst [odb::dbInst_create $block $master ${group}_$name]
                    $inst setOrient [lindex $piece 2]
                    $inst setLocation $cursor $height
                    $inst setPlacementStatus FIRM
                    incr cursor [$master getWidth]
                }
            }

            # ties
            set tie_nets [dict create]
            foreach name $instances {
                set kind [kind_of $name]
                if {![string match tie* $kind]} {
                    continue
                }
                set net [odb::dbNet_create $block ${group}_${name}_output]
                [[$block findInst ${group}_$name] findITerm [dict get $tie_pins $kind]] connect $net
                dict lappend tie_nets $kind $net
            }
            set loads [dict create tielo 0 tiehi 0]
            foreach name $instances {
                set kind [kind_of $name]
                if {![dict exists $tied_inputs $kind]} {
                    continue
                }
                set inst [$block findInst ${group}_$name]
                foreach {pin level} [dict get $tied_inputs $kind] {
                    set tie [expr {$level eq "low" ? "tielo" : "tiehi"}]
                    set index [expr {[dict get $loads $tie] / $spare_tie_fanout}]
                    set net [lindex [dict get $tie_nets $tie] $index]
                    if {$net eq ""} {
                        error "$group: more $tie loads than its ties may drive"
                    }
                    [$inst findITerm $pin] connect $net
                    dict incr loads $tie
                }
            }
            foreach name $instances {
                if {[kind_of $name] ne "flop"} {
                    [$block findInst ${group}_$name] setDoNotTouch 1
                }
            }
            dict for {tie nets} $tie_nets {
                foreach net $nets {
                    $net setDoNotTouch 1
                }
            }
        }
    }
}
global_connect

# report
# Reach is the farthest standard cell from its nearest group, at the global
# placement's positions. Cells in the column's channels are served from the
# groups at the channels' mouths and are counted apart.
set centres {}
set spare_area 0
set spare_count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    }
}
foreach group $groups {
    set box [[$block findInst ${group}_flop] getBBox]
    lappend centres [list [expr {[$box xMin] + $group_width / 2}] [expr {[$box yMin] + $row_dbu}]]
}
set logic_area 0
set reach [dict create region {0 "" 0} channel {0 "" 0}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [$master getType] ne "CORE"} {
        continue
    }
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    set place [expr {$x > [lindex $column 0] && $x < [lindex $column 1] ? "channel" : "region"}]
    lassign [dict get $reach $place] farthest name count
    incr count
    if {$nearest > $farthest} {
        set farthest $nearest
        set name [$inst getName]
    }
    dict set reach $place [list $farthest $name $count]
}
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set report [open $out/reports/spare.rpt w]
foreach channel [list stdout $report] {
    puts $channel "spare groups: [llength $groups] ([join [lmap region [dict keys $regions] {format "%s %d" $region [llength [lsearch -all $groups spare_${region}_*]]}] {, }])"
    puts $channel [format "spare cells: %d, %.1f um2, %.2f%% of %.1f um2 of other standard cells" \
        $spare_count [expr {$spare_area / $dbu_area}] [expr {100.0 * $spare_area / $logic_area}] [expr {$logic_area / $dbu_area}]]
    dict for {place figures} $reach {
        lassign $figures farthest name count
        puts $channel [format "reach in the %s: %.1f um to %s, over %d cells" $place \
            [expr {$farthest / [$block getDbUnitsPerMicron]}] $name $count]
    }
    puts $channel [format "reach target in the regions: %.1f um" $spare_reach]
    foreach group $groups {
        set box [[$block findInst ${group}_flop] getBBox]
        puts $channel [format "%s %.2f %.2f" $group [microns [$box xMin]] [microns [$box yMin]]]
    }
}
close $report

save_stage spare def
