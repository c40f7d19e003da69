# echo_part: the hardened partition, four copies in echo_top, at 115 MHz
include = ["signoff/echo_part.limits.toml", "signoff/echo_part_shared.toml", "signoff/echo_workload_power.toml"]
design = "designs/echo_part.json"

# port budgets: the top's route and merge registers sit across the die, so each side keeps 4.0 ns
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "epoch_start"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# memory test start from the top's synchronizer register, registered done and fail
[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clock, reset and test controls in functional mode: held or asynchronous
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# every port in scan shift: the top's 16 ns plus its wire
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/echo_part_func.sdc"]
vars = { ECHO_GRADE = "115" }

[[mode]]
name = "shift"
sdc = ["constraints/echo_part_shift.sdc"]
vars = { ECHO_GRADE = "115" }

# release 3.0 power goal, sign-off power at typical over the 50 sustained epochs of the workload run
[[goal]]
figure = "power_mw"
max = 44.0
