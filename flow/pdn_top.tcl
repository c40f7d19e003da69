# Top power grid: TopMetal2 straps over everything, TopMetal1 straps in the strips

source [file join [file dirname [info script]] open.tcl]

# supply nets
foreach pattern $power_pins {
    add_global_connection -net VDD -pin_pattern $pattern -power
}
foreach pattern $ground_pins {
    add_global_connection -net VSS -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# The TopMetal2 straps are the block's supply pins. The TopMetal1 straps stop
# at the partitions, whose own TopMetal1 pins lie there.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strip_strap_layer -width $strip_strap_width \
    -pitch $strip_strap_pitch -offset $strip_strap_offset
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strip_strap_layer]
add_pdn_connect -grid core -layers [list $strip_strap_layer $strap_layer]

# partition grid
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers [list $strip_strap_layer $strap_layer]

pdngen

# supply check
source $flow_dir/check_supply.tcl

save_stage pdn
