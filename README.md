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
descriptor carries a parity bit. Release 3.0 is a new revision of both
levels that takes a sixth of the power out by clock gating, with every
descriptor leaving in the same cycle with the same bits as before.

The antenna pattern sits in four 512x64 strips per partition, because the
SRAM release withdraws the 1024x64 shape of the earlier design. The top level
`echo_top` holds the input FIFO, the router with one register per lane, the
epoch timebase and the east merge, and four copies of the hardened partition
`echo_part`, each with five SRAMs.

![Routed partition](doc/images/echo_part.png)

The routed partition: the profile table in the north-west corner, the four
pattern strips in pin-facing pairs with their read registers in the
channels between them, the cell-free corridor beside the middle pair, the
west region with the queue, spawner and direction logic, and the east region
with interpolation and combine. `doc/images/echo_top.png` shows the routed
top. Both pictures are written by `make flow-part flow-top`
(`flow/picture.tcl`). In the top the lane registers stand along each
partition's west edge, level with its input pins.

## Release 3.0: power recovery

Release 2.1 measured the block in operation: 47.37 mW per partition and
210.64 mW for the top at 115 MHz, over the 50 sustained epochs of the
`workload` run at typical. Release 3.0 brings that to 39.78 and 172.14 mW.
The accounting that chose the changes split release 2.1's power into what is
drawn in every clock cycle and per event, from its two grades on one layout
(`scripts/power_table.py --grade`). It showed that the power analysis
credits a gated clock at its gate's duty, and that the profile table's
6.0 mW beyond its SRAM came from the data inputs of 1,920 gated Doppler
accumulator bits, which all took one shared sum.

The changes, each with an enable that covers every event that writes its
flops (`doc/plan.rst`, Power recovery):

- each channel's Doppler accumulators take the stage 7 sum through the
  channel's select
- the spawner's 480 per-echo state flops behind 12 channel gates, and its
  slot masks behind a grant and a release gate
- the 16 input FIFO entries behind gates on their writes (`traj_clk`), the
  FIFO output register behind its read, and each lane register behind a
  gate that opens only when the lane would change

`make eq-rev` compares the RTL with release 2.1's, each gate read as its
enable. Every register of release 2.1 is paired and proved against a copy of
release 3.0 in which the accumulators' select and the lane registers'
current flags are taken back. The partition's copy is then proved equal to
release 3.0 at its outputs and macro pins. At the top, where the
equivalence tool found no answer (`tools/README.rst`, Revision against a
release), the copy's router is proved equal to release 3.0's by k-induction
with an open prover (`make eq-rev-lanes`, `runs/25-lane-proof.rst`). The
locked testbench of release 2.1 passes unchanged, and the four-state runs
now check that every gate's enable is known after reset. The record is
`runs/24-power-recovery.rst`.

Release 2.1 made the `workload` run a sustained workload of 50 epochs and
added the `phases` run (`runs/23-sustained-workload.rst`). Release 2.0
(lane alignment) added a register per lane in front of each partition that
holds a direct-path record until the four lanes can start together
(`doc/interface.rst`, Router). A record that goes straight through leaves
after 15 cycles, a record alone after 18 and the first record of a stream
after at most 21.

## Targets and results

Every figure below comes from the closure run on commit `0327311`: one
`make signoff` from a clean clone with an empty build folder and an empty
home folder, then `signoff run --release` of all four configurations
(`runs/24-power-recovery.rst`). Later commits change only this README,
`runs/`, `doc/` and the planted input of one own check's bad-input test (`runs/24-power-recovery.rst`).
Sign-off is the installed `signoff` command, and only SIGNOFF PASS counts as
signed off.

| Target | Specification | `echo_part` 115 MHz | `echo_part_135` | `echo_top` 115 MHz | `echo_top_135` | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS at every level | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | `make signoff` |
| Release bars | nothing open | PASS | PASS | PASS | PASS | `signoff run --release` |
| Power goal, sustained workload at typical | 44.0, 45.0, 192.0, 198.0 mW (release 3.0's own) | 39.78 mW (2.1: 47.37) | 39.75 mW (2.1: 48.39) | 172.14 mW (2.1: 210.64) | 172.94 mW (2.1: 216.39) | sign-off `power`, `goals` over the 50 epochs of run `workload` |
| Core clock, setup at slow with 5% OCV | 8.6957 ns or 7.4074 ns, slack >= 0 | +1.181 ns | +0.247 ns | +1.507 ns | +0.257 ns | sign-off `slack` |
| Hold at slow and fast, both modes | slack >= 0 | +0.072 ns | +0.072 ns | +0.090 ns | +0.090 ns | sign-off `slack` |
| Output hold at the east edge, fast | slack >= 0 | | | +0.274 ns | +0.274 ns | sign-off `slack` |
| Flat timing, top with four partitions | slack >= 0 | | | setup +1.487 ns, hold +0.072 ns | setup +0.238 ns, hold +0.072 ns | `make flat-timing` |
| Flat hold at the east outputs, fast | slack >= 0 | | | +0.176 ns, parity ports +0.190 ns | the same | `make flat-timing` |
| Router paths, flat setup at slow | slack >= 0 | | | lane registers +3.375 ns, release +2.654 ns, `in_ready` out of the partitions +2.750 ns | +2.126 ns, +1.404 ns, +1.501 ns | `make flat-timing` |
| Latency, FIFO output to first descriptor | <= 21 cycles | 20 in `workload`, 21 worst (18 alone) | 21 (18 alone) | 20 in `workload`, 21 worst (18 alone) | 21 (18 alone) | bench runs `workload`, `latency`, `phases` |
| Refresh, 96 descriptors of one lane | <= 96 or <= 112 cycles | 96 | 104 | 96 | 104 | bench run `workload`, 50 epochs |
| Span of all 384 descriptors, four lanes | <= 96 or <= 112 cycles | 96 | 104 | 96 | 104 | bench run `workload`, 50 epochs |
| Static IR drop at the sustained power | 3% per rail: 2% partition, 1% top | 0.062% | 0.067% | 0.040% | 0.046% | sign-off `ir`, supplies ideal at the level's pins |
| Size | partition 16,000, top 12,000 cells | 18,907 logic cells | 18,907 | 5,273 own | 5,273 own | sign-off `size`, `levels` |
| Utilization | 52% partition | 53.3% | 53.3% | 88.1% | 88.1% | `make check-outline` on the routed DEF |
| Outline (goal at RTL freeze) | 2,196.00 x 1,107.54 um; 2,532.00 x 4,536.00 um | 2,196.00 x 1,107.54 um | the same | 2,532.00 x 4,536.00 um, channels 30.24 um | the same | sign-off `goals`, `make check-outline` |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `mutants` |
| Withdrawn 1024x64 shape | none at any level | none | none | none | none | `make check-shape` |
| DRC, LVS | clean | 0, clean | 0, clean | 0, clean | 0, clean | sign-off `drc`, `lvs` |
| DRC with the PDK's extra rules | clean | 0 | 0 | 0 | 0 | `make drc-extra-part`, `drc-extra-top` |
| Antennas across the partition edge | clean | | | 0 markers | 0 markers | `make antenna-strict` |

One layout serves both grades, so the columns of a level share every figure
of the layout. The setup limits of 135 MHz are the tighter ones, and the
layout is built at that grade. The workload's first records come at two
phases only, so its latency figure at 115 MHz is 20 cycles, and the
`phases` run gives the 21 (sign-off's `bench_max_latency_cycles`, the
top's locked latency figure).

The top's power counts each partition with its own run's figure. Its own
cells take 13.01 mW at 115 MHz (release 2.1: 21.14 mW) and 13.93 mW at
135 MHz (22.81 mW). The SRAM share is an estimate of the power analysis: it
weights an SRAM's read state by the product of the enable pins' separate
duties, so it credits only part of the real reads. Release 3.0 changes no
SRAM pin. Counted from the real reads, the SRAMs take 17.34 mW per
partition instead of 14.55 mW, and the partition about 42.6 mW instead of
39.8 mW at 115 MHz (44.6 instead of 39.8 at 135 MHz), which still meets the
goals.

## Status

Release 3.0 is signed off at both grades: the closure run gave SIGNOFF PASS
at all four configurations, the power goals included, the release runs
passed, and every own check of `make signoff` passed at both grades
(four-state runs with the gate enable and current flag checks, scan shift
through all 20 chains, flat timing with the router's paths, the partitions'
boundary and the parity ports, port clocks, floorplan with the lane
registers, outline, shape, strict antennas, the PDK's extra DRC rules on
both levels, the views read back and the RTL comparison with release 2.1).

Closed in release 3.0:

- power below the goals at both levels and both grades, with the
  accounting of release 2.1 by unit, class, grade and clock gate
- the question whether the power analysis credits a gated clock: it does
  (`runs/24-power-recovery.rst`), so no tool row was needed
- the RTL compared with release 2.1's, each gate read as its enable
  (`make eq-rev`), with the planted miss of the slot release refused
  (`make eq-rev-fails`)
- every clock gate's enable known after reset in the four-state runs
- the top's own logic cells down from 10,859 to 5,273, as the FIFO
  entries and lane registers lose their load multiplexers

Closed since release 3.0:

- the top's last step of the comparison with release 2.1, from the copy
  whose lane gates open whenever a lane is free to the current flags,
  proved by k-induction in functional mode (`make eq-rev-lanes`), with a
  flag that no read clears refused (`make eq-rev-lanes-fails`)

Open:

- The top's setup margin at 135 MHz is +0.257 ns, on the synchronized core
  reset into `u_part0` at the north end of the column (release 2.1:
  +0.253 ns).
- The SRAM power is an estimate of the power analysis, which credits only
  part of the reads (above).
- Sign-off's RTL comparison leaves 80 of the partition's 19,880 compare
  points and the top's four parity registers to 20,000 random cycles, as in
  release 2.1. The netlists of both levels are proved equal to their RTL by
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

No sign-off item is pending, and `signoff/pending` is gone.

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

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `top/`, `part/`, and `lib/` with the SRAM, clock-gate and synchronizer wrappers |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact reference model, generated stimulus and expected descriptors |
| `tests/fourstate/`, `tests/formal/` | checks bound into the four-state runs, and the router comparison for the open prover |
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
| `make eq-rev`, `make eq-rev-fails`, `make eq-rev-lanes-fails` | the RTL compared with release 2.1's, each clock gate read as its enable, with the top's lane gates proved by k-induction (`make eq-rev-lanes`), and the planted misses that it must refuse |
| `make gate-report` | each clock gate group's enable slack at its gates, after placement and after the clock tree, at both grades |
| `make ci` | the landing checks (the test command): model self-test, cases, shape check, sign-off's function checks of both levels at both grades, its early checks of both levels and of the partition at 135 MHz, the partition's flow through placement with its checks, equivalence of the placed partition and the synthesized top (about 6 minutes) |
| `make signoff` | both levels from RTL to GDS with their views, sign-off of `echo_part`, `echo_part_135`, `echo_top` and `echo_top_135` with `--record`, and every own check at both grades (about 70 minutes) |
| `make own-checks`, `make own-checks-fails` | the own checks at both grades (`CHECK_GRADES=115` for one), results in `build/checks/`, and each check failing on a bad input |
| `make bench-fails` | the planted faults of `tests/cases/faults/`, each of which must fail the bench |
| `make check-views` | each hand-off view read back on its own, the SDCs of both grades included |
| `make drc-extra-part`, `make drc-extra-top` | the PDK's extra DRC rules on one level, in `build/drc-extra/` |
| `make help` | every target |

A release is checked from a clean clone with `make signoff`, then
`signoff run signoff/echo_part.toml --release --out build/release/echo_part`
and the same for `echo_part_135`, `echo_top` and `echo_top_135`, each with
its own `--out`.
