# Supply check: every supply pin on its net, every supply net in one piece

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach pin [lrange $floating 0 19] {
    puts "supply check: $pin is not on a supply net of its kind"
}
if {[llength $floating]} {
    error "[llength $floating] supply pins are not connected"
}

# Cells reach the rails only once they are legal, so before that only the
# grid's own shapes are traced.
set stage_option [expr {[info exists cells_legal] && $cells_legal ? {} : {-floorplanning}}]
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {[catch {check_power_grid -net [$net getName] {*}$stage_option} message]} {
        error "supply net [$net getName] is broken: $message"
    }
}
puts "supply check: every supply pin is connected and every supply net is whole"
