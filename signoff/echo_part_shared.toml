# echo_part: the layout and design rules that both speed grades share

[files]
synth = "build/echo_part/synth/echo_part.v"
def = "build/echo_part/final.def"
gds = "build/echo_part/final.gds"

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
