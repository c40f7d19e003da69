# echo_top_eco2: the base top with four partitions after the exact-mute ECO, at 115 MHz
include = ["signoff/echo_top.limits.toml", "signoff/echo_top_eco2_shared.toml"]
design = "designs/echo_top_eco2.json"
patience = 3

# the hardened partition, from its run at this grade
[[macro]]
name = "echo_part"
lef = "build/echo_part_eco2/views/echo_part.lef"
gds = "build/echo_part_eco2/final.gds"
lib = { slow = "build/echo_part_eco2/views/echo_part_slow.lib", typical = "build/echo_part_eco2/views/echo_part_typ.lib", fast = "build/echo_part_eco2/views/echo_part_fast.lib" }
report = "build/signoff/echo_part_eco2/report.json"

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
