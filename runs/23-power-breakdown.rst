Power breakdown of release 2.0
==============================

Sign-off gives the power of each level as one figure, from the ``workload``
bench run on the final netlist at the typical corner. For release 2.0 (commit
``961e723``) that is 22.68 mW for ``echo_part`` and 109.65 mW for
``echo_top`` at 115 MHz, of which the four partitions take 90.74 mW, each
counted with its own run's figure. We split these figures by unit, by class
and by clock gate, to find where the power goes and what can be recovered.
Nothing was rebuilt or rerun. The figures below come only from the sign-off
folders of the closure run (``report.json``, ``power/instances.tsv``,
``activity/activity.tcl``, ``layout/final.v`` and the Liberty files that the
power analysis read).

The workload of release 2.0 is 18,671 ns long (2,147 core cycles), and most
of it is set-up: ``u_part0`` sends its 584 descriptors in about 27% of the
cycles. A sustained workload will raise every duty below, so the shares will
move. The tables are written by one script, and this record is meant to be
redone with it on a new sign-off run::

    python3 scripts/power_table.py build/signoff/echo_part
    python3 scripts/power_table.py build/signoff/echo_top

The script prints the tables of this record in this order: by unit, the unit
rules, by class, the clock tree by clock, flops behind a clock gate, the
clock gates, and for a level with SRAMs their enables and the read
arithmetic, ending with the SRAM estimate. For the top it reads each
partition's figure from the partition's ``report.json`` beside it. It exits
with 1, and prints ``CHECK FAIL`` lines, when the sum of ``instances.tsv``
and the partitions differs from the report's ``power_mw`` by more than
0.0005 mW, when ``instances.tsv`` and the netlist name different instances,
or when a class differs from the report's class figure.

Units
-----

The synthesized netlist is flat. Flops, clock gates and macros keep their
hierarchical names (``u_spawn.free_mask[3]$_DFF_PN0_``), but the logic cells
(``_13025_``) and the cells that placement, repair and the tree add
(``rebuffer173``, ``hold1234``, ``clkbuf_leaf_5_core_clk``) carry no module.
Every instance is given exactly one row, by the first of these rules that
applies:

#. A cell with no input or no output (tie, filler, antenna diode) goes to
   the row of ties, constant outputs, fill and diodes. Fillers are missing
   from ``final.v`` and are known from their Liberty cell.
#. A cell on the clock network, traced back from every clock pin of a flop,
   clock gate or macro to the clock port, is in the clock tree. This row
   holds the clock buffers and the clock gates.
#. A cell with a hierarchical name belongs to the unit of its first
   component (``u_pattern``). A partition in the top is its own row, with
   its figure.
#. Any other cell takes the unit of the cells that it drives, found through
   the netlist's nets and through other unnamed cells, by majority of its
   loads. A cell whose loads are only scan and reset pins (``SCD``, ``SCE``,
   ``RESET_B``) goes to the scan and reset fanout. A load on a partition
   pin does not vote, so the top's repeaters into a partition stay with the
   router.
#. A cell that drives only ports, partition pins or nothing takes the unit
   of its driver, or the tie row when its driver is a tie.

So the hold cells on the SRAM inputs are counted with the pattern strips,
and the repeaters on a lane register's bus with the router. The rules
table shows how many cells and how much power each rule placed.

Partition
---------

=======================================  =========  =====  ==========  =============  =====  ======  =====
Unit                                     Instances  Flops  Sequential  Combinational  Macro  mW      %
=======================================  =========  =====  ==========  =============  =====  ======  =====
clock tree (buffers and gates)           1398       0      0.000       0.000          0.000  5.615   24.8
pattern strips and read registers        881        403    1.959       0.257          2.176  4.392   19.4
spawner and slot map                     5484       1488   3.510       0.095          0.000  3.605   15.9
profile table                            4843       2194   2.565       0.345          0.546  3.456   15.2
interpolation                            5740       1057   2.260       0.912          0.000  3.172   14.0
input queue                              2035       649    0.904       0.114          0.000  1.018   4.5
direction                                403        143    0.702       0.041          0.000  0.743   3.3
combine                                  1757       198    0.443       0.224          0.000  0.667   2.9
scan and reset fanout                    2735       0      0.000       0.017          0.000  0.017   0.1
ties, constant outputs, fill and diodes  86719      0      0.000       0.000          0.000  0.000   0.0
total                                    111995     6132   12.343      2.004          2.722  22.684  100.0
=======================================  =========  =====  ==========  =============  =====  ======  =====

The pattern row holds the four strips (2.176 mW), their 256 read register
bits with the side band of stage 8 (1.959 mW of flops) and the hold cells on
the strips' inputs. The profile row holds the profile SRAM (0.546 mW) and
the 1,920 Doppler accumulator bits.

===============================  =========  ======
Rule                             Instances  mW
===============================  =========  ======
filler, left out of the netlist  85688      0.000
unit of the cells it drives      14636      1.939
hierarchical name                6137       15.065
drives scan or reset pins only   2735       0.017
clock network                    1398       5.615
tie, fill or diode               988        0.000
unit of its driver               370        0.048
constant from a tie              43         0.000
===============================  =========  ======

The classes are those of the power analysis: a clock cell drives the clock
network (our clock tree row), a sequential cell is a flop, a macro is a cell
of a macro's Liberty file (the SRAMs, or a partition in the top), and
combinational is everything else. They match the report's figures exactly.

=============  ======  =====  ===========
Class          mW      %      Report (mW)
=============  ======  =====  ===========
clock          5.615   24.8   5.615
sequential     12.343  54.4   12.343
combinational  2.004   8.8    2.004
macro          2.722   12.0   2.722
total          22.684  100.0  22.684
=============  ======  =====  ===========

========  =======  =====  =========  =====  ===========  ==========
Clock     Buffers  Gates  Tree (mW)  Flops  Gated flops  Flops (mW)
========  =======  =====  =========  =====  ===========  ==========
core_clk  1195     203    5.615      6132   4347         12.343
========  =======  =====  =========  =====  ===========  ==========

Of the 6,132 flops, 71% are behind a clock gate. The gated flops draw about
0.06 to 1.8 uW each in this run, an ungated flop about 4 to 5 uW (mostly its
clock pin), so the ungated rows are where the recovery lies. The pattern
read registers, the direction unit and the per-echo state of the spawner
are not gated.

=================================  =====  =====  ====
Unit                               Flops  Gated  %
=================================  =====  =====  ====
profile table                      2194   1920   87.5
spawner and slot map               1488   672    45.2
interpolation                      1057   1047   99.1
input queue                        649    512    78.9
pattern strips and read registers  403    0      0.0
combine                            198    196    99.0
direction                          143    0      0.0
total                              6132   4347   70.9
=================================  =====  =====  ====

The enable duty is that of each gate's ``GATE`` pin over the whole workload.
The 96 gates of an array are shown as one row.

==============================================  =====  =====  =========  ================
Gate                                            Gates  Flops  Mean duty  Duty
==============================================  =====  =====  =========  ================
u_combine.u_gate14.u_cell                       1      105    0.2720     0.2720
u_combine.u_gate15.u_cell                       1      91     0.2720     0.2720
u_inq.g_entry[0].u_gate.u_cell                  1      128    0.1188     0.1188
u_inq.g_entry[1].u_gate.u_cell                  1      128    0.0084     0.0084
u_inq.g_entry[2].u_gate.u_cell                  1      128    0.0084     0.0084
u_inq.g_entry[3].u_gate.u_cell                  1      128    0.0084     0.0084
u_interp.g_gate[10].u_gate.u_cell               1      252    0.2720     0.2720
u_interp.g_gate[11].u_gate.u_cell               1      189    0.2720     0.2720
u_interp.g_gate[12].u_gate.u_cell               1      182    0.2720     0.2720
u_interp.g_gate[13].u_gate.u_cell               1      150    0.2720     0.2720
u_interp.g_gate[9].u_gate.u_cell                1      274    0.2720     0.2720
u_profile.g_channel[*].g_echo[*].u_gate.u_cell  96     1920   0.0028     0.0028 to 0.0033
u_spawn.g_channel[*].g_echo[*].u_gate.u_cell    96     672    0.0005     0.0005 to 0.0005
==============================================  =====  =====  =========  ================

Top
---

=======================================  =========  =====  ==========  =============  ======  =======  =====
Unit                                     Instances  Flops  Sequential  Combinational  Macro   mW       %
=======================================  =========  =====  ==========  =============  ======  =======  =====
u_part0 (echo_part, own run)             1          0      0.000       0.000          22.684  22.684   20.7
u_part1 (echo_part, own run)             1          0      0.000       0.000          22.684  22.684   20.7
u_part2 (echo_part, own run)             1          0      0.000       0.000          22.684  22.684   20.7
u_part3 (echo_part, own run)             1          0      0.000       0.000          22.684  22.684   20.7
clock tree (buffers and gates)           721        0      0.000       0.000          0.000   6.722    6.1
input FIFO                               10048      2216   5.538       0.737          0.000   6.274    5.7
router and lane registers                2201       530    2.809       0.808          0.000   3.617    3.3
merge                                    2189       372    1.847       0.265          0.000   2.112    1.9
epoch timebase                           126        27     0.145       0.017          0.000   0.161    0.1
reset synchronizers                      17         6      0.021       0.000          0.000   0.021    0.0
scan and reset fanout                    1457       0      0.000       0.008          0.000   0.008    0.0
ties, constant outputs, fill and diodes  84989      0      0.000       0.000          0.000   0.000    0.0
no unit found                            115        0      0.000       0.000          0.000   0.000    0.0
total                                    101867     3151   10.359      1.835          90.737  109.653  100.0
=======================================  =========  =====  ==========  =============  ======  =======  =====

The 115 cells without a unit are the repeaters between the partitions'
outputs and the top's ports (the scan outputs among them), which neither a
load nor a driver places.

===============================  =========  =======
Rule                             Instances  mW
===============================  =========  =======
filler, left out of the netlist  83505      0.000
unit of the cells it drives      9948       1.610
hierarchical name                3155       101.096
unit of its driver               1482       0.216
drives scan or reset pins only   1457       0.008
tie, fill or diode               1316       0.000
clock network                    721        6.722
constant from a tie              168        0.000
no load or driver with a unit    115        0.000
===============================  =========  =======

=============  =======  =====  ===========
Class          mW       %      Report (mW)
=============  =======  =====  ===========
clock          6.722    6.1    6.722
sequential     10.359   9.4    10.359
combinational  1.835    1.7    1.835
macro          90.737   82.7   90.737
total          109.653  100.0  109.653
=============  =======  =====  ===========

========  =======  =====  =========  =====  ===========  ==========
Clock     Buffers  Gates  Tree (mW)  Flops  Gated flops  Flops (mW)
========  =======  =====  =========  =====  ===========  ==========
core_clk  413      0      4.713      1079   0            5.621
traj_clk  308      0      2.009      2072   0            4.738
========  =======  =====  =========  =====  ===========  ==========

The top has no clock gate. The 2,048 bits of the input FIFO's storage are
loaded through their multiplexers on every ``traj_clk`` edge, and they take
4.67 mW, nearly half of the top's sequential power.

=========================  =====  =====  ===
Unit                       Flops  Gated  %
=========================  =====  =====  ===
input FIFO                 2216   0      0.0
router and lane registers  530    0      0.0
merge                      372    0      0.0
epoch timebase             27     0      0.0
reset synchronizers        6      0      0.0
total                      3151   0      0.0
=========================  =====  =====  ===

The 135 MHz grade
-----------------

The same script on ``echo_part_135`` and ``echo_top_135`` gives the same
split. Each class matches the report exactly.

=============  ===================  ====================
Class          ``echo_part_135``    ``echo_top_135``
=============  ===================  ====================
clock          6.449                7.542
sequential     13.856               11.177
combinational  2.108                1.905
macro          2.571                99.937
total (mW)     24.984               120.561
=============  ===================  ====================

The pattern strips and the when states
--------------------------------------

Each 512x64 strip shows 0.49 to 0.59 mW, which at the strip's 68.9 pJ per
read would be about 134 to 161 reads in the workload. The RTL makes about
290 per strip. ``u_direction`` drives ``pattern_read`` (the stage-6 replica
flag) and ``pattern_write`` to ``A_REN`` and ``A_WEN`` of all four strips,
and ``echo_pattern`` raises ``A_MEN`` only on the addressed strip of each
bank. The spawner puts a bubble in front of every write, so a read and a
write never meet, and every cycle with ``A_MEN`` high is exactly one read or
one write of that strip.

=========================  ======  ======  ======  ======  ==========  ==========  ==========  =============================  ===========
Instance                   Shape   P(MEN)  P(REN)  P(WEN)  MEN cycles  REN cycles  WEN cycles  DIN toggles per bit and cycle  Figure (mW)
=========================  ======  ======  ======  ======  ==========  ==========  ==========  =============================  ===========
u_pattern.u_even0.u_macro  512x64  0.1318  0.2720  0.0596  283         584         128         0.109                          0.494
u_pattern.u_even1.u_macro  512x64  0.1700  0.2720  0.0596  365         584         128         0.109                          0.594
u_pattern.u_odd0.u_macro   512x64  0.1365  0.2720  0.0596  293         584         128         0.109                          0.507
u_pattern.u_odd1.u_macro   512x64  0.1653  0.2720  0.0596  355         584         128         0.109                          0.581
u_profile.u_table.u_macro  256x48  0.3167  0.2720  0.0447  680         584         96          0.129                          0.546
=========================  ======  ======  ======  ======  ==========  ==========  ==========  =============================  ===========

``A_REN`` is high for exactly the 584 replica cycles of ``u_part0`` (the
partition run's activity is that of ``u_part0``, whose lane carries 584
descriptors), and ``A_WEN`` for the 128 pattern writes of the set-up. The
four strips have ``A_MEN`` high for 1,296 cycles together, which is two
reads for each of the 584 replicas plus the 128 writes. The profile SRAM has
``A_MEN`` high for 680 cycles, 584 reads and 96 writes.

The Liberty's read and write energy sits on ``A_CLK``, as internal power in
eight groups, one per state of ``A_MEN``, ``A_WEN`` and ``A_REN``: 68.90 pJ
for ``A_MEN & !A_WEN & A_REN``, 80.02 pJ for ``A_MEN & A_WEN & !A_REN``,
91.42 pJ with both, and at most 2.13 pJ for the states with ``A_MEN`` low.
The power analysis weights each group by the probability of its ``when``
state, and it forms that probability from each pin's duty as if the pins
were independent. For ``u_even0`` the read state gets

.. code-block:: text

   P(MEN) x P(REN) x P(!WEN) = 0.131808 x 0.2720 x (1 - 0.059617) = 0.033714
   0.033714 x 68.8967 pJ x 115.02 MHz = 0.2672 mW   (72 reads in 2,147.5 cycles)

The write state gives 0.0526 mW (12 writes), the state with both 0.0225 mW
(5 cycles that never happen), and the states with ``A_MEN`` low 0.0148 mW,
so the clock pin carries 0.3572 mW. The other pins carry 0.137 mW, of which
0.132 mW is ``A_DIN`` (64 bits at 0.165 pJ per toggle, because
``pattern_data`` is the stage-6 payload and toggles with every replica),
and leakage and output switching 0.002 mW. That is the 0.4943 mW of
``instances.tsv`` to the fourth digit. In short, the analysis counts a
strip's enabled cycles as reads only at the rate P(REN) x P(!WEN) = 0.256,
while the RTL makes every enabled cycle a read or a write.

The estimate below takes each strip's enabled cycles as its accesses and
shares the 128 writes evenly among the four strips, because the duties do
not say which strip each write went to. The sum over the strips does not
depend on that split. It replaces the credited reads, writes and joint
cycles by these counts at the Liberty's energies and keeps every other pin's
figure. This is an estimate, with the typical corner's Liberty only.

=========================  =============  ==============  ===============  =============  ==============  ===============  ================  =================  ===========  =============
Instance                   P(read state)  Reads credited  Writes credited  Both credited  Clock pin (mW)  Other pins (mW)  Reads (estimate)  Writes (estimate)  Figure (mW)  Estimate (mW)
=========================  =============  ==============  ===============  =============  ==============  ===============  ================  =================  ===========  =============
u_pattern.u_even0.u_macro  0.0337         72              12               5              0.357           0.137            251               32                 0.494        1.216
u_pattern.u_even1.u_macro  0.0435         93              16               6              0.456           0.138            333               32                 0.594        1.518
u_pattern.u_odd0.u_macro   0.0349         75              13               5              0.369           0.137            261               32                 0.507        1.253
u_pattern.u_odd1.u_macro   0.0423         91              15               6              0.444           0.138            323               32                 0.581        1.481
u_profile.u_table.u_macro  0.0823         177             22               8              0.449           0.097            584               96                 0.546        1.539
total                                                                                                                                                           2.722        7.007
=========================  =============  ==============  ===============  =============  ==============  ===============  ================  =================  ===========  =============

.. code-block:: text

   SRAM estimate +4.285 mW against the figure, echo_part 26.969 mW instead of 22.684 mW.

By this estimate the SRAMs take 7.01 mW in the partition instead of 2.72 mW,
the partition 26.97 mW instead of 22.68 mW, and the top, with four such
partitions, about 126.8 mW instead of 109.65 mW. It overstates the top a
little, because ``u_part1`` to ``u_part3`` send 576 descriptors each and
not 584. At 135 MHz the estimate gives 29.61 mW for the partition
(+4.62 mW). In a sustained workload ``A_REN`` will be high in most cycles
and each strip's ``A_MEN`` in about 40% of them, so the product will credit
most of the reads, and the gap will be smaller but not gone. The script
prints the same estimate for every run.

Recovery candidates
-------------------

All savings are estimates from the figures of this run, at its duties, and
no change was made or tried. A flop behind a gate keeps a small residue, and
each gate costs about 1.8 uW (the partition's 203 gates take 0.365 mW), so
we take a gated flop's saving as its figure times one less its enable duty.
The clock buffers behind a new gate also toggle less, which is not counted.
Partition savings count four times in the top.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Candidate
     - Figure it rests on
     - Saving (estimate)
     - Cost
   * - Gate each FIFO storage entry by its write (16 gates on ``traj_clk``)
     - ``u_fifo.storage``, 2,048 flops, 4.67 mW, write duty about 0.05 per entry
     - about 4.4 mW in the top, more with the ``traj_clk`` leaves (2.01 mW)
     - 16 gates, and the 2,048 load multiplexers go; the write decode has most of a 16 ns cycle; no latency
   * - Put the spawner's per-echo state (``active_enable``, ``pending_enable``, ``profile_bank``, ``profile_pending``, ``holds_slot``) behind the existing 96 per-echo gates
     - 480 flops, 1.92 mW per partition, enables change at writes, grants and ``epoch_start``
     - about 1.8 mW per partition, 7 mW in the top, nearly as much when sustained
     - wider gate enables, with ``epoch_start`` from the partition's 4.0 ns (3.4 ns) input budget on 96 gates; the spawner's control loop is a known risk; no latency
   * - Gate stages 3 to 8 by their valid flags (``u_inq.head_packet``, ``s4_payload``, ``s5_payload``, ``s6_payload``, ``s6_profile``, the ``s7_*`` fields, ``s8_side``), as the interpolation and combine stages are
     - about 750 flops, 3.7 mW per partition, duty 0.27
     - about 2.6 mW per partition in this run, about 0.5 mW at a sustained duty near 0.85
     - about seven gates; the valid flags are flop outputs; no latency
   * - Gate the router's lane registers by the FIFO output register's valid flag and the held flag
     - ``u_route.g_lane``, 512 flops, 2.71 mW
     - about 1.5 mW in the top
     - four gates whose enable crosses the 2.1 mm to the far lanes, on paths with +1.917 ns flat at 135 MHz, and a gate's setup is longer than a flop's; needs a placement trial
   * - Gate each strip's read register by its registered ``A_MEN``
     - 256 flops, 1.23 mW per partition, duty 0.14 per strip
     - about 1.0 mW per partition now, about 0.7 mW at a sustained duty near 0.4
     - four gates in the read registers' clock, which is tuned so that the strips are clocked ahead of their registers; the pattern read holds +0.101 ns at 135 MHz, so the tree must be balanced again
   * - Gate the merge registers by each lane's ``lane_valid``
     - ``u_merge.g_lane``, 368 flops, 1.83 mW
     - about 1.3 mW in the top now, about 0.3 mW when sustained
     - ``lane_valid`` comes through the partition's output budget, and the gates move the east registers' clock, so the east output hold (+0.160 ns flat at fast) must be checked again
   * - Hold the SRAMs' ``A_DIN`` between writes (the payload ANDed with the write flag)
     - other-pin power, 0.137 mW per strip and 0.097 mW for the profile SRAM, mostly ``A_DIN``
     - about 0.6 mW per partition, 2.5 mW in the top
     - 112 AND gates per partition on paths that already carry hold cells, with several ns of setup slack; rests on the Liberty's typical input energy only
   * - Gate the FIFO's output register by its read
     - ``u_fifo.head_data``, 128 flops, 0.71 mW
     - about 0.4 mW in the top
     - one gate; no latency

The SRAM reads themselves are not a candidate, because every replica needs
its two pattern words and its profile word. The estimate above puts them at
about 4.3 mW per partition in this run, and a sustained workload of 96
replicas per microsecond will need about 13 mW per partition for the pattern
reads alone.

What was checked and what was not
---------------------------------

The script's totals equal the sum of ``instances.tsv`` plus the partitions
and the report's ``power_mw`` at all four configurations, and its four
classes equal the report's. We ran it on two bad inputs, and it failed on
both with exit 1:

.. code-block:: text

   instances.tsv cut to its first 100,000 lines:
   CHECK FAIL instances.tsv and the blocks give 6.6176 mW, the report 22.6842 mW
   CHECK FAIL instances.tsv and the netlist differ in 11996 instances, such as output10633

   report.json with 0.01 mW moved from sequential to clock:
   CHECK FAIL clock power is 5.6150 mW here, 5.6250 mW in the report
   CHECK FAIL sequential power is 12.3428 mW here, 12.3328 mW in the report

Not done: no RTL was changed and no candidate was tried, so every saving is
an estimate. The SRAM estimate rests on the duties of one partition's run
and on the typical corner's Liberty, and its split of the writes among the
strips is assumed. Glitch power is left out by the power analysis itself.
The unit of a cell found through its loads is the majority of its loads,
which puts logic that serves two units in one of them.
