# echo_top: the echo generator with its four partitions, at 115 MHz
include = ["signoff/echo_top.limits.toml", "signoff/echo_top_shared.toml", "signoff/echo_workload_power.toml"]
design = "designs/echo_top.json"
patience = 3

# the hardened partition, from its run at this grade
[[macro]]
name = "echo_part"
lef = "build/echo_part/views/echo_part.lef"
gds = "build/echo_part/final.gds"
lib = { slow = "build/echo_part/views/echo_part_slow.lib", typical = "build/echo_part/views/echo_part_typ.lib", fast = "build/echo_part/views/echo_part_fast.lib" }
report = "build/signoff/echo_part/report.json"

[[mode]]
name = "func"
sdc = ["constraints/echo_top_func.sdc"]
vars = { ECHO_GRADE = "115" }

[[mode]]
name = "shift"
sdc = ["constraints/echo_top_shift.sdc"]
vars = { ECHO_GRADE = "115" }

# release 3.0 power goal, sign-off power at typical over the 50 sustained epochs of the workload run
[[goal]]
figure = "power_mw"
max = 192.0
