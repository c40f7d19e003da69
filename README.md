# Echo generator

The echo generator of the GNSS constellation simulator turns one direct-path
record per satellite channel and epoch into up to eight replica descriptors
(the direct path and seven echoes) for the NCO bank. Each replica gets its
excess delay, attenuation, Doppler offset and arrival-angle offset from an
echo profile, and its gain and carrier phase are weighted by the
receive-antenna pattern at its arrival direction. The block serves 48
channels and refreshes all 384 replicas in every 1 us epoch, in IHP SG13G2,
in two speed grades: `core_clk` at 115 MHz and at 135 MHz, from one RTL and
one layout. The four descriptor lanes of an epoch start in the same cycle,
so all 384 descriptors leave within 96 cycles at 115 MHz, and each
descriptor carries a parity bit. Release 3.1 lays out both levels again from
release 3.0's RTL with groups of spare cells, and on that base makes its
first metal-only ECO (`eco2`): a profile with attenuation 0 now gives a gain
of exactly 0.

The antenna pattern sits in four 512x64 strips per partition, because the
SRAM release withdraws the 1024x64 shape of the earlier design. The top level
`echo_top` holds the input FIFO, the router with one register per lane, the
epoch timebase and the east merge, and four copies of the hardened partition
`echo_part`, each with five SRAMs.

![Routed partition](doc/images/echo_part.png)

The routed partition of release 3.1: the profile table in the north-west
corner, the four pattern strips in pin-facing pairs with their read
registers in the channels between them, the cell-free corridor beside the
middle pair, the west region with the queue, spawner and direction logic,
and the east region with interpolation and combine. The spare groups, too
small to see here, sit on a grid in both regions (`doc/spares_echo_part.csv`). `doc/images/echo_top.png` shows the routed top.
Both pictures are written by `make flow-part flow-top`
(`flow/picture.tcl`). In the top the lane registers stand along each
partition's west edge, level with its input pins.

![The ECO](doc/images/echo_part_eco2.png)

The ECO `eco2` on the routed partition, with every other cell and net left
out (`make eco2-picture`): the zero test of the attenuation in spare gates
at the west mouth of the channel between the even strips, the flag's net
across the column, and the flop and the three masks in spares of the east
region beside stage 10.

## Release 3.1: spare cells and the exact mute

Release 3.0 had no spare cell, so any fix after tape-out would need new
base layers. Release 3.1 is a new layout of both levels from release 3.0's
RTL, flow, floorplan, outline, pins, grid and constraints, with a stage
after global placement (`flow/spare.tcl`) that puts groups of spare cells on
a grid over each level's logic regions: 63 groups in the partition's west
and east regions, about 2% of its cells' area, and 76 in the top's two
strips, where the reach of about 100 um decides (`doc/plan.rst`, Spare
cells). Each group holds two inverters, two-input NAND, NOR, AND, OR and
XOR, a 2:1 mux, an AOI, an OAI, a buffer and a scan flop with reset, tied
through its own tie cells. No group goes into the channels between the
partition's strips or between the top's partitions. The locked testbench,
every locked limit and release 3.0's power goals hold on the base.

On that base, the ECO `eco2` makes the mute exact. At attenuation 0 the
truncated Booth product of amplitude and attenuation is its correction
constant, so a muted echo kept a gain of up to 11 LSB (`doc/interface.rst`,
Mute). The patched RTL adds a zero test of the attenuation on stage 9's
gated clock and masks the product's three low bits at stage 10. The ECO
maps that onto 13 spares of the routed partition, routes the 41 touched nets
with every other wire held in place, and runs the final stages, GDS and
views (`eco/eco2/`, `doc/plan.rst`, The exact mute). No instance is added,
removed, moved or resized, fill included. The patches to the RTL, the
specification's formula, the model, the case generator and the testbench
are applied by make to copies in `build/eco2/`, and the testbench copy
gains a run `muted` that checks on its own that every muted replica's gain
is 0. The top with four ECO partitions keeps its own layout. The record is
`runs/26-spares-and-mute.rst`.

## Targets and results

Every figure below comes from the closure run on commit `b89745b`: one
`make signoff` from a clean clone with an empty build folder and an empty
home folder, then `signoff run --release` of all eight configurations
(`runs/26-spares-and-mute.rst`). Later commits change only this README,
`runs/`, `doc/`, `tools/README.rst` and the generated spare lists. Sign-off is the installed
`signoff` command, and only SIGNOFF PASS counts as signed off.

The base, release 3.0's function:

| Target | Specification | `echo_part` 115 MHz | `echo_part_135` | `echo_top` 115 MHz | `echo_top_135` | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS at every level | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | `make signoff` |
| Release bars | nothing open | PASS | PASS | PASS | PASS | `signoff run --release` |
| Power goal, sustained workload at typical | 44.0, 45.0, 192.0, 198.0 mW (release 3.0's own) | 39.86 mW (3.0: 39.78) | 39.83 mW (3.0: 39.75) | 171.95 mW (3.0: 172.14) | 172.66 mW (3.0: 172.94) | sign-off `power`, `goals` over the 50 epochs of run `workload` |
| Core clock, setup at slow with 5% OCV | 8.6957 ns or 7.4074 ns, slack >= 0 | +0.915 ns | +0.194 ns | +1.421 ns | +0.172 ns | sign-off `slack` |
| Hold at slow and fast, both modes | slack >= 0 | +0.076 ns | +0.076 ns | +0.075 ns | +0.075 ns | sign-off `slack` |
| Output hold at the east edge, fast | slack >= 0 | | | +0.441 ns | +0.441 ns | sign-off `slack` |
| Latency, FIFO output to first descriptor | <= 21 cycles | 20 in `workload`, 21 worst (18 alone) | 21 (18 alone) | 20 in `workload`, 21 worst (18 alone) | 21 (18 alone) | bench runs `workload`, `latency`, `phases` |
| Refresh, 96 descriptors of one lane | <= 96 or <= 112 cycles | 96 | 104 | 96 | 104 | bench run `workload`, 50 epochs |
| Span of all 384 descriptors, four lanes | <= 96 or <= 112 cycles | 96 | 104 | 96 | 104 | bench run `workload`, 50 epochs |
| Static IR drop at the sustained power | 3% per rail: 2% partition, 1% top | 0.074% | 0.080% | 0.069% | 0.080% | sign-off `ir`, supplies ideal at the level's pins |
| Size | partition 16,000, top 12,000 cells | 18,907 logic cells, and 1,071 spare cells in 63 groups | the same | 5,273 own, and 1,292 spare cells in 76 groups | the same | sign-off `size` (synthesis, no spares), `make spare-report` |
| Spare area, reach | about 2%, about 100 um | 2.13% of the other cells, 109.9 um | the same | 5.21% of the other cells, 103.0 um | the same | `make spare-report` after routing |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `mutants` |
| DRC, LVS | clean | 0, clean | 0, clean | 0, clean | 0, clean | sign-off `drc`, `lvs` |

The ECO `eco2`:

| Target | Specification | `echo_part_eco2` | `echo_part_eco2_135` | `echo_top_eco2` | `echo_top_eco2_135` | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | `make signoff` |
| Release bars | nothing open | PASS | PASS | PASS | PASS | `signoff run --release` |
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | the same | netlist, clock tree and logic as the base's | the same | sign-off `frozen`, `goals` |
| Nets rerouted | at most twice the ECO's 41 | 59 | 59 | the top's DEF is the base's | the same | sign-off `frozen`, `make eco2-top-same` |
| Layers held to the base | every layer the ECO need not change | TopVia1, TopMetal1 | the same | the whole top | the same | sign-off `frozen` |
| Power goal | 44.0, 45.0, 192.0, 198.0 mW | 39.91 mW | 39.88 mW | 172.13 mW | 172.85 mW | sign-off `power`, `goals` |
| Setup at slow, hold | slack >= 0 | +0.912, +0.077 ns | +0.194, +0.077 ns | +1.419, +0.075 ns | +0.170, +0.075 ns | sign-off `slack` |
| New paths, setup at slow | slack >= 0 | zero test +4.535 ns, masks +6.788 ns | +3.286 ns, +5.538 ns | | | `make eco2-paths` |
| New paths, hold at fast | slack >= 0 | +0.146 ns | +0.146 ns | | | `make eco2-paths` |
| Clock arrival at strip read and east launch registers | within 10 ps of the base | 8.3 ps and 0.3 ps at slow | the same | | | `make eco2-clocks` |
| Muted replicas with a gain | none | 0 of 127 in `muted`, 0 of 183 in all runs at each grade | the same | the same | the same | `make eco2-bench`, sign-off `bench` |

One layout of each level serves both grades, so the columns of a level
share every figure of the layout. The top's power counts each partition
with its own run's figure. The SRAM share of the power is an estimate of the
power analysis, which credits only part of the reads, as in release 3.0
(`runs/24-power-recovery.rst`).

## Status

Release 3.1 is signed off at both grades: the closure run gave SIGNOFF PASS
at all eight configurations, the power goals and the ECO's frozen goals
included, the release runs passed at all eight, and every own check of `make
signoff` passed on the base and on the ECO at both grades (four-state runs,
scan shift through every chain, flat timing and port clocks with the base
and with four ECO partitions, floorplans with the spare rules, outline,
shape, strict antennas, the PDK's extra DRC rules on both levels of both,
the views read back, the RTL comparison with release 2.1 and the equivalent
mutants on the base, the ECO's clock arrivals and the ECO top's layout).
`make own-checks-fails` refused every bad input in the closure clone.

Closed in release 3.1:

- spare cells at both levels, created by a flow stage from the logic
  regions, with the floorplan check's rules for them (regions, channels,
  completeness, ties, `dont_touch`, chains) and its bad inputs refused
- the exact mute as a metal-only ECO of the partition, with its patches,
  the `muted` run, the model's mute over all 65,536 pattern gains, the clock
  arrival comparison and the ECO's own checks at both grades
- the top's last step of the comparison with release 2.1, from the copy
  whose lane gates open whenever a lane is free to the current flags,
  proved by k-induction in functional mode (`make eq-rev-lanes`,
  `runs/25-lane-proof.rst`), with a flag that no read clears refused
- the proofs of release 3.0's equivalent mutants as `make eq-mutants`
- the names of the synthesis, layout, simulation and equivalence tools
  only in `tools/`

Open:

- tool: sign-off refuses a frozen start that equals the final layout, so
  the ECO top's table compares the netlist, clock tree and logic with the
  base's, and `make eco2-top-same` compares its DEF and netlist with the
  base's byte for byte in its place.
- The ECO changes the masks of Metal1 to Metal5 and Via1 to Via4, because
  each touched net is routed whole. Keeping a touched net's base wires and
  routing only its new branch would keep Metal4 and Metal5.
- The base router crosses unused spares' pins, so 24 nets near the used
  spares were released and routed again with the ECO's 41 (59 rerouted as
  sign-off counts them, against a goal of 82).
- The top's spares take 5.2% of its other cells' area, because its
  strips are narrow; the partition's take 2.1%.
- The top's setup margin at 135 MHz is +0.172 ns, on the synchronized core
  reset into `u_part0` at the north end of the column (release 3.0:
  +0.257 ns), and the partition's pattern read +0.194 ns (+0.247 ns).
- The SRAM power is an estimate of the power analysis, which credits only
  part of the reads (above).
- Sign-off's RTL comparison leaves 83 of the partition's 19,880 compare
  points (82 of 19,883 in the ECO) and the top's four parity registers to
  20,000 random cycles, as in release 2.1. The netlists of both levels are proved equal to their RTL by
  `make eq-part-placed`, `make eq-top` and `make check-views`.
- The span of 96 needs an ascending stream with no gap and no
  configuration packet inside it; a write inside a stream gives about 99
  (`doc/interface.rst`, Timing of one replica).
- The workload keeps its profiles and enables constant, so a record counted
  in the wrong epoch would give the same descriptors there; the epoch rules
  are checked by the `config`, `slots`, `epoch` and `edges` runs.
- The specification states no tolerance for `traj_clk`; the `phases` run
  stretches one of its cycles by up to one core period.
- The PDK's density rules were not run at either level, because the blocks
  carry no metal fill, which is left to the chip.
- Static IR drop is judged with the supplies ideal at each level's own pins,
  because the chip's bump plan is not known here.
- The platform's extraction rules hold one RC model, so each level hands
  over one nominal SPEF (`doc/integration.rst`).
- The west interface rule that `rec_valid` and `rec_data` change only
  synchronously to `traj_clk`, in reset too, needs the trajectory engine's
  confirmation.

No sign-off item is pending.

The tools that the project needs, with their versions and the step each one
runs, are listed in `tools/README.rst`. Sign-off is the installed `signoff`
command (1.6d).

## Earlier releases

| Release | Commit | Contents | Build |
| --- | --- | --- | --- |
| 1.0 | `5ffaa3f` | both levels at 115 MHz | `git checkout 5ffaa3f && make signoff` |
| 1.1 | `c9b21bf` | the 135 MHz grade, one layout for both | `git checkout c9b21bf && make signoff` |
| 1.2 | `2b097e7` (records at `adc6114`) | descriptor parity as an ECO on the routed top of 1.1 | `git checkout 2b097e7 && make signoff` |
| 2.0 | `961e723` (records at `391d8e9`) | lane alignment of the top, parity in the RTL | `git checkout 961e723 && make signoff` |
| 2.1 | `a6f7e8f` (records at `29f5e6a`) | the layouts of 2.0, power from a sustained workload, the `phases` run | `git checkout a6f7e8f && make signoff` |
| 3.0 | `0327311` (records at `6d66775`) | clock gates at both levels, power recovery | `git checkout 0327311 && make signoff` |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `top/`, `part/`, and `lib/` with the SRAM, clock-gate and synchronizer wrappers |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact reference model, generated stimulus and expected descriptors |
| `tests/fourstate/`, `tests/formal/` | checks bound into the four-state runs, and the open prover's proof that the memory test stays idle while `mbist_start` is low |
| `eco/eco2/` | the exact mute: patches to copies of the sources, cases and testbench, and the ECO's layout scripts, checks and make targets |
| `constraints/` | SDC per level: the flow's, and one per sign-off mode (`func`, `shift`), with the speed grades' figures in `grades.tcl` |
| `flow/` | layout scripts, one per stage, settings per level, `flow.mk` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `scripts/` | kit set-up, shape check, constraint check, floorplan check, CI driver |
| `signoff/` | sign-off configuration per level and grade with the part both grades share, the specification's limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | `plan.rst` (specification and floorplan), `interface.rst` (ports, formats, rules), `design_review.rst`, `integration.rst` |
| `runs/` | the run table and a record of each run that decided something |

## Building

The build needs the tools listed in `tools/README.rst`, the IHP SG13G2 PDK in
`$PDK_ROOT` (default `/opt/pdk`), the PDK's reference flow platform in
`$FLOW_HOME` (default `/opt/orfs/flow`, for its technology LEF and extraction
rules), OpenROAD, Yosys, SBY with Yices, KLayout with its Python module, Verilator, Python 3
and Tcl, and the sign-off command `signoff`. `.ci/run` installs the Debian
packages that the checks use. Build outputs go to `build/`, which may be a
link to a folder elsewhere.

| Command | What it does |
| --- | --- |
| `make` | kit set-up, synthesis of both levels, constraint and shape checks, and the hand-off views of both levels in `build/handoff/`, with an SDC for each grade, mode and corner (both levels from RTL to GDS, about 3 minutes on eight threads) |
| `make bench` | all 12 testbench runs on the RTL at both grades, `make bench-latency` one of them |
| `python3 scripts/power_table.py build/signoff/echo_part` | sign-off's power of one configuration by unit, class and clock gate, with the SRAM read arithmetic; `--grade build/signoff/echo_part_135` adds the split into power per cycle and per event |
| `make eq-rev`, `make eq-rev-fails`, `make eq-rev-idle-fails` | the RTL compared with release 3.1's with its ECO, register by register at both levels with the start level of the memory test tied low, each clock gate read as its enable, the proof that the memory test stays idle while `mbist_start` is low (`make eq-rev-idle`), and the planted faults that they must refuse |
| `make gate-report` | each clock gate group's enable slack at its gates, after placement and after the clock tree, at both grades |
| `make ci` | the landing checks (the test command): model self-test, cases, shape check, sign-off's function checks of both levels at both grades, its early checks of both levels and of the partition at 135 MHz, the partition's flow through placement with its checks, equivalence of the placed partition and the synthesized top, the ECO's model check, cases and bench, and the comparison with release 3.1 (about 8 minutes) |
| `make signoff` | both levels from RTL to GDS with their views, the ECO and its views, sign-off of the eight configurations with `--record`, two at a time, and every own check of the base and the ECO at both grades (8,764 s in the closure run, release runs 1,955 s more) |
| `make eco2-sources`, `eco2-cases`, `eco2-bench`, `eco2-model-check`, `eco2-bench-fails` | the ECO's patched copies in `build/eco2/`, its cases, its 13 bench runs at both grades, the model's mute over every pattern gain, and the `muted` run failing on the base |
| `make eco2-mask-site`, `eco2-final`, `eco2-views`, `eco2-top-views`, `eco2-paths`, `eco2-clocks`, `eco2-picture` | the ECO's layout from the base's routed partition, its hand-off views and the top's, the slack of its new paths, the clock arrival comparison and its picture |
| `make own-checks-eco2`, `make own-checks-eco2-fails` | the own checks on the ECO partition and the top with four of them, and their bad inputs |
| `make spare-report`, `make spare-list` | the spare figures of both levels after placement and routing, and the lists of groups in `doc/` |
| `make eq-mutants` | sign-off's equivalent mutants of release 3.0 rebuilt and proved equal to the RTL |
| `make own-checks`, `make own-checks-fails` | the own checks at both grades (`CHECK_GRADES=115` for one), results in `build/checks/`, and each check failing on a bad input |
| `make bench-fails` | the planted faults of `tests/cases/faults/`, each of which must fail the bench |
| `make check-views` | each hand-off view read back on its own, the SDCs of both grades included |
| `make drc-extra-part`, `make drc-extra-top` | the PDK's extra DRC rules on one level, in `build/drc-extra/` |
| `make help` | every target |

A release is checked from a clean clone with `make signoff`, then
`signoff run signoff/echo_part.toml --release --out build/release/echo_part`
and the same for the other seven configurations, each with its own `--out`.
