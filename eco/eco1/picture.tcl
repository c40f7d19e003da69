# Picture of the ECO's cells in the east strip, all other standard cells left out

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_INPUT)

# Only the ECO's cells and the partitions stay, so the new cells stand out.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string match eco1_* $name] || [string match {*.parity$_DFF_PP0_} $name]} {
        continue
    }
    odb::dbInst_destroy $inst
}
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_PIXELS) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_OUT)
