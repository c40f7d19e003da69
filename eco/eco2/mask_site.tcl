# eco2: the base's setup slack where the mask and the flag may sit, at the layout grade

set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) open.tcl]
read_spef $::env(SITE_SPEF)

set report [open $::env(SITE_OUT) w]
puts $report "grade $::env(ECHO_GRADE) MHz, setup at slow"
foreach {site pins} {
    "stage 10 input, after the adder"   {u_interp.s10_amplitude[0]$_DFF_P_/D u_interp.s10_amplitude[1]$_DFF_P_/D u_interp.s10_amplitude[2]$_DFF_P_/D}
    "stage 11 input, pass-through"      {u_interp.s11_amplitude[0]$_DFF_P_/D u_interp.s11_amplitude[1]$_DFF_P_/D u_interp.s11_amplitude[2]$_DFF_P_/D}
    "stage 9 input, beside the flag"    {u_interp.s9_fields[0]$_DFF_P_/D}
} {
    foreach name $pins {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        set slack [get_property $pin slack_max]
        puts $report [format "%-34s %-36s %7.3f ns" $site $name $slack]
    }
}
close $report
