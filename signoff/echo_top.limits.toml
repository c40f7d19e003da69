# echo_top: the echo generator with its four partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                      # twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0                  # 1% of the 3% block budget; each partition takes 2%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0                 # FIFO pointer crossings and reset inputs

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.6957                 # 115 MHz
uncertainty_ns = [0.05, 0.261]     # hold 50 ps, setup 3%

[[timing.clock]]
name = "traj_clk"
modes = ["func"]
period_ns = 16.0                   # 62.5 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift on both clock ports
uncertainty_ns = [0.05, 1.2]

# west records on the trajectory clock
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 20

# epoch strobe on the core clock
[[timing.port]]
name = "epoch_strobe"
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# east lanes to the abutting NCO bank
[[timing.port]]
name = "desc_*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and test controls in functional mode (no budget: held or asynchronous)
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_refresh_cycles"    # most cycles a lane takes for one epoch's 96 descriptors
max = 96

[[goal]]
figure = "bench_span_cycles"       # first to last descriptor of an epoch on any lane, worst epoch of the workload
max = 96                           # the requirements' 96 of each epoch's 115 cycles, all four lanes together

[[goal]]
figure = "bench_max_latency_cycles"  # FIFO output to first descriptor at the east edge, worst over every run that prints it
max = 21

[[goal]]
figure = "die_area_um2"            # frozen outline, four partitions with the memory BIST in one column: 2,569.92 x 4,536.00 um
max = 11657200
