# eco2: the spliced layout read back, checked and saved as the ECO's final stage

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set flow_dir [file normalize $::env(FLOW_DIR)]
source $flow_dir/sg13g2.tcl
source $flow_dir/$level.cfg.tcl

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_INPUT)
set block [ord::get_db_block]
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}

# checks
set_routing_layers -signal $signal_layers -clock $clock_layers
with_output_to_variable drc_messages {
    detailed_route -check_only -output_drc $out/reports/final_drc.rpt -verbose 1
}
puts -nonewline $drc_messages
if {![regexp {Number of violations = (\d+)} $drc_messages -> violations]} {
    error "the router's check printed no count of violations"
}
if {$violations} {
    error "$violations routing violations in the spliced layout, see $out/reports/final_drc.rpt"
}
puts "routing: no violation in the spliced layout"

# A DEF carries no dont_touch, so the spare gates, their ties and the tie
# nets get it back, as the base had it. Spare flops stay free.
set marked 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
        incr marked
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_output [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spare gates and ties marked dont_touch again: $marked"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
