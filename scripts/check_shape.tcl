#!/usr/bin/env tclsh
# Fails on any reference to the withdrawn SRAM shape below the given folders

set withdrawn {RM_IHPSG13_1P_1024x64_c2_bm_bist}

# Sources, constraints, scripts, netlists and built views, binary ones included.
# Logs and reports are left out because they may quote a refused input.
set kinds {.sv .v .svh .vh .sdc .tcl .mk .cfg .json .toml .f .py .lef .lib .def .spef .gds .odb .oas}

# This file and the set-up step must name the shape to exclude it.
set own [lmap name {check_shape.tcl kit_setup.tcl} {file normalize [file join [file dirname [info script]] $name]}]

proc files {path} {
    global kinds
    if {[file isfile $path]} {
        return [list $path]
    }
    set found {}
    foreach file [glob -nocomplain -types f -directory $path *] {
        if {[string tolower [file extension $file]] in $kinds || [file tail $file] eq "Makefile"} {
            lappend found $file
        }
    }
    foreach sub [glob -nocomplain -types d -directory $path *] {
        if {![catch {file type $sub} type] && $type ne "link"} {
            lappend found {*}[files $sub]
        }
    }
    return $found
}

# Read in pieces with an overlap, because a layout can be larger than memory allows.
proc found {file} {
    global withdrawn
    set overlap [tcl::mathfunc::max {*}[lmap name $withdrawn {string length $name}]]
    # Other builds may remove a file while the scan runs.
    if {[catch {open $file rb} channel]} {
        if {![file exists $file]} {
            return ""
        }
        error $channel
    }
    set tail ""
    set result ""
    while {$result eq "" && ![eof $channel]} {
        set text $tail[read $channel 16777216]
        foreach name $withdrawn {
            if {[string first $name $text] >= 0} {
                set result $name
            }
        }
        set tail [string range $text end-$overlap end]
    }
    close $channel
    return $result
}

if {![llength $argv]} {
    puts stderr "usage: check_shape.tcl PATH..."
    exit 2
}

set scanned 0
set hits {}
foreach root $argv {
    if {![file exists $root]} {
        puts stderr "check_shape: $root does not exist"
        exit 2
    }
    foreach file [files $root] {
        if {[file normalize $file] in $own} {
            continue
        }
        incr scanned
        set found [found $file]
        if {$found ne ""} {
            lappend hits "$file: $found"
        }
    }
}

if {[llength $hits]} {
    puts stderr "check_shape: the withdrawn SRAM shape is referenced"
    foreach hit $hits {
        puts stderr "  $hit"
    }
    exit 1
}
puts "check_shape: $scanned files under [join $argv { }], no withdrawn shape"
