# Echo generator

The echo generator of the GNSS constellation simulator turns one direct-path
record per satellite channel and epoch into up to eight replica descriptors
(the direct path and seven echoes) for the NCO bank. Each replica gets its
excess delay, attenuation, Doppler offset and arrival-angle offset from an
echo profile, and its gain and carrier phase are weighted by the
receive-antenna pattern at its arrival direction. The block serves 48
channels and refreshes all 384 replicas in every 1 us epoch, in IHP SG13G2,
in two speed grades: `core_clk` at 115 MHz and at 135 MHz, from one RTL and
one layout.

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
(`flow/picture.tcl`).

## Targets and results

Release 1.1 is commit `c9b21bf` (tag `v1.1`). Every figure below comes from
the closure run on that commit: one `make signoff` from a clean clone with
an empty build folder, then `signoff run --release` of all four
configurations (`runs/17-release-1.1.rst`). Later commits change only this
README, `runs/`, `doc/` and the `drc-extra-*` targets. Sign-off is the
installed `signoff` command, and only SIGNOFF PASS counts as signed off.
Release 1.0, signed off at 115 MHz alone, is commit `5ffaa3f` (tag `v1.0`).

| Target | Specification | `echo_part` 115 MHz | `echo_part_135` | `echo_top` 115 MHz | `echo_top_135` | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS at every level | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | `make signoff` |
| Release bars | nothing open | PASS | PASS | PASS | PASS | `signoff run --release` |
| Core clock, setup at slow with 5% OCV | 8.6957 ns or 7.4074 ns, slack >= 0 | +1.051 ns | +0.101 ns | +1.836 ns | +0.586 ns | sign-off `slack` |
| Hold at slow and fast, both modes | slack >= 0 | +0.036 ns | +0.036 ns | +0.100 ns | +0.100 ns | sign-off `slack` |
| Flat timing, top with four partitions | slack >= 0 | | | setup +1.411 ns, hold +0.053 ns | setup +0.162 ns, hold +0.053 ns | `make flat-timing` |
| Flat hold at the east outputs, fast | >= +0.062 ns (release 1.0) | | | +0.155 ns | +0.155 ns | `make flat-timing` |
| Latency, FIFO output to first descriptor | <= 21 cycles | 16 | 16 | 16 | 16 | bench run `latency` |
| Refresh, 96 descriptors of one lane | <= 96 or <= 112 cycles | 96 | 103 | 96 | 103 | bench run `workload` |
| Static IR drop | 3% per rail: 2% partition, 1% top | 0.063% | 0.073% | 0.049% | 0.056% | sign-off `ir`, supplies ideal at the level's pins |
| Power, workload at typical | | 21.29 mW, SRAMs 2.26 mW | 23.71 mW, SRAMs 2.17 mW | 100.9 mW, partitions 85.2 mW | 111.9 mW, partitions 94.8 mW | sign-off `power` |
| Size | partition 16,000, top 12,000 cells | 18,430 logic cells | 18,430 | 9,320 own, 83,050 in all | 9,320 own, 83,050 in all | sign-off `size`, `levels` |
| Utilization | 52% partition | 53.0% | 53.0% | | | sign-off `placement` |
| Outline (goal at RTL freeze) | 2,196.00 x 1,107.54 um; 2,532.00 x 4,536.00 um | 2,196.00 x 1,107.54 um | the same | 2,532.00 x 4,536.00 um, channels 30.24 um | the same | sign-off `goals` |
| Coverage (lines, branches) | 90% | 99.7%, 99.1% | 99.7%, 99.1% | 99.8%, 99.3% | 99.8%, 99.3% | sign-off `coverage` |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% | 100%, 100% | 96.7%, 100% | 96.7%, 100% | sign-off `mutants` |
| Withdrawn 1024x64 shape | none at any level | none | none | none | none | `make check-shape` |
| DRC, LVS | clean | 0, clean | 0, clean | 0, clean | 0, clean | sign-off `drc`, `lvs` |
| DRC with the PDK's extra rules | clean | 0 | 0 | not completed (open) | not completed (open) | `make drc-extra-part`, `drc-extra-top` |
| Antennas across the partition edge | clean | | | 0 markers | 0 markers | `make antenna-strict` |

One layout serves both grades, so the columns of a level share every
figure of the layout (outline, utilization, cells, DRC, hold). The setup
limits of 135 MHz are the tighter ones, and the layout is built at that
grade.

## Status

Both levels are signed off at both grades: the closure run gave SIGNOFF
PASS at `echo_part`, `echo_part_135`, `echo_top` and `echo_top_135` with the
outline goals in, the release runs passed at all four, and every own check
of `make signoff` passed at both grades. The extra DRC run of the top, which
`make signoff` does not hold, is open (below).

Closed:

- the 135 MHz grade: a read register per pattern strip with the strip mux
  in stage 9, the registers placed next to the strips' pins, and the strips'
  clocks scheduled 0.30 to 0.52 ns ahead as a step of the clock tree script
  (`runs/15-grade-135.rst`); no stage was added and the latency is still
  16 cycles
- the epoch length field (timebase write, reset value 115), with the `epoch`
  run at 135 MHz showing a strobe held high, early and missing, writes in
  mid-epoch and against the strobe's edge, and the 115 MHz grade on the
  reset value (`runs/16-epoch-length.rst`)
- one source for the grades' periods, budgets and crossing bounds
  (`constraints/grades.tcl`), sign-off configurations for both grades with
  the top at 135 MHz reading the `echo_part_135` run
- the locked testbench passes unchanged at both grades, on the RTL, on both
  netlists from random starts (sign-off `gatesim`) and in the four-state
  simulator
- the own checks at both grades: scan shift through all 20 chains,
  four-state simulation, flat timing of the top with its partitions in both
  modes at both corners, clock arrival at the port registers, outline and
  floorplan, the shape check, the stricter antenna check of the top's GDS
  and the read-back of every hand-off view; `make own-checks-fails` shows
  each one failing on a bad input
- the flat east-edge hold, +0.155 ns at fast, against +0.062 ns in release
  1.0, by a clock ECO on the routed top that delays only the leaf nets of
  the registers that launch the east outputs
- the design review of the grade (`doc/design_review.rst`, Speed grade at
  135 MHz)

Open:

- The PDK's extra DRC rules did not complete on the release 1.1 top. The
  run at four threads beside the closure run was killed for memory after
  6,561 s, and a second run at eight threads was stopped after 40 minutes
  when the session ended. The partition passed them with no marker, and the
  release 1.0 top, with the same outline and partitions, passed with none.
  The item stands in `signoff/pending` (`runs/17-release-1.1.rst`).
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
- One mutant of the top survives: inverting bit 0 of the channel in the
  range check `channel >= 48`, which is equivalent, because the comparison
  depends on bits 5 and 4 only.
- One line of the spawner is reached by no run: a slot granted to a
  replica issued in the very cycle of an epoch flip. Coverage passes
  without it.
- A reset length one off (114 or 116) passes at 135 MHz, because every
  135 MHz run writes the length before any traffic. The 115 MHz `edges` run
  catches it.
- The refresh figure is per lane, as the specification defines it. The span
  of all 384 descriptors across the four lanes is not measured, because the
  locked testbench prints the figure per lane only.

No sign-off item is pending. `signoff/pending` holds one row of the
project's own, the extra DRC run of the top above.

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
| `signoff/` | sign-off configuration per level and grade with the part both grades share, the specification's limits |
| `designs/` | design descriptions for sign-off |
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
| `make ci` | the landing checks (the test command): model self-test, cases, shape check, sign-off's function checks of both levels at both grades, its early checks of both levels and of the partition at 135 MHz, the partition's flow through placement with its checks, equivalence (about 7 minutes) |
| `make signoff` | both levels from RTL to GDS with their views, sign-off of `echo_part`, `echo_part_135`, `echo_top` and `echo_top_135` with `--record`, and every own check at both grades (about 45 minutes) |
| `make own-checks`, `make own-checks-fails` | the own checks at both grades (`CHECK_GRADES=115` for one), results in `build/checks/GRADE/` and `build/fourstate/GRADE/`, and each check failing on a bad input |
| `make check-views` | each hand-off view read back on its own, the SDCs of both grades included |
| `make drc-extra-part`, `make drc-extra-top` | the PDK's extra DRC rules on one level, in `build/drc-extra/` |
| `make help` | every target |

A release is checked from a clean clone with `make signoff`, then
`signoff run signoff/echo_part.toml --release --out build/release/echo_part`
and the same for `echo_part_135`, `echo_top` and `echo_top_135`, each with
its own `--out`. The 135 MHz bench runs go through sign-off, for example
`signoff run signoff/echo_top_135.toml --only design,bench --out build/bench-135`,
because `make bench` runs the 115 MHz cases.
