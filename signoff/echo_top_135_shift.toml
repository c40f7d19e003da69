# echo_top_135_shift: measures the top's power and static IR drop in scan shift of a random fill at 25 MHz at the 135 MHz grade, and signs nothing off
include = ["signoff/echo_top_135.limits.toml", "signoff/echo_top_shared.toml"]
design = "designs/echo_top_135.json"
patience = 3

# Each partition counts with the power of its run in the same test mode, which the
# analysis takes only from power.macro_mw below.
[[macro]]
name = "echo_part"
lef = "build/echo_part/views/echo_part.lef"
gds = "build/echo_part/final.gds"
lib = { slow = "build/echo_part/views/echo_part_slow.lib", typical = "build/echo_part/views/echo_part_typ.lib", fast = "build/echo_part/views/echo_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/echo_top_func.sdc"]
vars = { ECHO_GRADE = "135" }

[[mode]]
name = "shift"
sdc = ["constraints/echo_top_shift.sdc"]
vars = { ECHO_GRADE = "135" }

# from a clock edge once every chain holds the first fill, through the shift of the second
[power]
workload = "+test=scan_shift/scan_shift_135"
mode = "shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"

# power_mw of the partition's run echo_part_135_shift, which make test-power compares
[power.macro_mw]
echo_part = 26.694
