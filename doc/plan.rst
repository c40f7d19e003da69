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
grade changed and why the one layout closes at both. Release 1.2 adds a
parity bit to every descriptor by an ECO on the routed top of release 1.1
(section "Descriptor parity").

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
16     ``u_merge``     one east register for the four lanes, global channel and parity written
=====  ==============  ==========================================================

``u_epoch`` registers ``epoch_strobe``, counts the cycles of the epoch (the
programmed epoch length, 115 after reset) and drives ``epoch_start`` to all
four partitions from one register.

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
8      ``u_pattern``    strip read into each strip's own read register
9-13   ``u_interp``     strip mux, then bilinear interpolation, elevation then azimuth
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
``core_clk``   ``core_clk``    8.6957 ns     40 ns      everything but the FIFO write side (115 MHz)
``core_clk``   ``core_clk``    7.4074 ns     40 ns      the same, at 135 MHz
``traj_clk``   ``traj_clk``    16.0 ns       40 ns      FIFO write side, ``rec_ready``
=============  ==============  ============  =========  ================================================

The clocks are asynchronous. The only crossings are the FIFO's Gray pointers
through two-flop synchronizers (the data words are qualified by them) and the
reset synchronizers. Every crossing is bounded by a maximum delay without
clock latency, 8.0 ns at 115 MHz and 6.8 ns at 135 MHz.

Setup uncertainty is 3% of each period (0.261 ns at 115 MHz, 0.2222 ns at
135 MHz and 0.48 ns for ``traj_clk`` in ``func``, 1.2 ns in ``shift``) and hold uncertainty is 50 ps, with 5% OCV derates on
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
part     ``in_*``, ``epoch_start``, ``rst_n``   core_clk    4.0 ns in (3.4 ns at 135 MHz)
part     ``in_ready``, ``lane_*``               core_clk    4.0 ns out (3.4 ns at 135 MHz)
part     scan ports                             core_clk    18 ns in and out (``shift``)
=======  =====================================  ==========  =========================

Minimum delays are 0 ns against the mean clock arrival, drivers are
``sg13g2_buf_4`` and loads are 20 fF. No budget for ``rec_ready`` is given by
the requirements, so it is taken equal to the input budget. The partition's
scan budget is the top's 16 ns plus the wire to the partition.

The partition budgets add up across the top. At 115 MHz the route register
to a partition's input register has 8.43 ns after uncertainty. The
partition's SDC gives the outside 4.0 ns (the route register's clock to
output and the broadcast wire to the farthest partition, about 2.3 mm) and
keeps 4.43 ns for its input repeaters and setup. The lane register to the
merge register splits the same way. At 135 MHz the path has 7.185 ns, the
outside gets 3.4 ns and the partition keeps 3.785 ns. The top is timed
through the partition's timing view, so the top's own sign-off checks the
sum directly, and flat timing with both netlists checks it again.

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
``u_odd1`` (MX) against the south edge. The read registers sit in the
channel between each pair, each bit as close to its ``A_DOUT`` pin as the
rows allow (a step after global placement moves them there, and because a
scan flop is wider than the 11.24 um pin pitch they spread over two rows), together with the hold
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

Release 1.1 changes the RTL in two places, each for a reason given below:
the per-strip read registers in ``u_pattern`` (the pattern read at 135 MHz)
and the epoch length field in ``u_classify`` and ``u_epoch`` (the epoch
count at 135 MHz). The outline, pins, macros, scan ports and power grid are
those of release 1.0. The 128 added read register bits of each partition
join its scan chains, and they raise its placed utilization by about half a
point on the frozen outline.

Release 1.2 leaves ``rtl/`` as release 1.1 has it. Its one RTL change, the
parity register in ``u_merge``, is the patch ``eco/eco1/rtl.patch``.

Speed grade at 135 MHz
----------------------

The faster grade runs ``core_clk`` at 7.4074 ns. Everything else stays as in
the requirements: ``traj_clk`` at 62.5 MHz, scan shift at 25 MHz, setup
uncertainty 3% of the period (0.2222 ns), hold uncertainty 50 ps, 5% OCV, the
port budgets of the top in nanoseconds, the IR-drop shares and the latency
bound of 21 cycles.

=====================================  ===============  ===============
Figure                                 115 MHz          135 MHz
=====================================  ===============  ===============
period, setup uncertainty              8.6957, 0.261    7.4074, 0.2222
cycles per epoch (epoch length)        115              135
latency, FIFO output to first replica  16               16
refresh of one lane, goal              96, at most 96   about 104, at most 112
partition port budget per side         4.0 ns           3.4 ns
crossing bound                         8.0 ns           6.8 ns
strip clock ahead of read registers    0.30 to 0.60 ns  0.30 to 0.60 ns
=====================================  ===============  ===============

One layout for both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every setup limit of the 135 MHz grade is at least as tight as at 115 MHz:
the period, the register-to-register time after uncertainty, the time left
inside each level after its port budgets (3.785 ns against 4.43 ns in the
partition), and the crossing bound. The hold limits do not depend on the
period. So the layout is built at 135 MHz and signed off at both grades, and
chip integration gets one set of views. The grade is cycle-compatible with
release 1.0. The first descriptor still leaves 16 cycles after the FIFO
output register, and no cycle of the released behaviour changes except the
epoch count, which the host now programs.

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
registers as a written step of the clock tree script (``flow/strip_clock.tcl``):
the target is 0.35 ns ahead of the mean arrival at the strip's 64 read
registers at slow, and the step takes each strip's leaf buffer one level up
the tree at a time until the advance reaches 0.30 ns. A level that already
drives eight loads, the kit's fanout limit, is passed by, and an advance
over 0.60 ns stops the flow, because ``A_MEN`` has about 1.2 ns to give. The
step prints the advance of each strip (0.32 to 0.52 ns in release 1.1).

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
moved between stages, and no stage was added. The latency reserve of five
cycles is still unspent.

Top level
~~~~~~~~~

The top had +1.70 ns at 115 MHz and keeps about +0.45 ns at 135 MHz, so
the broadcast and merge registers stay single stages. Its east outputs keep
3.5 ns outside and the west inputs 7.2 ns on ``traj_clk``. The crossing bound
is 8.0 ns scaled by 115/135, which is 6.8 ns. The bound leaves clock latency
out, and 5% OCV on the 2.3 ns insertion delay at slow takes about 0.11 ns of
the period, so a bound of 7.4 ns would leave only a few picoseconds. Flat timing of the top with its
four partitions shows that the partitions' 3.4 ns and the top's side add up.

Epoch length
~~~~~~~~~~~~

A 1 us epoch has 135 cycles at 135 MHz, and a fixed count of 115 would raise
its own ``epoch_start`` 20 cycles before every strobe. The epoch length is
therefore an 8-bit field, written by the host with a timebase write (a
control write with bit 16 set, ``doc/interface.rst``). Its reset value is
115, so the 115 MHz grade runs as before without writing it, and the host
writes 135 after each core reset, before it enables any echo. A write takes
effect at the next epoch start.

Refresh
~~~~~~~

The west port takes one record per ``traj_clk`` cycle, so a lane gets one
record every 64 ns, which is 7.36 cycles at 115 MHz and 8.64 cycles at
135 MHz. At 115 MHz the spawner's 8 cycles per record set the pace, and a
lane's 96 descriptors take 96 cycles. At 135 MHz the port sets the pace, and
they take about 104 cycles (770 ns). The requirement holds in time, so the
grade's goal is 834.8 ns, which is 112 cycles.

Descriptor parity (release 1.2)
-------------------------------

Release 1.2 puts a parity bit into every descriptor, so that the NCO bank
can tell when a descriptor was corrupted on the 512-bit east bus or in the
top's east register. Bit 34, reserved and zero until release 1.1, becomes
``parity``, and bits 127:34 of each lane are even in every functional
cycle (``doc/interface.rst``, Parity). Nothing else changes: no other
descriptor bit, no cycle (the latency stays 16), no port, pin, outline,
SRAM, partition or grade.

Release 1.1 is frozen, so the change is made as an ECO. ``rtl/``,
``flow/``, ``constraints/`` and ``tb/`` stay as they are, and ``make``
still rebuilds release 1.1. The RTL change is ``eco/eco1/rtl.patch``, which
make applies to a copy in ``build/eco1/``. Synthesis of the patched copy
(``make eco1-synth``) gives 9,622 logic cells against 9,320 in release 1.1
and is the reference for equivalence. The layout change is
``eco/eco1/parity.tcl``, which edits the routed top of release 1.1
(``build/echo_top/final.odb``) and then runs the same final stages, GDS
and hand-off views as the base flow. The partitions are not touched.

Function
~~~~~~~~

For each lane, ``u_merge`` gets one more register, ``parity`` (reset 0),
which takes the XOR of the 91 bits of the lane word that the merge already
registers (bits 127:120, 117:114 and 113:35) in the same cycle and under
the same reset. Bits 119:118 of the lane word are always 0 and stay
unregistered, as before. The merge moves the local channel up into bits
119:116 of the descriptor and ties bits 115:114 to the lane number. That
constant enters the parity behind the register, so bit 34 is ``parity`` XOR
the parity of the lane number. Lanes 1 and 2 get an inverter there, and
lanes 0 and 3 none. The register resets to 0 in every lane, and the port then reads
0, 1, 1 and 0, which keeps bits 127:34 even in reset too.

The tree reads the lane nets at the merge registers' D pins, so it works
in the cycle in which the lane word crosses from the partition and adds no
register stage. The path from a partition's lane register through the lane
wire and the tree into ``parity`` is the only new path with logic on it.

Cells and placement
~~~~~~~~~~~~~~~~~~~

Each lane gets a balanced tree of 90 ``sg13g2_xor2_1`` in seven levels
(91 inputs). The script sorts the inputs by their place along the lane, so
neighbours pair at the first level, and each level pairs the outputs of the
one before. The base flow puts an antenna diode beside every gate that a
partition drives, and the script does the same for the tree's gate on each
of the 364 lane nets.

=====================  =============  =====  ==========================================
Cell                   Each lane      Top    Use
=====================  =============  =====  ==========================================
``sg13g2_xor2_1``      90             360    parity tree, seven levels
``sg13g2_antennanp``   91             364    diode beside the tree's gate on a lane net
``sg13g2_sdfrbpq_1``   1              4      ``parity`` register, a scan flop
``sg13g2_inv_1``       lanes 1 and 2  2      lane-number parity behind the register
=====================  =============  =====  ==========================================

That is 730 cells before routing. The new cells take about 7,470 um2, or
about 1,870 um2 a lane. A lane's part of the 80.16 um east strip, level with
its 592 um of pins, has 47,460 um2, so the tree takes about 4% of it.

The trees sit in the east strip between each lane's merge registers and
its port buffers, level with the lane's pins, so every lane wire keeps its
straight run east from the partition. A gate is placed 12 um east of the
lane's easternmost merge register, 2 um further east per level, and halfway
between its two inputs along the lane. Legalization moves only the new
cells, and every one ends within 4 um of its target place. With 91 inputs
along 592 um, the inputs are about 6.5 um apart, so a gate of level ``k``
drives about 6.5 x 2^(k-1) um of wire up to level 5, and the two inputs of
the root are about 155 um away from it. The script removes the fill
before it places the cells and fills the rows again after routing.

Ties and port buffers
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 has no tie cell per constant bit. One tie-low cell feeds every
constant output through a buffer tree, and every output port, constant or
not, has its own ``sg13g2_buf_1``. The ECO therefore moves the inputs of the
port buffers of ``desc_data[34]``, ``[162]``, ``[290]`` and ``[418]`` from
the constant net to the parity register (lanes 0 and 3) or to its inverter
(lanes 1 and 2). No start cell is removed or moved, and the four ports keep
their buffers. The plan first said that the four tie cells would be
replaced. That does not match the layout, and the ``[frozen]`` table of the ECO's
sign-off has no ``except`` entry.

Timing of the tree at 135 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budget splits the 7.185 ns of a cycle (7.4074 ns less
0.2222 ns of uncertainty) into 3.785 ns inside the partition and 3.4 ns for
the top, counted from the mean clock arrival. The tree must fit in the
top's share with the lane wire and the register's setup. The XOR2 delays
below come from the PDK's slow Liberty (``sg13g2_stdcell_slow_1p08V_125C``),
each stage loaded by the next gate's input (5.3 fF) and its wire at
0.173 fF/um, the platform's signal wire capacitance, with 20 to 150 um from
the root to the register and 0.1 to 0.3 ns of slew from the partition.
Each level takes the slower input and edge of the gate, with the wire's
own RC (2.07 ohm/um) added.

========================================================  ===================
Item                                                      ns
========================================================  ===================
XOR2 levels 1 to 4 (wires of 9 to 54 um)                  0.21 to 0.31 each
XOR2 level 5 (106 um)                                     0.42
XOR2 level 6 (156 um)                                     0.54
XOR2 level 7, to the register (20 to 150 um)              0.31 to 0.52
seven levels, worst path                                  2.27 to 2.55
seven levels with the 5% late derate                      2.38 to 2.68
lane wire, and the tree's gate and diode on it            about 0.05
clock spread and OCV between the two registers            about 0.2
setup of ``sg13g2_sdfrbpq_1`` (D slew 0.12 to 0.4 ns)     0.30 to 0.44
top's side of the path                                    2.93 to 3.37
the top's share of the cycle                              3.4
========================================================  ===================

The top's side fits its share with 0.03 to 0.47 ns to spare. The thin end
needs both the long root wire and the slowest slews, and the script keeps
the root wire short by taking the nearest clock leaf with room for the
register. The partition's side is far inside its 3.785 ns in practice. Its
slow Liberty view, as ``make part-views`` writes it from the sources of
release 1.1, gives 2.26 to 2.92 ns from its clock pin to the 91 used
``lane_data`` pins at 10 to 20 fF and 0.1 to 0.2 ns of clock slew. Of that,
1.36 ns is the mean clock latency of its registers, which the view session
writes beside the view, so the lane word leaves 0.90 to 1.56 ns after the
mean arrival. The whole path then has 2.25 to 3.35 ns of slack at 135 MHz by
this count, and 1.25 ns more at 115 MHz. The extra load on a lane net costs
about 4.5 ps per fF in the same view, so the gate and diode add about
0.04 ns.

The layout bears this out. At global route the ECO script measured +2.65
to +2.95 ns of setup at the four ``parity`` registers at 135 MHz and the
slow corner. On the routed and extracted top, flat timing with the four
partitions gives +2.77 to +3.25 ns, and the paths start at the lane word's
register in the partition (``runs/20-eco1-parity.rst``).

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The new register drives a port, so it must launch with the lane's other
east launch registers. Release 1.1's clock ECO (``flow/clock_eco.tcl``)
delays the leaf nets of those registers at the fast corner to about 30 ps
after the partitions' mean arrival, which gave the east outputs +0.155 ns
of flat hold at fast (``runs/15-grade-135.rst``). A plain leaf buffer of
the top arrives about 0.2 ns earlier at fast, and an east register at the
mean arrival has only 0.14 to 0.18 ns of output hold margin, so a parity
register there would miss output hold. The script therefore hangs each
register on a delayed leaf net of its own lane's merge registers, the one
nearest the tree's root that still has room under the PDK's fanout limit of
8. Its reset and scan enable come from the lane's merge register nets with
room, in the same way.

The register is a scan flop and joins the chain of a merge register on the
same leaf, right after it. The top's ``core_clk`` chains 0 and 1 grow from
403 and 404 flops to 405 and 406, and no scan port changes.

Output hold at fast is the figure to watch. Flat timing gives the four
parity ports +0.107 to +0.230 ns, the lowest at ``desc_data[34]``, against
+0.155 ns for the worst east output of release 1.1. The parity registers
arrive within the spread of the other port registers (0.951 to 1.012 ns at
fast), and the margin stays above release 1.0's +0.062 ns, so no delay cell
was added.

Cells added and nets rerouted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off counts the cells that the start layout does not have and
the nets whose wires differ from it. Its cell figure leaves out cells
without logic, as it does fill, so the 364 diodes are not counted. We
estimate about 400 cells (360 XOR2, 4 flops, 2 inverters and room for
repair buffers on the new nets) and about 750 nets:

===============================================  =====
Nets                                             Count
===============================================  =====
lane nets that gain a tree input and a diode     364
tree nets, the root into the register included   360
parity register outputs                          4
inverter outputs, lanes 1 and 2                  2
clock leaves that gain the register              4
reset nets                                       4
scan-enable nets                                 4
scan links, from the register ahead in chain     4
constant nets that lose a port buffer            4
total                                            750
===============================================  =====

The goals of the ECO's sign-off are twice these estimates: at most 800
cells added and 1,500 nets rerouted, and no cell moved. Sign-off counted
366 cells added, since repair added no buffer, 749 nets rerouted and no
cell moved or removed.

Sign-off
~~~~~~~~

The ECO has two sign-off configurations, ``echo_top_eco1`` and
``echo_top_eco1_135``. They include the top's locked limits of each grade
unchanged, read the same partition runs as release 1.1 (``echo_part`` and
``echo_part_135``) and share ``signoff/echo_top_eco1_shared.toml``. That
file holds the ``[frozen]`` table against the routed top of release 1.1
(placement, pins, pin order and outline kept) and the ECO's goals. Its list
of constant outputs no longer names the four parity bits, so the
structure check fails if one of them stays constant. The configurations of
release 1.1 keep their testbench on the released design. The ECO's bench
runs use the patched copy and add a check of the parity in every
functional cycle, reset included.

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

Each grade has its own twelve runs. The 115 MHz runs read
``tests/cases/<run>/`` with a core period of 8.6957 ns. The 135 MHz runs read
``tests/cases/<run>/<run>_135/`` with a core period of 7.4074 ns, so the west
port's rate against the core clock is the real one. Their cases write the
epoch length 135 before the first enable and after every core reset, and
send a strobe every 135 cycles. The testbench is the same at both grades.
The own checks (flat timing, port clocks, four-state simulation, scan shift
and the floorplan checks) run at both grades.
