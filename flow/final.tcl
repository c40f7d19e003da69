# Extracted parasitics and timing of the routed level

set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/reports.tcl

# The platform's rules hold one model, so every corner reads the same file.
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $out/final.spef
read_spef $out/final.spef

stage_report final
set antennas [check_antennas -report_file $out/reports/antenna_final.rpt]
if {$antennas} {
    error "$antennas antenna violations in the routed design"
}
