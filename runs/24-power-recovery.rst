Power recovery (release 3.0)
============================

Release 2.1 (commit ``a6f7e8f``) gave the block's power in operation over
the 50 sustained epochs of the ``workload`` run at typical: 47.37 mW per
partition and 210.64 mW for the top at 115 MHz, 48.39 and 216.39 mW at
135 MHz. Release 3.0 takes power out of both levels with the function
unchanged cycle for cycle. This record gives the accounting that chose the
changes, the changes, their timing at the first layout, and the closure and
release runs.

Accounting of release 2.1
-------------------------

The accounting is from a rebuild of release 2.1's layouts on commit
``29f5e6a`` (its RTL and flow are those of ``a6f7e8f``), with sign-off's
power check alone on each configuration. It gave 47.373, 48.394, 21.144 and
22.810 mW, the closure run's figures to the last digit. The tables come from
``scripts/power_table.py``, which also reads two grades of one layout
(``--grade``). Its sums were checked against the report, and it was seen to
fail on a truncated ``instances.tsv`` in release 2.1.

Partition by unit and class
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  =====  =====  ===========  ===========  ===========  ===========
Unit (mW)                          Flops  Gated  115 MHz      of it SRAM   135 MHz      of it SRAM
=================================  =====  =====  ===========  ===========  ===========  ===========
pattern strips and read registers  403    0      13.935       11.443       12.833       9.973
profile table                      2,194  1,920  9.124        3.097        9.299        2.676
interpolation                      1,057  1,047  8.900        0            9.060        0
clock tree (buffers and gates)     0      0      7.388        0            8.208        0
spawner and slot map               1,488  672    4.193        0            4.930        0
combine                            198    196    1.926        0            1.943        0
input queue                        649    512    1.022        0            1.105        0
direction                          143    0      0.849        0            0.979        0
total                              6,132  4,347  47.373       14.540       48.394       12.649
=================================  =====  =====  ===========  ===========  ===========  ===========

By class the partition is 7.388 mW clock, 20.669 mW flops, 4.777 mW logic
and 14.540 mW SRAM at 115 MHz, and 8.208, 22.555, 4.982 and 12.649 mW at
135 MHz.

Per cycle and per event
~~~~~~~~~~~~~~~~~~~~~~~

Both grades carry 384 descriptors a microsecond on one layout, so each
cell's power is an energy per ``core_clk`` cycle times the frequency plus
a part that only follows the events. The two runs give both parts, cell by
cell::

    Cells                          Instances  8.696 ns (mW)  7.408 ns (mW)  per cycle at 8.696 ns  per event
    clock tree ahead of the gates  332        4.350          5.106          4.350                  0.000
    clock gates                    203        0.390          0.455          0.370                  0.021
    ungated flops                  1785       9.261          10.743         8.523                  0.738
    clock tree behind a gate       863        2.648          2.648          -0.000                 2.648
    gated flops                    4347       11.408         11.812         2.325                  9.083
    logic and the rest             104460     4.777          4.982          1.180                  3.597
    SRAM macros                    5          14.540         12.649         -10.876                25.415
    total without the SRAMs        111990     32.833         35.745         16.747                 16.086

The grade comparison of review row R1 asks for about 17 mW drawn per cycle
at 115 MHz outside the SRAMs, and the cells give 16.75 mW. The tree ahead
of the gates (4.35 mW), the ungated flops (8.52 mW) and the gates' own clock
pins (0.37 mW) make 13.24 mW of it. The SRAMs' clock pins add nearly
nothing, because the Liberty gives 0.00 to 0.35 pJ for a cycle with
``A_MEN`` low. The remaining 3.5 mW is data that changes in cycles without
an event: 1.70 mW in the Doppler accumulators' data inputs (below) and
1.18 mW in logic. The tree behind the gates follows the events exactly
(2.648 mW at both grades). The SRAM rows follow the analysis's weighting of
the read state by the pins' separate duties, so they are no energy per
cycle, and the grade comparison says nothing about them.

The top's own cells give 9.58 mW per cycle of their 21.14 mW: the
``core_clk`` tree's 4.71 mW, 4.57 mW in the ungated ``core_clk`` flops and
0.30 mW of logic. The ``traj_clk`` tree (2.01 mW) and the FIFO storage do
not change with the core clock.

Flops, clock pins and data
~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock pin of ``sg13g2_sdfrbpq_1`` takes 43.5 fJ a cycle at typical, the
median over 463 ungated flops whose data pins never toggle in the run. Each
unit's flops at their own clock pin toggle rate give:

=================================  =====  =======  ==========  ===============  ==================
Unit, 115 MHz                      Flops  Ungated  Flops (mW)  Clock pins (mW)  Data and rest (mW)
=================================  =====  =======  ==========  ===============  ==================
interpolation                      1,057  10       6.293       4.421            1.872
profile table                      2,194  274      5.107       1.454            3.653
spawner and slot map               1,488  816      4.061       4.083            -0.022
pattern strips and read registers  403    403      2.305       2.016            0.289
combine                            198    2        1.241       0.828            0.414
input queue                        649    137      0.863       0.752            0.110
direction                          143    143      0.799       0.715            0.084
=================================  =====  =======  ==========  ===============  ==================

The clock-pin energy varies by a few percent with the clock's slew, so a
data figure within about 0.1 mW of zero (the spawner's) means that those
flops' power is their clocks. In the top the same split gives 6.28 mW of
clock pins against the FIFO's 5.82 mW, 8% high for the same reason.

Does the analysis credit a gated clock?
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It does. Three flops of one cell, ``sg13g2_sdfrbpq_1``, from the activity
file and ``instances.tsv`` of the 115 MHz run:

==============================================  ================  =================  ===============  =======
Flop                                            Clock             CLK toggles (1/s)  D toggles (1/s)  Power
==============================================  ================  =================  ===============  =======
``u_spawn.active_enable[0][0]``                 ungated           229,991,000        0                5.00 uW
``u_spawn.g_channel[0].g_echo[0].value[0]``     gate duty 0.0002  40,000             1,900,000        0.08 uW
``u_profile.g_channel[0].g_echo[0].value[10]``  gate duty 0.0087  2,000,000          49,400,000       2.03 uW
==============================================  ================  =================  ===============  =======

The gated clock pin is annotated with its gate's toggle rate and costs
what that rate costs, so gating moves sign-off's figure and no pending row
is needed. The third flop shows where the profile table's 6.0 mW beyond its
SRAM goes. Its clock is nearly still, but its data input toggles 0.43 times
a cycle, because all 1,920 accumulator bits take one shared sum, and each
toggle costs the flop about 40 fJ whether or not it is clocked. The 1,920
bits take 3.67 mW, 1.70 mW of it per cycle.

The top's clock trees
~~~~~~~~~~~~~~~~~~~~~

The ``core_clk`` tree of release 2.1 has 413 buffers for 1,079 flops and the
four partition clock pins. The partitions' pins are reached after three
``sg13g2_buf_16``, 0.65 ns at slow, and the partitions' own trees put their
registers about 1.6 ns behind their pins. The tree builder balances the
top's registers against them, so the top's flops sit 10 to 14 buffers deep
(2.30 ns). The buffers by depth show where the count comes from::

    depth     1  2  3  4  5  6  7   8   9   10  11  12  13  14
    buffers   1  2  7  3  5  7  7   13  58  133 80  53  31  13
    flops                               -   -   508 199 155 124 93

The trunk that delays the top's registers behind the partition pins takes
22 buffers (depths 4 to 8). The other 368 fan out to 1,079 flops that lie
along the whole 2.1 mm column and the east strip, with sinks at five depths,
where a tree of eight sinks a buffer (the kit's fanout limit on clock nets)
needs about 155. The rest is padding for the 0.15 ns skew bound between
registers that are up to 2 mm apart. The ``traj_clk`` tree has 308 buffers
for 2,072 flops (259 leaf buffers of eight sinks each and 49 above), which
is the fanout limit alone.

Neither tree comes from stock settings: the cluster size follows the kit's
fanout limit, and the skew bound and buffer list are the project's. The
trees were left to the tree builder in release 3.0, with each new gate at
the root of its own group (next section).

Changes
-------

``doc/plan.rst`` (Power recovery) lists the gates and enables. In order of
saving per unit of timing risk, the changes taken were:

============================================================  ===============  ===================================================
Change                                                        Estimate         Timing risk
============================================================  ===============  ===================================================
accumulators' data through their channel's select             3.3 mW a part    one AND after the stage 7 adder
spawner channel state, 12 gates on a record or write          2.3 mW a part    enable from the queue head and ``epoch_start``
input FIFO entries, 16 gates on ``traj_clk``                  4.5 mW and tree  enable from ``rec_valid``, which has 8.8 ns
slot pool, free and returned masks, 2 gates                   0.9 mW a part    enables in the spawner's control loop
lane registers, 4 gates on a clear current flag               1.5 mW           registered enables across the column
FIFO output register, 1 gate on the read                      0.4 mW           the read, which ``in_ready`` decides late
============================================================  ===============  ===================================================

The accumulators' select was not on the plan's list. The accounting found
it, and it is the largest single saving. Stages 4 to 8, the strips' read
registers, ``A_DIN`` and the merge registers were left out, for the reasons
the plan gives.

Every register keeps its function, and ``doc/interface.rst`` needed no
change, because no change relies on a value that the specification leaves
free.

Layout
------

Both levels were synthesized and laid out again with the flow and
floorplan of release 2.1. The partition met its timing on the first layout:
setup at 135 MHz rose from +0.101 to +0.247 ns, on the pattern read into
the read registers, because the spawner and profile logic is lighter.

The top needed three changes to its settings before it routed with the
floorplan check clean. Each is in ``flow/echo_top.cfg.tcl`` or
``flow/gpl.tcl`` with its reason.

- Global routing left one overflow in the lane register column at
  (216, 2023) um, a Metal4 edge one track over its 5% hold-back with free
  tracks left. The gcell holds the via stacks of the VSS strap at
  x = 219 um and the router's release logic for lane 2. Moving the lane
  registers 20 um further west left the overflow where it was, so that
  change was dropped, and Metal4 now keeps all its tracks.
- The first closure run (on commit ``ee1e036``) failed the floorplan check
  at two lane registers, ``u_part1/in_valid`` and ``u_part2/in_data[122]``,
  7.8 and 9.0 um from their pins against two rows (7.56 um)::

      FAIL  lane registers 2 faults, such as u_part1/in_valid: register at (216.48, 2368.17) um, pin at y 2375.94 um

  With the FIFO entries gated, the FIFO's flops and read multiplexer had
  spread north into the lane register column (the entries of
  ``u_fifo.g_entry[8..14]`` stood at 2,360 to 2,385 um), and the legalizer
  pushed the registers aside. The lane registers are now fixed in the row
  nearest their pin, which the pins' pitch of 6.3 um allows, and each lane
  gate is moved beside the middle register of its lane, at the root of its
  subtree. It had been placed near the router, up to 1.3 mm from its
  registers.
- With the registers fixed, one Metal2 edge beside lane 2's release logic
  went a track over in global routing, at (238, 2023) um. The top's
  placement density went from 0.60 to 0.50, which spreads the west strip's
  cells. With both changes the top's setup at 135 MHz went from +0.824 ns
  on the layout before them to +0.257 ns, on the core reset into
  ``u_part0`` (release 2.1: +0.253 ns on the reset into ``u_part3``).

The same closure run also failed sign-off's ``crossings`` at the top,
because the new names of the FIFO entries' registers no longer matched the
qualified crossing's entry::

    fail unlisted/func: 2048 crossings with no [[crossing]] entry: u_fifo.g_entry[9].word[9] (traj_clk) to u_fifo.head_data[9] (core_clk).

The entry now names ``u_fifo.g_entry[*].word``. The FIFO entries were
moved into registers of their own generate blocks on the first layout, so
that the storage is no memory with 16 write clocks, which sign-off's mutant
prover could not model (``Cannot find the model for subcircuit $mem_v2``).

Gate enables and the watched paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gate-report`` times each gate group's enables at the gates' own
clock pins after placement (ideal clocks) and after the clock tree (the
tree behind each gate is built, slow and fast loaded), at both grades. The
figures are from the closure run's layouts, worst setup slack of each group
in ns:

==============================  =====  ==========  ==========  ==========  ==========  =========
Gate group                      Gates  place 115   place 135   tree 115    tree 135    hold fast
==============================  =====  ==========  ==========  ==========  ==========  =========
spawner channel state           12     2.511       1.862       1.624       0.975       0.602
slot pool (in the loop)         2      2.472       1.823       1.576       0.927       0.714
slot map (release 2.1)          96     2.751       1.501       2.346       1.096       0.455
accumulators (release 2.1)      96     4.314       3.065       3.437       2.187       0.684
input queue (release 2.1)       4      3.466       2.816       2.468       1.819       0.470
interpolation (release 2.1)     5      7.377       6.127       6.000       4.750       0.561
combine (release 2.1)           2      7.621       6.372       6.561       5.312       0.493
FIFO entries (``traj_clk``)     16     6.509       6.509       4.602       4.602       0.642
FIFO output register            1      3.975       2.725       2.963       1.714       0.787
lane registers                  4      6.380       5.130       4.763       3.514       0.619
==============================  =====  ==========  ==========  ==========  ==========  =========

The smallest, the slot pool's gates at 135 MHz, keep 0.93 ns after the
tree. The other paths named for this release, at 135 MHz after placement and
after the tree: the pattern read +0.091 and +0.222 ns (release 2.1 signed
off at +0.101 ns), the spawner's slot grant loop +0.979 and +1.083 ns, the
FIFO output register to the release logic +0.496 and +1.043 ns, the
partitions' ``in_ready`` to the release logic +1.209 and +0.975 ns, and the
east outputs' hold at fast +0.173 ns after the tree. Sign-off and the flat
timing of the closure run give the final figures (README).

Power before and after
----------------------

Sign-off's figures of the closure runs of release 2.1 (commit ``a6f7e8f``)
and release 3.0 (commit ``0327311``), at typical over the 50 sustained
epochs. ``scripts/power_table.py`` splits them.

========================================  =========  =========  =========  =========
Partition by unit (mW)                    2.1, 115   3.0, 115   2.1, 135   3.0, 135
========================================  =========  =========  =========  =========
pattern strips and read registers         13.935     13.952     12.833     12.850
profile table                             9.124      5.545      9.299      5.421
interpolation                             8.900      8.851      9.060      9.011
clock tree (buffers and gates)            7.388      6.612      8.208      7.270
spawner and slot map                      4.193      0.982      4.930      1.126
combine                                   1.926      1.934      1.943      1.951
input queue                               1.022      1.035      1.105      1.122
direction                                 0.849      0.831      0.979      0.962
scan and reset fanout                     0.035      0.041      0.036      0.041
total                                     47.373     39.784     48.394     39.753
========================================  =========  =========  =========  =========

========================================  =========  =========  =========  =========
Partition by class (mW)                   2.1, 115   3.0, 115   2.1, 135   3.0, 135
========================================  =========  =========  =========  =========
clock                                     7.388      6.612      8.208      7.270
sequential                                20.669     14.276     22.555     15.300
combinational                             4.777      4.343      4.982      4.522
macro (sign-off)                          14.540     14.552     12.649     12.661
macro (from the read count)               17.325     17.337     17.518     17.531
========================================  =========  =========  =========  =========

The spawner fell by 3.21 mW and the profile table by 3.58 mW, close to the
estimates of 3.2 and 3.3 mW. The tree fell by 0.78 mW, where the 480 state
flops and the 200 flops of the slot pool no longer hang on the ungated tree.
Release 3.0 changes no SRAM pin, so sign-off's macro figure moves only by
the layout's 0.012 mW. The read-count figure counts every cycle with
``A_MEN`` high as a read at the Liberty's 68.90 pJ (512x64) or 37.82 pJ
(256x48) and is the same in both releases. The partition's per-cycle power
outside the SRAMs fell from 16.75 to 10.70 mW: 5.11 mW in the 1,105
ungated flops (from 8.52 mW in 1,785), 3.38 mW in the tree ahead of the
gates (from 4.35 mW) and 0.39 mW in the 217 gates.

========================================  =========  =========  =========  =========
Top's own cells by unit (mW)              2.1, 115   3.0, 115   2.1, 135   3.0, 135
========================================  =========  =========  =========  =========
input FIFO                                6.764      2.920      6.898      2.964
clock tree (buffers and gates)            6.721      3.871      7.540      4.378
router and lane registers                 4.289      2.936      4.713      3.021
merge                                     3.191      3.094      3.450      3.353
epoch timebase and synchronizers          0.172      0.174      0.201      0.202
total                                     21.144     13.010     22.810     13.934
========================================  =========  =========  =========  =========

The ``core_clk`` tree went from 413 buffers (4.71 mW) to 346 buffers and 5
gates (3.48 mW), and the ``traj_clk`` tree from 308 buffers (2.01 mW) to
438 buffers and 16 gates (0.40 mW). The ``traj_clk`` tree has more buffers
because each gate drives its own subtree of 128 flops, but behind the
gates they toggle only on a write. The top with its four partitions went
from 210.64 to 172.14 mW at 115 MHz and from 216.39 to 172.94 mW at
135 MHz, against the goals of 192.0 and 198.0 mW.

=============================================  =====  =====  ============  ============
Gate group                                     Gates  Flops  Duty, 115     Duty, 135
=============================================  =====  =====  ============  ============
``u_spawn.g_channel[*].u_state_gate``          12     480    0.0783        0.0667
``u_spawn.u_free_gate``                        1      104    0.0254        0.0216
``u_spawn.u_returned_gate``                    1      96     0.0087        0.0074
``u_fifo.g_entry[*].u_gate`` (``traj_clk``)    16     2,048  0.0480        0.0480
``u_fifo.u_head_gate``                         1      128    0.4174        0.3556
``u_route.g_lane[0..3].u_gate``                4      512    0.19 to 0.42  0.18 to 0.36
=============================================  =====  =====  ============  ============

The duties are those of each gate's ``GATE`` pin over the power window.
The partition's 203 gates of release 2.1 keep their duties (0.835 and
0.711 for the replica stages, 0.0087 for the accumulators).

Equivalence with release 2.1
----------------------------

``make eq-rev`` compares the RTL with release 2.1's (commit ``a6f7e8f``),
each clock gate read as the enable of its flops. Two changes cannot be
paired register by register: the accumulators' data inputs differ from
release 2.1's while their gates are closed, and a lane register is clocked
only while its current flag is clear, which is exact only because of how
the flag follows the FIFO output register. The registers of release 2.1 are
therefore paired against a copy of release 3.0 without the select and with
each lane gate open whenever its lane is free.

=========================================  =========================================================  ==========
Comparison                                 Result                                                     Run time
=========================================  =========================================================  ==========
partition, 2.1 against the copy, paired    proved, 6,335 registers paired, 14 new gates unpaired      4 s
partition, the copy against 3.0, free      proved at the outputs and macro pins, mode replace         about 50 s
top, 2.1 against the copy, paired          proved, 3,151 registers paired, 21 new gates unpaired      1 s
top, the copy against 3.0, free            no answer, in mode replace and in mode reset               not kept
top, the copy against 3.0, k-induction     proved at the lane registers and the partitions' inputs    3 s
=========================================  =========================================================  ==========

With registers free the checker found no relation between the four
current flags and the lane registers, even from the reset with the unreset
registers chosen after it (its verdict is in ``tools/README.rst``). The
closure run therefore left that step to the locked testbench and to a check
bound into the four-state runs (``tests/fourstate/echo_lane_current.sv``):
in every cycle after the power-on reset, a lane whose flag is set equals the
FIFO output register. A copy whose flag no read clears fails that check at
both grades (``make fourstate-fails``), and the 24 four-state runs pass it.
The step has since been proved by k-induction with an open prover
(``make eq-rev-lanes``, now in ``make eq-rev``), as
``25-lane-proof.rst`` records.

``make eq-rev-fails`` drops ``s4_retire`` from the returned mask's gate in a
copy, the miss of review row R2. The comparison refuses it at all 96 bits
of ``returned_mask``. The prover's search for a trace from power-up runs out
(exit 2), so the script counts a run as a difference when the report names
register inputs that differ.

The four-state runs also check, through ``tests/fourstate/echo_gate_known.sv``
bound into the gate wrapper, that every gate's enable is known at each clock
edge once the power-on reset has acted, through the mid-run resets of the
``core_reset`` and ``traj_reset`` runs too. A lane flag that takes no reset
fails it at both grades.

Sign-off's own RTL check of the partition settles 80 of its 19,880 compare
points (``u_interp.s10_high_gain_step`` and others) by 20,000 random cycles,
and that of the top its four parity registers. Sign-off's check on release
2.1's partition (run 78's build) gives the same 80 points, so this is not
new. ``make eq-part-placed``, ``make eq-top`` and ``make check-views`` prove
the netlists of both levels equal to their RTL.

Mutants
-------

Sign-off's ``mutants`` caught 30 of 30 and 20 of 20 at every configuration
of the closure run. In its control draw it proved two mutants equivalent at
each level and drew others in their place:

===========  ===============================================================================  =========================
Level        Mutant                                                                           Settled
===========  ===============================================================================  =========================
partition    93: ``'is_record || is_profile'`` stuck at 1 in ``g_channel[4].state_enable``    sign-off's proof
partition    105: ``g_channel[7].state_enable``'s channel term stuck at 1                      sign-off's proof
top          92: ``u_part1.u_spawn.u_free_gate.enable`` stuck at 1                             sign-off's proof, the equivalence tool
top          102: ``'head_valid & ~malformed'`` stuck at 1 in the router's ``record``          sign-off's proof, the equivalence tool
===========  ===============================================================================  =========================

The first three widen a new enable, the case of review row R4, which gives
back release 2.1's clocking for that group. On the first layout, before the
FIFO entries became registers of their own, mutants 92 and 102 survived the
top's draw, because sign-off's prover could not read the 16-clock memory
and tried no equivalence. Both were compared by hand with the equivalence
tool, with ``tools/equiv_rev.tcl`` on copies of ``build/eq-rev/paired/rtl``:

- 92, the free mask's gate enable tied to 1, against release 2.1's
  partition with registers paired: proved (exit 0), after the tool's rule
  on pulses at gate enables was switched off, because that rule refuses a
  gate with a constant enable.
- 102 against the copy at the top with registers paired: proved, 3,151
  registers paired. ``record`` acts only through terms that also need a
  nonzero ``target``, which needs a valid, well-formed packet.

These two runs were made by hand. ``make eq-mutants`` now rebuilds all four
mutants of the table in copies of the RTL, by edits in the Makefile that
follow sign-off's description of each, and compares each with the unmutated
RTL. The partition's three change
a gate's enable, and a gate whose enable differs on both sides does not
pair, so they are compared at the outputs and macro pins with registers
free, in about a minute each. Mutant 92 is proved on the partition, which
covers its instance in ``u_part1``. Mutant 102 is proved at the top with
3,155 registers paired. All four are proved equal, in 163 s together, and
``make eq-mutants-fails`` shows that the free mask's gate enable stuck at 0
is refused, with ``lane_data[120]`` differing 35 cycles after power-up.

Closure and release runs
------------------------

The closure run on commit ``0327311`` was one ``make signoff`` from a clean
clone beside the lock, with an empty build folder and an empty home folder,
on eight threads. It took 4,478 s and gave::

    SIGNOFF PASS echo_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_part_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS echo_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record
    own-checks: PASS at 115 135 MHz

The power goals passed in each run (sign-off's ``goals``). The own checks
were the four-state runs at both grades with the gate enable and current
flag checks, the floorplan checks, scan shift through all 20 chains, flat
timing and port clocks at both grades, outline, shape, the strict antenna
deck (0 markers), the views read back, the PDK's extra DRC rules on both
levels (946 s and 615 s, 0 faults) and ``make eq-rev``. ``make gate-report``
followed on the same build. Then ``signoff run --release`` of each
configuration, each with its own ``--out``, took 1,350 s and gave::

    SIGNOFF PASS echo_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_part_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS echo_top_135: 31 passed; not applicable: frozen, rebuilt, faults

The run
wrote ``runs/signoff.csv``, which is committed with this record.

``make own-checks-fails`` ran last on the same clone. Every check refused
its bad input but one: ``check-floorplan-top-fails`` could not plant its
fault, because it named the moved lane register by its old cell name
(``$_DFFE_PP0P_``, now ``$_DFF_PP0_``), and a fixed register cannot be
moved. Commit ``6781f47`` mends the planted input, and the same target on
the closure's build (``make -o build/echo_top/place.odb
check-floorplan-top-fails``, after pulling that commit) then refused the
register moved 200 um south::

    FAIL  lane registers 1 faults, such as u_part2/in_data[40]: register at (216.00, 1310.11) um, pin at y 1509.06 um

Not run
~~~~~~~

- The top's last equivalence step, from the open lane gates to the current
  flags, had no proof in the closure run (above). It was proved later by
  k-induction (``25-lane-proof.rst``).
- The planned trees of the top were not changed: the counts come from the
  kit's fanout limit, the balance against the partitions and the skew
  bound, not from stock settings.
- The candidates left out in ``doc/plan.rst`` were estimated, not tried.
- The SRAM figures remain the analysis's weighting; the read-count figures
  are estimates from the enables and the Liberty's typical energy.
- Density rules, IR drop with real bumps and more than one SPEF corner, as
  in release 2.1.
