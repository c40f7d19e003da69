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

Figures come from the sign-off runs on commit `92bcdaa` (top) and `490f9dd` (partition, whose SDC changed since in a comment only), on the layout that the flow builds from commit `37348d2` and the RTL frozen at `82f1b73`, with the run
named in the last column. Sign-off is the `signoff` command; only SIGNOFF
PASS counts as signed off.

| Target | Specification | Partition (`echo_part`) | Top (`echo_top`) | Source |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS at every level | PASS, 28 checks | PASS, 30 checks | `signoff run`, runs 16 and 19 |
| Core clock, setup at slow_1p08V_125C with 5% OCV | 8.6957 ns (115 MHz), slack >= 0 | +0.997 ns | +1.833 ns | sign-off `slack` |
| Hold at slow and fast, both modes | slack >= 0 | +0.069 ns | +0.091 ns | sign-off `slack` |
| Flat timing, top with four partitions | slack >= 0 | | setup +1.012 ns, hold +0.001 ns | `make flat-timing` |
| Latency, FIFO output to first descriptor | <= 21 cycles | | 16 cycles | bench run `latency` |
| Refresh, 96 descriptors of one lane | <= 96 cycles | | 96 cycles | bench run `workload` |
| Static IR drop | 2% partition, 1% top | 0.044% | 0.045% | sign-off `ir`, supplies ideal at the level's pins |
| Size | partition 16,000, top 12,000 cells | 18,193 logic cells (W = 6) | 9,318 own logic cells, 82,090 with partitions | sign-off `size`, `levels` |
| Utilization | 52% partition | 52.5% | | sign-off `placement` |
| Outline | about 2:1 partition, 1:2 top | 2,196 x 1,107.5 um | 2,532 x 4,536 um, channels 30.24 um | `make port-clocks` |
| Coverage (lines, branches) | 90% | 99.7%, 99.1% | 99.7%, 99.3% | sign-off `coverage` |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% | 96.7%, 100% | sign-off `mutants` |
| Withdrawn 1024x64 shape | none at any level | none | none | `make check-shape` |
| DRC, LVS | clean | 0, clean | 0, clean | sign-off `drc`, `lvs` (main deck) |

## Status

The RTL is frozen at commit `82f1b73` (see `doc/plan.rst`, RTL freeze).
Both levels are built from the committed sources to GDS by `make flow-part
part-views flow-top views`, which also writes the hand-off views (GDS, LEF,
Liberty per corner, netlist, SPEF and SDC of both levels) into
`build/handoff/`. `make signoff` rebuilds everything and runs sign-off and
the own checks.

Closed:

- the partition signs off (SIGNOFF PASS, 28 checks), and so does the top (SIGNOFF PASS, 30 checks, with the partition's run passing under `levels`)
- the bench (12 runs) passes on the RTL, on both netlists from random
  starts (sign-off `gatesim`), and in the four-state simulator
- the own checks pass: scan shift through all 20 chains, flat timing of the
  top with its partitions in both modes at both corners, clock arrival at
  the port registers, outline and floorplan; each is shown failing on a bad
  input by `make own-checks-fails` (`runs/06-own-checks.rst`)
- the top's GDS passes a stricter copy of the PDK's antenna deck, which
  counts a diode only from the layer that joins it (`make antenna-strict`,
  `runs/09-antenna-strict.rst`)
- every review finding has its test or run (`doc/design_review.rst`)

Open:

- The PDK's extra DRC rules and its density rules were not run. They take
  over half an hour per tile at this size and are left to the release run
  (`[decks] extra_rules = false`, printed by every run).
- Static IR drop is judged with the supplies ideal at each level's own
  supply pins, because the chip's bump plan is not known here. The figures
  are far below the limits and say little about the chip's grid.
- The platform's extraction rules hold one RC model, so each level hands
  over one nominal SPEF. Sign-off extracts its own for each corner. The
  hand-off views are read back by `make check-views`, and the chip's notes
  are in `doc/integration.rst`.
- The west interface rule that `rec_valid` and `rec_data` change only
  synchronously to `traj_clk`, in reset too, needs the trajectory engine's
  confirmation.
- The `edges` run gained configuration writes issued on the flip edge after
  the sign-off runs above. It passes on the RTL (sign-off `bench` at both
  levels) and in the four-state simulator, and its netlist runs, coverage
  and mutants wait for the next sign-off run.
- One mutant of the top survives: inverting bit 0 of the channel in the
  range check `channel >= 48`, which is equivalent, because the comparison
  depends on bits 5 and 4 only.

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
`$PDK_ROOT` (default `/opt/pdk`), OpenROAD, Yosys, KLayout and Verilator, and
the sign-off command `signoff`. Build outputs go to `build/`.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks (the test command): model self-test, cases, shape check, sign-off's function and early checks of both levels, the partition's flow through placement with its checks, equivalence |
| `make bench` | all testbench runs |
| `make flow-part part-views flow-top views` | both levels from RTL to GDS, with the hand-off views in `build/handoff/` |
| `make signoff` | the above, then sign-off of both levels and the project's own checks |
| `make help` | every target |
