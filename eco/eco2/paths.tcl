# Slack of the ECO's new paths, one corner, mode and grade a session

set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) open.tcl]
read_spef $::env(PATHS_SPEF)

set used {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *tie* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend used [$inst getName]
        }
    }
}
set flop [lsearch -inline $used *flop]
set delay [expr {$::env(PATHS_CHECK) eq "setup" ? "max" : "min"}]

set report [open $::env(PATHS_OUT) w]
puts $report "used spares: [llength $used]"
foreach {name selection} [list \
    zero_test [list -to [get_pins $flop/D]] \
    masks [list -through [get_pins $flop/Q] -to [get_pins -of_objects [get_cells u_interp.s10_amplitude*] -filter "name == D"]] \
    scan_link [list -from [get_pins $flop/CLK] -through [get_pins $flop/Q]] \
    scan_in [list -to [get_pins $flop/SCD]]] {
    with_output_to_variable text {
        report_checks -path_delay $delay {*}$selection -format end -digits 3
    }
    set slacks [regexp -all -inline {(-?\d+\.\d+) \((?:MET|VIOLATED)\)} $text]
    set worst ""
    foreach {whole slack} $slacks {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts $report [format "%-10s %s" $name [expr {$worst eq "" ? "no path" : $worst}]]
}
close $report
