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
descriptor carries a parity bit. Release 2.1 keeps the RTL and layouts of
release 2.0 and takes its power from a sustained workload.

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

## Release 2.1: sustained workload and power

The testbench's `workload` run is now the block in operation: a strobe
every microsecond (115 or 135 core cycles), the 48 records of each epoch
after it, every echo active, for 50 epochs. The set-up before the first of
them is 10.37 us of the 63.34 us run (16.4%), and sign-off's power is
averaged over the 50 epochs alone, between the strobes that the bench
prints as `sustained_start_ns` and `sustained_end_ns`. The power is
therefore about twice release 2.0's, which was mostly the set-up. A new
`phases` run accepts the first record of an epoch at 44 phases across one
core period at 115 MHz and 38 at 135 MHz, and `doc/interface.rst` (Timing
of one replica) lists its only outcomes. `scripts/power_table.py` splits
sign-off's power by unit, class and clock gate. The unused classify module
is removed, which leaves both synthesized netlists unchanged, and CI now
also proves the top's synthesized netlist equal to its RTL. The records are
in `runs/23-sustained-workload.rst`.

Release 2.0 (lane alignment) added a register per lane in front of each
partition that holds a direct-path record until the four lanes can start
together (`doc/interface.rst`, Router). A record that goes straight through
leaves after 15 cycles, a record alone after 18 and the first record of a
stream after at most 21.

## Targets and results

Every figure below comes from the closure run on commit `a6f7e8f`: one
`make signoff` from a clean clone with an empty build folder, then
`signoff run --release` of all four configurations
(`runs/23-sustained-workload.rst`). Later commits change only this README,
`runs/` and `doc/`. Sign-off is the installed `signoff` command, and only
SIGNOFF PASS counts as signed off.

| Target | Specification | `echo_part` 115 MHz | `echo_part_135` | `echo_top` 115 MHz | `echo_top_135` | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS at every level | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | `make signoff` |
| Release bars | nothing open | PASS | PASS | PASS | PASS | `signoff run --release` |
| Core clock, setup at slow with 5% OCV | 8.6957 ns or 7.4074 ns, slack >= 0 | +1.051 ns | +0.101 ns | +1.503 ns | +0.253 ns | sign-off `slack` |
| Hold at slow and fast, both modes | slack >= 0 | +0.036 ns | +0.036 ns | +0.112 ns | +0.112 ns | sign-off `slack` |
| Output hold at the east edge, fast | slack >= 0 | | | +0.289 ns | +0.289 ns | sign-off `slack` |
| Flat timing, top with four partitions | slack >= 0 | | | setup +1.411 ns, hold +0.053 ns | setup +0.162 ns, hold +0.053 ns | `make flat-timing` |
| Flat hold at the east outputs, fast | slack >= 0 | | | +0.160 ns, parity ports +0.175 ns | the same | `make flat-timing` |
| Router paths, flat setup at slow | slack >= 0 | | | FIFO to lane registers +3.167 ns, release +3.024 ns, `in_ready` to FIFO +2.618 ns | +1.917 ns, +1.774 ns, +1.368 ns | `make flat-timing` |
| Latency, FIFO output to first descriptor | <= 21 cycles | 20 in `workload`, 21 worst (18 alone) | 21 (18 alone) | 20 in `workload`, 21 worst (18 alone) | 21 (18 alone) | bench runs `workload`, `latency`, `phases` |
| Refresh, 96 descriptors of one lane | <= 96 or <= 112 cycles | 96 | 104 | 96 | 104 | bench run `workload`, 50 epochs |
| Span of all 384 descriptors, four lanes | <= 96 or <= 112 cycles | 96 | 104 | 96 | 104 | bench run `workload`, 50 epochs |
| Static IR drop at the sustained power | 3% per rail: 2% partition, 1% top | 0.083% | 0.088% | 0.071% | 0.082% | sign-off `ir`, supplies ideal at the level's pins |
| Power, sustained workload at typical | | 47.37 mW | 48.39 mW | 210.64 mW, partitions 189.49 mW | 216.39 mW, partitions 193.58 mW | sign-off `power` over the 50 epochs of run `workload` |
| Size | partition 16,000, top 12,000 cells | 18,432 logic cells | 18,432 | 10,859 own | 10,859 own | sign-off `size`, `levels` |
| Utilization | 52% partition | 53.0% | 53.0% | 88.5% | 88.5% | sign-off `placement` |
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
`phases` run gives the 21 (sign-off's `bench_max_latency_cycles`).

The power figures are those of a block refreshing 384 replicas every
microsecond, and release 2.0's 22.68 and 109.65 mW were set-up averages. The
SRAM share of them is an estimate of the power analysis: it weights an
SRAM's read state by the product of the enable pins' separate duties, so it
credits only part of the real reads. Counted from the real reads, the
SRAMs take 17.3 mW per partition instead of 14.5 mW, and the partition
about 50.2 mW instead of 47.4 mW at 115 MHz (53.3 instead of 48.4 at
135 MHz). `runs/23-sustained-workload.rst` gives the arithmetic, the
power by unit and class, the clock-gating coverage (70.9% of the
partition's flops, none in the top) and the candidates for recovery.

## Status

Release 2.1 is signed off at both grades: the closure run gave SIGNOFF PASS
at all four configurations, the span and latency goals included, the
release runs passed, and every own check of `make signoff` passed at both
grades (four-state runs, scan shift through all 20 chains, flat timing with
the router's paths, the partitions' boundary and the parity ports, port
clocks, floorplan with the lane registers, outline, shape, strict antennas,
the PDK's extra DRC rules on both levels and the views read back).

Closed in release 2.1:

- power from a sustained workload of 50 epochs at 1 MHz, with its split by
  unit, class and clock gate, and IR drop at that power
- the first group of a stream timed at every phase across one core period
  at both grades (`phases`), which places the 5-cycle gap at 115 MHz and
  the group split by the cap at 135 MHz that release 2.0 did not time
- a slot granted at the flip edge, which only an accident of the old
  workload reached, now placed by the `edges` run (line and branch
  coverage 100% at both levels)
- the classify module, no longer compiled
- the proof of the lane parity: sign-off's RTL comparison at `echo_top`
  settles the four parity registers by 20,000 random cycles and not by a
  proof, and CI now proves the top's synthesized netlist equal to its RTL
  (`make eq-top`), with the parity outputs, as `make check-views` does for
  the hand-off netlist

Open:

- The SRAM power is an estimate of the power analysis, which credits only
  part of the reads (above); no power change is made in this release, and
  the recovery candidates are listed in `runs/23-sustained-workload.rst`.
- The top's setup margin at 135 MHz is +0.253 ns, on the synchronized core
  reset into `u_part3` at the far end of the column (release 1.2: +0.586 ns).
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
| `make bench` | all 12 testbench runs on the RTL at both grades, `make bench-latency` one of them |
| `python3 scripts/power_table.py build/signoff/echo_part` | sign-off's power of one configuration by unit, class and clock gate, with the SRAM read arithmetic |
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
