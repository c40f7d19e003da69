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

Ports, packet and descriptor formats, arithmetic and ordering rules are in
``doc/interface.rst``. This document gives the structure, the clocking, the
floorplan and the budgets behind them.

Structure
---------

The design has two levels. ``echo_top`` holds the input FIFO, classifier,
router, epoch timebase and east merge. It instantiates four copies of the
hardened partition ``echo_part`` (``u_part0`` to ``u_part3``), each serving
the 12 channels ``c`` with ``c mod 4`` equal to its number.

Top-level pipeline
~~~~~~~~~~~~~~~~~~

=====  ==============  ==========================================================
Cycle  Unit            Work
=====  ==============  ==========================================================
0      ``u_fifo``      16 x 128 asynchronous FIFO, output register (latency reference)
1      ``u_classify``  kind decode, channel range check, malformed packets dropped
2      ``u_route``     one broadcast register: packet, kind and four valids
16     ``u_merge``     one east register for the four lanes, global channel written
=====  ==============  ==========================================================

``u_epoch`` registers ``epoch_strobe``, counts the 115 cycles of the epoch and
drives ``epoch_start`` to all four partitions from one register.

The broadcast bus and the east bus get exactly one register stage each.
Both cross the partition column (about 4.2 mm), so the wires must make it in
one cycle with repeaters only. The latency bound leaves no room for a
pipeline flop on either.

Partition pipeline
~~~~~~~~~~~~~~~~~~

=====  ===============  =========================================================
Cycle  Unit             Work
=====  ===============  =========================================================
3      ``u_inq``        input register at the west edge, 4-entry queue bypassed when empty
4      ``u_spawn``      next echo of the head record, slot lookup or grant
5      ``u_spawn``      profile address into the SRAM's own input register
6      ``u_profile``    profile read into the profile register
7      ``u_direction``  arrival direction, grid index, weights, both bank addresses into the SRAMs
8      ``u_pattern``    strip read and strip mux into the read register
9-13   ``u_interp``     bilinear interpolation, elevation then azimuth
14     ``u_combine``    gain product, code delay and phase sums
15     ``u_combine``    descriptor register driving ``lane_*``
=====  ===============  =========================================================

Each SRAM captures its address in its own input register at the end of the
stage that computes it, so there is no separate address flop. A flop loaded
at the end of stage 5 would reach the macro only in stage 6, and the read
register would take the previous replica's word. The address paths have
several nanoseconds to spare, because the macros' address setup is negative
at the slow corner (-0.74 to -0.20 ns).

The latency from the FIFO output register to the first descriptor at the
east port is 16 cycles, against the bound of 21. The five spare cycles are a
reserve for timing fixes in the RTL, and none is used in this release.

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

Every SRAM sits behind a wrapper that ties the BIST inputs low and ``A_BM``
and ``A_DLY`` high.

Clocks and modes
----------------

=============  ==============  ============  =========  ================================================
Clock          Port            ``func``      ``shift``  Registers
=============  ==============  ============  =========  ================================================
``core_clk``   ``core_clk``    8.6957 ns     40 ns      everything but the FIFO write side
``traj_clk``   ``traj_clk``    16.0 ns       40 ns      FIFO write side, ``rec_ready``
=============  ==============  ============  =========  ================================================

The clocks are asynchronous. The only crossings are the FIFO's Gray pointers
through two-flop synchronizers (the data words are qualified by them) and the
reset synchronizers. Every crossing is bounded by a maximum delay of 8.0 ns
without clock latency.

Setup uncertainty is 3% of each period (0.261 ns and 0.48 ns in ``func``,
1.2 ns in ``shift``) and hold uncertainty is 50 ps, with 5% OCV derates on
cells and nets. Setup is signed off at slow_1p08V_125C, and hold at the slow
and fast corners, both in both modes. Mode ``func`` holds ``scan_en`` and
``test_mode`` at 0 and mode ``shift`` holds them at 1.

Resets
~~~~~~

``core_rst_n`` is asserted asynchronously in the core domain and released
through a two-flop reset synchronizer. The partitions take the synchronized
reset on ``rst_n``, timed with recovery and removal, so the partitions have
no crossing of their own.

The FIFO write side takes ``core_rst_n`` through a plain two-flop
synchronizer on ``traj_clk``, for assertion as well as release. An earlier
plan asserted it asynchronously there, which dropped ``rec_ready`` inside the
setup window of the trajectory engine's flops. ``traj_rst_n`` reaches the
write side through another plain two-flop synchronizer and clears
``rec_ready`` synchronously. It resets no flop asynchronously, because an
asynchronous clear would move the write enable inside the setup window of
the pointer flops. ``test_mode`` bypasses every reset synchronizer, so scan
controls every flop. ``doc/interface.rst`` gives what each reset alone does
at the ports.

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
part     ``in_*``, ``epoch_start``, ``rst_n``   core_clk    4.0 ns in
part     ``in_ready``, ``lane_*``               core_clk    4.0 ns out
part     scan ports                             core_clk    18 ns in and out (``shift``)
=======  =====================================  ==========  =========================

Minimum delays are 0 ns against the mean clock arrival, drivers are
``sg13g2_buf_4`` and loads are 20 fF. No budget for ``rec_ready`` is given by
the requirements, so it is taken equal to the input budget. The partition's
scan budget is the top's 16 ns plus the wire to the partition.

The partition budgets add up across the top. The route register to a
partition's input register has 8.43 ns after uncertainty, of which the
partition keeps 4.0 ns (its input repeaters and setup) and the top 4.4 ns
(clock to output and the broadcast wire to the farthest partition, about
2.3 mm). The lane register to the merge register splits the same way.

The pattern read
~~~~~~~~~~~~~~~~

The pattern read is the longest path that the RTL cannot split. At the slow
corner the 512x64 strip gives its data 6.42 ns after the clock (against
7.27 ns for the withdrawn 1024x64), 6.74 ns with the 5% derate. The strip mux
and the wire to the read register take about 0.4 ns and the flop setup about
0.15 ns, which leaves about 1.1 ns of the 8.43 ns after uncertainty. The
0.85 ns gained by the smaller shape pays for the strip mux.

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
(3,001 registers), under its estimate of 12,000. A grid step of 5.6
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
pin-facing pairs are stacked north to south: ``u_even0`` (R0, pins south),
a channel, ``u_even1`` (MX, pins north), then ``u_odd0`` (R0), a channel,
``u_odd1`` (MX) against the south edge. Each strip mux and read register sits
in the channel between its pair, under the data pins, together with the hold
cells of the SRAM inputs. The profile strip is in the north-west corner (R0,
pins south).

The west region holds the input register, queue, spawner, profile logic and
direction unit. The east region holds interpolation, combine and the lane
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
240.48 um holds the FIFO, classifier, router and timebase, and an east strip
of 80.16 um the merge registers. The plan's 2,350 x 4,230 um grew with the
partition to a die of 2,532.00 x 4,536.00 um (11,485,152 um2, 1:1.79). The
west strip was first 200 um wide, but the broadcast bus then shared its last
tracks with the via stacks of a TopMetal1 strap and global routing
overflowed there. The west pins are centred on the west edge, and each
lane's 129 east pins face the partition that drives it. Top signals run up
to TopMetal1.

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
No chain ends on a synchronizer's first stage.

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

Verification
------------

The specification and a bit-exact transaction model
(``model/echo_model.py``) come before the RTL. The model writes the stimulus
and the expected descriptors of every run into ``tests/cases/``. The
top-level testbench (``tb/echo_tb.sv``) is self-checking against those
files, and the partition is tested where it stands, in the top's bench.

=============  ==================================================================
Run            What it shows
=============  ==================================================================
workload       48 records per epoch in ascending order, all echoes active; ``FIGURE refresh_cycles``
latency        idle start, one record; ``FIGURE latency_cycles``
config         bank swaps, profile and enable written in one epoch and apart
slots          grant and release, full pool with one echo toggled
epoch          strobe held high, early and missing
traj_reset     trajectory reset alone in mid-traffic at several phases
core_reset     core reset alone during pattern writes, reload, first-cycle access
malformed      channel 48 or more in each kind that carries a channel
pattern        azimuth indices 0, 11, 31, 62 and 63, elevation clamp, phase wrap
mixed          records with configuration writes, all 384 within the epoch
doppler        one echo with a Doppler offset over many epochs
edges          records placed across an epoch start, an empty pool, writes issued at the flip edge
=============  ==================================================================

The model keeps epochs apart, so every case but ``edges`` sends an epoch's
records after its ``epoch_start`` and lets them finish before the next. The
``edges`` run starts idle and places single records on exact edges, using
the port rules of ``doc/interface.rst``. It also sends short bursts in which
configuration writes queue behind a record, so that a pattern, a profile and
a control write are each issued in the ``epoch_start`` cycle, with writes one
edge earlier beside them. The sign-off command takes at most twelve bench
runs, so these placements extend ``edges`` and do not get a run of their own.
