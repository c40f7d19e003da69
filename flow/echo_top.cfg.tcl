# echo_top layout settings, by stage

# floorplan
# The core is the partition column plus a west strip for the FIFO, the
# router's lane registers and the timebase, and an east strip for the merge
# registers and their parity trees. The top's own cells fill the west strip
# to about a third of its area, which leaves room for the 128-bit bus from
# the FIFO output register that runs along the column to the four lane
# registers. At 200 um the bus of release 1.0 shared its last 30 um with a
# TopMetal1 strap's via stacks, and vertical gcells there overflowed, so the
# strip is 40 um wider.
set die_margin_x 7.68
set die_margin_y 7.56
set west_strip 240.48
set east_strip 80.16
set partition_channel 30.24
set max_channel 40.0

# macros
# The partitions are listed north to south, all as drawn.
set partition_master echo_part
set macro_column {
    u_part0 R0
    u_part1 R0
    u_part2 R0
    u_part3 R0
}
set other_macros {}
set hardened_blocks {echo_part}
set column_west [expr {$die_margin_x + $west_strip}]
set macro_halo 5.04
set narrow_gap 40.0

# pins
# West pins are centred on the west edge. Each lane leaves the east edge
# level with the partition's own lane pins, so its wires run straight east.
set pin_layer Metal3
set west_pins {
    scan_out* scan_in* test_mode scan_en
    mbist_start mbist_done mbist_fail
    traj_rst_n traj_clk core_rst_n core_clk epoch_strobe
    rec_valid rec_data* rec_ready
}
set west_pin_pitch 5.04
set east_pins {desc_valid* desc_data*}
set lanes {
    desc_valid lane_valid 1
    desc_data  lane_data  128
}

# power grid
# TopMetal2 straps cross the whole block and join the partitions' TopMetal1
# pins. TopMetal2 runs along the rails, so the strips get TopMetal1 straps
# down to the rails as well.
set rail_width 0.44
set strip_strap_layer TopMetal1
set strip_strap_width 3.2
set strip_strap_pitch 40.32
set strip_strap_offset 10.0
set strap_layer TopMetal2
set strap_width 5.0
set strap_spacing 5.0
set strap_pitch 60.0
set strap_offset 20.0

# scan
# A chain must not end on the first stage of a synchronizer.
set scan_chains {core_clk 2 traj_clk 2}
set chain_end_forbidden {*_sync.meta* *_sync.stage?0?*}
# Chains are swept in horizontal strips of this height. Flops further apart
# in x than the gap form separate groups of a band.
set scan_strip 40.0
set scan_group_gap 400.0
set scan_out_buffer sg13g2_buf_2

# spares
# The strips are long and narrow, so the reach of about 100 um decides the
# number of groups rather than the area: two columns in the west strip and
# one in the east strip.
set spare_cells {
    inv   sg13g2_inv_1     2
    nand2 sg13g2_nand2_1   1
    nor2  sg13g2_nor2_1    1
    and2  sg13g2_and2_1    1
    or2   sg13g2_or2_1     1
    xor2  sg13g2_xor2_1    1
    mux2  sg13g2_mux2_1    1
    aoi21 sg13g2_a21oi_1   1
    oai21 sg13g2_o21ai_1   1
    buf   sg13g2_buf_1     1
    flop  sg13g2_sdfrbpq_1 1
    tielo sg13g2_tielo     4
    tiehi sg13g2_tiehi     1
}
set spare_tie_fanout 8
set spare_grid {west {2 26} east {1 24}}
set spare_reach 110.0

# placement
# The west strip is about a third full. At a target density of 0.60 the
# router's release logic gathered beside lane 2's registers, where one Metal2
# or Metal4 gcell edge went a track over in global routing, so the cells are
# spread to half density.
set place_density 0.50
# Every register behind a partition input is a lane register. The kind pins
# share their registers with the top bits of the packet.
set lane_register_pins {in_valid in_data*}
set lane_register_cells sg13g2_sdfrbp*
# With the registers against the halo, the FIFO output bus and the hold
# flags' fanout met the strap's via stacks in the strip's last column and
# overflowed one vertical gcell edge, so they stand 10 um further west.
set lane_register_gap 10.0
# The memory test's start synchronizer and the gates that join the
# partitions' done and fail are fenced 20 um inside the west edge, level
# with their ports. Left to placement, they stood in the strip's last
# column beside u_part2's release logic and the strap's via stacks, and
# their long nets overflowed a vertical gcell edge there.
set bist_port_cells {u_mbist_start_sync.*}
set bist_port_inputs {mbist_start}
set bist_port_outputs {mbist_done mbist_fail}
set bist_port_width 20.0
set bist_port_gap 20.0
set bist_density 0.5
# inputs bounded by set_max_delay alone, with no input delay
set asynchronous_inputs {core_rst_n traj_rst_n test_mode mbist_start}
# outputs bounded by set_max_delay alone, with no output delay
set asynchronous_outputs {mbist_done mbist_fail}

# clock tree
# The partitions' views give their own insertion delay, which the tree
# balances against the top's registers.
set cts_cluster_size 8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_max_skew 0.15

# clock ECO
# The tree balances each partition by its earliest register, and its
# estimates differ from the extracted wires by up to 0.1 ns, so the routed
# top is measured again. Hold is decided at the fast corner, where one
# buffer stage moves the registers by about 55 ps. Only the registers that
# launch the east outputs are moved.
set block_clock core_clk
set block_clock_outputs {desc_valid* desc_data*}
set block_clock_corner fast
set block_clock_buffer sg13g2_buf_4
set block_clock_step 0.055
# A launch register at the blocks' mean left +0.056 ns of flat hold at the
# east outputs, against the +0.062 ns of release 1.0.
set block_clock_margin 0.03
set setup_margin 0.0
set hold_margin 0.1

# routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-TopMetal1
# The FIFO output bus runs north and south along the west strip, whose last
# column before the partitions also carries the via stacks of a TopMetal1
# strap. The vertical layers are therefore held back far less than in the
# partition. With the gates of release 3.0 the router's release logic for
# lane 2 lands beside the strap at x = 219 um, where one Metal4 edge went one
# track over a 5% hold-back while the edge still had free tracks, so Metal4
# keeps all of its tracks.
set route_adjustments {Metal2 0.25 Metal3 0.5 Metal4 0.0 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# diode beside each partition input and each gate a partition drives
set block_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# reports
# The FIFO output bus to the lane registers, the decode and release logic
# in front of the router's valid and hold registers, each partition's
# in_ready into the release logic and the FIFO read, and the lanes into the
# merge register each have one cycle of wire.
set report_groups {
    fifo_to_lane0 {-from [get_cells u_fifo.head_*] -to [get_cells u_route.g_lane?0?.*]}
    fifo_to_lane3 {-from [get_cells u_fifo.head_*] -to [get_cells u_route.g_lane?3?.*]}
    fifo_to_release {-from [get_cells u_fifo.head_*] -to [get_cells {u_route.part_valid* u_route.held* u_route.pass* u_route.age* u_route.idle*}]}
    ready_to_release {-through [get_pins u_part*/in_ready] -to [get_cells {u_route.part_valid* u_route.held* u_route.pass* u_route.age* u_route.idle*}]}
    ready_to_fifo {-through [get_pins u_part*/in_ready] -to [get_cells u_fifo.*]}
    ready_part0 {-through [get_pins u_part0/in_ready]}
    ready_part1 {-through [get_pins u_part1/in_ready]}
    ready_part2 {-through [get_pins u_part2/in_ready]}
    ready_part3 {-through [get_pins u_part3/in_ready]}
    partition_inputs {-through [get_pins u_part*/in_data*]}
    lanes {-through [get_pins u_part*/lane_data*]}
}

# Clock gate groups, each timed at its gates' clock pins by flow/gate_report.tcl
set gate_groups {
    fifo_entries    *u_fifo*g_entry*u_gate*
    fifo_output     *u_fifo*u_head_gate*
    lane_registers  *u_route*g_lane*u_gate*
}
set hold_groups {
    east_outputs {-to [get_ports {desc_valid* desc_data*}]}
}
