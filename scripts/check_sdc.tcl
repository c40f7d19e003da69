# Reads one SDC on a synthesized netlist and fails on anything it leaves unconstrained

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

read_sdc $::env(CHECK_SDC)

# gaps
# Asynchronous inputs and outputs are bounded by set_max_delay and have no port delay, so
# neither they nor the synchronizer inputs that only such inputs reach count as gaps.
set asynchronous $::env(CHECK_ASYNC)
with_output_to_variable text {check_setup -verbose}
set kind ""
set gaps {}
foreach line [split $text \n] {
    if {[string match "Warning:*" $line]} {
        set kind $line
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {([string match "*set_input_delay*" $kind] || [string match "*set_output_delay*" $kind]) && $name in $asynchronous} {
        continue
    }
    if {[string match "*unconstrained endpoint*" $kind] && $name in $asynchronous} {
        continue
    }
    if {[string match "*unconstrained endpoint*" $kind] && [llength [get_pins -quiet $name]]} {
        set starts [lmap pin [get_fanin -to [get_pins $name] -startpoints_only] {get_full_name $pin}]
        if {[llength $starts] && [llength [lmap start $starts {if {$start in $asynchronous} continue; set start}]] == 0} {
            puts "bounded by set_max_delay: $name from [join $starts { }]"
            continue
        }
    }
    lappend gaps "$kind $name"
}

report_clock_properties
report_checks -unconstrained -format end

if {[llength $gaps]} {
    puts "unconstrained: [llength $gaps]"
    foreach gap $gaps {
        puts "  $gap"
    }
    exit 1
}
puts "sdc check: no unconstrained port or endpoint"
