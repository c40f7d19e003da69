# Detailed route and fill

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] open.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# Decap cells break the kit's Metal1 spacing rule next to some cells, so
# the rows get plain fill only.
filler_placement $fill_cells
global_connect
check_placement -verbose

# checks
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
    save_stage route_failed def
    error "$violations routing violations are left, see $out/reports/final_drc.rpt"
}
puts "routing: no violation left"

# The database and the DEF are written before any extraction, which would
# drop the router's patches.
save_stage route def verilog
