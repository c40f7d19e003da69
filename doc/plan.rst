Echo generator plan
===================

The echo generator turns one direct-path record per satellite channel and
epoch into up to eight replica descriptors for the NCO bank. Each replica
gets its own excess delay, attenuation, Doppler offset and arrival-angle
offset from an echo profile, and its amplitude and carrier phase are weighted
by the receive-antenna pattern at its arrival direction. The block serves 48
channels with 8 replicas each (the direct path is echo 0), so 384 replicas
are refreshed in every 1 us epoch.

This release moves the pattern memory from two 1024x64 single-port SRAMs per
partition to four 512x64 strips, because the SRAM release withdraws the
1024x64 shape. Nothing else in the PDK changes. The set-up step of the build
lists the SRAMs from the installed PDK without that shape, and the build
fails on any reference to it.

The block comes in two speed grades, with ``core_clk`` at 115 MHz (release
1.0) and at 135 MHz (release 1.1). One RTL and one layout of each level serve
both grades. The section "Speed grade at 135 MHz" below gives what the faster
grade changed and why the one layout closes at both. Release 1.2 added a
parity bit to every descriptor by an ECO on the routed top of release 1.1.
Release 2.0 is a new revision of the top that makes the four lanes start
every epoch in the same cycle, and it takes the parity into the top's RTL
(sections "Lane alignment" and "Descriptor parity"). The partition is
release 1.1's in every later release.

Ports, packet and descriptor formats, arithmetic and ordering rules are in
``doc/interface.rst``. This document gives the structure, the clocking, the
floorplan and the budgets behind them.

Structure
---------

The design has two levels. ``echo_top`` holds the input FIFO, the router
with its four lane registers, the epoch timebase and the east merge. It
instantiates four copies of the hardened partition ``echo_part``
(``u_part0`` to ``u_part3``), each serving the 12 channels ``c`` with
``c mod 4`` equal to its number.

Top-level pipeline
~~~~~~~~~~~~~~~~~~

=====  ============  ==========================================================
Cycle  Unit          Work
=====  ============  ==========================================================
0      ``u_fifo``    16 x 128 asynchronous FIFO, output register (latency reference)
0      ``u_route``   kind decode, channel range check and lane select on the FIFO output
1      ``u_route``   four lane registers (packet and valid), where a record waits for its group
15     ``u_merge``   one east register for the four lanes, global channel and parity written
=====  ============  ==========================================================

The cycles are those of a record that goes straight through. A record that
waits in its lane register moves every later cycle, the partition's
included, by the cycles that it waits. Up to release 1.2 the top had a
classify register (``u_classify``) in cycle 1 and a single broadcast
register for all four partitions in cycle 2, and the first descriptor left
in cycle 16. Release 2.0 replaces both by the lane registers, which are
loaded at the end of cycle 0 (section "Lane alignment").

``u_epoch`` registers ``epoch_strobe``, counts the cycles of the epoch (the
programmed epoch length, 115 after reset) and drives ``epoch_start`` to all
four partitions from one register. It takes the length of a timebase write
straight from the FIFO output register.

Every register of the top between the FIFO and the east port is a single
stage. The lane registers stand at their partitions' ``in_*`` pins and the
merge registers at the lanes' east pins, so the long wire is the one from
the FIFO output register to the lane registers, up to about 2.3 mm. It must
make it in one cycle with repeaters only, because the latency bound leaves
no room for a pipeline flop.

Partition pipeline
~~~~~~~~~~~~~~~~~~

The partition's stages keep the numbers that its register names carry
(``s8_side``, ``s9_elevation_weight``). They are the cycles of releases 1.0
to 1.2. From release 2.0 on, a record that goes straight through is in stage
``n`` in cycle ``n - 1``.

=====  =====  ===============  =========================================================
Stage  Cycle  Unit             Work
=====  =====  ===============  =========================================================
3      2      ``u_inq``        input register at the west edge, 4-entry queue bypassed when empty
4      3      ``u_spawn``      next echo of the head record, slot lookup or grant
5      4      ``u_spawn``      profile address into the SRAM's own input register
6      5      ``u_profile``    profile read into the profile register
7      6      ``u_direction``  arrival direction, grid index, weights, both bank addresses into the SRAMs
8      7      ``u_pattern``    strip read into each strip's own read register
9-13   8-12   ``u_interp``     strip mux, then bilinear interpolation, elevation then azimuth
14     13     ``u_combine``    gain product, code delay and phase sums
15     14     ``u_combine``    descriptor register driving ``lane_*``
=====  =====  ===============  =========================================================

Each SRAM captures its address in its own input register at the end of the
stage that computes it, so there is no separate address flop. A flop loaded
at the end of stage 5 would reach the macro only in stage 6, and the read
register would take the previous replica's word. The address paths have
several nanoseconds to spare, because the macros' address setup is negative
at the slow corner (-0.74 to -0.20 ns).

The latency from the FIFO output register to the first descriptor at the
east port is 15 cycles for a record that goes straight through, and every
cycle that a record waits in its lane register adds one. A record alone
takes 18 cycles and the first record of an ascending stream up to 21, which
is the bound. Releases 1.0 to 1.2 took 16 and kept five cycles in reserve
for timing fixes in the RTL. Release 2.0 spends that reserve on the
alignment of the lanes.

The Doppler phase accumulators (96 x 20 bits per partition) are read and
written back in stage 7, next to the profile register that gives the step.
Two replicas of one (channel, echo) pair are always at least one cycle apart,
so the read in stage 7 always sees the previous update.

Spawner and slot pool
~~~~~~~~~~~~~~~~~~~~~

The spawner issues one replica per cycle. A record with all eight echoes
active takes eight cycles, and a partition finishes its 96 replicas in 96
cycles. The next echo is picked by a priority encoder over the eight-bit mask
of echoes that are enabled or still hold a slot, less those already issued
for the head record.

The slot pool is a 96-bit free mask. The lowest free slot is found one cycle
ahead and held in a register with a valid bit, so a grant takes that register
while the search for the next slot runs on the mask with the granted bit
cleared. Back-to-back grants need no search in the grant cycle, which keeps
the 96-bit search out of the spawner's control loop. Retired slots wait in a
second mask and join the free mask at ``epoch_start``.

Configuration writes share the single SRAM ports with the replica reads. The
spawner inserts one bubble per write, and the write uses its SRAM in the
cycle in which the bubble passes that SRAM's stage. Reads and writes stay in
arrival order and the pipeline never stalls in the middle.

Echo state
~~~~~~~~~~

The profile and the enable of each (channel, echo) pair are double-buffered
separately, each with its own pending flag, and both flip at the same
``epoch_start``. An earlier plan gave the pair one shared bank bit. A profile
write alone then switched the enable to the stale other copy, and an enable
written alone switched the echo to an undefined profile after a core reset.
With separate flags a write to one never changes the active value of the
other, and a profile and an enable written in one epoch still become active
together.

Pattern memory
~~~~~~~~~~~~~~

=============================  ===================================  ==============================================
Instance                       Macro                                Contents
=============================  ===================================  ==============================================
``u_pattern.u_even0``          ``RM_IHPSG13_1P_512x64_c2_bm_bist``   even azimuth indices 0 to 30
``u_pattern.u_even1``          ``RM_IHPSG13_1P_512x64_c2_bm_bist``   even azimuth indices 32 to 62
``u_pattern.u_odd0``           ``RM_IHPSG13_1P_512x64_c2_bm_bist``   odd azimuth indices 1 to 31
``u_pattern.u_odd1``           ``RM_IHPSG13_1P_512x64_c2_bm_bist``   odd azimuth indices 33 to 63
``u_profile.u_table``          ``RM_IHPSG13_1P_256x48_c2_bm_bist``   2 copies x 12 channels x 8 echoes (192 words)
=============================  ===================================  ==============================================

One cycle yields all four neighbours. The even bank reads azimuth
``(a + a[0]) mod 64`` and the odd bank ``a | 1``, each with its own row and
its own registered strip select, because the two differ at every odd ``a``
and their strips differ at ``a = 31`` and ``a = 63``. Bit ``a[0]`` travels
with the replica and swaps the two words before the azimuth step, so the
lower column always carries the weight ``1 - wa``. Only the addressed strip
of each bank has ``A_MEN`` high.

Every SRAM sits behind a wrapper that ties ``A_BM`` and ``A_DLY`` high.
Since release 4.0 the wrapper also drives the macro's BIST port for the
memory test (section Memory test).

Clocks and modes
----------------

=============  ==============  ============  =========  ================================================
Clock          Port            ``func``      ``shift``  Registers
=============  ==============  ============  =========  ================================================
``core_clk``   ``core_clk``    8.6957 ns     40 ns      everything but the FIFO write side (115 MHz)
``core_clk``   ``core_clk``    7.4074 ns     40 ns      the same, at 135 MHz
``traj_clk``   ``traj_clk``    16.0 ns       40 ns      FIFO write side, ``rec_ready``
=============  ==============  ============  =========  ================================================

The clocks are asynchronous. The only crossings are the FIFO's Gray pointers
through two-flop synchronizers (the data words are qualified by them) and the
reset synchronizers. Every crossing is bounded by a maximum delay without
clock latency, 8.0 ns at 115 MHz and 6.8 ns at 135 MHz.

Setup uncertainty is 3% of each period (0.261 ns at 115 MHz, 0.2222 ns at
135 MHz and 0.48 ns for ``traj_clk`` in ``func``, 1.2 ns in ``shift``) and
hold uncertainty is 50 ps, with 5% OCV derates on cells and nets. Setup is
signed off at slow_1p08V_125C, and hold at the slow and fast corners, both
in both modes. Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0 and
mode ``shift`` holds them at 1.

Resets
~~~~~~

The FIFO write side takes ``core_rst_n`` through a plain two-flop
synchronizer on ``traj_clk``, for assertion as well as release. An earlier
plan asserted it asynchronously there, which dropped ``rec_ready`` inside
the setup window of the trajectory engine's flops. The core takes its reset
from that synchronizer's output, asserted asynchronously and released
through a two-flop reset synchronizer on ``core_clk``, so ``rec_ready`` and
the core are reset together and the port never takes a packet while the core
is held. On release the core's synchronized reset returns to the write side
through a two-flop synchronizer on ``traj_clk``, and ``rec_ready`` rises
only after it. The partitions take the synchronized reset on ``rst_n``,
timed with recovery and removal, so the partitions have no crossing of their
own. ``traj_rst_n`` reaches the write side through another plain two-flop
synchronizer and clears ``rec_ready`` synchronously. It resets no flop
asynchronously, because an asynchronous clear would move the write enable
inside the setup window of the pointer flops. ``test_mode`` bypasses every
reset synchronizer, so scan controls every flop. With ``test_mode`` high the
flops of the core's reset synchronizer are also cleared from the
``core_rst_n`` port, not from the write side's synchronizer, which then
shifts scan data. ``doc/interface.rst`` gives what each reset alone does at
the ports.

Port budgets
~~~~~~~~~~~~

=======  =====================================  ==========  =========================
Level    Ports                                  Clock       Outside the block
=======  =====================================  ==========  =========================
top      ``rec_valid``, ``rec_data``            traj_clk    7.2 ns in
top      ``rec_ready``                          traj_clk    7.2 ns out
top      ``epoch_strobe``                       core_clk    4.3 ns in
top      ``desc_valid``, ``desc_data``          core_clk    3.5 ns out
top      scan ports                             both        16 ns in and out (``shift``)
top      ``mbist_start``                        none        crossing bound, no hold (``func``)
top      ``mbist_done``, ``mbist_fail``         none        crossing bound, no hold (``func``)
part     ``in_*``, ``epoch_start``, ``rst_n``   core_clk    4.0 ns in (3.4 ns at 135 MHz)
part     ``in_ready``, ``lane_*``               core_clk    4.0 ns out (3.4 ns at 135 MHz)
part     ``mbist_start``                        core_clk    4.0 ns in (3.4 ns at 135 MHz)
part     ``mbist_done``, ``mbist_fail``         core_clk    4.0 ns out (3.4 ns at 135 MHz)
part     scan ports                             core_clk    18 ns in and out (``shift``)
=======  =====================================  ==========  =========================

Minimum delays are 0 ns against the mean clock arrival, drivers are
``sg13g2_buf_4`` and loads are 20 fF. No budget for ``rec_ready`` is given by
the requirements, so it is taken equal to the input budget. The partition's
scan budget is the top's 16 ns plus the wire to the partition. At the top,
``mbist_start`` has no clock and enters a two-flop synchronizer, and the
test controller reads ``mbist_done`` and ``mbist_fail`` as levels after the
test, so all three are bounded by the crossing bound like the resets. In
shift mode ``mbist_start`` is held low, because scan is entered only after a
test has ended, and the two outputs take 16 ns like every other port.

The partition budgets add up across the top. At 115 MHz a lane register
to its partition's input register has 8.43 ns after uncertainty. The
partition's SDC gives the outside 4.0 ns and keeps 4.43 ns for its input
repeaters and setup. Since release 2.0 the outside holds only the lane
register's clock to output and a short wire, because each lane register
stands level with its partition's ``in_*`` pins. Up to release 1.2 the same
4.0 ns held the broadcast register's clock to output and its wire to the
farthest partition, about 2.3 mm. The partition's descriptor register to
the merge register splits the same way, and so does ``in_ready`` into the
router. At 135 MHz the path has 7.185 ns, the outside gets 3.4 ns and the
partition keeps 3.785 ns. The top is timed through the partition's timing
view, so the top's own sign-off checks the sum directly, and flat timing
with both netlists checks it again.

Every SDC reads the period, the setup uncertainty, the partition budget and
the crossing bound of the grade from ``constraints/grades.tcl``, selected by
``ECHO_GRADE``. Synthesis and layout use the 135 MHz figures.

The pattern read
~~~~~~~~~~~~~~~~

The pattern read is the longest path that the RTL cannot split. At the slow
corner the 512x64 strip gives its data 6.42 to 6.50 ns after the clock, at
the clock slews and output loads that the layout gives, 6.74 to 6.83 ns with
the 5% derate (the withdrawn 1024x64 took 7.27 ns before derating). In
release 1.0 the strip mux sat ahead of the read register. At 135 MHz that
no longer fits, so every strip now has its own 64-bit read register, and the
registered strip select picks the word at the start of stage 9, ahead of the
word swap. Each read register bit sits in the channel row right next to its
``A_DOUT`` pin, and the strips are clocked ahead of their registers. The
section on the 135 MHz grade gives the budget.

The address inputs need more hold than the flops give: 0.85 ns at the slow
corner and 0.34 ns at the fast. About 350 address and data pins per partition
get one or two delay cells each, placed in the channels between the strip
pairs.

Sizes
-----

The size estimates are 16,000 placed cells per partition and 12,000 cells of
the top's own. The interpolation weight width ``W`` moves the partition most
(8 planned, 6 to 10 accepted). At the first synthesis every accepted width
came out above the estimate, so this release uses ``W = 6``, the width
nearest 16,000 cells:

=====  ==================================  =========
``W``  Partition logic cells (no buffers)  Registers
=====  ==================================  =========
6      18,180                              6,010
8      19,070                              6,026
10     20,010                              6,042
=====  ==================================  =========

The counts come from ``make sizing`` on the RTL of commit ``d820f7c``. The
partition stays about 14% over its estimate at ``W = 6``, mostly because of
the Doppler accumulators and the pipeline side band (about 6,000 flops
against the 4,300 estimated). The top's own logic came to 9,409 cells
(3,001 registers), under its estimate of 12,000. The parity of release 1.2
brought it to 9,622, and release 2.0 is estimated at about 10,300 (section
"Lane alignment"). A grid step of 5.6
degrees in azimuth and elevation divided into 64 weights still places the
interpolation well inside the pattern's own accuracy.

Per partition we estimated about 4,300 flops: the 4-entry queue and
input register (640), the echo state (96 pairs with enables, profile bank
and pending flags, a 7-bit slot and its valid bit, about 1,150), the Doppler
accumulators (1,920) and the pipeline registers from stage 4 to 15. The
Doppler accumulators were added after the first review, because without
them an echo's carrier phase never moved against the direct path.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is computed from the synthesized area at 52%
utilization, counting cells and macros over the core, with an aspect of
about 2:1. The macros take 671,260 um2 (four strips of 784.48 x 191.34 um
and the profile strip of 596.48 x 118.78 um). The plan assumed about 26 um2
per placed cell (a scan flop is 63.5 um2, and the tree, hold cells and repair
add 15 to 20%), so 16,000 cells would give 416,000 um2 and a core of about
2,040 x 1,020 um.

The floorplan script does the same sum on the synthesized netlist. At the
RTL freeze it reads 18,658 cells with 417,131 um2, to which the scan twins
add 87,120 um2. Placement, the tree and repair added about 8% on this
netlist, and we allow 12%, which gives 564,761 um2 of placed cells. With the
macros that is a core of 2,180.64 x 1,092.42 um at 51.9%, and a die of
2,196.00 x 1,107.54 um (2,432,158 um2). The routed partition reads 53%.
This outline is frozen with the RTL.

The four pattern strips form a column whose west edge lies at least 640 um
from the partition's west edge, clear of the profile strip and its halo. Two
pin-facing pairs are stacked north to south: ``u_even0`` (R0, pins south), a
channel, ``u_even1`` (MX, pins north), then ``u_odd0`` (R0), a channel,
``u_odd1`` (MX) against the south edge. The read registers sit in the
channel between each pair, each bit as close to its ``A_DOUT`` pin as the
rows allow (a step after global placement moves them there, and because a
scan flop is wider than the 11.24 um pin pitch they spread over two rows),
together with the hold cells of the SRAM inputs. The profile strip is in the
north-west corner (R0, pins south).

The west region holds the input register, queue, spawner, profile logic and
direction unit. The east region holds interpolation, combine and the descriptor
register. Data flows west to east through the two channels, and only Metal5
crosses the strips. The record port is on the west edge and the descriptor
lane on the east edge.

Signals use Metal1 to Metal5. The grid is on Metal5 and TopMetal1, with
Metal5 stripes across the SRAMs' Metal4 supply pins, and the partition's
supply pins are on TopMetal1.

Top
~~~

The four partitions stand in one column (``u_part0`` north to ``u_part3``
south, all R0) with plain 30.24 um channels between them. A west strip of
240.48 um holds the FIFO, the router and the timebase, with each lane
register level with its partition, and an east strip of 80.16 um holds the
merge registers and the parity trees. The plan's 2,350 x 4,230 um grew with
the partition to a die of 2,532.00 x 4,536.00 um (11,485,152 um2, 1:1.79).
The west strip was first 200 um wide, but the broadcast bus of release 1.0
then shared its last tracks with the via stacks of a TopMetal1 strap and
global routing overflowed there. Release 2.0 keeps this outline. The west
pins are centred on the west edge, and each lane's 129 east pins face the
partition that drives it. Top signals run up to TopMetal1.

The top's grid joins the partitions' TopMetal1 pins with horizontal
TopMetal2 straps. In the west and east strips it also has vertical TopMetal1
straps down to the Metal1 rails, because TopMetal2 runs in the same
direction as the rails and never crosses them.

Power, scan and clock gating
----------------------------

The static IR-drop limit of 3% per rail covers the way from the top's own
supply pins down to every cell, and is shared as 2% inside the partition and
1% at the top, because the drops add. Each level is analysed with its
supplies ideal at its own pins. The partition's ``VDD`` and ``VSS`` are held
at their 29 pin shapes each on TopMetal1, so its 2% covers the Metal5 and
TopMetal1 grid, the rails and the SRAMs' supply pins. The top's supplies
are held at its TopMetal2 straps, and its 1% covers those straps, the
TopMetal1 straps in the west and east strips and the joins to the
partitions' TopMetal1 pins, with each partition drawing the current of its
own run. The drop from the chip's bumps to the top's straps belongs to the
chip's grid and is not part of the 3%, because the bump plan is not known
here.

The SRAM views carry read and write energy per access (68.9 pJ for a read
of a 512x64 strip at the typical corner) and their leakage, so the macros'
power comes from the workload's activity, with no figure added by hand.

Every flop is scanned. Chains stay within one clock domain, so no lockup
latch is needed. The partition has four chains and the top two per domain.
The partition's chains go straight to top-level ports (``scan_in[4+4p+k]``).
No chain ends on a synchronizer's first stage. In release 2.0 the router
brings about 270 more flops into the top's two ``core_clk`` chains (an
estimate from the RTL, see section "Lane alignment"), so they stay well
under the partition's chains of 1,533.

Clock gates (``sg13g2_slgcp_1`` behind a wrapper) gate the queue entries, the
slot map entries and the interpolation and combine stages by their enables.
Their test enable is ``scan_en``.

RTL freeze
----------

The RTL is frozen at commit ``82f1b73``, after both levels had been routed
and signed off once on it. The partition outline above is frozen with it.
A later change to ``rtl/`` needs a reason from a report, a review finding
or a failing test, and the commit that makes it names that reason. Since
the freeze, CI also runs sign-off's coverage check at both levels.

Release 1.1 changes the RTL in two places, each for a reason given below:
the per-strip read registers in ``u_pattern`` (the pattern read at 135 MHz)
and the epoch length field in the classifier (``u_classify``) and
``u_epoch`` (the epoch count at 135 MHz). The outline, pins, macros, scan
ports and power grid are those of release 1.0. The 128 added read register
bits of each partition
join its scan chains, and they raise its placed utilization by about half a
point on the frozen outline.

Release 1.2 left ``rtl/`` as release 1.1 had it, and its one RTL change,
the parity in ``u_merge``, was a patch of the ECO.

Release 2.0 changes the top's RTL for the lane alignment, and nothing of the
partition. ``u_route`` holds the four lane registers and the hold control,
``u_merge`` the parity of each lane, and ``u_epoch`` takes the length of a
timebase write from the FIFO output register. The top no longer has a
classifier. The top's RTL is frozen again once the first placement at
135 MHz has shown the two new paths of the router (section "Lane
alignment"), and the outline, pins and power grid stay those of release
1.2.

Speed grade at 135 MHz
----------------------

The faster grade runs ``core_clk`` at 7.4074 ns. Everything else stays as in
the requirements: ``traj_clk`` at 62.5 MHz, scan shift at 25 MHz, setup
uncertainty 3% of the period (0.2222 ns), hold uncertainty 50 ps, 5% OCV, the
port budgets of the top in nanoseconds, the IR-drop shares and the latency
bound of 21 cycles.

============================================  ===============  ===============
Figure                                        115 MHz          135 MHz
============================================  ===============  ===============
period, setup uncertainty                     8.6957, 0.261    7.4074, 0.2222
cycles per epoch (epoch length)               115              135
latency, releases 1.0 to 1.2                  16               16
latency, release 2.0, alone and first record  18, 20 or 21     18, 21
refresh of one lane, goal                     96, at most 96   about 104, at most 112
partition port budget per side                4.0 ns           3.4 ns
crossing bound                                8.0 ns           6.8 ns
strip clock ahead of read registers           0.30 to 0.60 ns  0.30 to 0.60 ns
============================================  ===============  ===============

The latencies of release 2.0 are planned. The first record is lane 0's
first record of an ascending stream (section "Lane alignment").

One layout for both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every setup limit of the 135 MHz grade is at least as tight as at 115 MHz:
the period, the register-to-register time after uncertainty, the time left
inside each level after its port budgets (3.785 ns against 4.43 ns in the
partition), and the crossing bound. The hold limits do not depend on the
period. So the layout is built at 135 MHz and signed off at both grades, and
chip integration gets one set of views. Release 1.1 is cycle-compatible
with release 1.0. The first descriptor still leaves 16 cycles after the FIFO
output register, and no cycle of the released behaviour changes except the
epoch count, which the host now programs. Release 2.0 changes the top's
cycles at both grades alike.

Pattern read budget
~~~~~~~~~~~~~~~~~~~

The slow-corner Liberty of the strip and of the scan flop give this budget
for a read register right at the ``A_DOUT`` pin:

======================================================  ============
Item                                                    ns
======================================================  ============
strip clock to ``A_DOUT``, slew and load of the layout  6.42 to 6.50
the same with the 5% late derate                        6.74 to 6.83
scan flop setup (``sg13g2_sdfrbpq_1``, sharp slews)     0.31 to 0.34
clock spread and OCV between strip and register         about 0.10
sum                                                     7.15 to 7.27
available: 7.4074 less 0.2222 uncertainty               7.185
======================================================  ============

A register alone does not close it, and release 1.0's 2:1 strip mux ahead of
the register costs about 0.2 ns more. Timed at 135 MHz, the release 1.0
layout misses by 0.212 ns on exactly these 128 endpoints.

Three changes close it. Every strip has its own read register, and the mux
moves behind the registers into stage 9, where the word swap and the
elevation differences leave several nanoseconds. Each register bit is moved
after global placement into the channel row next to its pin, so the wire is
a few micrometres. The strips' clock pins are scheduled ahead of their read
registers as a written step of the clock tree script
(``flow/strip_clock.tcl``): the target is 0.35 ns ahead of the mean arrival
at the strip's 64 read registers at slow, and the step takes each strip's
leaf buffer one level up the tree at a time until the advance reaches 0.30
ns. A level that already drives eight loads, the kit's fanout limit, is
passed by, and an advance over 0.60 ns stops the flow, because ``A_MEN`` has
about 1.2 ns to give. The step prints the advance of each strip (0.32 to
0.52 ns in release 1.1).

The strips' inputs pay for the advance. Their address setup is negative at
slow (-0.74 to -0.20 ns), and ``A_MEN``, the strip select at the end of the
direction stage, needs 0.32 to 0.97 ns. The path from the profile register
through the direction logic to ``A_MEN`` had about 1.2 ns to spare at
135 MHz in the release 1.0 layout, so the direction stage keeps about
0.8 ns with the advance in it. Hold at the read registers is no concern,
because the strip's clock-to-output is 2.3 ns at the fast corner.

Paths of the first placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.0 RTL, synthesized and placed at 135 MHz
(``runs/15-grade-135.rst``), listed these path groups with less than
0.2 ns of slack, with ideal clocks after the placement's own repair:

=====================================================  =====  ==========  ===============================================
Group                                                  Ends   Slack (ns)  Fix
=====================================================  =====  ==========  ===============================================
pattern read, ``u_odd0`` and ``u_even1``               128    -0.125      read register per strip, placed at the pin, strip clock advance
elevation step, ``s9_elevation_weight`` to ``s10``      2     +0.117      sizing and placement of the layout at 135 MHz
``s8_side`` to the stage 9 differences                  1     +0.189      sizing and placement
=====================================================  =====  ==========  ===============================================

After the tree and routing the pattern read stays the worst path of the
partition at 135 MHz. On the routed layout of release 1.1 the layout's own
extraction gives the read registers +0.16 ns, the elevation step +0.26 ns
and the strip mux in stage 9 +0.43 ns, and sign-off +0.10 ns for the
partition's worst path.

Apart from the strip mux, which moved from stage 8 into stage 9, no logic
moved between stages, and no stage was added. Release 1.1 left the latency
reserve of five cycles unspent. Release 2.0 spends it, so a path that
misses at this grade can no longer be closed by an added stage (section
"Lane alignment").

Top level
~~~~~~~~~

In release 1.1 the top had +1.70 ns at 115 MHz and kept about +0.45 ns at
135 MHz, so the broadcast and merge registers stayed single stages. The
lane registers of release 2.0 are single stages too. The top's east
outputs keep 3.5 ns outside and the west inputs 7.2 ns on ``traj_clk``. The
crossing bound is 8.0 ns scaled by 115/135, which is 6.8 ns. The bound
leaves clock latency out, and 5% OCV on the 2.3 ns insertion delay at slow
takes about 0.11 ns of the period, so a bound of 7.4 ns would leave only a
few picoseconds. Flat
timing of the top with its four partitions shows that the partitions'
3.4 ns and the top's side add up.

Epoch length
~~~~~~~~~~~~

A 1 us epoch has 135 cycles at 135 MHz, and a fixed count of 115 would raise
its own ``epoch_start`` 20 cycles before every strobe. The epoch length is
therefore an 8-bit field, written by the host with a timebase write (a
control write with bit 16 set, ``doc/interface.rst``). Its reset value is
115, so the 115 MHz grade runs as before without writing it, and the host
writes 135 after each core reset, before it enables any echo. A write takes
effect at the next epoch start. Since release 2.0 the timebase takes the
length straight from the FIFO output register in the cycle in which the
router takes the write, one cycle earlier than through the classify
register of release 1.1 (``doc/interface.rst``, Edges at the ports).

Refresh
~~~~~~~

The west port takes one record per ``traj_clk`` cycle, so a lane gets one
record every 64 ns, which is 7.36 cycles at 115 MHz and 8.64 cycles at
135 MHz. At 115 MHz the spawner's 8 cycles per record set the pace, and a
lane's 96 descriptors take 96 cycles. At 135 MHz the port sets the pace, and
they take about 104 cycles (770 ns). The closure run of release 1.2
measured 96 and 103 (``runs/21-release-1.2.rst``). The requirement holds in
time, so the grade's goal is 834.8 ns, which is 112 cycles.

The figure above is per lane. Up to release 1.2 the four lanes start apart,
and all 384 descriptors of an epoch span 101 cycles at 115 MHz and 109 at
135 MHz (``runs/18-span.rst``). Release 2.0 brings the span to 96 at
115 MHz, and the same goals of 96 and 112 cycles hold for it (section "Lane
alignment").

Descriptor parity
-----------------

Every descriptor carries a parity bit, so that the NCO bank can tell when a
descriptor was corrupted on the 512-bit east bus or in the top's east
register. Bit 34, reserved and zero up to release 1.1, is ``parity``, and
bits 127:34 of each lane are even in every functional cycle
(``doc/interface.rst``, Parity). Release 1.2 brought it in by an ECO, and
since release 2.0 it is part of the top's RTL, in ``u_merge``.

Function
~~~~~~~~

For each lane, ``u_merge`` registers the XOR of the 91 bits of the lane word
that it already registers (bits 127:120, 117:114 and 113:35), in the same
cycle and under the same reset, which clears it to 0. Bits 119:118 of the
lane word are always 0 and stay unregistered. The merge moves the local
channel up into bits 119:116 of the descriptor and ties bits 115:114 to the
lane number. That constant enters the parity behind the register, so bit 34
is the register XOR the parity of the lane number. Lanes 1 and 2 get an
inverter there, and lanes 0 and 3 none. In reset the port then reads 0, 1,
1 and 0, which keeps bits 127:34 even.

The tree works in the cycle in which the lane word crosses from the
partition, so it adds no stage. Synthesis builds it, and placement puts it
in the east strip between the lane's merge registers and its port pins,
level with the lane, so every lane wire keeps its straight run east from
the partition. The base flow puts an antenna diode beside every gate that a
partition drives, and that now takes in the trees' first level.

Timing
~~~~~~

The path from a partition's descriptor register through the lane wire and
the tree into the parity register is the only path of the top with logic
between the partitions and the east port. Its share of the cycle is the
top's side of the partition's output budget, 3.4 ns at 135 MHz. A balanced
tree of seven XOR2 levels takes 2.38 to 2.68 ns of it at slow with the 5%
late derate, and with the lane wire, the clock spread and the scan flop's
setup the top's side comes to 2.93 to 3.37 ns. These figures come from the
PDK's slow Liberty with the platform's wire capacitance, as the ECO of
release 1.2 budgeted them. The partition's side is short in practice, since
its lane word leaves 0.90 to 1.56 ns after the mean clock arrival at slow,
so flat timing of release 1.2 gave +2.77 to +3.25 ns on these paths at
135 MHz (``runs/20-eco1-parity.rst``). The tree of release 2.0 comes from
synthesis and need not be the balanced one, so the first placement reports
these paths with the other paths of the top.

The parity registers drive ports, so they must launch with their lane's
other merge registers. The clock ECO (``flow/clock_eco.tcl``) delays the
leaf nets of the east launch registers at fast, and a plain leaf buffer of
the top arrives about 0.2 ns earlier. An east register at the mean arrival
has only 0.14 to 0.18 ns of output hold margin, so a parity register on a
plain leaf would miss output hold. In release 2.0 each parity register must
therefore sit on a delayed leaf of its own lane, and flat hold at fast at
``desc_data[34]``, ``[162]``, ``[290]`` and ``[418]`` is the figure to
watch. The parity registers are scan flops in the top's ``core_clk``
chains.

The ECO of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 was frozen, so release 1.2 made the change as an ECO on the
routed top of release 1.1. The RTL, model, case generator and testbench
changes were patches that make applied to a copy of the sources, and the
synthesized copy was the reference for equivalence. A script edited the
routed top. It placed 90 XOR2 gates, 91 diodes and one parity scan flop per
lane in free sites of the east strip, added the inverters of lanes 1 and 2,
hung each parity register on a delayed clock leaf of its lane, and moved
the existing port buffers of ``desc_data[34]``, ``[162]``, ``[290]`` and
``[418]`` from the constant net to the parity. Incremental routing and the
base flow's final stages, GDS and views followed. Two sign-off
configurations of its own (``echo_top_eco1`` and ``echo_top_eco1_135``)
held it against the routed top of release 1.1, and counted 366 cells added,
749 nets rerouted and no cell moved (``runs/20-eco1-parity.rst`` and
``runs/21-release-1.2.rst``).

Release 2.0 no longer builds the routed top of release 1.1, which was the
ECO's start, so the ECO, its patches and its two configurations leave this
revision. Release 1.2 is rebuilt from commit ``2b097e7`` with ``make
signoff``.

Lane alignment (release 2.0)
----------------------------

Up to release 1.2 each lane issues its 96 descriptors of an epoch in 96
cycles at 115 MHz, but the four lanes do not start together. The records
come in ascending channel order, one per ``traj_clk`` cycle, so channel 3's
record reaches the router three ``traj_clk`` cycles (5.5 core cycles) after
channel 0's, and the 384 descriptors of an epoch span 101 cycles across the
lanes (``runs/18-span.rst``). The specification asks for all 384 in 96
cycles. For that every lane must be busy in each of the same 96 cycles, so
the four partitions must issue their first descriptor in the same cycle,
and lane 0 has to wait for lane 3.

Release 2.0 is a new revision of the top from its RTL, not an ECO. It
replaces the route register by four, removes a stage and moves the
neighbours of the partitions' input pins, which is too much for a patch on
a routed database. The partition is release 1.1's, with its layout, views
and sign-off runs.

Router and hold control
~~~~~~~~~~~~~~~~~~~~~~~

The router has one register per lane (packet and valid, the kind being the
packet's top two bits). The decode, the channel check and the lane select
work on the FIFO output register, and the lane register is loaded at the
end of cycle 0, so it holds the packet in cycle 1. A configuration packet
goes straight on to its partitions. A direct-path record waits in its lane
register, with ``in_valid`` low, until the held records are released
together. A group is released when all four lanes hold a record, when its
first record has waited 6 cycles, when no packet has left the FIFO for 3
cycles, or when the next packet is a configuration packet or needs a lane
that already holds a record. It is released only while every partition of
the group has ``in_ready`` high. The exact rules, with examples, are in
``doc/interface.rst`` (Router).

A release that leaves lanes empty opens them, and a record for an open lane
goes straight through. Without this rule a split group re-forms only with
the next four records, and the lane left out starts 6 to 8 cycles late. For
example, one profile write between channels 2 and 3 at 115 MHz would give a
span of 104, more than the 103 that release 1.2 gives for the same packets.
With the rule, channel 3 goes straight through and the span is 98.

Within an ascending stream, records leave the FIFO 1 or 2 cycles apart at
115 MHz (16 ns is 1.84 core cycles) and 2 or 3 cycles apart at 135 MHz
(2.16), so the end of a stream (3 cycles without a packet) never fires
inside one. At 115 MHz channel 3 leaves 5 or 6 cycles after channel 0,
depending on the phase of the two clocks. The cap of 6 therefore never
splits the first group, and the four lanes start together. A synchronizer
that resolves late only moves an arrival across the point where that gap
changes between 5 and 6, so the gap never reaches 7. At 135 MHz the gap is
6 or 7 cycles, the cap binds in every epoch and can release lane 3 one
cycle after the others. The west port sets the pace at that grade anyway.

The router does not look at ``epoch_start``. A held record belongs to the
epoch in which its first replica is issued, like any record, so a group
held across an epoch start normally runs in the new epoch. A core reset
clears the held records with every other core register.

The hold control keeps four bits of held lanes, four bits of open lanes, a
3-bit age of the group's first record, a 2-bit count of cycles without a
packet and one bit for a release that waits for ``in_ready``, 14 flops in
all. The release is a few tens of gates on those, on the decode and on the
four ``in_ready``.

Two choices keep the long paths short. A lane register that holds no record
loads the FIFO output register in every cycle, so the enable of its 128
multiplexers is the registered held flag, and neither the decode nor
``in_ready`` drives a fanout of 128 at the far end of the column. The
partition reads ``in_data`` only with ``in_valid`` high, so the extra loads
are harmless. The release decision is also formed twice, once for each
value of the ``in_ready`` of the partition that the packet goes to, and that
``in_ready`` selects between them last. At the first placement at 135 MHz,
before these two changes, one enable drove 128 multiplexers down the
column, and the paths into lane 3 had +0.47 ns (from the FIFO output
register) and +0.53 ns (from ``u_part0``'s ``in_ready``).

Latency
~~~~~~~

=================================================  =====================  ================
Record                                             Cycles held            Latency (cycles)
=================================================  =====================  ================
straight through (open lane, idle partition)       0                      15
alone in the block                                 3                      18
lane 0's first record of an ascending stream       5 or 6 at 115 MHz,     20 or 21,
                                                   6 at 135 MHz           21
=================================================  =====================  ================

Release 2.0 spends the latency reserve. At 135 MHz lane 0's first record
takes 21 cycles in every epoch, and at 115 MHz in about half of all phases.
No stage can therefore be added to close the new top, and the fallback of
the 135 MHz plan, a stage paid from the reserve, is withdrawn. A cap of 5
would keep one cycle, but at 115 MHz it splits the first group whenever
channel 3 is 6 cycles behind, which gives a span of 97 even with open lanes.
A path of the top that misses must be closed by placement, sizing or logic
moved within the existing cycles.

Placement and the new paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane register stands in the west strip level with its partition's
``in_*`` pins, so the wire from the register into the partition is short. A
step of the placement script finds each lane's flops and its partition's
``in_*`` pins by query and places every flop beside the pin that it drives,
10 um west of the partition's halo, as the partition does with its read
registers. Right against the halo the FIFO output bus met the via stacks of
a TopMetal1 strap in the strip's last column and overflowed one vertical
gcell edge at global routing. A lane register is 129 scan
flops and 128 load multiplexers, about 10,500 um2, which is about 4% of the
west strip beside its partition (240.48 x 1,107.54 um). The hold control
is placed beside the FIFO output register in the middle of the west strip.

The long wire moves in front of the registers, and two paths are new:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Path
     - Length
     - Time at 135 MHz
   * - FIFO output register, decode and release logic to the farthest lane's valid register, and the bus to its lane register
     - about 2.3 mm
     - about 7.2 ns, the whole cycle less uncertainty
   * - ``in_ready`` of a partition, release logic to the other lanes' valid and hold registers, and the FIFO read
     - about 3.4 mm
     - the top's 3.4 ns of the partition's output budget

The FIFO output register sits at the middle of the west edge, about
2,270 um above the south edge. The partitions' west pins lie 36 to 912 um
above each partition's south edge, so the lane registers beside ``u_part0``
and ``u_part3``, at the two ends of the column, are about 2.1 to 2.2 mm up
or down the strip from it, and about 2.3 mm with the way across it. The
``in_ready`` path runs
from a partition at one end of the column through the hold control to the
lane register at the other end. Both paths are timed at the first placement
at 135 MHz, before the RTL is frozen, and the run record
(``runs/22-lane-alignment.rst``) shows their path reports. The partition's
``in_*`` input budget stays as it is, and flat timing shows that both sides
still add up.

The outline, pins, power grid, channels and partition placement are those
of release 1.2. The parity trees sit in ``u_merge`` beside the east
registers (section "Descriptor parity"). The flow runs from synthesis with
the same scripts and settings wherever the netlist allows: floorplan, scan,
clock tree and clock ECO, routing and the final stages.

Cost in cells
~~~~~~~~~~~~~

The estimate starts from release 1.2's 9,622 cells of the top's own, which
count the parity trees. The limit is 24,000 cells and the specification's
estimate 12,000.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Change against release 1.2
     - Cells (estimate)
   * - four lane registers of 129 flops, for the broadcast register's 132
     - +384
   * - classify register (129 flops and the length write flag)
     - -130
   * - hold control flops
     - +14
   * - load multiplexers, 512 on the lane registers for 129 on the classify register
     - +383
   * - release logic
     - a few tens
   * - total
     - about +690

That gives about 10,300 cells of the top's own. The flops join the top's
two ``core_clk`` chains, about 270 more between them.

Planned figures
~~~~~~~~~~~~~~~

Release 1.2's figures come from its closure run
(``runs/21-release-1.2.rst``) and ``make span`` (``runs/18-span.rst``).
Release 2.0 has no measured figure yet.

============================================================  ================  ======================================
Figure                                                        Release 1.2       Release 2.0, planned
============================================================  ================  ======================================
latency, record alone (bound 21)                              16                18
latency, lane 0's first record of an ascending stream         16                20 or 21 at 115 MHz, 21 at 135 MHz
refresh per lane, 115 and 135 MHz (goals 96 and 112)          96, 103           96, about 103 to 109
span of 384 descriptors, 115 and 135 MHz (goals 96 and 112)   101, 109          96, about 103 to 109
top's own cells                                               9,622             about 10,300
============================================================  ================  ======================================

The span of 96 needs an ascending stream with no gap and no other packet
among the records. A stream with a missing channel is still served without
waiting for the cap, because the next record for a held lane releases the
group (``doc/interface.rst``, Open lanes).

Power recovery (release 3.0)
----------------------------

Release 2.1 measured the block in operation, over the 50 sustained epochs
of the ``workload`` run at typical: 47.37 mW per partition and 210.64 mW for
the top at 115 MHz, 48.39 and 216.39 mW at 135 MHz. Release 3.0 takes power
out of both levels with every descriptor leaving in the same cycle with the
same bits. It is a new revision of both levels from their RTL, because gates
change the netlists, the scan chains and the clock trees. The outline, pins,
macro placement, power grid, channels and the partition's port budgets stay
those of release 2.1, and release 2.1 is rebuilt from commit ``a6f7e8f``.

=================  ============  ==================
Configuration      Release 2.1   Release 3.0 goal
=================  ============  ==================
``echo_part``      47.37 mW      at most 44.0 mW
``echo_part_135``  48.39 mW      at most 45.0 mW
``echo_top``       210.64 mW     at most 192.0 mW
``echo_top_135``   216.39 mW     at most 198.0 mW
=================  ============  ==================

The goals are the revision's own and stand as ``[[goal]]`` on ``power_mw``
in each configuration, beside the specification's limits, which all hold as
before.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The run record (``runs/24-power-recovery.rst``) splits release 2.1's power
by unit and class at both grades. One layout serves both grades and carries
the same 384 descriptors a microsecond, so a cell's power is an energy per
clock cycle times the frequency plus an energy per event, and the two grades
give both parts. In the partition 16.7 mW of the 32.8 mW outside the SRAMs
is drawn in every cycle: 8.5 mW in the clock pins of the 1,785 ungated
flops (43.5 fJ a cycle each), 4.4 mW in the tree ahead of the gates, 0.4 mW
in the gates themselves and the rest in data that follows the clock. The
SRAM figures do not follow this rule, because the power analysis weights
an SRAM's read state by the product of the pins' separate duties.

The analysis credits a gated flop's clock pin at its gate's duty. A slot
map flop behind a gate with a duty of 0.0002 shows 0.08 uW, where an ungated
enable flop of the same cell with a constant data input shows 5.0 uW. The
profile table's 6.0 mW beyond its SRAM comes from the data inputs, not the
clocks: the 1,920 Doppler accumulator bits all sit on one shared sum, which
changes with nearly every replica, and each toggle costs the flop energy
whether or not it is clocked.

Gates and enables
~~~~~~~~~~~~~~~~~

Every gate is the wrapper's latch-based gate (``echo_clock_gate``) with its
test enable from ``scan_en``. Each enable covers every event that writes its
flops, so every register of release 2.1 keeps its function.

==================================  =====  =====  ===========================================================
Group                               Gates  Flops  Enable
==================================  =====  =====  ===========================================================
spawner channel state               12     480    ``epoch_start``, or a record, profile or control write for the channel
slot pool, free mask and waiting    1      104    a grant or ``epoch_start``
slot pool, returned mask            1      96     a release (``s4_retire``) or ``epoch_start``
input FIFO entries (``traj_clk``)   16     2,048  a write to the entry
FIFO output register                1      128    the read
lane registers                      4      512    the lane is not holding a record and differs from the FIFO output register
==================================  =====  =====  ===========================================================

The accumulators of a channel now take the sum through an AND with the
channel's select in stage 7, so only the channel in stage 7 sees it toggle.

A lane register follows the FIFO output register whenever it holds no
record. It is clocked only when that copy would change, which a flag per
lane tracks: the flag is set once the lane has loaded and cleared by every
read of the FIFO, and the gate opens while the lane is free and the flag is
clear. Both terms are registers, so the enable has a whole cycle to cross
the column, as the hold flag had.

The spawner's channel gate takes any record for the channel, not the grant
or the retire, so that it stays out of the control loop. The slot pool's
gates take the grant itself, inside the loop, and are judged by their
enable slack at the first placement.

Candidates not taken
~~~~~~~~~~~~~~~~~~~~

The first layout met every goal with margin (47.37 to 39.78 mW per
partition, 21.14 to 13.05 mW of the top's own cells), so the candidates
with a known timing risk or a change of what a register holds were left
out:

- Stages 4 to 8 gated by their valid flags (about 0.6 mW). The payload
  registers would hold old values while their valid is low, which changes
  their function.
- Each strip's read register gated by its registered ``A_MEN`` (about
  0.8 mW). The pattern read holds +0.101 ns at 135 MHz, and the strips'
  clock advance would have to be balanced again.
- ``A_DIN`` held between writes (about 0.35 mW). It puts logic on SRAM pins
  that carry hold cells.
- The merge registers gated by ``lane_valid`` (about 0.3 mW at a duty of
  0.835). The east output hold has +0.160 ns at fast, and a lane's launch
  registers must keep one clock.

No SRAM pin changes its duty in release 3.0, so sign-off's macro figure
moves only with the layout.

Clock trees
~~~~~~~~~~~

Each gate is placed by the placer with the flops it drives, so it sits at
the root of its own subtree and the buffers behind it stop with it. The
lane gates are the exception, because their registers are moved after
global placement: each lane register is fixed in the row nearest its
partition pin, and the lane's gate is moved beside the middle register of
its lane. The
top's ``core_clk`` tree of release 2.1 had 413 buffers for 1,079 flops and
the four partition clock pins, because it balances the top's registers
against the partitions' own insertion delay, about 1.6 ns behind their
clock pins, and delay buffers on every branch make up that difference. The
``traj_clk`` tree's 308 buffers for 2,072 flops come from the kit's fanout
limit of 8 on clock nets, which the cluster size follows. Behind the new
FIFO gates most of that tree is now idle between writes.

Spare cells (release 3.1)
-------------------------

Release 3.0 has no spare cells, so a fix after tape-out would need new base
layers. Release 3.1 lays out both levels again from release 3.0's RTL,
flow, floorplan, outline, pins, grid and constraints, with groups of spare
cells added after global placement. A later fix in metal then finds the
cells it needs within about 100 um.

Group contents
~~~~~~~~~~~~~~

A group holds what small fixes use, with its inputs tied through tie cells
of its own. Each tie drives at most 8 pins, the kit's fanout limit.

==============================  =====  ======  =======================================
Cell                            Count  Inputs  Tie
==============================  =====  ======  =======================================
``sg13g2_inv_1``                2      1       low
``sg13g2_nand2_1``              1      2       low
``sg13g2_nor2_1``               1      2       low
``sg13g2_and2_1``               1      2       low
``sg13g2_or2_1``                1      2       low
``sg13g2_xor2_1``               1      2       low
``sg13g2_mux2_1``               1      3       low
``sg13g2_a21oi_1``              1      3       low
``sg13g2_o21ai_1``              1      3       low
``sg13g2_buf_1``                1      1       low
``sg13g2_sdfrbpq_1``            1      5       ``CLK``, ``D``, ``SCD``, ``SCE`` low, ``RESET_B`` high
``sg13g2_tielo``                4      ..      26 inputs
``sg13g2_tiehi``                1      ..      1 input
==============================  =====  ======  =======================================

A group takes 201.4 um2 in two rows of 28.8 um: the flop with the ties, then
the gates. Spare outputs are left open. Gates and ties are ``dont_touch``,
so repair leaves them alone. The flop is left free, because a
``dont_touch`` flop stops the tree builder, and it is on no scan chain. A
fix that uses it joins it to its stage's clock and to the nearest chain of
its own clock (review row M5). Every spare instance is named
``spare_<region>_<group>_<cell>``.

Regions and number of groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ``flow/spare.tcl`` finds the regions from the layout. The macro
column, with its halo, splits the core into a west and an east region.
Groups stay out of the column's x-range, so none lands in the partition's
channels between its pin-facing strips, where the read registers and the
strips' clock advance hold the pattern read, or in the top's channels
between partitions. A cell in a channel takes a group at the channel's
mouth. Each region is cut into a grid of tiles, and a group goes to the
free site nearest each tile's middle, clear of macro halos, blockages and
fixed cells. The legalizer then fits the logic around the groups.

In the partition the standard cells take about 545,000 um2 at global
placement. A budget of about 2% gives about 60 groups over the 1.45 mm2 of
the two regions, a tile of about 155 um, and so a reach of about 110 um
from a tile's corner to its middle. At the top the two strips are
4,230 um long and only 240 and 80 um wide. A reach of about 100 um then
needs two columns in the west strip and one in the east strip, and the reach
decides rather than the area (review row M6).

=========  ===========  ======  ======  ===========  ===============
Level      Region       Tiles   Groups  Tile (um)    Reach (um)
=========  ===========  ======  ======  ===========  ===============
partition  west         4 x 7   28      158 x 156    about 111
partition  east         5 x 7   35      150 x 156    about 108
top        west strip   2 x 26  52      120 x 170    about 104
top        east strip   1 x 24  24      80 x 185     about 101
=========  ===========  ======  ======  ===========  ===============

The partition then holds 63 groups (12,690 um2, about 2.3% of its other
standard cells at global placement) and the top 76 (15,310 um2, about 6%).
The plan is fixed from the regions and the budget, not from any one fix.

The spares have no timing path, so they take leakage only, and every limit
and the power goals of release 3.0 must hold at both grades. The size
figures of the README count the logic without spares and give the spares
beside them.

The exact mute as a metal-only ECO (release 3.1)
------------------------------------------------

A profile with attenuation 0 left a muted echo with a gain of up to 11 LSB,
because the truncated Booth product of amplitude and attenuation is its
correction constant, 0 to 5, at a zero multiplier (``doc/interface.rst``,
Mute). Release 3.1 made that product exactly 0 as a metal-only ECO of its
routed partition: one spare flop holds a zero test of ``s8_attenuation`` on
stage 9's gated clock, and three spare muxes clear the product's three low
bits at stage 10's input, with every other wire held in place. Release 4.0
has the same change in the RTL (``s9_muted`` in ``u_interp``), so its
function at the ports is that of release 3.1 with the ECO. The ECO's
scripts, patches and checks stay at commit ``b89745b``, which is the
reference for a later metal-only ECO of this design.

Memory test (release 4.0)
-------------------------

Up to release 3.1 the 20 SRAMs (573,440 bits) had no production test, since
scan sees them as black boxes and the wrappers tied their BIST ports off.
Release 4.0 adds a memory BIST to each partition that runs March C- at the
core clock through the macros' own BIST ports. ``doc/interface.rst``
(Memory test) gives its behaviour at the ports, its schedule and what it
finds. This section gives the structure behind it.

Structure
~~~~~~~~~

========================  ==============================================================================
Unit                      Contents
========================  ==============================================================================
``u_mbist``               start and done registers, sequencer, expected values, compare and fail bits
SRAM wrappers             each macro's BIST drivers: ``A_BIST_EN``, controls, address and two data bits
``u_pattern``             strip selects that take the pass under test
``u_inq``, ``u_spawn``    ``in_ready`` low and no issue once a test has started
top                       synchronizer for ``mbist_start``, start and hold registers for the router,
                          AND of the partitions' done and OR of their fail
========================  ==============================================================================

The sequencer steps through pass, background, element, address and the
read or write of an access. Its state is registered, and each wrapper
registers its macro's BIST pins once more, so that these registers can sit
by the macro's pin edge. An access therefore leaves the sequencer two edges
before the macro samples it. The read word comes back through the strip's
read register and the strip mux at the start of stage 9, and the value
that the read should return travels beside it, so the compare sets a fail
bit two edges after the access. Once the hold is set and no replica's read
is left in stage 7, the strip selects take the pass under test, so the mux
passes the strips of that pass. Replicas issued up to the start edge still
read their strips in the three edges after it, which is why the selects
wait for them. The profile table's word is compared at its read register
(``s6_profile``). Each read word should hold one value on its even bits and
one on its odd bits, so each half is compared through the AND and the OR of
its bits, which takes about 130 cells fewer than a compare by XOR.

The epoch start still flips the spawner's enables, banks and slots while
the hold is set. Nothing of that reaches a port before the core reset,
which clears it, and blocking it would add logic to the ``epoch_start``
path. If ``mbist_start`` falls during a test, a register behind the BIST's
gate remembers it, so ``mbist_done`` stays low even if the level rises
again before the end.

``A_BIST_CLK`` is wired to the net of ``A_CLK``, the core clock with the
strip's clock advance, so a BIST read is launched and timed like a
functional read. ``A_BIST_DIN`` takes two nets per macro, one for the even
and one for the odd bits, and ``A_BIST_BM`` is tied high.

Clock gating
~~~~~~~~~~~~

Each partition's BIST has one clock gate, whose enable is the start edge or
a running test, and whose test enable is ``scan_en``. The sequencer, the
expected values, the fail bits and the wrappers' BIST registers sit behind
it, so they draw no clock power while the test is idle. The register that
finds the start edge, the hold register of ``in_ready`` and the spawner,
and the ``mbist_done`` and ``mbist_fail`` registers run on the ungated
clock. They must see ``mbist_start`` fall after the test has ended, and the
start register must read a level held through a core reset as no edge.

A read only gives a result if every register between the macro and the
compare loads in the cycles of the test. In this design the strips' clocks
have no gate (only the clock advance), and the strip selects, the per-strip
read registers and the profile read register are clocked in every cycle,
because their gating was left out in release 3.0 (section Power recovery).
No existing gate therefore needs the test in its enable, and the BIST's own
gate is the only new enable. Its slack is reported at both grades at the
first placement, with the other gate enables.

Timing
~~~~~~

BIST paths are ``core_clk`` paths of the functional mode, so they are timed
at both grades with the rest, and no mode is added. The two register stages
between the sequencer and each macro let the sequencer stand at the west
mouth of the channels while each macro's drivers stand by its pins. The
compare of the strips sits in the east region, where the strip mux's words
arrive for stage 9 anyway, so ``A_DOUT`` gains no load and the channels gain
only the drivers. The profile table's compare stands by its read register
in the west region.

At the top, ``mbist_start`` is asynchronous and enters a two-flop
synchronizer, and ``mbist_done`` and ``mbist_fail`` are levels that the
test controller reads after the test. The constraints give their reasons.

Outline
~~~~~~~

The outline is derived again from the synthesized netlist, as at release
1.0, by the floorplan script's own sum: cell area, scan twins at their own
size, 12% for placement, tree and repair, the macros, and 52% utilization.
The core height, the strip column at x = 640.32 um, the channels of
152.64 um and the pin order stay as they were, so only the width grows and
the east region gets wider. The two syntheses below differ only in the
memory test with its hold logic, because the port commit drives the
partition's new outputs low.

====================================  =====================  =====================
Figure                                Ports only, 3486a8b    With the BIST, aea2adf
====================================  =====================  =====================
cells (flops)                         19,244 (6,133)         19,585 (6,248)
cell area                             426,734 um2            435,144 um2
scan twins add                        89,022 um2             90,691 um2
placed area with 12%                  577,647 um2            588,935 um2
core at 52% with 671,260 um2 macros   2,401,743 um2          2,423,451 um2
width at the height of 1,092.42 um    2,198.88 um            2,218.56 um
====================================  =====================  =====================

So the BIST takes 341 cells (115 of them flops and one clock gate) and
10,079 um2 with its scan twins, far below the 30,000 to 45,000 um2 that the
plan allowed, and it widens the core by 19.68 um. The other 18.24 um pay for
what releases 1.1 to 3.1 added on the frozen outline, on which the netlist
without the BIST already came to 52.4%. The new core is 2,218.56 x
1,092.42 um at 52.0%, and the die 2,233.92 x 1,107.54 um (2,474,156 um2),
within the specification's ceiling of 2,600,000 um2.

The top grows by the same 37.92 um to a die of 2,569.92 x 4,536.00 um
(11,657,157 um2, ceiling 12,180,000 um2), which is 1:1.77 and inside the
outline check's band around 1:2 (up to 1:1.74). The west strip therefore
keeps its 240.48 um, because a narrower strip overflowed in release 1.0.

Placement
~~~~~~~~~

The BIST is placed by queries on its instance names before and after
global placement:

==========================  =================================================================
Cells                       Place
==========================  =================================================================
controller (``u_mbist``)    fence 60 um wide against the column's west halo, level with the
                            middle pair of strips, between the mouths of the two channels
even and odd compare        fence 40 um wide at the east mouth of each pair's channel, 20 um
                            east of the column's halo, where the strip mux's words leave
profile table's compare     fence under the table's east end, beside ``s6_profile``
each macro's BIST drivers   channel row two rows beyond the read registers, at the middle
                            of the pins that the register drives
==========================  =================================================================

A fence holds the named registers and the logic that only they read, and
is sized from their area at half density. A compare is the logic that only
its fail bits read. ``u_mbist.fail[0]`` and ``fail[2]`` share the even
word's compare, and ``fail[1]`` and ``fail[3]`` the odd one's. The BIST
drivers are moved by the same step that moves the read registers, and the
read and BIST nets are kept from placement's repair until then, because a
buffer on such a net would stop the register from reaching its pins. The
floorplan check holds every fence, region and driver to this table.

At the top, the start synchronizer and the AND and OR of the partitions'
``mbist_done`` and ``mbist_fail`` stand in a small fence 20 um inside the
west edge, level with their ports. Left to placement they stood in the west
strip's last column, next to ``u_part2``'s release logic and the via
stacks of a TopMetal1 strap, and their nets of up to 3.4 mm overflowed a
vertical gcell edge there.

Verification
------------

The specification and a bit-exact transaction model
(``model/echo_model.py``) come before the RTL. The model writes the stimulus
and the expected descriptors of every run into ``tests/cases/``. The
top-level testbench (``tb/echo_tb.sv``) is self-checking against those
files, and the partition is tested where it stands, in the top's bench. The
model follows the router's holding cycle by cycle, because a held record
belongs to the epoch of its first replica.

Up to release 1.2 the testbench was locked at its release 1.0 state.
Release 2.0 changes the behaviour at the ports, so its testbench is written
again from the specification by someone other than the RTL's author. It
keeps every check of release 1.2, the parity in every functional cycle
included.

==================  ================================================================================================================================================================================================================================  ========
Run                 What it shows                                                                                                                                                                                                                     Sign-off
==================  ================================================================================================================================================================================================================================  ========
``workload``        fifty epochs of 48 records in ascending order after a periodic strobe, all echoes active, with the refresh, span and latency figures and the strobes that bound the fifty epochs                                                  yes
``latency``         idle start, one record alone, whose latency the probe prints, and six streams with their own strobes at several phases                                                                                                            yes
``config``          bank swaps, profile and enable written in one epoch and apart                                                                                                                                                                     yes
``slots``           grant and release, full pool with one echo toggled                                                                                                                                                                                yes
``epoch``           strobe held high, early and missing                                                                                                                                                                                               yes
``traj_reset``      trajectory reset alone in mid-traffic at several phases                                                                                                                                                                           yes
``core_reset``      core reset alone during pattern writes, reload, first-cycle access                                                                                                                                                                yes
``pattern``         azimuth indices 0, 11, 31, 62 and 63, elevation clamp, phase wrap                                                                                                                                                                 yes
``mixed``           records with configuration writes, also inside groups, all 384 within the epoch, then packets for channel 48 or more of each kind that carries one                                                                                yes
``edges``           records placed across an epoch start, an empty pool, writes and a grant issued at the flip edge                                                                                                                                   yes
``phases``          the workload's stream with its first record at phases across one core period, in steps of under 0.2 ns                                                                                                                            yes
``mbist_sequence``  a memory test started in mid-traffic, with exactly the replicas issued up to its start edge and records waiting across its end, a core reset in mid-test with the start held high, then two passing tests in a row, each counted  yes
``doppler``         one echo with a Doppler offset over many epochs                                                                                                                                                                                   no
``muted``           attenuations 0, 1 and 1023 against amplitudes with every count of ones, mutes set and lifted                                                                                                                                      no
``reset_stream``    sixteen core resets while a packet is offered at every traj_clk edge, five of the shortest pulse, and two memory tests cut by a core reset and started again 128 ns after it                                                      no
``router``          groups of three lanes without each lane in turn, alone and closed by the missing lane's record, every record timed                                                                                                                no
``mbist``           a passing test with its count, the start low, a core reset with a record in the first cycle after it, reload and traffic                                                                                                          no
``mbist_faults``    a stuck-at-0 cell, a stuck-at-1 cell and two addresses sharing a word in each macro kind, one test each, every one caught by its own macro's fail bit alone                                                                       no
``mbist_scan``      a failing test, then scan entry, exit and a core reset, through which the fail bit holds, and a test that clears it                                                                                                               no
``scan_shift``      a random fill shifted through every chain at 25 MHz, then a second one as the power window, the exit and traffic                                                                                                                  no
==================  ================================================================================================================================================================================================================================  ========

The model keeps epochs apart, so every case but ``edges`` sends an epoch's
records after its ``epoch_start`` and lets them finish before the next. The
``edges`` run starts idle and places single records on exact edges, using
the port rules of ``doc/interface.rst``. It also sends short bursts in which
configuration writes queue behind a record, so that a pattern, a profile and
a control write are each issued in the ``epoch_start`` cycle, with writes one
edge earlier beside them. The sign-off command takes at most twelve bench
runs, so these placements extend ``edges`` and do not get a run of their own.

Sign-off takes the twelve runs marked in the table, the same at both levels and
both grades, with ``workload`` first because power uses its activity. ``make
bench`` plays all twenty at both grades, the twelve first, and prints each
verdict. ``mbist`` and ``scan_shift`` also give the activity of the test
modes' power (``make test-power``). The runs left out are covered by the twelve as far as sign-off's
coverage and mutants go. ``mbist_faults`` and ``mbist_scan`` must stay out,
because their probes (``tb/echo_faults.sv``, which only ``make bench``
compiles) reach inside the design to make faults in the SRAM models' arrays and
to read the fail bits. ``mbist_sequence`` is by far the longest of the twelve, which took 41.9 s
together in the closure run of release 4.2, against the 40 s that the
sign-off command asks for (``runs/30-core-reset.rst``). ``reset_stream`` and
``router`` stay out for that reason, so a change of the router's release
rule that only ``router`` shows, such as the planted fault
``busy_three_lanes`` of ``tests/cases/faults/``, passes sign-off's bench and
fails ``make bench``.

Every run checks ``mbist_done`` and ``mbist_fail`` after each core edge, and
the memory test runs measure each test from the first edge that samples
``mbist_start`` high. The thirteen runs of release 3.1 keep every expected
descriptor of that release with its mute ECO, which ``make
check-release-cases`` shows against a digest written from commit
``b89745b``.

Each grade has its own copy of every run. The 115 MHz runs read
``tests/cases/<run>/`` with a core period of 8.6957 ns. The 135 MHz runs read
``tests/cases/<run>/<run>_135/`` with a core period of 7.4074 ns, so the west
port's rate against the core clock is the real one. Their cases write the
epoch length 135 before the first enable and after every core reset, and
send a strobe every 135 cycles. The testbench is the same at both grades.
The own checks (flat timing, port clocks, four-state simulation, scan shift
and the floorplan checks) run at both grades.

In release 2.0 the span figure counts the cycles from the first to the last
descriptor of an epoch on any lane, both included, in the worst epoch of the
run. The latency figure (``FIGURE latency_cycles``) is the larger of the
record alone and the worst first record of a partition that was idle when
its record was released. The workload's records follow a periodic strobe,
and at 115 MHz their phase puts channel 3 five cycles behind channel 0, so
the workload's figure there is 20 cycles. The ``phases`` run moves the first
record across a whole core period and reaches 21 cycles where channel 3 is
six cycles behind. The top's limits hold the span at 96 cycles at 115 MHz and
112 at 135 MHz, and the latency at 21 at both grades.

The bench also has cases for each release condition: a record alone, a
stream that stops after one, two and three lanes, two records for one lane
in a row, a configuration packet and a pattern write inside a group, the
135 MHz phase in which the cap splits groups, ``in_ready`` low during a
hold, a group held across ``epoch_start``, and a core reset with a group
held, with an access in the first cycle after it. The sign-off command
takes at most twelve bench runs, so these cases go into the existing runs.
The bench keeps the ``traj_clk`` edges of an epoch's first four records at
least 1 ns from a ``core_clk`` edge, so that the model places every arrival
exactly.
