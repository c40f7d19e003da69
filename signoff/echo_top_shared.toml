# echo_top: the layout and design rules that both speed grades share

[files]
synth = "build/echo_top/synth/echo_top.v"
def = "build/echo_top/final.def"
gds = "build/echo_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# reserved descriptor bits, and the low channel bits that equal the lane number
[[allow]]
what = "constant_output"
names = [
    "desc_data[0]", "desc_data[1]", "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]",
    "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]", "desc_data[14]", "desc_data[15]",
    "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]",
    "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]",
    "desc_data[32]", "desc_data[33]", "desc_data[114]", "desc_data[115]", "desc_data[128]", "desc_data[129]", "desc_data[130]",
    "desc_data[131]", "desc_data[132]", "desc_data[133]", "desc_data[134]", "desc_data[135]", "desc_data[136]", "desc_data[137]", "desc_data[138]",
    "desc_data[139]", "desc_data[140]", "desc_data[141]", "desc_data[142]", "desc_data[143]", "desc_data[144]", "desc_data[145]", "desc_data[146]",
    "desc_data[147]", "desc_data[148]", "desc_data[149]", "desc_data[150]", "desc_data[151]", "desc_data[152]", "desc_data[153]", "desc_data[154]",
    "desc_data[155]", "desc_data[156]", "desc_data[157]", "desc_data[158]", "desc_data[159]", "desc_data[160]", "desc_data[161]",
    "desc_data[242]", "desc_data[243]", "desc_data[256]", "desc_data[257]", "desc_data[258]", "desc_data[259]", "desc_data[260]", "desc_data[261]",
    "desc_data[262]", "desc_data[263]", "desc_data[264]", "desc_data[265]", "desc_data[266]", "desc_data[267]", "desc_data[268]", "desc_data[269]",
    "desc_data[270]", "desc_data[271]", "desc_data[272]", "desc_data[273]", "desc_data[274]", "desc_data[275]", "desc_data[276]", "desc_data[277]",
    "desc_data[278]", "desc_data[279]", "desc_data[280]", "desc_data[281]", "desc_data[282]", "desc_data[283]", "desc_data[284]", "desc_data[285]",
    "desc_data[286]", "desc_data[287]", "desc_data[288]", "desc_data[289]", "desc_data[370]", "desc_data[371]", "desc_data[384]",
    "desc_data[385]", "desc_data[386]", "desc_data[387]", "desc_data[388]", "desc_data[389]", "desc_data[390]", "desc_data[391]", "desc_data[392]",
    "desc_data[393]", "desc_data[394]", "desc_data[395]", "desc_data[396]", "desc_data[397]", "desc_data[398]", "desc_data[399]", "desc_data[400]",
    "desc_data[401]", "desc_data[402]", "desc_data[403]", "desc_data[404]", "desc_data[405]", "desc_data[406]", "desc_data[407]", "desc_data[408]",
    "desc_data[409]", "desc_data[410]", "desc_data[411]", "desc_data[412]", "desc_data[413]", "desc_data[414]", "desc_data[415]", "desc_data[416]",
    "desc_data[417]", "desc_data[498]", "desc_data[499]",
]
reason = "bits 33:0 of every descriptor are reserved and zero, and bits 115:114 hold the lane number, since lane l carries the channels 4k + l"

# crossings between the trajectory and core clocks, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
to = ["u_fifo.head_data"]
reason = "FIFO words are read only once the synchronized write pointer shows them, and stay still until the read pointer passes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_write_reset_sync.meta"]
modes = ["func"]
reason = "the core reset reaches the FIFO write side through a plain two-flop synchronizer on traj_clk, whose output resets the write side and the core together"

[[crossing]]
scheme = "reset"
from = ["u_write_reset_sync.q"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "the write side's synchronized core reset asserts the core reset at once and is released through a reset synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage"]
to = ["u_core_release_sync.meta"]
modes = ["func"]
reason = "the core's synchronized reset returns to the write side through a two-flop synchronizer on traj_clk, so rec_ready rises only after the core has left reset"

[[crossing]]
scheme = "reset"
from = ["traj_rst_n"]
to = ["u_traj_reset_sync.meta"]
modes = ["func"]
reason = "the trajectory reset reaches the write side only through a plain two-flop synchronizer, which clears rec_ready synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "the chip's test controller drives the memory test start with no relation to core_clk, and it enters the two-flop synchronizer u_mbist_start_sync"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "the scan inputs reach the partitions' chains, whose scan muxes scan_en holds in functional mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL has the ports with the top's own outputs tied low"

# The main rule deck runs on every sign-off. The extra rules take about 14 minutes at this size
# and run on the same layout with make drc-extra-top.
[decks]
extra_rules = false
