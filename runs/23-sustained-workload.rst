Sustained workload, phase sweep and power breakdown (release 2.1)
=================================================================

Release 2.0 (commit ``961e723``) took its power from a ``workload`` run of
18.7 us, of which about 6 us carried descriptors. The rest was the pattern,
profile and enable writes of the set-up, and its six epochs were 101 to 112
cycles long because the bench placed each strobe against its stream. The
figures of 22.68 mW for the partition and 109.65 mW for the top were
therefore a set-up average, not the power of a block that refreshes 384
replicas every microsecond. Release 2.1 keeps the RTL and both layouts of
release 2.0, apart from the removal of the unused classify module, which
leaves both synthesized netlists and DEFs unchanged. It changes the
testbench, adds a phase sweep and splits the power by unit. All figures are
from the closure run on commit ``a6f7e8f`` described at the end.

The sustained workload
----------------------

The ``workload`` run now has a periodic strobe every 115 core cycles at
115 MHz and every 135 at 135 MHz, 1 MHz at both grades, and sends the 48
records of each epoch in ascending channel order after its strobe, every
echo active, for 50 epochs. The six short streams with placed strobes moved
to the ``latency`` run, which keeps them at the workload's limits.

==========================================  ======================  ==============================
Figure                                      release 2.0             release 2.1
==========================================  ======================  ==============================
run length, 115 / 135 MHz (us)              18.67 / 18.34           63.34 / 62.95
epochs with descriptors                     6, 101 to 112 cycles    50 at 115 or 135 cycles, and one with a record alone
set-up before the first sustained epoch     most of the run         10.37 us, 16.4% (16.5% at 135 MHz)
power window                                the whole run           the 50 epochs, 10,367 to 60,369 ns (10,388 to 60,392 ns at 135 MHz)
refresh / span, 115 MHz (cycles)            96 / 96                 96 / 96
refresh / span, 135 MHz (cycles)            103 / 103               104 / 104
latency figure, 115 / 135 MHz (cycles)      21 / 21                 20 / 21 (21 / 21 over all runs)
==========================================  ======================  ==============================

The bench prints the strobes that bound the 50 epochs as ``FIGURE
sustained_start_ns`` and ``FIGURE sustained_end_ns``, and sign-off's power
check is given them as its window (``[power]`` in
``signoff/echo_part_shared.toml`` and ``signoff/echo_top_shared.toml``). Its
note reads::

    note: activity is counted from 10367.1 to 60369.1 ns of the run's 63342.2

A strobe period of 115 core cycles is 62.5 ``traj_clk`` cycles at 115 MHz,
so the workload's first records alternate between two phases that drift by
0.04 ns an epoch. Both put channel 3 five cycles behind channel 0, and the
workload's latency figure at 115 MHz is 20 cycles. The ``phases`` run below
gives the 21. At 135 MHz the refresh and span are 104 cycles, one more than
under the old streams, against the goal of 112. The gate-level runs of
sign-off take the longer workload without trouble: the partition's
``gatesim`` check ran its 12 runs from four starts on both netlists in
59 s.

The phase sweep
---------------

With fixed clocks a ``traj_clk`` edge only ever falls on a grid of about
0.35 ns (115 MHz) or 0.30 ns (135 MHz) against the core edges. The new
``phases`` run stretches one ``traj_clk`` cycle after each strobe, so that
the first record of the epoch is accepted at the phase due, in steps of
0.198 ns (115 MHz) and 0.195 ns (135 MHz) across one core period, and the
next three at consecutive edges. Each figure is checked against the model
where every arrival that the interface allows gives the same value, and
against the bound of 21 cycles elsewhere. The run prints::

    115 MHz  phases: gap 5 cycles 21, gap 6 cycles 23
             phases: latency 20 cycles 21, latency 21 cycles 23
             phases: 44 groups, 13 exact in the gap and all four latencies, 31 bound-checked
    135 MHz  phases: gap 6 cycles 20, gap 7 cycles 18
             phases: latency 21 cycles 38
             phases: 38 groups, 10 exact in the gap and all four latencies, 28 bound-checked

These are the only outcomes, and ``doc/interface.rst`` (Timing of one
replica) now lists them: at 115 MHz channel 3 comes 5 or 6 cycles behind
channel 0 and lane 0's first record takes 20 or 21 cycles, and at 135 MHz
it comes 6 or 7 cycles behind and the first record takes 21. The 7-cycle
case at 135 MHz is the first group split by the cap, which the release 2.0
bench never timed. To fit the phase sweep within the 12 runs that sign-off
takes, the ``malformed`` run was folded into ``mixed``, after mixed's own
epochs.

Power of the partition
----------------------

``scripts/power_table.py`` reads a sign-off folder (``report.json``,
``power/instances.tsv``, ``activity/activity.tcl``, ``layout/final.v`` and
the Liberty files that the power analysis read) and prints the tables
below. Every instance is given one unit by the first rule that applies: a
cell with no input or output goes to the fill row, a cell on the clock
network to the clock tree, a cell with a hierarchical name to the unit of
its first component (``u_pattern``), and any other cell to the unit of the
cells that it drives, by majority, through other unnamed cells. A cell
whose loads are only scan and reset pins goes to its own row, and one that
drives only ports takes its driver's unit. The script exits with 1 when the
sum of ``instances.tsv`` differs from the report's ``power_mw`` or a class
from the report's class figure. Truncating ``instances.tsv`` and moving
0.01 mW between two classes of a copied ``report.json`` each made it fail::

    CHECK FAIL instances.tsv and the blocks give 6.6176 mW, the report 22.6842 mW
    CHECK FAIL clock power is 5.6150 mW here, 5.6250 mW in the report

The layout is the same in both columns, so the difference is the workload.

=================================  =========  =====  ===============  ===============  ===============
Unit (mW at typical)               Flops      Gated  2.0, 115 MHz     2.1, 115 MHz     2.1, 135 MHz
=================================  =========  =====  ===============  ===============  ===============
pattern strips and read registers  403        0      4.392            13.935           12.833
profile table                      2,194      1,920  3.456            9.124            9.299
interpolation                      1,057      1,047  3.172            8.900            9.060
clock tree (buffers and gates)     0          0      5.615            7.388            8.208
spawner and slot map               1,488      672    3.605            4.193            4.930
combine                            198        196    0.667            1.926            1.943
input queue                        649        512    1.018            1.022            1.105
direction                          143        0      0.743            0.849            0.979
scan and reset fanout              0          0      0.017            0.035            0.036
total                              6,132      4,347  22.684           47.373           48.394
=================================  =========  =====  ===============  ===============  ===============

=============  ===============  ===============  ===============
Class (mW)     2.0, 115 MHz     2.1, 115 MHz     2.1, 135 MHz
=============  ===============  ===============  ===============
clock          5.615            7.388            8.208
sequential     12.343           20.669           22.555
combinational  2.004            4.777            4.982
macro          2.722            14.540           12.649
total          22.684           47.373           48.394
=============  ===============  ===============  ===============

The classes are the power analysis's own: a clock cell drives the clock
network, a sequential cell is a flop, a macro is a cell of a macro's
Liberty file, and the rest is combinational. They match the report's
figures exactly. The pattern row holds the four strips (11.44 mW at
115 MHz), their 256 read register bits and the hold cells on the strips'
inputs, and the profile row holds the profile SRAM (3.10 mW) and the 1,920
Doppler accumulator bits.

Clock gating
------------

Of the partition's 6,132 flops, 4,347 (70.9%) are behind one of its 203
clock gates. The enable duty is that of each gate's ``GATE`` pin over the
power window. The replica stages run at a duty of 96/115 = 0.835 at
115 MHz and 96/135 = 0.711 at 135 MHz, so in sustained operation their
gates save little, where the per-echo gates of the profile and spawner stay
nearly closed.

================================================  =====  =====  ===========  ===========  ===========
Gate                                              Gates  Flops  2.0, 115     2.1, 115     2.1, 135
================================================  =====  =====  ===========  ===========  ===========
``u_interp.g_gate[9..13]``                        5      1,047  0.272        0.835        0.711
``u_combine.u_gate14``, ``u_gate15``              2      196    0.272        0.834        0.711
``u_inq.g_entry[0]``                              1      128    0.119        0.030        0.089
``u_inq.g_entry[1..3]``                           3      384    0.008        0.022        0.000
``u_profile.g_channel[*].g_echo[*]``              96     1,920  0.003        0.009        0.009
``u_spawn.g_channel[*].g_echo[*]``                96     672    0.0005       0.0002       0.0002
================================================  =====  =====  ===========  ===========  ===========

The pattern read registers (256 bits and the stage-8 side band), the
direction unit and the spawner's per-echo state (480 flops) have no gate.
The top has no clock gate at all.

The pattern strips and the ``when`` states
------------------------------------------

In release 2.0 each 512x64 strip showed 0.49 to 0.59 mW, which at the
strip's 68.9 pJ per read would be about 150 reads, while the RTL made about
290 per strip. ``u_direction`` drives ``pattern_read`` (the stage-6 replica
flag) to ``A_REN`` of all four strips and ``pattern_write`` to their
``A_WEN``, and ``echo_pattern`` raises ``A_MEN`` only on the addressed
strip of each bank. The spawner puts a bubble in front of every write, so a
read and a write never meet, and every cycle with ``A_MEN`` high is exactly
one read or one write of that strip. In the 2.0 run ``A_REN`` was high for
the 584 replica cycles of ``u_part0`` and the four strips had ``A_MEN``
high for 1,296 cycles together, two reads for each replica and the 128
pattern writes.

The Liberty puts the read and write energy on ``A_CLK``, in eight groups,
one for each state of ``A_MEN``, ``A_WEN`` and ``A_REN`` (68.90 pJ for a
read, 80.02 pJ for a write, at most 2.13 pJ with ``A_MEN`` low). The power
analysis weights each group by the probability of its ``when`` state and
forms that probability from each pin's duty as if the pins were
independent. For ``u_even0`` in the 2.0 run:

.. code-block:: text

   P(MEN) x P(REN) x P(!WEN) = 0.131808 x 0.2720 x (1 - 0.059617) = 0.033714
   0.033714 x 68.8967 pJ x 115.02 MHz = 0.2672 mW   (72 reads in 2,147.5 cycles)

The write state adds 0.0526 mW, the state with both 0.0225 mW (cycles that
never occur), the states with ``A_MEN`` low 0.0148 mW, the other pins
0.137 mW (``A_DIN`` 0.132 mW) and leakage and output switching 0.002 mW.
That is the 0.4943 mW of ``instances.tsv`` to the fourth digit. The analysis
therefore counts a strip's enabled cycles as reads only at the rate
P(REN) x P(!WEN), 0.256 in the 2.0 run, where the RTL makes every enabled
cycle an access.

In the sustained workload ``A_REN`` is high in 83.5% of the cycles, so the
product credits more of the reads, but not all:

=========================  =======  =======  ==========  ==============  ================  ===========  =============
Strip, 2.1 at 115 MHz      P(MEN)   P(REN)   MEN cycles  Reads credited  Reads (estimate)  Figure (mW)  Estimate (mW)
=========================  =======  =======  ==========  ==============  ================  ===========  =============
``u_pattern.u_even0``      0.3623   0.8348   2,083       1,739           2,083             2.497        2.971
``u_pattern.u_even1``      0.4725   0.8348   2,717       2,268           2,717             3.225        3.843
``u_pattern.u_odd0``       0.3823   0.8348   2,198       1,835           2,198             2.629        3.129
``u_pattern.u_odd1``       0.4525   0.8348   2,602       2,172           2,602             3.092        3.685
``u_profile.u_table``      0.8348   0.8348   4,800       4,007           4,800             3.097        3.697
total                                                                                      14.540       17.325
=========================  =======  =======  ==========  ==============  ================  ===========  =============

The four strips have ``A_MEN`` high for 9,600 cycles, two reads for each
of the 4,800 descriptors of the window, and no write falls inside it. The
estimate takes each strip's enabled cycles as its reads at the Liberty's
energy and keeps every other pin's figure. It gives 17.33 mW for the SRAMs
instead of 14.54 mW, so the partition is about 50.16 mW instead of
47.37 mW at 115 MHz (+2.79 mW), and about 53.26 mW instead of 48.39 mW at
135 MHz (+4.87 mW, where ``A_REN`` is high in 71.1% of the cycles). This is
an estimate, with the typical corner's Liberty only, and the figures in the
README are sign-off's.

Power of the top
----------------

The top counts each partition with the figure of the partition's own run,
whose activity is that of ``u_part0``. In the sustained workload every lane
carries 96 descriptors an epoch, so the four copies are alike.

=================================  =====  ===============  ===============  ===============
Unit (mW at typical)               Flops  2.0, 115 MHz     2.1, 115 MHz     2.1, 135 MHz
=================================  =====  ===============  ===============  ===============
four partitions                    -      90.737           189.491          193.575
input FIFO                         2,216  6.274            6.764            6.898
clock tree                         0      6.722            6.721            7.540
router and lane registers          530    3.617            4.289            4.713
merge                              372    2.112            3.191            3.450
epoch timebase                     27     0.161            0.152            0.178
reset synchronizers and the rest   6      0.029            0.027            0.030
total                              3,151  109.653          210.636          216.385
=================================  =====  ===============  ===============  ===============

The top's own cells take 21.15 mW at 115 MHz (18.92 mW in 2.0) and
22.81 mW at 135 MHz. The 115 cells that the script places in no unit are the
repeaters between partition outputs and top ports (the scan outputs among
them), at 0.000 mW. By class the top is 6.72 mW clock, 11.41 mW sequential,
3.02 mW combinational and 189.49 mW macro at 115 MHz. Its clock tree has no
gate: ``core_clk`` drives 1,079 flops through 413 buffers (4.71 mW) and
``traj_clk`` drives the FIFO's 2,072 through 308 (2.01 mW). The 2,048 bits
of the FIFO storage load through their multiplexers on every ``traj_clk``
edge and take 4.84 mW, the lane registers 2.95 mW and the merge registers
2.33 mW.

Static IR drop at this power is 0.083% in the partition (0.088% at
135 MHz) against its 2%, and 0.071% in the top (0.082%) against its 1%,
both with the supplies ideal at the level's own pins. The top's worst point
is a cell of its west strip, as in release 2.0 (0.070%).

Recovery candidates
-------------------

Each saving is an estimate from the 2.1 figures at 115 MHz and their duties,
and nothing was changed or tried. A gated flop keeps a small residue and a
gate costs about 1.8 uW, so a gated flop's saving is taken as its figure
times one less its enable duty. The clock buffers behind a new gate also
toggle less, which is not counted. A partition's saving counts four times
in the top.

.. list-table::
   :header-rows: 1
   :widths: 28 22 20 30

   * - Candidate
     - Figure it rests on
     - Saving (estimate)
     - Cost
   * - Put the spawner's per-echo state (``active_enable``, ``pending_enable``, ``profile_bank``, ``profile_pending``, ``holds_slot``) behind the existing 96 per-echo gates
     - 480 flops, 2.40 mW per partition, changed only by writes, grants and ``epoch_start``
     - about 2.3 mW per partition, 9 mW in the top
     - wider gate enables, with ``epoch_start`` from the partition's input budget on 96 gates, in the spawner's control loop, a known risk; no latency
   * - Gate each FIFO storage entry by its write (16 gates on ``traj_clk``)
     - 2,048 flops, 4.84 mW, write duty about 0.05 per entry
     - about 4.5 mW in the top, more with the ``traj_clk`` leaves (2.01 mW)
     - 16 gates, and the 2,048 load multiplexers go; the write decode has most of a 16 ns cycle; no latency
   * - Gate the spawner's free and returned masks by grant and ``epoch_start``
     - 192 flops, 0.95 mW per partition
     - about 0.9 mW per partition, 3.6 mW in the top
     - as the per-echo state, on the slot grant path of the control loop
   * - Gate each strip's read register by its registered ``A_MEN``
     - 256 flops, 1.46 mW per partition, strip duty 0.36 to 0.47
     - about 0.8 mW per partition, 3.3 mW in the top
     - four gates in the read registers' clock, which is tuned so that the strips are clocked ahead of their registers; the pattern read holds +0.101 ns at 135 MHz, so the tree must be balanced again
   * - Gate the router's lane registers by the FIFO output register's valid flag and the held flag
     - 512 flops, 2.95 mW, 48 records in each 115 cycles
     - about 1.5 mW in the top
     - four gates whose enable crosses 2.1 mm to the far lanes, on paths with +1.917 ns flat at 135 MHz; needs a placement trial
   * - Gate stages 4 to 8 by their valid flags, as the interpolation and combine stages are
     - 677 flops, 3.62 mW per partition, duty 0.835
     - about 0.6 mW per partition, 2.4 mW in the top
     - about seven gates on flop-driven enables; no latency
   * - Hold the SRAMs' ``A_DIN`` between writes (the payload ANDed with the write flag)
     - other-pin power, about 0.08 mW per strip and 0.06 mW for the profile SRAM, mostly ``A_DIN``
     - about 0.35 mW per partition, 1.4 mW in the top
     - 112 AND gates per partition on paths that carry hold cells; rests on the Liberty's typical input energy only
   * - Gate the merge registers by each lane's ``lane_valid``
     - 368 flops, 2.33 mW, duty 0.835
     - about 0.4 mW in the top
     - the gates move the east registers' clock, so the east output hold (+0.160 ns flat at fast) must be checked again
   * - Gate the FIFO output register by its read
     - 128 flops, 0.82 mW
     - about 0.5 mW in the top
     - one gate; no latency

The SRAM reads themselves are not a candidate, because every replica needs
its two pattern words and its profile word: 14.5 mW per partition by
sign-off's figure, about 17.3 mW by the estimate above.

Equivalence of the parity registers
-----------------------------------

Sign-off's RTL comparison at ``echo_top`` notes that 4 of its 10,530
compare points, the merge's lane parity registers
(``u_merge.g_lane[0..3].parity``), rest on 20,000 random cycles and not on a
proof::

    note: not a full proof: 4 of 10530 compare points rest on 20000 random cycles

Until release 2.0 CI proved only the partition's placed netlist. CI now also
proves the top's synthesized netlist equal to its RTL with the partitions as
black boxes (``make eq-top``, about a second), with the registers free, so
that the four parity outputs are proved at the ports, not register by
register. ``make check-views`` proves the top's hand-off netlist in the same
way in the closure run.

Closure and release runs
------------------------

One ``make signoff`` from a clean clone of commit ``a6f7e8f`` beside the
specification lock, with an empty build folder and an empty home folder,
rebuilt both levels from the RTL to GDS with their views, ran sign-off of
the four configurations with ``--record`` and every own check at both
grades, in 4,609 s. The synthesized netlists and the DEFs of both levels
are those of release 2.0 byte for byte, and so are the layout pictures.
``signoff run --release`` of all four then ran from the same build::

    SIGNOFF PASS echo_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_part_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS echo_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record
    release: SIGNOFF PASS, 30, 30, 31 and 31 passed
    flat-timing-115, flat-timing-135: PASS in both modes at both corners
    antenna strict: PASS, 0 markers (deck 926 s)
    drc-extra echo_part: exit 0 after 876 s; drc-extra echo_top: exit 0 after 605 s
    check-views: PASS, every view read back and checked

Every timing, layout and rule figure equals release 2.0's, because the
layouts are the same: setup +1.051 / +0.101 ns (partition) and +1.503 /
+0.253 ns (top) at 115 / 135 MHz, hold +0.036 and +0.112 ns, flat setup at
135 MHz +0.162 ns and flat hold at the east outputs at fast +0.160 ns.
Coverage is 100% of lines and branches and the mutants 30 of 30 and 20 of
20 at every configuration, with the new runs. The figures that changed:

==========================================  ======================  ======================
Figure                                      release 2.0             release 2.1
==========================================  ======================  ======================
refresh / span at 135 MHz (cycles)          103 / 103               104 / 104
latency figure at 115 MHz (cycles)          21                      20 (21 in ``phases``)
partition power, 115 / 135 MHz (mW)         22.68 / 24.98           47.37 / 48.39
top power, 115 / 135 MHz (mW)               109.65 / 120.56         210.64 / 216.39
partition IR drop, 115 / 135 MHz            0.064% / 0.074%         0.083% / 0.088%
top IR drop, 115 / 135 MHz                  0.070% / 0.081%         0.071% / 0.082%
==========================================  ======================  ======================

Not run: density rules (no fill), IR drop with a real bump plan, and any
power change. The SRAM power is sign-off's figure, and the estimate from the
real reads above rests on the typical corner's Liberty alone.
