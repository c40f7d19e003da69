# Clock ECO on the routed level: buffer stages ahead of the early east launch registers

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] open.tcl]
source $out/clock_plan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[llength $clock_eco_groups]} {
    # Only the new buffers may move, so every placed cell is locked while
    # they are legalized.
    remove_fillers
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental

    set touched {}
    set added 0
    foreach group $clock_eco_groups {
        lassign $group stages pins
        set loads [get_pins $pins]
        lappend touched [get_full_name [get_nets -of_objects [lindex $loads 0]]]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name clock_eco_$added
            insert_buffer -buffer_cell $block_clock_buffer -load_pins $loads \
                -buffer_name $name -net_name ${name}_net
            lappend touched [get_full_name [get_nets -of_objects [lindex $loads 0]]]
            incr added
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # The touched nets lose their wires and are routed again.
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    puts "clock ECO: $added buffers on [llength $clock_eco_groups] leaf nets of the east launch registers"

    set cells_legal 1
    source $flow_dir/check_supply.tcl
    source $flow_dir/check_macros.tcl
    with_output_to_variable drc_messages {
        detailed_route -check_only -output_drc $out/reports/final_drc.rpt -verbose 1
    }
    puts -nonewline $drc_messages
    if {![regexp {Number of violations = (\d+)} $drc_messages -> violations]} {
        error "the router's check printed no count of violations"
    }
    if {$violations} {
        save_stage eco_failed def
        error "$violations routing violations are left after the clock ECO, see $out/reports/final_drc.rpt"
    }
}

save_stage final def verilog
