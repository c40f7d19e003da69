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
descriptor carries a parity bit. Release 4.0 is a new revision of both
levels that adds a memory BIST to every partition, so that the chip's test
controller can screen all 20 SRAMs, and has the exact mute of release 3.1's
ECO in its RTL. Release 4.1 keeps the RTL, constraints and layouts of
release 4.0 and gives the block's power and IR drop during the memory test
and scan shift. Release 4.2 resets the core from the west port's own reset
synchronizer, so that the port never takes a packet while the logic behind
it is held, with the partition of release 4.0 and a new layout of the top.

The antenna pattern sits in four 512x64 strips per partition, because the
SRAM release withdraws the 1024x64 shape of the earlier design. The top level
`echo_top` holds the input FIFO, the router with one register per lane, the
epoch timebase and the east merge, and four copies of the hardened partition
`echo_part`, each with five SRAMs.

![Routed partition](doc/images/echo_part.png)

The routed partition of release 4.0: the profile table in the north-west
corner, the four pattern strips in pin-facing pairs with their read
registers and the strips' BIST drivers in the channels between them, the
cell-free corridor beside the middle pair, the west region with the queue,
spawner, direction logic and the BIST controller at the channels' west
mouth, and the east region with interpolation, combine and the BIST's
compare logic. The spare groups, too small to see here, sit on a grid in
both regions (`doc/spares_echo_part.csv`). `doc/images/echo_top.png` shows
the routed top. Both pictures are written by `make flow-part flow-top`
(`flow/picture.tcl`). In the top the lane registers stand along each
partition's west edge, level with its input pins.

## Release 4.2: the core reset at the west port

Up to release 4.1 the core, the partitions and the FIFO's read side were
reset straight from `core_rst_n`, while the FIFO's write side took the
reset through a two-flop synchronizer on `traj_clk`, so that `rec_ready`
changes only just after its edges. For two `traj_clk` edges after the
assertion the port still took packets into a FIFO whose reader was held,
and lost them. The core now takes its reset from the write side's
synchronizer, so `rec_ready` and the core are reset together just after
the second `traj_clk` edge that samples `core_rst_n` low, and after a
release the port opens only once the core's release has come back through
a synchronizer, at the sixth `traj_clk` edge after the rise
(`doc/interface.rst`, Resets). The repair adds two flops to the top. The
new bench run `reset_stream` offers a packet at every edge through sixteen
core resets at each grade and fails on release 4.1's top. The review of the
change (`doc/design_review.rst`, rows C1 to C9) also moved the restart of
an aborted memory test to 128 ns after `core_rst_n` rises. The partition's
netlists, layout and views are release 4.0's byte for byte, and the top was
laid out again by the same flow (`runs/30-core-reset.rst`). The
specification's statements that were false or silent elsewhere are
corrected too, among them the clock of `mbist_done` and `mbist_fail`,
which have none.

## Release 4.1: power in the test modes

The chip's test schedule needs the block's power while it tests. Sign-off's
own power and IR checks ran on the routed netlists of both levels at both
grades in two more bench runs: `mbist`, over the 20,502 cycles from the
start edge to `mbist_done` with all four partitions testing, and
`scan_shift`, over 1,600 cycles of a random fill shifted at 25 MHz with
every clock gate open (`make test-power`, eight configurations
`signoff/*_mbist.toml` and `signoff/*_shift.toml` that sign nothing off).
The power analysis credits an SRAM access only on the macro's functional
enables, so the memory test's accesses on the BIST port are added at the
Liberty's energies (`runs/29-release-4.1.rst`). Release 4.1 also proves
release 3.0's equivalent mutants again from the reset, and the build gives
release 4.0's netlists, DEFs, views and GDS byte for byte, the GDS but for
the dates that release 4.0 wrote into it (`make check-release`).

## Release 4.0: memory test and the mute in the RTL

Up to release 3.1 the 20 SRAMs (573,440 bits) had no production test, since
scan sees them as black boxes. Release 4.0 adds a memory BIST to each
partition that runs March C- over a solid and a checkerboard background
through the macros' own BIST ports, at the speed of `core_clk`. The chip's
test controller raises `mbist_start` at the top, waits 20,502 cycles for
`mbist_done` (178.3 us at 115 MHz, 151.9 us at 135 MHz) and reads
`mbist_fail`. One fail bit per macro, without reset, sits in the
partition's scan chains, so an unload after the test tells which macro
failed (`doc/interface.rst` and `doc/integration.rst`, Memory test). A test
may start in mid-traffic: what was issued up to the start leaves complete,
and the block then takes nothing until a core reset, which is needed before
traffic because the test leaves a checkerboard in the tables.

The BIST costs 341 cells of the partition's synthesis (115 flops and one
clock gate), and the outline was derived again at 52% from that synthesis
with the height, strip column, channels and pin order kept: the partition
is 37.92 um wider (2,233.92 x 1,107.54 um) and the top with it
(2,569.92 x 4,536.00 um) (`doc/plan.rst`, Memory test). With the test idle
its gate stays closed, and every descriptor of the released runs equals
that of release 3.1 with its ECO (`make check-release-cases`). The mute of
that ECO, gain 0 at attenuation 0, is now in the RTL, the specification,
the model and the bench. The RTL is compared with release 3.1's with the
ECO applied, register by register, with `mbist_start` held low
(`make eq-rev`). The records are `runs/27-revision-3.1.rst` and
`runs/28-memory-test.rst`.

## Targets and results

Every figure below comes from the closure run of release 4.2 on commit
`c61848f`: one `make signoff` from a clean clone with an empty build folder
and an empty home folder, then `signoff run --release` of all four
configurations (`runs/30-core-reset.rst`). The partition's layout is release
4.0's, so its figures equal release 4.0's, and the top's are those of its
new layout. Later commits change only this README, the documents, the
spare lists and pictures written from the closure run, `signoff/pending`,
`runs/`, whose `signoff.csv` is the closure run's, and the bench runs that
sign-off does not take, with their generator and planted faults (the run
`router` of commit `fb8f259`). Sign-off is the installed
`signoff` command, and only SIGNOFF PASS counts as signed off.

| Target | Specification | `echo_part` 115 MHz | `echo_part_135` | `echo_top` 115 MHz | `echo_top_135` | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS at every level | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | `make signoff` |
| Release bars | nothing open | PASS, 30 checks | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | `signoff run --release` |
| Outline | at most 2,474,200 and 11,657,200 um2, release 4.0's | 2,474,156 um2 | the same | 11,657,157 um2 | the same | sign-off `goals` |
| Power goal with the BIST idle, sustained workload at typical | 44.0, 45.0, 192.0, 198.0 mW (release 3.0's own) | 40.15 mW (3.1: 39.86) | 40.14 mW (3.1: 39.83) | 173.64 mW (4.1: 174.22) | 174.52 mW (4.1: 175.17) | sign-off `power`, `goals` over the 50 epochs of run `workload` |
| Core clock, setup at slow with 5% OCV | 8.6957 ns or 7.4074 ns, slack >= 0 | +0.999 ns | +0.225 ns, the pattern read (3.1: +0.194) | +1.734 ns (4.1: +1.576) | +0.484 ns (4.1: +0.326) | sign-off `slack` |
| Hold at slow and fast, both modes | slack >= 0 | +0.068 ns | +0.068 ns | +0.058 ns | +0.058 ns | sign-off `slack` |
| Output hold at the east edge, fast | slack >= 0 | | | +0.438 ns | +0.438 ns | sign-off `slack` |
| Latency, FIFO output to first descriptor | <= 21 cycles | 20 in `workload`, 21 worst (18 alone) | 21 (18 alone) | 20 in `workload`, 21 worst (18 alone) | 21 (18 alone) | bench runs `workload`, `latency`, `phases` |
| Refresh, 96 descriptors of one lane | <= 96 or <= 112 cycles | 96 | 104 | 96 | 104 | bench run `workload`, 50 epochs |
| Span of all 384 descriptors, four lanes | <= 96 or <= 112 cycles | 96 | 104 | 96 | 104 | bench run `workload`, 50 epochs |
| Memory test time | exact count of the specification | 20,502 cycles, 178.3 us | 20,502 cycles, 151.9 us | the same | the same | bench runs `mbist`, `mbist_sequence` |
| Static IR drop at the sustained power | 3% per rail: 2% partition, 1% top | 0.071% | 0.072% | 0.048% | 0.055% | sign-off `ir`, supplies ideal at the level's pins |
| Size | partition 16,000, top 12,000 cells | 19,189 logic cells, and 1,071 spare cells in 63 groups | the same | 5,283 own, and 1,292 spare cells in 76 groups | the same | sign-off `size` (synthesis, no spares), `make spare-report` |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 100% | 96.7%, 100% | 96.7%, 95% | 96.7%, 95% | sign-off `mutants` |
| DRC, LVS | clean | 0, clean | 0, clean | 0, clean | 0, clean | sign-off `drc`, `lvs` |

One layout of each level serves both grades, so the columns of a level
share every figure of the layout. The top's power counts each partition
with its own run's figure. The SRAM share of the power is an estimate of the
power analysis, which credits only part of the reads, as in release 3.0
(`runs/24-power-recovery.rst`).

Power and static IR drop in the test modes, from sign-off's power and IR checks at
the typical corner (`make test-power`, `doc/integration.rst`):

| Test mode | Window | `echo_part` 115 MHz | `echo_part_135` | `echo_top` 115 MHz, four partitions | `echo_top_135` |
| --- | --- | --- | --- | --- | --- |
| Memory test, all 20 SRAMs at once | start edge to `mbist_done`, 20,502 cycles | 49.06 mW, IR 0.045% | 57.57 mW, IR 0.052% | 201.53 mW, IR 0.042% | 236.46 mW, IR 0.050% |
| Scan shift at 25 MHz, every gate open | 1,600 cycles of a random fill, toggle rate 48% | 26.69 mW, IR 0.035% | the same | 116.98 mW, IR 0.022% | the same |

The IR limits are 2% in the partition and 1% at the top. The memory test's
figures include the SRAMs' BIST accesses, which the analysis does not
credit, added at the Liberty's energies (18.35 mW per partition at
115 MHz, 21.53 mW at 135 MHz).

## Status

Release 4.2 is signed off at both grades. The closure run on commit
`c61848f` gave SIGNOFF PASS at all four configurations with release 4.0's
outlines as ceilings and release 3.0's power goals, the release runs
passed at all four, and every own check of `make signoff` passed at both
grades, the RTL comparison with release 3.1 and the partition against
release 4.0's digests among them. The test-mode power ran, and the
equivalent mutants were proved. `make -k own-checks-fails` in the same
clone refused every bad input but one, the listed miss of
`make fourstate-fails` below. Two earlier closure runs failed on the bench
and on the SRAM wrappers' assertion (`runs/30-core-reset.rst`).

After the release the bench gained the run `router` (commit `fb8f259`).
A copy of the RTL whose router released a group of lanes 1 to 3 as if it
held all four, while no packet headed the FIFO, passed every earlier run;
`router` times groups of three lanes with each lane left out, alone and
closed by the missing lane's record, and that copy fails it at both grades
with lanes 1 to 3 one cycle early. It is now the seventh planted fault of
`make bench-fails`. The RTL, constraints, layouts and sign-off's twelve
bench runs are unchanged, so the figures above still hold. A dry run of
the landing checks in a clean clone of commit `fb8f259` with an empty home
folder gave 26 passed, 0 failed.

Closed after release 4.2:

- a group of three lanes released as a group of four is caught by the bench
  run `router` and kept as the planted fault `busy_three_lanes`

Closed in release 4.2:

- no port takes a transfer while the logic behind it is in reset: the core
  takes its reset from the west port's synchronizer, and the port opens
  after a release only once the core has left reset, with the new edges
  in the specification and the integration notes
- the bench counts the new reset edges at the ports in every run, and the
  run `reset_stream` offers a packet at every edge through sixteen core
  resets and five of the shortest pulse at each grade, with a probe of the
  core's reset at every packet taken and of `in_ready` and the first
  `epoch_start` at every clear release (`make bench`); it fails on
  release 4.1's top
- review of the change, rows C1 to C9 (`doc/design_review.rst`), among them
  the restart of a memory test 128 ns after a core reset, checked in
  `mbist_sequence` and `reset_stream`, and a trajectory reset's first
  packet, checked in `traj_reset`
- the top's RTL still compared with release 3.1's, with the repair on both
  sides (`make eq-rev-top`), and a port that opens early refused
  (`make eq-rev-top-fails`)
- `make bench-fails` runs again: one planted fault's patch had not applied
  since release 4.0, and all six faults now fail the bench
- the specification's false or missing statements: `mbist_done` and
  `mbist_fail` have no clock and are read synchronized, one cycle apart;
  the span with a profile write in a stream is 98; the gain products'
  ranges; the epoch starts during a memory test; an echo that issues
  nothing takes no cycle; when an echo is skipped; when a queued packet
  enters the FIFO output register; when the spawner finishes a packet; a
  withdrawn offer; and the edges of leaving a core reset

Closed in release 4.1:

- power and static IR drop of both levels at both grades in the memory test
  and in scan shift, with sign-off's own checks, every drop within its
  limit (`doc/integration.rst`, Memory test and Scan test)
- the `scan_shift` run and the memory test's window in the `mbist` run
- release 3.0's equivalent mutants 92, 93 and 105 proved equal to the
  partition's RTL with both sides started from the reset (`make
  eq-mutants`), and their planted gate refused at that gate and its
  flip-flops alone (`make eq-mutants-fails`), so `signoff/pending` is gone
- the build gives release 4.0's netlists, DEFs, parasitics and views byte
  for byte and its GDS but for their dates, which are now written as zero
  (`make check-release`)
- `runs/signoff.csv` holds only the current configurations, and review row
  B4 names its record

Closed in release 4.0:

- the memory BIST of every partition, specified before its RTL, with the
  exact count, the `A_BIST_EN` rule asserted in every run, the fail bits in
  the chains and the traffic held around a test
- the runs `mbist`, `mbist_sequence`, `mbist_faults` and `mbist_scan`, the
  faults injected into the SRAM models' arrays by `tb/echo_faults.sv`
  (`make bench` only), and the unload of the fail bits after a failing
  test on the routed partition (`make mbist-scan`)
- the outline derived again at 52% from the synthesized BIST, with the
  controller, drivers and compare placed by query
- the exact mute in the RTL, the specification, the model and the bench,
  with the released runs held to release 3.1's descriptors
- the RTL compared with release 3.1's with its ECO (`make eq-rev`), and the
  proof that the memory test stays idle while `mbist_start` is low
- review rows B1 to B5 (`doc/design_review.rst`)

Open:

- Sign-off's mutants leave one survivor at each level that only a memory
  fault shows (the table compare's odd half in the partition, a BIST write
  enable of the profile table at the top). Sign-off's bench may not reach
  the SRAM models, so the `mbist_faults` run, which catches both, runs in
  `make bench` only.
- The `A_BIST_EN` assertion judges the rule from the first core reset that
  it sees. Before it, from a random start, the BIST's registers hold any
  value, and at power-on the core runs from its power-up values until the
  second `traj_clk` edge with `core_rst_n` low.
- `test_mode` reaches every core reset pin by two ways, the bypass of the
  core's reset synchronizer and the clear of its flops, and synthesis warns
  of a pulse when `test_mode` changes. Under the scan entry and exit order
  both ways hold the reset level; a change outside that order was not
  simulated (review row C9).
- The `core_reset` run holds one core reset for 50.2 ns and `reset_stream`
  three for just under 64 ns, shorter than the specification's four cycles
  of both clocks. The design passes them, but they lie outside the
  specification.
- Sign-off's twelve bench runs take about 42 s together, against the 40 s
  that the sign-off command asks for, so two of the three restarts of a
  memory test after a core reset are in `reset_stream`, and the groups of
  three lanes in `router`, which only `make bench` runs. Sign-off's bench
  passes the planted fault `busy_three_lanes`, which only `router` shows.
- The idle proof (`make eq-rev-idle`) assumes the core reset low from
  power-up until the first `core_clk` edge.
- March C- does not find data retention faults, neighbourhood pattern
  faults, or faults between physical neighbours that the column mux puts
  in different words (`doc/interface.rst`, Memory test).
- The top's spares take 6.2% of its other cells' area after placement,
  because its strips are narrow, and the partition's 2.3%.
- The SRAM power is an estimate of the power analysis, which credits only
  part of the reads (above), and none on the BIST port. The memory test's
  BIST accesses are added from the specification's count at the Liberty's
  energies. In scan shift the port select is a scan flop too, and an
  estimated 2 mW per partition of accesses on the BIST port is left out.
- The test modes' power was measured at the typical corner, without
  glitches, and for scan shift but not for the capture cycles.
- The equivalence tool's answers on the equivalent mutants depend on its
  thread count. On eight threads release 4.0's comparison with registers
  free (mode replace) ended without an answer, and the planted gate's
  diagnosis from the reset names 251 BIST pins beyond the gate's
  flip-flops, with the same trace. Why is not known, so these comparisons
  are pinned to four threads.
- Sign-off's RTL comparison leaves 80 of the partition's 6,248 registers
  and the top's four parity registers to 64 random runs of 20,000 cycles.
  The netlists of both levels are proved equal to their RTL by
  `make eq-part-placed`, `make eq-top` and `make check-views`.
- The span of 96 needs an ascending stream with no gap and no
  configuration packet inside it; a write inside a stream gives 98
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

The sign-off command has no pending item. `signoff/pending` lists one miss
of the project's own checks: `make fourstate-fails` no longer refuses its
fourth bad input, memory test outputs that take no reset. At power-on the
core now runs for two `traj_clk` edges before the core reset strikes, and
the planted registers load the known 0 of the synchronized `mbist_start` in
that time, so the four-state run sees no unknown output after the reset.
The other three bad inputs are refused, and the real registers are reset.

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
| 3.1 | `b89745b` (records at `3f37e95`) | spare cells at both levels, and the exact mute as a metal-only ECO (`eco/eco2/`), the reference of the metal-only ECO flow | `git checkout b89745b && make signoff` |
| 4.0 | `4d45ca1` (records at `1e69755`) | memory BIST in every partition, the exact mute in the RTL, outlines derived again at 52% | `git checkout 4d45ca1 && make signoff` |
| 4.1 | `0fbb46f` (records at `be26815`) | the layouts of 4.0, power and IR drop in the memory test and scan shift | `git checkout 0fbb46f && make signoff` |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `top/`, `part/`, and `lib/` with the SRAM, clock-gate and synchronizer wrappers |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact reference model, generated stimulus and expected descriptors |
| `tests/fourstate/`, `tests/formal/` | checks bound into the four-state runs, and the open prover's proof that the memory test stays idle while `mbist_start` is low |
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
| `make bench` | all 20 testbench runs on the RTL at both grades, the twelve that sign-off takes first (`doc/plan.rst`, Verification), `make bench-latency` one of them |
| `python3 scripts/power_table.py build/signoff/echo_part` | sign-off's power of one configuration by unit, class and clock gate, with the SRAM read arithmetic; `--grade build/signoff/echo_part_135` adds the split into power per cycle and per event |
| `make eq-rev`, `make eq-rev-fails`, `make eq-rev-top-fails`, `make eq-rev-idle-fails` | the RTL compared with release 3.1's with its ECO and, at the top, the core reset's repair, register by register at both levels with the start level of the memory test tied low, each clock gate read as its enable, the proof that the memory test stays idle while `mbist_start` is low (`make eq-rev-idle`), and the planted faults that they must refuse |
| `make gate-report` | each clock gate group's enable slack at its gates, after placement and after the clock tree, at both grades |
| `make ci` | the landing checks (the test command): model self-test, cases, shape check, sign-off's function checks of both levels at both grades, its early checks of both levels and of the partition at 135 MHz, the partition's flow through placement with its checks, equivalence of the placed partition and the synthesized top, every bench run, the released runs held to release 3.1's descriptors, the `A_BIST_EN` rule's bad input, and the proof that the memory test stays idle (about 15 minutes) |
| `make signoff` | both levels from RTL to GDS with their views, sign-off of the four configurations with `--record`, two at a time, and every own check at both grades, the test-mode power and the equivalent mutants (8,003 s in the closure run, with the release runs beside it) |
| `make scan-report`, `make mbist-scan` | the chain and position of each fail bit in the routed layouts, and a failing memory test on the routed partition whose fail bits the scan unload must find there |
| `make check-release-cases`, `make bist-enable-fails` | the released runs' expected descriptors against release 3.1's with its ECO, and a late `A_BIST_EN` that the bench must stop on |
| `make spare-report`, `make spare-list` | the spare figures of both levels after placement and routing, and the lists of groups in `doc/` |
| `make eq-mutants` | sign-off's equivalent mutants of release 3.0 rebuilt and proved equal to the RTL from the reset |
| `make test-power`, `make test-power-fails` | power and static IR drop of both levels at both grades in the memory test and in scan shift, by sign-off's power and IR checks, with the table in `build/test-power/summary.txt`, and the planted results that its checks must refuse |
| `make check-release`, `make check-release-fails` | the partition's netlists, DEFs, parasitics, views and GDS against release 4.0's digests (`tests/release_4_0.sha256`), and a GDS with one byte changed that must be refused |
| `make own-checks`, `make own-checks-fails` | the own checks at both grades (`CHECK_GRADES=115` for one), results in `build/checks/`, and each check failing on a bad input |
| `make bench-fails` | the planted faults of `tests/cases/faults/`, each of which must fail the bench |
| `make check-views` | each hand-off view read back on its own, the SDCs of both grades included |
| `make drc-extra-part`, `make drc-extra-top` | the PDK's extra DRC rules on one level, in `build/drc-extra/` |
| `make help` | every target |

A release is checked from a clean clone with `make signoff`, then
`signoff run signoff/echo_part.toml --release --out build/release/echo_part`
and the same for the other three configurations, each with its own `--out`.
