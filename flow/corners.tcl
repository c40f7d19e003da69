# Slow and fast corners for the stages from the clock tree on

# Every view, the SRAMs' and the partition's too, is read for both corners.
# open.tcl then reads no library of its own.
define_corners {*}$::env(FLOW_CORNERS)
foreach corner $::env(FLOW_CORNERS) {
    foreach lib $::env(FLOW_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
set ::env(FLOW_LIBS) {}
