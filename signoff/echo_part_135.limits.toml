# echo_part_135: the partition at the 135 MHz speed grade
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # twice the planned 16,000 cells

[limits]
ir_drop_pct = 2.0                  # 2% of the 3% block budget; the top takes 1%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.4074                 # 135 MHz
uncertainty_ns = [0.05, 0.2222]    # hold 50 ps, setup 3%

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "die_area_um2"            # frozen outline with the memory BIST, 52% utilization: 2,233.92 x 1,107.54 um
max = 2474200
