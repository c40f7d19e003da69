# Diodes beside a hardened block's inputs and the gates it drives

set diode [[ord::get_db] findMaster $block_diode]
set diodes {}
proc place_diode {net x y} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode "block_diode_[llength $diodes]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    lappend diodes [$inst getName]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hardened_blocks} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            place_diode $net [$box xMin] [$box yMin]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
                    set box [$gate getBBox]
                    place_diode $net [$box xMin] [$box yMin]
                }
            }
        }
    }
}
puts "block diodes: [llength $diodes] beside the pins of [join $hardened_blocks] and the gates they drive"

# Repair would see the diodes as loads without a purpose.
set_dont_touch [get_cells $diodes]
detailed_placement
check_placement -verbose
global_connect
