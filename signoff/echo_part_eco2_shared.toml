# echo_part_eco2: the layout and design rules that both speed grades of the ECO share

[files]
synth = "build/echo_part_eco2/synth/echo_part.v"
def = "build/echo_part_eco2/final.def"
gds = "build/echo_part_eco2/final.gds"

# pattern strips and profile table
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# scan is swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL has the ports with the outputs tied low"

# reserved descriptor fields are zero by the interface
[[allow]]
what = "constant_output"
names = [
    "lane_data[0]", "lane_data[1]", "lane_data[2]", "lane_data[3]", "lane_data[4]", "lane_data[5]", "lane_data[6]", "lane_data[7]",
    "lane_data[8]", "lane_data[9]", "lane_data[10]", "lane_data[11]", "lane_data[12]", "lane_data[13]", "lane_data[14]", "lane_data[15]",
    "lane_data[16]", "lane_data[17]", "lane_data[18]", "lane_data[19]", "lane_data[20]", "lane_data[21]", "lane_data[22]", "lane_data[23]",
    "lane_data[24]", "lane_data[25]", "lane_data[26]", "lane_data[27]", "lane_data[28]", "lane_data[29]", "lane_data[30]", "lane_data[31]",
    "lane_data[32]", "lane_data[33]", "lane_data[34]", "lane_data[118]", "lane_data[119]",
]
reason = "bits 34:0 and 119:118 of a descriptor are reserved and always zero; the top writes the global channel into 119:114"

# the kind also arrives on in_kind, and the partition has no synchronizer for test_mode to bypass
[[allow]]
what = "unread_input"
names = ["in_data[126]", "in_data[127]", "test_mode"]
reason = "in_kind carries the packet's kind bits; test_mode stays on the port list so the partition keeps the top's scan interface, and no flop of the partition needs it"

# The main rule deck runs on every sign-off. The extra rules take about 17 minutes at this size
# and run on the same layout with make drc-extra-part.
[decks]
extra_rules = false

# Power is averaged over the 50 sustained epochs of the workload run, from its
# first periodic strobe to the strobe after the last epoch, so that the pattern,
# profile and enable writes before them are left out.
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# The ECO against the base's routed partition: no instance changes, fill
# included, and every layer listed here keeps the base's wires and vias. A
# touched net is routed whole again, and the base had routed some of them on
# Metal4 and Metal5, so the ECO's own layers are Metal1 to Metal5 with their
# vias, and the supply layers above are held.
[frozen]
start = "build/echo_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1"]
reason = "eco2 is a metal-only ECO on the spare cells of the base partition"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# twice the ECO's own count of 41 nets: those that gain or lose a pin, the
# used groups' tie nets and the scan link
[[goal]]
figure = "nets_rerouted"
max = 82
