# echo_part_135_shift: measures the partition's power and static IR drop in scan shift of a random fill at 25 MHz at the 135 MHz grade, and signs nothing off
include = ["signoff/echo_part_135.limits.toml", "signoff/echo_part_shared.toml"]
design = "designs/echo_part_135.json"

[[mode]]
name = "func"
sdc = ["constraints/echo_part_func.sdc"]
vars = { ECHO_GRADE = "135" }

[[mode]]
name = "shift"
sdc = ["constraints/echo_part_shift.sdc"]
vars = { ECHO_GRADE = "135" }

# from a clock edge once every chain holds the first fill, through the shift of the second
[power]
workload = "+test=scan_shift/scan_shift_135"
mode = "shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
