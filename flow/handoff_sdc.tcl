# Resolved constraints of one mode of a routed level, for the hand-off

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set resolved $::env(HANDOFF_SDC)

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_db $out/final.odb
read_spef $out/final.spef

# The mode's SDC takes its port budgets from the built tree's mean arrival,
# which needs the parasitics, so they are read first.
set ::clock_tree_built 1
with_output_to_variable messages {
    read_sdc $mode_sdc
}
puts -nonewline $messages
set unmatched [regexp -all -line {^.*(not found|does nothing|matches nothing).*$} $messages]
if {$unmatched} {
    error "$mode_sdc: $unmatched constraints name objects that do not exist"
}

# Every port budget now counts from a register's clock pin, so the written
# file needs nothing from outside the hand-off.
file mkdir [file dirname $resolved]
write_sdc -no_timestamp -digits 6 $resolved.tmp
set channel [open $resolved.tmp]
set body [read $channel]
close $channel
file delete $resolved.tmp
if {[regexp -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M.*$} $body line]} {
    error "$resolved still calls out: $line"
}
set channel [open $resolved w]
puts $channel "# $level, $mode mode at the $::env(ECHO_GRADE) MHz grade: $mode_sdc resolved on the routed layout at the $corner corner"
puts -nonewline $channel $body
close $channel
puts "handoff sdc: $resolved"
