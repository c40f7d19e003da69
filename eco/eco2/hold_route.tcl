# eco2: route the touched nets with every other wire held

set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) open.tcl]

set channel [open $::env(ECO_NETS)]
set eco_nets [split [string trim [read $channel]] \n]
close $channel

# nets over the used spares
# The base router was free to cross an unused spare's pins, so a net with
# a wire or via over a used spare may shut in its pins. Such nets are
# released and routed again with the ECO's own.
set used {}
foreach name $eco_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]] && [$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE"} {
            set box [$inst getBBox]
            lappend used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set released {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getName] in $eco_nets || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    $iterator begin [$net getWire]
    set over 0
    while {!$over && [$iterator next $shape]} {
        if {!$over && [$shape isVia] || [[$shape getTechLayer] getName] in {Metal1 Metal2}} {
            foreach box $used {
                if {[$shape xMin] < [lindex $box 2] && [lindex $box 0] < [$shape xMax] &&
                    [$shape yMin] < [lindex $box 3] && [lindex $box 1] < [$shape yMax]} {
                    set over 1
                    break
                }
            }
        }
    }
    if {$over} {
        lappend released [$net getName]
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets released over [llength $used] used spares: [llength $released]"
set channel [open $out/released.txt w]
puts $channel [join $released \n]
close $channel
lappend eco_nets {*}$released

# held wires
# The router moves neighbouring wires and clock trunks in an incremental
# run, whatever their wire type, so every other net becomes a special net
# with its shapes as special wires, which it must route around.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getName] in $eco_nets || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia]} {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                incr shapes
                continue
            }

            # A via's boxes are relative to its origin, found from its outline.
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set outline [$via getBBox]
            set x [expr {[$shape xMin] - [$outline xMin]}]
            set y [expr {[$shape yMin] - [$outline yMin]}]
            foreach box [$via getBoxes] {
                odb::dbSBox_create $special [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
                incr shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets: $held with $shapes shapes, nets to route: [llength $eco_nets]"

# routing
# A touched net is routed whole again, so it may take any signal layer, as
# its base wires did.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc $out/reports/eco2_route_drc.rpt -verbose 1

# Only the routed nets are taken from this run, so the held shapes are
# dropped before the DEF is written.
foreach net [$block getNets] {
    if {[$net getName] ni $eco_nets && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
    }
}
write_def $out/held.def
set channel [open $out/routed.txt w]
puts $channel [join $eco_nets \n]
close $channel
