# echo_top_135_mbist: measures the top's power and static IR drop in the memory test of all four partitions at once at the 135 MHz grade, and signs nothing off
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

# from the edge that first samples mbist_start to the edge that raises mbist_done
[power]
workload = "+test=mbist/mbist_135"
mode = "func"
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"

# power_mw of the partition's run echo_part_135_mbist, which make test-power compares
[power.macro_mw]
echo_part = 57.573
