# Picture of the ECO: the used spares and the wires of the nets that it routed, other cells and nets left out

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_INPUT)

set channel [open $::env(PICTURE_NETS)]
set routed [split [string trim [read $channel]] \n]
close $channel

# Only the macros, the used spares and the routed nets stay, so the ECO stands out.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getName] ni $routed && ![$net isSpecial]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set used 0
    if {[string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $routed
                && ![string match *_output [[$iterm getNet] getName]]} {
                set used 1
            }
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
save_image -width $::env(PICTURE_PIXELS) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_OUT)
