# Opens the design for one stage of the layout flow

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/sg13g2.tcl
source $flow_dir/$level.cfg.tcl
file mkdir $out/reports

# libraries
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}

# design
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_verilog $input
    link_design $level
}
set block [ord::get_db_block]

# site grid
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [ord::dbu_to_microns [$found getWidth]]
        set row_height [ord::dbu_to_microns [$found getHeight]]
    }
}

# constraints
# A name that matches nothing leaves a constraint out without an error, so
# every such warning of the reader stops the stage.
foreach sdc $::env(FLOW_SDC) {
    with_output_to_variable sdc_messages {
        read_sdc $sdc
    }
    puts -nonewline $sdc_messages
    set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $sdc_messages]
    if {$unmatched} {
        error "$sdc: $unmatched constraints name objects that do not exist"
    }
}
source $flow_dir/rc.tcl

# common procedures
proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# ports matching each pattern in turn, buses in bit order
proc expand_ports {patterns} {
    global block
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend group [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc save_stage {name args} {
    global out
    write_db $out/$name.odb
    if {"def" in $args} {
        write_def $out/$name.def
    }
    if {"verilog" in $args} {
        write_verilog $out/$name.v
    }
}
