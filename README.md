# Echo generator

The echo generator of the GNSS constellation simulator turns one direct-path
record per satellite channel and epoch into up to eight replica descriptors
(the direct path and seven echoes) for the NCO bank. Each replica gets its
excess delay, attenuation, Doppler offset and arrival-angle offset from an
echo profile, and its gain and carrier phase are weighted by the
receive-antenna pattern at its arrival direction. The block serves 48
channels and refreshes all 384 replicas in every 1 us epoch, in IHP SG13G2,
in two speed grades: `core_clk` at 115 MHz and at 135 MHz, from one RTL and
one layout. Release 1.2 adds an even parity bit to every descriptor, made by
a functional ECO on the routed top of release 1.1.

The antenna pattern sits in four 512x64 strips per partition, because the
SRAM release withdraws the 1024x64 shape of the earlier design. The top level
`echo_top` holds the input FIFO, classifier, router, epoch timebase and east
merge, and four copies of the hardened partition `echo_part`, each with five
SRAMs.

![Routed partition](doc/images/echo_part.png)

The routed partition: the profile table in the north-west corner, the four
pattern strips in pin-facing pairs with their read registers in the
channels between them, the cell-free corridor beside the middle pair, the
west region with the queue, spawner and direction logic, and the east region
with interpolation and combine. `doc/images/echo_top.png` shows the routed
top. Both pictures are written by `make flow-part flow-top`
(`flow/picture.tcl`). `runs/20-eco1-lane1.png` shows the parity ECO's cells
in lane 1's part of the east strip (`make eco1-picture`).

## Release 1.2: descriptor parity

Descriptor bit 34, reserved and zero up to release 1.1, now makes bits
127:34 of each lane even in every functional cycle, reset included, so that
the NCO bank can tell a corrupted descriptor on the east bus
(`doc/interface.rst`, Parity). Lanes 1 and 2 read 1 there during reset,
because their lane number enters the parity. The bank ignores the bit while
`test_mode` is high. Nothing else changes: no port, pin, outline, SRAM,
partition, grade or cycle of latency.

Release 1.1 was frozen, so the change is an ECO. `rtl/`, `flow/`,
`constraints/` and `tb/` are as released, and `make` still builds release
1.1. The RTL, model, case generator and testbench changes are patches in
`eco/eco1/`, which make applies to a copy in `build/eco1/`. The synthesized
copy is the reference for equivalence. `eco/eco1/parity.tcl` edits the
routed top of release 1.1: for each lane a balanced tree of 90 XOR2 on the
lane nets at the merge registers, a diode beside the tree's gate on each
lane net, a parity scan flop on a delayed clock leaf of the lane's east
launch registers, an inverter in lanes 1 and 2, and the existing buffer of
each parity port moved from the constant net to the parity. The script then
routes incrementally and runs the base flow's final stage, GDS and views.
The partitions do not change. The plan is in `doc/plan.rst` (Descriptor
parity), its review in `doc/design_review.rst`, and the run in
`runs/20-eco1-parity.rst`.

| Hand-off folder | Make target | Contents |
| --- | --- | --- |
| `build/handoff/echo_top_eco1/` | `make eco1-views` | the top of release 1.2, files named `echo_top.*` like the top's own |
| `build/handoff/echo_part/` | `make views` | the partition, release 1.1's, used unchanged by both tops |
| `build/handoff/echo_top/` | `make views` | the top of release 1.1 |

Release 1.1 is rebuilt and signed off by the same `make signoff`, whose
configurations `echo_top` and `echo_top_135` hold the released top, or from
its tag, `git checkout v1.1` (commit `c9b21bf`).

## Targets and results

Release 1.2 is tag `v1.2`. Every figure below comes from the closure run on
commit `2b097e7`: one `make signoff` from a clean clone with an empty build
folder, then `signoff run --release` of all six configurations
(`runs/21-release-1.2.rst`). Later commits change only this README, `runs/`,
`doc/` and the Makefile's list of `own-checks-fails`. Sign-off is the
installed `signoff` command, and only SIGNOFF PASS counts as signed off.
Release 1.1 is commit `c9b21bf` (tag `v1.1`), release 1.0, signed off at
115 MHz alone, commit `5ffaa3f` (tag `v1.0`).

| Target | Specification | `echo_part` 115 MHz | `echo_part_135` | `echo_top_eco1` 115 MHz | `echo_top_eco1_135` | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS at every level | PASS, 29 checks | PASS, 29 checks | PASS, 31 checks | PASS, 31 checks | `make signoff` |
| Release bars | nothing open | PASS | PASS | PASS | PASS | `signoff run --release` |
| Core clock, setup at slow with 5% OCV | 8.6957 ns or 7.4074 ns, slack >= 0 | +1.051 ns | +0.101 ns | +1.836 ns | +0.586 ns | sign-off `slack` |
| Hold at slow and fast, both modes | slack >= 0 | +0.036 ns | +0.036 ns | +0.100 ns | +0.100 ns | sign-off `slack` |
| Flat timing, top with four partitions | slack >= 0 | | | setup +1.411 ns, hold +0.053 ns | setup +0.162 ns, hold +0.053 ns | `make eco1-flat-timing` |
| Flat hold at the east outputs, fast | >= +0.062 ns (release 1.0) | | | +0.107 ns at `desc_data[34]` | +0.107 ns at `desc_data[34]` | `make eco1-flat-timing` |
| Parity path, flat setup into the parity registers at slow | slack >= 0 | | | +4.016 ns | +2.767 ns | `make eco1-flat-timing` |
| Latency, FIFO output to first descriptor | <= 21 cycles | 16 | 16 | 16 | 16 | bench run `latency` |
| Refresh, 96 descriptors of one lane | <= 96 or <= 112 cycles | 96 | 103 | 96 | 103 | bench run `workload` |
| Span of all 384 descriptors, four lanes | not limited, see Open | | | 101 cycles, 878.3 ns | 109 cycles, 807.4 ns | `make span` |
| Static IR drop | 3% per rail: 2% partition, 1% top | 0.063% | 0.073% | 0.049% | 0.056% | sign-off `ir`, supplies ideal at the level's pins |
| Power, workload at typical | | 21.29 mW, SRAMs 2.26 mW | 23.71 mW, SRAMs 2.17 mW | 101.01 mW, partitions 85.17 mW | 111.97 mW, partitions 94.82 mW | sign-off `power` |
| Size | partition 16,000, top 12,000 cells | 18,432 logic cells | 18,432 | 9,622 own, 83,350 in all | 9,622 own, 83,350 in all | sign-off `size`, `levels` |
| Utilization | 52% partition | 53.0% | 53.0% | | | sign-off `placement` |
| Outline (goal at RTL freeze) | 2,196.00 x 1,107.54 um; 2,532.00 x 4,536.00 um | 2,196.00 x 1,107.54 um | the same | 2,532.00 x 4,536.00 um, channels 30.24 um | the same | sign-off `goals`, `frozen` |
| ECO: cells moved, cells added, nets rerouted | 0, <= 800, <= 1,500 | | | 0, 366, 749 | 0, 366, 749 | sign-off `frozen`, `goals` |
| Coverage (lines, branches) | 90% | 99.7%, 99.1% | 99.7%, 99.1% | 99.8%, 99.3% | 99.8%, 99.3% | sign-off `coverage` |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% | 100%, 100% | 96.7%, 100% | 96.7%, 100% | sign-off `mutants` |
| Withdrawn 1024x64 shape | none at any level | none | none | none | none | `make check-shape`, `eco1-check-shape` |
| DRC, LVS | clean | 0, clean | 0, clean | 0, clean | 0, clean | sign-off `drc`, `lvs` |
| DRC with the PDK's extra rules | clean | 0 | 0 | 0 | 0 | `make drc-extra-part`, `eco1-drc-extra` |
| Antennas across the partition edge | clean | | | 0 markers | 0 markers | `make eco1-antenna-strict` |

One layout serves both grades, so the columns of a level share every
figure of the layout (outline, utilization, cells, DRC, hold). The setup
limits of 135 MHz are the tighter ones, and the layout is built at that
grade. The partition is release 1.1's, unchanged.

The top of release 1.1 is still built and signed off by the same run:

| Figure | `echo_top` 115 MHz | `echo_top_135` | `echo_top_eco1` 115 MHz | `echo_top_eco1_135` |
| --- | --- | --- | --- | --- |
| Sign-off verdict, release bars | PASS (30 checks), PASS | PASS (30 checks), PASS | PASS (31 checks), PASS | PASS (31 checks), PASS |
| Setup, hold at sign-off | +1.836 ns, +0.100 ns | +0.586 ns, +0.100 ns | +1.836 ns, +0.100 ns | +0.586 ns, +0.100 ns |
| Output hold at fast, sign-off | +0.260 ns | +0.260 ns | +0.208 ns | +0.208 ns |
| Power | 100.93 mW | 111.88 mW | 101.01 mW, partitions 85.17 mW | 111.97 mW, partitions 94.82 mW |
| Chains 0 and 1 of `core_clk` | 403, 404 | 403, 404 | 405, 406 | 405, 406 |

## Status

Release 1.2 is signed off at both grades: the closure run gave SIGNOFF PASS
at all six configurations, the four of release 1.1 and the two of the ECO,
with the outline goals and the ECO's goals in, the release runs passed at
all six, and every own check of `make signoff` passed at both grades, on
release 1.1 and on the ECO'd top.

Closed in release 1.2:

- descriptor parity in bit 34, as an ECO on the routed top of release 1.1
  that adds 366 cells and 364 diodes, reroutes 749 nets and moves no start
  cell; the frozen check holds placement, pins, pin order and outline to
  the released top (`runs/20-eco1-parity.rst`)
- the ECO's testbench, model and cases as patches, with a parity check of
  its own in every functional cycle, reset included, and new cases of all
  four lanes at full rate, retires on every lane and core resets with
  descriptors in flight; planted parity faults each fail it
  (`make eco1-bench-fails`)
- the ECO's own checks at both grades: flat timing with the parity paths
  and ports named, port clocks, scan shift through the longer chains 0 and
  1 (405 and 406 flops), outline, shape, stricter antennas, the PDK's extra
  DRC rules and the read-back of its hand-off views; `make
  own-checks-fails` shows each one failing on a bad input
- the PDK's extra DRC rules on the top, open since release 1.1: the
  partition's report was from a run on an older GDS, so the deck read all
  four partitions flat and ran out of memory. With the report held to the
  GDS, the release 1.1 top passed in 818 s and the ECO'd top in 656 s, both
  with no marker (`runs/19-extra-drc-top.rst`)
- the span of all 384 descriptors across the four lanes, measured beside
  the locked testbench without changing it (`make span`, `runs/18-span.rst`)
- the review of the ECO's plan (`doc/design_review.rst`, Descriptor parity)

Open:

- The span of all 384 descriptors of an epoch across the four lanes is 101
  cycles (878.3 ns) at 115 MHz and 109 cycles (807.4 ns) at 135 MHz, while
  each lane takes 96 and 103. The lanes start up to 5 cycles apart, because
  the west port delivers one record per `traj_clk` cycle. The locked refresh
  limit counts one lane, as the plan defines the figure, and is met. Read
  across the four lanes, the requirement that all 384 replicas refresh in 96
  of each epoch's 115 cycles is missed by 5 cycles at 115 MHz, and the 135
  MHz figure stays within the 834.8 ns that 96 cycles take at 115 MHz. The
  item stands in `signoff/pending` as `refresh-span`.
- The output hold of the east edge at fast is now +0.107 ns at the parity
  port of lane 0, less than release 1.1's +0.155 ns and the review's
  estimate of 0.14 to 0.18 ns, and still above release 1.0's +0.062 ns.
- The PDK's density rules were not run at either level, because the blocks
  carry no metal fill, which is left to the chip.
- Static IR drop is judged with the supplies ideal at each level's own pins,
  because the chip's bump plan is not known here (`doc/plan.rst`, Power,
  scan and clock gating).
- The platform's extraction rules hold one RC model, so each level hands
  over one nominal SPEF (`doc/integration.rst`).
- The west interface rule that `rec_valid` and `rec_data` change only
  synchronously to `traj_clk`, in reset too, needs the trajectory engine's
  confirmation.
- One mutant of the top survives in release 1.1 and in the ECO: inverting
  bit 0 of the channel in the range check `channel >= 48`, which is
  equivalent, because the comparison depends on bits 5 and 4 only.
- One line of the spawner is reached by no run: a slot granted to a
  replica issued in the very cycle of an epoch flip. Coverage passes
  without it.
- A reset length one off (114 or 116) passes at 135 MHz, because every
  135 MHz run writes the length before any traffic. The 115 MHz `edges` run
  catches it.

No sign-off item is pending. `signoff/pending` holds one row of the
project's own, the span of the four lanes above.

The tools that the project needs, with their versions and the step each one
runs, are listed in `tools/README.rst`. Sign-off is the installed `signoff`
command (1.6d).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `top/`, `part/`, and `lib/` with the SRAM, clock-gate and synchronizer wrappers |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact reference model, generated stimulus and expected descriptors |
| `constraints/` | SDC per level: the flow's, and one per sign-off mode (`func`, `shift`), with the speed grades' figures in `grades.tcl` |
| `flow/` | layout scripts, one per stage, settings per level, `flow.mk` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `scripts/` | kit set-up, shape check, constraint check, floorplan check, CI driver |
| `signoff/` | sign-off configuration per level and grade with the part both grades share, the ECO's two, the specification's limits |
| `eco/eco1/` | the parity ECO: patches to copies of the RTL, model and testbench, the script on the routed top, and its make fragments |
| `designs/` | design descriptions for sign-off, the ECO's on the patched copy |
| `doc/` | `plan.rst` (specification and floorplan), `interface.rst` (ports, formats, rules), `design_review.rst`, `integration.rst` |
| `runs/` | the run table and a record of each run that decided something |

## Building

The build needs the tools listed in `tools/README.rst`, the IHP SG13G2 PDK in
`$PDK_ROOT` (default `/opt/pdk`), the PDK's reference flow platform in
`$FLOW_HOME` (default `/opt/orfs/flow`, for its technology LEF and extraction
rules), OpenROAD, Yosys, KLayout with its Python module, Verilator, Python 3
and Tcl, and the sign-off command `signoff`. `.ci/run` installs the Debian
packages that the checks use. Build outputs go to `build/`, which may be a
link to a folder elsewhere.

| Command | What it does |
| --- | --- |
| `make` | kit set-up, synthesis of both levels, constraint and shape checks, and the hand-off views of both levels in `build/handoff/`, with an SDC for each grade, mode and corner (both levels from RTL to GDS, about 3 minutes on eight threads) |
| `make bench` | all 12 testbench runs on the RTL, `make bench-latency` one of them |
| `make ci` | the landing checks (the test command): model self-test, cases, shape check, sign-off's function checks of both levels and of the ECO at both grades, its early checks of both levels and of the partition at 135 MHz, the partition's flow through placement with its checks, equivalence (about 6 minutes) |
| `make signoff` | both levels from RTL to GDS with their views, the parity ECO on the routed top with its views, sign-off of `echo_part`, `echo_part_135`, `echo_top`, `echo_top_135`, `echo_top_eco1` and `echo_top_eco1_135` with `--record`, and every own check of both tops at both grades (about 100 minutes) |
| `make own-checks`, `make own-checks-eco1`, `make own-checks-fails` | the own checks of release 1.1 and of the ECO'd top at both grades (`CHECK_GRADES=115` for one), results in `build/checks/`, and each check failing on a bad input |
| `make eco1-sources`, `eco1-synth`, `eco1-route`, `eco1-final`, `eco1-views` | the ECO step by step: patched copy, its synthesis, the edit and routing of the top, final reports, GDS and picture, hand-off views |
| `make eco1-bench`, `make eco1-fourstate` | the ECO's 24 bench runs on the patched copy, in two and in four states |
| `make span` | the span of all 384 descriptors across the four lanes at both grades |
| `make check-views` | each hand-off view read back on its own, the SDCs of both grades included |
| `make drc-extra-part`, `make drc-extra-top` | the PDK's extra DRC rules on one level, in `build/drc-extra/` |
| `make help` | every target |

A release is checked from a clean clone with `make signoff`, then
`signoff run signoff/echo_part.toml --release --out build/release/echo_part`
and the same for `echo_part_135`, `echo_top`, `echo_top_135`,
`echo_top_eco1` and `echo_top_eco1_135`, each with its own `--out`. The 135 MHz bench runs go through sign-off, for example
`signoff run signoff/echo_top_135.toml --only design,bench --out build/bench-135`,
because `make bench` runs the 115 MHz cases. The ECO's bench runs both
grades (`make eco1-bench`).
