# Echo generator

The echo generator of the GNSS constellation simulator turns one direct-path
record per satellite channel and epoch into up to eight replica descriptors
(the direct path and seven echoes) for the NCO bank. Each replica gets its
excess delay, attenuation, Doppler offset and arrival-angle offset from an
echo profile, and its gain and carrier phase are weighted by the
receive-antenna pattern at its arrival direction. The block serves 48
channels and refreshes all 384 replicas in every 1 us epoch, at 115 MHz in
IHP SG13G2.

This release rebanks the antenna pattern from two 1024x64 SRAMs per partition
to four 512x64 strips, because the SRAM release withdraws the 1024x64 shape.
The top level `echo_top` holds the input FIFO, classifier, router, epoch
timebase and east merge, and four copies of the hardened partition
`echo_part`, each with five SRAMs.

![Routed partition](doc/images/echo_part.png)

The routed partition: the profile table in the north-west corner, the four
pattern strips in pin-facing pairs, the west region with the queue, spawner
and direction logic, and the east region with interpolation and combine.
`doc/images/echo_top.png` shows the routed top. Both pictures are written by
`make flow-part flow-top` (`flow/picture.tcl`).

## Targets and results

Release 1.0 is commit `5ffaa3f`, tagged `v1.0`. Every figure below comes
from the closure run on that commit: one `make signoff` from a clean clone
with an empty build folder, followed by `signoff run --release` at both
levels (`runs/13-closure.rst`, `runs/14-release.rst`). Later commits change
only this README, `runs/` and `doc/`. Sign-off is the installed `signoff`
command, and only SIGNOFF PASS counts as signed off.

| Target | Specification | Partition (`echo_part`) | Top (`echo_top`) | Source |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS at every level | PASS, 28 checks; release PASS, 29 | PASS, 29 checks; release PASS, 30 | `make signoff`, `signoff run --release` |
| Core clock, setup at slow_1p08V_125C with 5% OCV | 8.6957 ns (115 MHz), slack >= 0 | +0.997 ns | +1.702 ns | sign-off `slack` |
| Hold at slow and fast, both modes | slack >= 0 | +0.069 ns | +0.094 ns | sign-off `slack` |
| Flat timing, top with four partitions | slack >= 0 | | setup +1.012 ns, hold +0.059 ns | `make flat-timing` |
| Latency, FIFO output to first descriptor | <= 21 cycles | | 16 cycles | bench run `latency` |
| Refresh, 96 descriptors of one lane | <= 96 cycles | | 96 cycles | bench run `workload` |
| Static IR drop | 3% per rail: 2% partition, 1% top | 0.044% | 0.046% | sign-off `ir`, supplies ideal at the level's pins |
| Power, workload at typical | | 20.53 mW, SRAMs 2.26 mW | 96.89 mW, of which 82.11 mW in the partitions | sign-off `power` |
| Size | partition 16,000, top 12,000 cells | 18,193 logic cells (W = 6) | 9,318 own logic cells, 82,090 with partitions | sign-off `size`, `levels` |
| Utilization | 52% partition | 52.5% | | sign-off `placement` |
| Outline (goal at RTL freeze) | 2,196.00 x 1,107.54 um; 2,532.00 x 4,536.00 um | 2,196.00 x 1,107.54 um | 2,532.00 x 4,536.00 um, channels 30.24 um | sign-off `goals` |
| Coverage (lines, branches) | 90% | 99.7%, 99.1% | 99.7%, 99.3% | sign-off `coverage` |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% | 96.7%, 100% | sign-off `mutants` |
| Withdrawn 1024x64 shape | none at any level | none | none | `make check-shape` |
| DRC, LVS | clean | 0, clean | 0, clean | sign-off `drc`, `lvs` |
| DRC with the PDK's extra rules | clean | 0 | 0 | `make drc-extra-part`, `drc-extra-top` |
| Antennas across the partition edge | clean | | 0 markers | `make antenna-strict` |

## Status

Both levels are signed off: the closure run gave SIGNOFF PASS at
`echo_part` and `echo_top` with the outline goals in, the release runs
passed at both levels, and every own check passed. The RTL is frozen at
commit `82f1b73` (`doc/plan.rst`, RTL freeze), and nothing under `rtl/`
changed since.

Closed:

- sign-off of both levels, in the closure run and with `--release`
- the bench (12 runs) passes on the RTL, on both netlists from random
  starts (sign-off `gatesim`) and in the four-state simulator; the `edges`
  run places a pattern, a profile and a control write in the very cycle of
  `epoch_start` (`runs/08-epoch-edge.rst`)
- the own checks: scan shift through all 20 chains, four-state simulation,
  flat timing of the top with its partitions in both modes at both corners,
  clock arrival at the port registers, outline and floorplan, the shape
  check, the stricter antenna check of the top's GDS and the read-back of
  every hand-off view; `make own-checks-fails` shows each one failing on a
  bad input (`runs/06-own-checks.rst`, `09-antenna-strict.rst`,
  `10-handoff-views.rst`)
- the east-edge hold in flat timing: the partitions' registers were clocked
  62 ps after the top's own at the fast corner, and a clock ECO on the
  routed top now balances them (`runs/12-clock-balance.rst`)
- the PDK's extra DRC rules at both levels, with no marker
  (`runs/11-extra-drc.rst`)
- every review finding has its test or run (`doc/design_review.rst`)

Open:

- In flat timing the east outputs keep +0.062 ns of hold at the fast
  corner, against +0.094 ns as the worst hold of the top's own sign-off
  (+0.203 ns on the same port). The mean arrivals of the top's and the
  partitions' registers are now balanced. The rest comes from the reference
  register: sign-off of the top alone counts the east budget from a merge
  register (0.893 ns), flat timing from a partition register near the mean
  of all registers. The extraction corner is not the cause: with sign-off's
  capacitance scaling of 0.88 at the fast corner, flat timing gives +0.065
  ns (`runs/12-clock-balance.rst`).
- The PDK's density rules were not run at either level, because the blocks
  carry no metal fill, which is left to the chip.
- Static IR drop is judged with the supplies ideal at each level's own pins,
  because the chip's bump plan is not known here. The 3% covers the way
  from the top's pins down, and the chip's grid above them is the chip's
  (`doc/plan.rst`, Power, scan and clock gating).
- The platform's extraction rules hold one RC model, so each level hands
  over one nominal SPEF (`doc/integration.rst`).
- The west interface rule that `rec_valid` and `rec_data` change only
  synchronously to `traj_clk`, in reset too, needs the trajectory engine's
  confirmation.
- One mutant of the top survives: inverting bit 0 of the channel in the
  range check `channel >= 48`, which is equivalent, because the comparison
  depends on bits 5 and 4 only.
- Sign-off's RTL-to-netlist comparison of the partition rests 82 of its
  19,490 compare points on 20,000 random cycles instead of a proof (a note
  of the `equiv` check). The project's own equivalence check proves the
  hand-off netlists in full (`make check-views`).

Nothing is pending: no sign-off item and no own check is unmet, so there is
no `signoff/pending`. A later miss is listed there with its figure.

The tools that the project needs, with their versions and the step each one
runs, are listed in `tools/README.rst`. Sign-off is the installed `signoff`
command (1.6d).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `top/`, `part/`, and `lib/` with the SRAM, clock-gate and synchronizer wrappers |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact reference model, generated stimulus and expected descriptors |
| `constraints/` | SDC per level: the flow's, and one per sign-off mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, settings per level, `flow.mk` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `scripts/` | kit set-up, shape check, constraint check, floorplan check, CI driver |
| `signoff/` | sign-off configuration per level, the specification's limits, the pending list |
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
| `make ci` | the landing checks (the test command): model self-test, cases, shape check, sign-off's function checks of both levels at both grades, its early checks of both levels and of the partition at 135 MHz, the partition's flow through placement with its checks, equivalence |
| `make signoff` | both levels from RTL to GDS with their views, sign-off of `echo_part`, `echo_part_135`, `echo_top` and `echo_top_135` with `--record`, and every own check at both grades (about 45 minutes) |
| `make own-checks`, `make own-checks-fails` | the own checks at both grades (`CHECK_GRADES=115` for one), results in `build/checks/GRADE/` and `build/fourstate/GRADE/`, and each check failing on a bad input |
| `make check-views` | each hand-off view read back on its own, the SDCs of both grades included |
| `make drc-extra-part`, `make drc-extra-top` | the PDK's extra DRC rules on one level, in `build/drc-extra/` |
| `make help` | every target |

A release is checked from a clean clone with `make signoff`, then
`signoff run signoff/echo_part.toml --release --out build/release/echo_part`
and the same for `echo_top`.
