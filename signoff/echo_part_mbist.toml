# echo_part_mbist: measures the partition's power and static IR drop in the memory test of all five SRAMs at the 115 MHz grade, and signs nothing off
include = ["signoff/echo_part.limits.toml", "signoff/echo_part_shared.toml"]
design = "designs/echo_part.json"

[[mode]]
name = "func"
sdc = ["constraints/echo_part_func.sdc"]
vars = { ECHO_GRADE = "115" }

[[mode]]
name = "shift"
sdc = ["constraints/echo_part_shift.sdc"]
vars = { ECHO_GRADE = "115" }

# from the edge that first samples mbist_start to the edge that raises mbist_done
[power]
workload = "+test=mbist"
mode = "func"
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"

# The analysis credits an SRAM access only on the functional enables, and the test
# uses the BIST port. Each strip takes 5,120 reads and 5,120 writes in a test of
# 20,502 cycles, the table half as many, at the Liberty's typical energies.
[power.macro_mw]
RM_IHPSG13_1P_512x64_c2_bm_bist = 4.277
RM_IHPSG13_1P_256x48_c2_bm_bist = 1.239
