#!/usr/bin/env tclsh
# Equivalence of a netlist with the RTL: writes the reference and the job, then runs the checker

proc fail {message} {
    puts stderr "equiv: $message"
    exit 1
}

set option [dict create -stages "" -blackboxes "" -scan 0 -threads 8]
foreach {key value} $argv {
    dict set option $key $value
}
foreach key {-top -folder -netlist -rtl -clocks -libs} {
    if {![dict exists $option $key]} {
        fail "missing $key"
    }
}
set top [dict get $option -top]
set scan [dict get $option -scan]
set gatesyn [expr {[info exists env(GATESYN)] ? $env(GATESYN) : "gatesyn"}]
set eqcheck [expr {[info exists env(EQCHECK)] ? $env(EQCHECK) : "eqcheck"}]

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the resolved folder with its inputs one level below.
file mkdir [dict get $option -folder]
set folder [exec readlink -f [dict get $option -folder]]
set inputs [file join $folder in]
file delete -force $inputs [file join $folder pass]
file mkdir $inputs

# reference
set command [list $gatesyn ref --top $top -o $inputs/ref.v --findings $inputs/ref.findings --threads [dict get $option -threads]]
foreach lib [dict get $option -libs] {
    lappend command --lib $lib
}
foreach box [dict get $option -blackboxes] {
    lappend command --blackbox $box
}
if {$scan} {
    lappend command --remove-port scan_out
}
lappend command {*}[lmap file [dict get $option -rtl] {file normalize $file}]
if {[catch {exec {*}$command >@stdout 2>@stderr}]} {
    fail "the reference was not written"
}

# netlist
set channel [open [dict get $option -netlist]]
set netlist [read $channel]
close $channel

# Scan outputs leave the netlist as they leave the reference: the port becomes a plain wire.
if {$scan} {
    set header [format {module %s\s*\(([^;]*)\);} $top]
    if {![regexp $header $netlist whole ports]} {
        fail "no header of $top in the netlist"
    }
    set kept [lmap port [split $ports ,] {
        set port [string trim $port]
        if {$port eq "scan_out"} continue
        set port
    }]
    set replaced [regsub $header $netlist "module $top ([join $kept {, }]);" netlist]
    set rewired [regsub {output\s+(\[\d+:\d+\]\s+)?scan_out\s*;} $netlist {wire \1scan_out;} netlist]
    if {$replaced != 1 || $rewired != 1 || [llength $kept] != [llength [split $ports ,]] - 1} {
        fail "scan_out could not be taken off the netlist"
    }
}
set channel [open $inputs/$top.v w]
puts -nonewline $channel $netlist
close $channel

set stages [dict get $option -stages]
if {$stages ne ""} {
    file copy $stages $inputs/stages
}

# An x in the reference may take any value only where the RTL leaves values open.
set channel [open $inputs/ref.findings]
set findings [read $channel]
close $channel
set golden_x free
foreach line [split $findings \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}

# job
proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}
set clocks [dict get $option -clocks]
set job [list \
    "input_paths:" \
    "  - [quoted {in/ref.v in/ref.v.boxes}]" \
    "  - [quoted [list in/$top.v in/ref.v.boxes]]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: [quoted [dict get $option -libs]]" \
    "mode: replace" \
    "golden_x: $golden_x" \
    "coarse_cells: true" \
    "clock: [quoted $clocks]" \
    "budget_wall_s: 3600" \
    "threads: [dict get $option -threads]" \
    "report_json: report.json" \
    "log_file: eqcheck.log"]
if {$stages ne ""} {
    lappend job "hints: [quoted in/stages]"
}
# With several clocks the pulse rule must be off; crossings and glitches are then left unchecked.
if {[llength $clocks] > 1} {
    lappend job "control_rule: off"
}
if {$scan} {
    lappend job "constants: {scan_en: 0}"
}
set channel [open $folder/job.yaml w]
puts $channel [join $job \n]
close $channel

# Only exit status 0 is a proof; 2 is no answer and fails like a difference.
cd $folder
set status [catch {exec $eqcheck --config job.yaml >@stdout 2>@stderr} result options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
if {$code != 0} {
    fail "$top is not proved equal (exit $code), see $folder/eqcheck.log"
}
set channel [open $folder/pass w]
puts $channel "$top proved equal to the RTL ([file tail [dict get $option -netlist]])"
close $channel
puts "equiv: $top proved equal"
