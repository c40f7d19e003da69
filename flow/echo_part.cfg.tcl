# echo_part layout settings, by stage

# floorplan
# The outline follows from the synthesized area. Scan twins are counted at
# their own size. Timing-driven placement and repair added 8% on this RTL, and
# the clock tree and hold cells add a few points more, so we take 12%.
set utilization 0.52
set utilization_tolerance 0.02
set aspect 2.0
set growth 1.12
set die_margin_x 7.68
set die_margin_y 7.56
# The outline was frozen with the release 1.0 RTL. Release 4.0 derives it
# again from its synthesized netlist at the same utilization, keeping the
# height, the column, the channels and the pins, so only the width grows.
set frozen_core {2218.56 1092.42}

# macros
set pattern_master RM_IHPSG13_1P_512x64_c2_bm_bist
set profile_master RM_IHPSG13_1P_256x48_c2_bm_bist
set column_west 640.0
set macro_column {
    *u_even0* R0
    *u_even1* MX
    *u_odd0*  R0
    *u_odd1*  MX
}
set other_macros {*u_profile* R0}
set hardened_blocks {}
# The halo is two rows. The gap between the back-to-back strips is two
# halos, so it holds no cell.
set macro_halo 7.56
set back_gap 15.12

# The cell-free corridor beside the east end of the middle pair of strips
# is two global-routing cells wide.
set corridor_strips {*u_odd0* *u_even1*}
set corridor_width 14.4
# Row pieces narrower than this beside a macro are removed.
set narrow_gap 40.0

# pins
set pin_layer Metal3
set west_pins {
    scan_out* scan_in* test_mode scan_en
    mbist_start mbist_done mbist_fail
    rst_n core_clk epoch_start
    in_valid in_kind* in_data* in_ready
}
set east_pins {lane_valid lane_data*}
set east_pin_span 620.0

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.2
set strap_pitch 75.6
set strap_offset 18.0
# Each strip has VDD! only in its 38.8 um periphery band, so the stripe
# pitch is kept under half of that for two hits in either orientation.
set macro_stripe_layer Metal5
set macro_stripe_width 2.4
set macro_stripe_spacing 6.0
set macro_stripe_pitch 19.2
set macro_stripe_offset 4.0

# scan
set scan_chains {core_clk 4}
# Chains are swept in horizontal strips of this height. Flops further apart
# in x than the gap form separate groups of a band.
set scan_strip 30.0
set scan_group_gap 400.0
set scan_out_buffer sg13g2_buf_2

# spares
# One group of small-fix cells per tile of each logic region, about 2% of
# the standard-cell area, which keeps every cell within about 110 um of a
# group.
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
set spare_grid {west {4 7} east {5 7}}
set spare_reach 120.0

# placement
set place_density 0.62
set read_register_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set read_register_pins A_DOUT*
# Memory test: the controller is fenced in a strip 60 um wide against the
# column's west halo, each strip pair's compare 40 um wide at the east mouth
# of its channel and the profile table's under the table's east end, all at
# half density. Each register behind a macro's BIST pins goes two rows
# beyond the read registers' row.
set bist_controller {u_mbist.*}
set bist_controller_width 60.0
set bist_compare_width 40.0
set bist_compare_gap 20.0
set bist_density 0.5
set bist_compares {
    even  {u_mbist.fail?0?* u_mbist.fail?2?*} {east_mouth *u_even0* *u_even1*}
    odd   {u_mbist.fail?1?* u_mbist.fail?3?*} {east_mouth *u_odd0* *u_odd1*}
    table {u_mbist.fail?4?*}                   {under *u_profile*}
}
set bist_driver_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set bist_driver_pins {A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR* A_BIST_DIN*}
set bist_driver_rows 2
# farthest a BIST driver may stand from the middle of its pins, across and along the edge
set bist_driver_reach 60.0

# clock tree
# Left to itself the tree builder keeps to the smallest buffers and grows
# 28 levels deep, so the tree is built from the larger ones.
set cts_cluster_size 8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_max_skew 0.15
# The strips' clocks are scheduled 0.35 ns ahead of their read registers at
# slow, because the access takes nearly the whole 135 MHz cycle. The address
# and A_MEN paths from the direction stage give up the same time.
set strip_clock_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set strip_clock_pin A_CLK
set strip_clock_shared_pins A_BIST_CLK
set strip_clock_outputs A_DOUT*
set strip_clock_corner slow
set strip_clock_advance 0.35
set strip_clock_tolerance 0.05
# A_MEN had about 1.2 ns to spare at 135 MHz before the advance, so a step
# up the tree that overshoots past 0.6 ns stops the flow.
set strip_clock_limit 0.60
# the kit's fanout limit, which holds on clock nets too
set strip_clock_fanout 8
# Hold repair keeps 0.1 ns in hand, because extraction takes some of it
# back and the SRAM inputs have the least to spare.
set setup_margin 0.0
set hold_margin 0.1

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
# Capacity held back from global routing for pin access and detailed routing.
# The vertical gcells at the corners of the strip column, where the channel's
# read data turns east, overflowed by one track at 0.65 on Metal2. Detailed
# routing takes seconds here, so the vertical layers keep more of their tracks
# than the runtime setting would. With a read register per strip, twice the
# read data leaves each channel, and the horizontal gcell at the mouth of the
# even channel overflowed by one track at 0.4 on Metal3, and the vertical
# gcell beside it at 0.4 on Metal2.
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# reports
# Each named group is timed on its own after placement: the pattern read
# into the read registers, the strips' select and address inputs, which pay
# for the strip clock advance, and the slot grant loop.
set report_groups {
    pattern_read {-from [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]}
    strip_select {-to [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] -filter "name == A_MEN"]}
    strip_address {-to [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] -filter "name =~ A_ADDR*"]}
    slot_grant {-from [get_cells *u_spawn*next_slot*] -to [get_cells *u_spawn*next_slot*]}
}

# Clock gate groups, each timed at its gates' clock pins by flow/gate_report.tcl
set gate_groups {
    spawner_state   *u_spawn*u_state_gate*
    slot_pool       {*u_spawn*u_free_gate* *u_spawn*u_returned_gate*}
    slot_map        *u_spawn*g_echo*u_gate*
    accumulators    *u_profile*g_echo*u_gate*
    input_queue     *u_inq*u_gate*
    interpolation   *u_interp*u_gate*
    combine         *u_combine*u_gate*
    memory_test     *u_mbist*u_gate*
}
set hold_groups {
    lane_outputs {-to [get_ports {lane_valid lane_data*}]}
}
