# Partition power grid: Metal1 rails, TopMetal1 straps and pins, Metal5 over the SRAMs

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
# The TopMetal1 straps are the partition's supply pins, and the top joins
# them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM grid
# The SRAMs' supply pins run north to south on Metal4, so Metal5 stripes
# across them collect the pins and carry them up to the straps.
set sram_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
        lappend sram_masters $master
    }
}
# The grid's halo stays inside the keep-out, or the rails next to the
# keep-out lose their vias up to the straps.
set sram_halo [expr {$macro_halo / 4}]
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer $macro_stripe_layer -width $macro_stripe_width \
    -spacing $macro_stripe_spacing -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_stripe_layer]
add_pdn_connect -grid sram -layers [list $macro_stripe_layer $strap_layer]

pdngen

# supply check
source $flow_dir/check_supply.tcl

save_stage pdn
