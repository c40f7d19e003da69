# echo_top_135: the same top layout at the 135 MHz speed grade
include = ["signoff/echo_top_135.limits.toml", "signoff/echo_top_shared.toml", "signoff/echo_workload_power.toml"]
design = "designs/echo_top_135.json"
patience = 3

# the hardened partition, from its run at this grade
[[macro]]
name = "echo_part"
lef = "build/echo_part/views/echo_part.lef"
gds = "build/echo_part/final.gds"
lib = { slow = "build/echo_part/views/echo_part_slow.lib", typical = "build/echo_part/views/echo_part_typ.lib", fast = "build/echo_part/views/echo_part_fast.lib" }
report = "build/signoff/echo_part_135/report.json"

[[mode]]
name = "func"
sdc = ["constraints/echo_top_func.sdc"]
vars = { ECHO_GRADE = "135" }

[[mode]]
name = "shift"
sdc = ["constraints/echo_top_shift.sdc"]
vars = { ECHO_GRADE = "135" }

# release 3.0 power goal, sign-off power at typical over the 50 sustained epochs of the workload run
[[goal]]
figure = "power_mw"
max = 198.0
