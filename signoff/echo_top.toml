# echo_top: the echo generator with its four partitions
include = "signoff/echo_top.limits.toml"
design = "designs/echo_top.json"
patience = 3

[files]
synth = "build/echo_top/synth/echo_top.v"
def = "build/echo_top/final.def"
gds = "build/echo_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the hardened partition, from its own run
[[macro]]
name = "echo_part"
lef = "build/echo_part/views/echo_part.lef"
gds = "build/echo_part/final.gds"
lib = { slow = "build/echo_part/views/echo_part_slow.lib", typical = "build/echo_part/views/echo_part_typ.lib", fast = "build/echo_part/views/echo_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/echo_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/echo_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL has the ports with the top's own outputs tied low"
