Design review
=============

The plan was reviewed twice by reviewers who had no part in it and got only
the requirements and the plan. Each finding below is a concrete failing case
that held for the plan, with its fix and the test or run that covers it. A
test or run marked "planned" does not exist yet, and one marked "to be
run" exists but has not run yet.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Grid index 11 at weight 0.25: both banks were addressed from one index, so the even bank returned azimuth 10 instead of 12 and the weights went to the wrong columns. At index 31 the even neighbour lies in the other strip. Half of all grid positions were wrong.
     - serious
     - Even bank at ``(a + a[0]) mod 64``, odd bank at ``a | 1``, each with its own row and strip select, words swapped by ``a[0]`` before the azimuth step.
     - bench run ``pattern`` (indices 0, 11, 31, 62, 63)
   * - R2
     - Phases 0xFF00 and 0x0100 at weight 1/2 gave 0x8000 instead of 0x0000 wherever the pattern phase crosses the wrap, and a model from the same plan repeated it.
     - serious
     - Phase interpolated on the wrapped signed difference from the first corner, in both steps, in model and RTL.
     - model self-test (hand-computed example), bench run ``pattern``
   * - R3
     - Profile write and echo enable in the same epoch: the enable acted at once and the profile only at the flip, so the echo ran an epoch on a stale profile.
     - serious
     - Enables are double-buffered and flip at the same ``epoch_start`` as profiles.
     - bench run ``config``
   * - R4
     - ``traj_rst_n`` asserted 0.2 ns before a ``traj_clk`` edge: its asynchronous clear of ``rec_ready`` moved the write enable inside the setup window of the pointer flops and left the pointers inconsistent for good.
     - serious
     - The trajectory reset reaches the write side only through a plain two-flop synchronizer and clears ``rec_ready`` synchronously.
     - bench run ``traj_reset``
   * - R5
     - Core reset: the bank bits cleared while the SRAMs kept stale data, and a pattern write in flight could hit a wrong word. The plan claimed the tables were kept.
     - serious
     - Tables are undefined after a core reset and the host reloads them before enabling any echo. The NCO bank takes the same core reset.
     - bench run ``core_reset``
   * - R6
     - All 96 echoes enabled, one disabled and re-enabled in one epoch: the next-free register had no valid bit and granted slot 0 twice. A strobe held high made every cycle an epoch start, and a missing strobe had no outcome.
     - serious
     - Next-free register with a valid bit, and an echo that finds the pool empty issues nothing until its next record. Epoch start on the rising edge, an early strobe restarts the count, a missing one is replaced at the end of the count.
     - bench runs ``slots``, ``epoch`` and ``edges`` (empty pool)
   * - R7
     - The partition outline of 1,950 x 975 um left 19.8 um2 per cell. Scan flops, the tree and repair give 406,000 to 424,000 um2 placed, so utilization would be 57%.
     - serious
     - Outline derived from about 26 um2 per placed cell and recomputed from the synthesized area at RTL freeze.
     - floorplan check (``scripts/check_floorplan.tcl``) on the placed partition
   * - R8
     - A registered SRAM address loaded at the end of stage 5 reaches the macro only in stage 6, so the read registers captured the previous replica's words.
     - serious
     - Each SRAM's own input register is the stage register, with the address driven straight from the stage logic.
     - bench run ``latency`` (16 cycles up to release 1.2) and the placed timing report of the address paths. Release 2.0 changes the latency, and the probe prints 18 for a record alone at both grades (row A4).
   * - R9
     - TopMetal2 runs in the same direction as the Metal1 rails, so a TopMetal2-only top grid could not reach the top's own cells.
     - serious
     - Vertical TopMetal1 straps down to the rails in the top's west and east strips.
     - flow supply check in CI, sign-off grid check at the top
   * - R10
     - Centred in the old outline, the strip column overlapped the profile strip by 13.7 um once the channels were wider than 45 um.
     - serious
     - The strip column's west edge lies at least 640 um from the partition's west edge.
     - floorplan check and the flow's macro check in CI
   * - S1
     - After a core reset, profile P written alone in epoch k flipped the pair to copy 1. An enable written alone in epoch k+1 then flipped it back to copy 0 with an undefined profile. A profile-only update of a running echo switched it off.
     - serious
     - Profile and enable have separate bank and pending flags, both flipping at ``epoch_start``.
     - bench run ``config``
   * - S2
     - An echo with a 100 Hz Doppler offset kept the direct path's carrier phase for ever, because no stage held phase per replica.
     - serious
     - A 20-bit Doppler phase accumulator per (channel, echo) pair, advanced by each replica and added to the carrier phase.
     - model self-test (5,000-epoch example), bench run ``doppler``
   * - S3
     - Core reset asserted just before a ``traj_clk`` edge dropped ``rec_ready`` asynchronously inside the setup window of the trajectory engine's flops.
     - serious
     - The write side takes the core reset through a plain two-flop synchronizer on ``traj_clk``, so ``rec_ready`` falls synchronously. ``test_mode`` keeps the direct path.
     - bench run ``core_reset`` (``rec_ready`` changes only after ``traj_clk`` edges)
   * - S4
     - A trajectory engine that clears ``rec_valid`` asynchronously in its own reset moves the write enable inside the pointer flops' setup window.
     - serious
     - The west interface requires ``rec_valid`` and ``rec_data`` to change only synchronously to ``traj_clk``, in reset too, until ``rec_ready`` is low. The engine's owner has not confirmed the rule yet.
     - interface rule only, no test can show an asynchronous input in RTL simulation

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Failing case
     - Fix
     - Covered by
   * - The throughput figure is per lane, and each configuration write costs its partition a cycle.
     - The workload carries records only. A second run interleaves writes.
     - bench runs ``workload`` and ``mixed``
   * - Full throughput needs records in ascending channel order.
     - Stated as a rule of the west interface.
     - bench run ``workload``
   * - A write in the ``epoch_start`` cycle, a disabled echo that still holds a slot, and the epoch of a record were not defined.
     - Defined in ``doc/interface.rst``: a profile or control write issued in the ``epoch_start`` cycle is ordered after the flip and a pattern write has no epoch, the spawner visits the echo to retire it, and a record belongs to the epoch of its first replica.
     - bench runs ``slots``, ``config`` and ``edges`` (a record across the flip, and pattern, profile and control writes issued at the flip edge and one edge before it)
   * - Word 31 of each azimuth has no real upper neighbour.
     - The elevation weight is forced to 0 at index 31.
     - bench run ``pattern``
   * - The partition's scan ports had no budget.
     - 18 ns, the top's 16 ns plus its wire.
     - partition shift-mode constraints
   * - Hold into the SRAMs needs one or two delay cells on about 350 inputs per partition.
     - Room for them in the channels between the strip pairs.
     - routed hold at the fast corner in sign-off and in the flat timing check

Findings at closure
-------------------

These cases came up once both levels had signed off, from the flat timing
check and from what is known of hardened blocks in this PDK. They were
handled like the review findings.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Flat timing gave +0.001 ns of hold at the fast corner on ``u_merge`` to ``desc_data[315]``, against +0.194 ns in the top's own sign-off. The partitions' registers, nearly all of the block's, arrived 62 ps after the top's own, and the port budgets count from the mean of all of them.
     - serious
     - Clock ECO on the routed top that brings the top's registers to the partitions' mean arrival at the fast corner (one buffer stage ahead of the top's own branches).
     - flat timing check, ``runs/12-clock-balance.rst`` and the closure run (``runs/13-closure.rst``)
   * - A net that crosses a partition's edge can break the antenna rule in the GDS while the router's check passes, because the partition's abstract has no antenna values.
     - serious
     - A diode beside each partition input and each gate that a partition drives, placed before global routing.
     - stricter antenna check of the top's GDS (``make antenna-strict``, ``runs/09-antenna-strict.rst``), 1,724 markers without the diodes and none with them
   * - The PDK's extra DRC rules are left out of every sign-off run above 10,000 cells, the release run included, so they would never run.
     - minor
     - A run of its own with the extra rules on (``make drc-extra-part``, ``make drc-extra-top``).
     - ``runs/11-extra-drc.rst`` (no marker)
   * - The 3% IR-drop limit was not shared out where the supplies are held ideal, so the two levels' figures could not be added up.
     - minor
     - Each level is held ideal at its own pins, 2% inside the partition and 1% at the top (``doc/plan.rst``, Power, scan and clock gating).
     - sign-off ``ir`` at both levels in the closure run

Speed grade at 135 MHz
----------------------

The 135 MHz grade (``doc/plan.rst``, Speed grade at 135 MHz) was reviewed
like the plan, by a reviewer who had no part in it and got only the
requirements and the plan. Rows G1 to G5 are the faults that the grade's own
plan started from, the other rows came from that review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A 1 MHz strobe at 135 MHz with the fixed count of 115: the timebase raised its own ``epoch_start`` 20 cycles before every strobe, so the banks flipped and slots returned twice per epoch. The 7-bit counter cannot count to 134.
     - serious
     - The epoch length is an 8-bit field, reset value 115, written by a timebase write before any echo is enabled.
     - bench run ``epoch`` at 135 MHz with the field at 135 (strobe held high, early and missing, writes in mid-epoch and against the strobe's edge) and at 115 MHz on the reset value (``runs/16-epoch-length.rst``)
   * - G2
     - At 135 MHz the west port gives a lane one record per 8.64 cycles, so its 96 descriptors span about 104 cycles, and a 96-cycle goal fails whatever the design does.
     - serious
     - The refresh goal is held in time, 834.8 ns, which is 112 cycles.
     - ``workload`` at 7.4074 ns prints ``refresh_cycles`` 103, checked by the ``echo_top_135`` goal. Release 2.0 holds ``span_cycles`` of all four lanes to the same 112, and prints 103 (``runs/22-lane-alignment.rst``).
   * - G3
     - The pattern read with the register at the pins needs 7.15 to 7.27 ns against 7.185 ns, before the strip mux. The release 1.0 layout misses by 0.212 ns at 135 MHz.
     - serious
     - A read register per strip with the mux in stage 9, each bit placed next to its pin, and the strips' clocks 0.30 to 0.60 ns ahead as a step of the clock tree script. ``A_MEN`` and the address pins are budgeted with the advance.
     - sign-off slack of ``echo_part_135``, with the read, ``A_MEN`` and address paths before and after in ``runs/15-grade-135.rst``
   * - G4
     - The locked testbench expects the first descriptor exactly 16 cycles after the record, so an added stage fails ``edges`` at both grades.
     - serious
     - No stage is added. The strip mux moved from stage 8 into stage 9. Release 2.0 changes the latency itself and the bench is no longer locked. It spends the reserve, so no stage may be added at all (row A2).
     - the locked bench at both grades, latency 16 cycles, up to release 1.2. Release 2.0: the latency figure and probe of rows A3 and A4 (``runs/22-lane-alignment.rst``).
   * - G5
     - The plan named the interpolation as the partition's worst path, while the pattern read was worse, so every path under about 1.25 ns of slack fails at 135 MHz, not one.
     - minor
     - The plan names the pattern read and lists every group of the first 135 MHz placement.
     - the path list in ``runs/15-grade-135.rst``
   * - R1
     - After a core reset at 135 MHz the length in force is 115 until the next epoch start, and the plan did not say what the host must do, or what happens if it never writes the length (an epoch start 20 cycles before every strobe). No legal range was given.
     - serious
     - ``doc/interface.rst`` gives the host's sequence after a core reset, what a missing write does, and the range (1 to 255, 0 means 256). There is no read path, so no status bit was added.
     - bench runs ``core_reset`` and ``traj_reset`` at 135 MHz, which write the length after every core reset; ``epoch`` at 135 MHz for the pending rule
   * - R2
     - The plan's split of the partition budget said the partition keeps 4.0 ns and the top 4.4 ns, the reverse of the SDC, which gives the outside 4.0 ns (3.4 ns at 135 MHz).
     - minor
     - The text now follows the SDC: 3.4 ns outside and 3.785 ns inside at 135 MHz, with the sum checked by the top's sign-off and by flat timing.
     - sign-off of ``echo_top_135`` and flat timing at 135 MHz (setup into the partitions)
   * - R3
     - The 128 added read register bits raise the placed utilization on the frozen outline, and the plan did not say so.
     - minor
     - The plan states it. The outline stays frozen, and the floorplan check holds utilization within 2 points of 52%.
     - sign-off ``placement`` and ``make check-floorplan-part``
   * - R4
     - One step up the clock tree can move a strip's clock by more than the 0.10 ns window of the advance, and a leaf buffer shared with read registers would move them too.
     - minor
     - The step moves the leaf buffer only when it drives the strip alone, else the strip's pin. It stops at the first advance of 0.30 ns or more, passes by a net that already drives eight loads, and fails the flow above 0.6 ns.
     - the clock tree step's log in every build (0.323 to 0.521 ns in release 1.1)
   * - R5
     - The first placement's slacks near zero were taken with ideal clocks, without the OCV that the tree brings.
     - minor
     - The groups were timed again by sign-off after routing.
     - ``runs/15-grade-135.rst`` (sign-off at 135 MHz)
   * - R6
     - The plan gave OCV on the insertion delay as the reason for the crossing bound of 6.8 ns, which is 8.0 ns scaled by the period.
     - minor
     - The reason now names the scaling and the margin left for OCV.
     - sign-off ``sdc`` of ``echo_top_135`` (longest bound 6.8 ns)
   * - R7
     - With the mux in stage 9, a mux that read the stage-7 strip select would take the wrong strip's word for back-to-back replicas that switch strips.
     - minor
     - The select is registered again in stage 8 (``s8_even_select``, ``s8_odd_select``).
     - bench run ``pattern`` at both grades, with back-to-back replicas across the strip boundaries and the wrap
   * - R8
     - Sixty-four scan flops are wider than a strip's pin row, so the read registers cannot all sit in one row next to their pins.
     - minor
     - The plan says they spread over the channel's rows next to the pins.
     - the placement step's log (256 registers moved)
   * - R9
     - The refresh figure is per lane; all 384 descriptors of an epoch span more cycles because lane 3 starts later.
     - minor
     - The figure stays per lane, as ``doc/interface.rst`` and the specification's goal define it, because each lane feeds its own part of the NCO bank. Release 2.0 changes this fix. The span across the lanes becomes a figure of its own with goals of 96 and 112 cycles, and the router aligns the lanes (rows A1 to A4).
     - ``make span`` measured 101 and 109 cycles across the lanes on release 1.1 (``runs/18-span.rst``), because the locked bench prints the figure per lane only. Release 2.0: ``FIGURE span_cycles`` at both grades (``runs/22-lane-alignment.rst``).
   * - R10
     - The write pins ``A_WEN`` and ``A_REN`` also lose the advance, and the plan budgeted only ``A_MEN``.
     - minor
     - Their slack was measured.
     - ``runs/15-grade-135.rst`` (``A_WEN`` 3.755 ns, ``A_REN`` 4.410 ns or more)
   * - R11
     - The plan gave no power or IR figure at 135 MHz.
     - minor
     - Sign-off measures both grades with each grade's workload.
     - sign-off ``power`` and ``ir`` of all four configurations (``runs/17-release-1.1.rst``)

Descriptor parity (release 1.2)
-------------------------------

The functional ECO after release 1.1 (``doc/plan.rst``, Descriptor parity)
went through two plans, each read by one reviewer who had no part in it and
got the requirements and the plan. The first plan put an epoch tag into
descriptor bit 34, an epoch parity in each partition that inverts at every
epoch start, and was dropped on T1. Rows T2 to T4 were carried into the
second plan, which puts an even parity over bits 127:34 of each lane into
bit 34 and was adopted. Its review found no serious fault (rows P1 to P4).
It recomputed the tree's timing with the lane wire against the top's
3.4 ns, the area in the east strip, the inversion for lanes 1 and 2 and the
reset values 0, 1, 1 and 0, and found that they hold.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A missing strobe: the timebase raises ``epoch_start`` itself and the tag inverts, while the NCO bank, which sees only strobes, does not. After a core reset at 135 MHz with the length still 115, the count raises a start up to 20 cycles before the strobe (about one reset phase in seven), so the tag inverts twice for one strobe and every later tag is wrong until the next reset.
     - serious
     - The tag was dropped. Counting strobe edges alone would need the cause of each start inside the partition, and no frozen partition pin carries it. The parity holds no epoch state, so no strobe can upset it.
     - ECO bench run ``epoch`` (strobe held high, early and missing) with the parity check, at both grades (``runs/20-eco1-parity.rst``), in release 1.2. Release 2.0: the bench's own parity check in its ``epoch`` run at both grades (``runs/22-lane-alignment.rst``).
   * - T2
     - The outputs that become switching have no port buffer, because the flow's port buffering skips constant outputs, so the electrical check fails.
     - minor
     - A port buffer at each new switching output. On the routed top of release 1.1 every output, constant ones included, already has its own ``sg13g2_buf_1``, so the four parity ports keep theirs and only its input moves.
     - sign-off ``electrical`` of ``echo_top_eco1`` and ``echo_top_eco1_135`` (19 of 19 items), with the port buffers of ``desc_data[34]``, ``[162]``, ``[290]`` and ``[418]``, in release 1.2. In release 2.0 these outputs switch from synthesis on, so the flow buffers them like the other ports. Covered there by sign-off ``electrical`` of ``echo_top`` and ``echo_top_135`` (``runs/22-lane-alignment.rst``).
   * - T3
     - The cell estimate left out the kit's reset pins and the hold mux, and a goal of twice the estimate left about six cells for clock and hold buffers.
     - minor
     - The estimate counts every certain cell as the figure counts cells: 360 XOR2, 4 scan flops and 2 inverters, with room for repair buffers, about 400, and the goal is 800. The 364 diodes are placed too, but the figure does not count them.
     - sign-off ``goals`` of both ECO configurations: ``cells_added`` 366 (repair added none), and the script placed 730 cells with the diodes, in release 1.2. Release 2.0 has no ECO and no such goal.
   * - T4
     - The released retire row says every field below slot, channel and echo is 0, which bit 34 no longer is.
     - minor
     - The descriptor table and the retire row of ``doc/interface.rst`` name bit 34.
     - the ECO's ``mixed`` run, whose epochs 6 and 7 retire 96 replicas on each lane, at both grades, in release 1.2. Release 2.0: the bench's own parity check on retire descriptors (``runs/22-lane-alignment.rst``).
   * - P1
     - Filler cells listed under ``except`` of the ``[frozen]`` table match no change, because the placement comparison skips fill, so the frozen check fails on its unused entries.
     - minor
     - Fill is not listed. The plan then listed the four tie cells it meant to replace, but release 1.1 has none per bit. The ECO moves the inputs of the four port buffers instead, removes and moves no start cell, and the table has no ``except`` entry.
     - sign-off ``frozen`` of ``echo_top_eco1`` and ``echo_top_eco1_135`` (``cells_moved`` 0, no ``except``), in release 1.2. Release 2.0 has no ECO and no ``[frozen]`` table for the top.
   * - P2
     - The goal for nets rerouted was twice the 364 lane nets, while sign-off's figure also counts the new nets, about 750 in all, so the goal fails at both grades.
     - minor
     - The estimate counts as the figure does, 750 nets, and the goal is 1,500.
     - sign-off ``goals`` of both ECO configurations: ``nets_rerouted`` 749, in release 1.2. Release 2.0 has no such goal.
   * - P3
     - In scan shift the merge registers are part of a chain, so the parity does not hold in every cycle as the plan wrote it.
     - minor
     - The rule holds in mode ``func``, and the NCO bank ignores the parity while ``test_mode`` is high (``doc/interface.rst``, Parity).
     - the ECO's parity check in every functional cycle of its 24 bench runs, reset included, and ``make eco1-bench-fails``, in release 1.2. Release 2.0: the bench's own parity check in every functional cycle of every run (``runs/22-lane-alignment.rst``).
   * - P4
     - A parity register on a plain leaf buffer arrives about 0.2 ns before the delayed leaves of the east launch registers at fast. An east register at their mean arrival has only 0.14 to 0.18 ns of output hold margin, so the new switching port misses output hold.
     - minor
     - Each parity register hangs on a delayed leaf of its own lane's east launch registers, with room under the fanout limit of 8, so it arrives with them. In release 2.0 the parity registers are merge registers from synthesis on, and the clock tree and clock ECO must put them on their lane's delayed leaves in the same way.
     - flat hold at fast at the four parity ports, +0.107 to +0.230 ns (``make eco1-flat-timing``), and sign-off output hold at fast, worst +0.208 ns at ``desc_data[34]``, in release 1.2. Release 2.0: flat hold and sign-off output hold at fast at the same four ports (``runs/22-lane-alignment.rst``).

Lane alignment (release 2.0)
----------------------------

The lane alignment of release 2.0 (``doc/plan.rst``, Lane alignment) was
reviewed like the plan, apart from its writing and from the requirements
and the plan alone. The review worked cases through the new
router step by step: an ascending stream at 115 and 135 MHz, a record
alone, configuration packets, gaps, resets and the budgets. A gap-free
ascending stream at 115 MHz gave a span of 96 at every clock phase, and no
record took more than 21 cycles. The spacing of records within a stream (1
or 2 cycles at 115 MHz, 2 or 3 at 135 MHz), the cycles held, the absence of
idle lanes at 115 MHz, the order within each partition, freedom from
deadlock and the cell estimate were recomputed and found to hold. A caveat
of the plan, a span of 97 after a late synchronizer, was found not to
arise and was removed. Rows A1 to A4 are the faults that were found. Their
tests ran in the closure run of release 2.0 (``runs/22-lane-alignment.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A group split by the cap of 6 cycles or by a configuration packet formed again only with the next four records. At 135 MHz the cap releases lanes 0 to 2 one cycle before channel 3 arrives, channel 3 then waits about 6 cycles for channels 4 to 6, and about half of all groups split this way. At 115 MHz one profile write between channels 2 and 3 starts lane 3 8 cycles late, a span of 104, where release 1.2 gives 103 for the same packets.
     - serious
     - A release that leaves lanes empty opens them. A record for an open lane goes straight through, and holding starts again with the first record for a released lane. The same profile write then gives 98.
     - bench run ``latency`` with profile, enable, pattern and timebase writes inside groups and a group split by the cap at both grades, the ``workload`` run at 135 MHz, whose later groups the cap splits, and ``FIGURE span_cycles`` at both grades (``runs/22-lane-alignment.rst``)
   * - A2
     - The alignment uses up the latency reserve, because lane 0's first record takes 21 cycles in every epoch at 135 MHz. The 135 MHz plan's fallback, a stage paid from the reserve, would then break the bound, and a cap of 5 that wins back a cycle gives a span of 97 at 115 MHz. Each partition's ``in_ready`` now runs through the release logic the length of the column, about 3.4 mm.
     - serious
     - The plan says that release 2.0 spends the reserve, and withdraws the fallback. The path from the FIFO output register to the lane registers and the ``in_ready`` release path are timed at the first placement, before the RTL is frozen.
     - path reports of both paths at 135 MHz from the first placement, in ``runs/22-lane-alignment.rst`` (``runs/22-lane-alignment.rst``)
   * - A3
     - The latency figure came from a record alone (18 cycles), while the record at the bound is lane 0's first record of a stream (21). A cap that fired one cycle late would give 22 at 135 MHz in every epoch, and the figure would still read 18.
     - serious
     - ``FIGURE latency_cycles`` is the larger of the record alone and the worst first record of a partition that was idle when its record was released. The ``phases`` run times that record at phases across a whole core period, those in which channel 3 is 6 cycles behind channel 0 at 115 MHz included.
     - the bench's latency figure against the goal of 21 at both grades, and bench run ``phases`` (``runs/22-lane-alignment.rst``)
   * - A4
     - A lane register loaded at the end of cycle 1 stands where the broadcast register stood, so no stage goes away. A record alone then takes 19 cycles and lane 0's first record 22.
     - serious
     - The lane register is loaded at the end of cycle 0, from the decode of the FIFO output register, and holds the packet in cycle 1.
     - the latency probe printing 18 for a record alone (``runs/22-lane-alignment.rst``)

Release 2.0 after sign-off (release 2.1)
----------------------------------------

Release 2.0 was examined once more after its sign-off, against the
requirements and its own records. The rows below are the faults found, each
with a failing case from the release's own files. Release 2.1 changes no
functional RTL and keeps both layouts, and its closure run covers every row
(``runs/23-sustained-workload.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Sign-off's power averaged the whole ``workload`` run, 18.7 us, of which about 6 us carried descriptors, and its six epochs were 101 to 112 cycles long. The partition's 22.68 mW and the top's 109.65 mW were mostly the pattern, profile and enable writes of the set-up, not a block refreshing 384 replicas every microsecond.
     - serious
     - The ``workload`` run has 50 epochs behind a periodic strobe of 115 or 135 cycles, 48 records after each strobe and every echo active. The set-up is 16% of the run, and sign-off's power is averaged over the 50 epochs alone, between the strobes that the bench prints as ``sustained_start_ns`` and ``sustained_end_ns``.
     - bench run ``workload`` at both grades, sign-off ``power`` and ``ir`` on it, the power tables of ``scripts/power_table.py``
   * - S2
     - Each pattern strip showed 0.49 to 0.59 mW, about 150 reads at the strip's 68.9 pJ, where the RTL made about 290 reads per strip.
     - minor
     - No design change. The power analysis weights the SRAM's read state by the product of the enable pins' separate duties, so it credits only part of the real reads. The run record derives the figure from the pins' duties and gives an estimate from the real read count, and the README marks the macro power as an estimate.
     - ``scripts/power_table.py`` on the closure run's sign-off folders
   * - S3
     - The ``workload`` and ``latency`` runs placed the first four records only at phases that put channel 3 six cycles behind channel 0, so the 5-cycle gap at 115 MHz and a first group split by the cap at 135 MHz were never timed.
     - serious
     - The ``phases`` run accepts the first record of an epoch at 44 phases across one core period at 115 MHz and at 38 at 135 MHz, in steps under 0.2 ns, checks each exact figure against the model and the bound of 21 where an edge within 1 ns of a core edge decides it, and prints how many phases gave each gap and latency. ``doc/interface.rst`` (Timing of one replica) lists the outcomes.
     - bench run ``phases`` at both grades
   * - S4
     - ``rtl/top/echo_classify.sv`` was no longer instantiated but every ``rtl/top/*.sv`` glob still compiled it.
     - minor
     - The file is removed. The synthesized netlists of both levels are unchanged.
     - sign-off ``design`` and ``rtl`` in the closure run
   * - S5
     - Sign-off's RTL comparison at ``echo_top`` settles 4 of 10,530 compare points, the merge's lane parity registers, by 20,000 random cycles and not by a proof, and no document said so. CI proved only the partition.
     - minor
     - The README and the run record say it. CI now also proves the top's synthesized netlist equal to its RTL with the partitions as black boxes (``make eq-top``), which covers the parity at the four lane outputs, and ``make check-views`` proves the hand-off netlist of the top.
     - CI step ``equivalence-top``, ``make check-views``
   * - S6
     - ``tests/cases/README.rst`` said that the two profile-write cases fail on the release 2.0 RTL, and they pass since commit ``0b30808``. The README listed the east-edge output hold of +0.160 ns as open without saying what was open.
     - minor
     - Both corrected. The output hold has margin and is no longer listed as open.
     - the documents themselves

Power recovery (release 3.0)
----------------------------

The power recovery (``doc/plan.rst``, Power recovery) was reviewed by one
reviewer with no part in it, who had the requirements and the plan only.
Cases were worked through the new gates for a sustained stream, an epoch
start, a slot grant and release, FIFO writes and reads and both grades. The
savings needed (3.37 and 3.39 mW per partition, 5.16 and 4.83 mW of the top's
own cells with the partitions at their goals), the enable duties and the
enable budget from a partition input (4.435 ns at 115 MHz and 3.785 ns at
135 MHz before gate setup and the tree behind the gate) were recomputed and
hold. The rows below are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The partition's power rises only 1.02 mW from 115 to 135 MHz, while its ungated flops alone should add about 1.5 mW. The class figures explain it: clock and flops rise by about 2.7 mW and the SRAMs fall by 1.89 mW, because the power analysis credits reads at the product of the pins' separate duties and ``A_REN`` is high less often at 135 MHz. The same weighting would credit a false saving of about 5 mW per partition to driving ``A_REN`` only on the addressed strip.
     - serious
     - The plan gives the class figures of both grades and the per-cycle power that the grade comparison must match. A change to an SRAM pin's duty is counted from the read count at the Liberty's energy, and the run record gives both figures. Release 3.0 changes no SRAM pin.
     - the accounting by unit, class and grade in ``runs/24-power-recovery.rst`` (``scripts/power_table.py --grade``), and its table of sign-off's SRAM figures beside the read-count figures
   * - R2
     - Gating the returned slot mask by grant and ``epoch_start`` misses the release. A disabled echo's retire descriptor in a cycle with neither never sets its returned bit, so the slot is lost until a core reset, and with all 96 echoes enabled one echo goes without a slot in every epoch.
     - serious
     - A gate's enable covers every event that writes its flops. The free mask and the waiting slot are gated by grant or ``epoch_start``, the returned mask by release (``s4_retire``) or ``epoch_start``.
     - bench runs ``slots`` and ``edges``, ``make eq-rev-part`` at the slot masks, and ``make eq-rev-fails``, where a returned mask gated by ``epoch_start`` alone is refused
   * - R3
     - A register gated by its incoming valid alone cannot clear its own valid. ``desc_valid[0]`` would stay high for about 19 cycles after lane 0's last descriptor of an epoch, and the FIFO output register would repeat the last record of a burst. Configuration writes pass stages 4 to 8 as bubbles with the replica valid low.
     - minor
     - Gates take payload bits only, and no valid flag of release 3.0 is behind a new gate. The FIFO output register's payload is gated by the read and its valid keeps its own clock. Stages 4 to 8 and the merge registers are not gated in release 3.0, and a lane's east launch registers keep one clock.
     - bench runs ``workload``, ``config`` and ``latency``, flat hold at fast at the east outputs (``make flat-timing``)
   * - R4
     - A mutant that forces a new enable to 1 restores release 2.1's clocking for its group, so no test can kill it, now or after the lock is lifted.
     - minor
     - A surviving mutant on a new enable is compared with the design by the equivalence tool and recorded as an equivalent mutant where they are proved equal.
     - sign-off ``mutants``, and ``make eq-mutants``, which proves its four equivalent mutants equal to the RTL (``runs/24-power-recovery.rst``)

Spare cells and the metal-only ECO (release 3.1)
------------------------------------------------

The spare cells and the exact mute (``doc/plan.rst``, Spare cells, and
``doc/interface.rst``) were reviewed by one reviewer with no part in the
plan, who had the requirements, the plan and sign-off's notes on structure,
frozen and ECO routing. Cases were worked through a muted echo in a
back-to-back stream, both grades, scan shift, the ECO's routing and the
budgets. The residual of a muted echo (up to 11 LSB), the flag on stage 9's
gated clock staying with its replica across bubbles, the partition's reach
of about 110 um at 2%, the parity over the new gain bits and the frozen
tables were found to hold. The rows below are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With the flag held one stage, sixteen masks after the stage 10 adder would draw on eight groups up to about 250 um away, a round trip of up to 0.9 ns at slow on a path that no instance may repair, and a flag with 17 loads.
     - serious
     - At attenuation 0 the product is at most 5, so only its three low bits are masked. The mask sits at stage 10's input, where the three low bits had 5.2 to 6.0 ns of setup slack at 135 MHz on the base (``make eco2-mask-site``), and the whole change takes 13 spares from eight groups.
     - ``make eco2-mask-site`` on the base, ``make eco2-paths``, and sign-off ``slack`` of ``echo_part_eco2_135``
   * - M2
     - A muted case compared only with the patched model passes when model and RTL leak alike.
     - minor
     - The bench checks on its own that every muted replica's gain is 0, and the model's product at ``amp_att = 0`` is checked for all 65,536 pattern gains.
     - the ECO bench's run ``muted`` (``make eco2-bench``), ``make eco2-model-check``, and ``make eco2-bench-fails``, where the case fails on the base
   * - M3
     - The router also moves neighbouring nets and the clock trunks in an ECO, which changes more masks, can break the rerouted-net goal and can shift the strips' clock advance and the east launch registers.
     - serious
     - Every net that the ECO does not touch is held as fixed metal while the touched nets are routed, and the routing is spliced into the base's layout. Nets whose wires shut in a used spare's pins are released and counted. Clock arrivals at every strip read register and east launch register are compared with the base at both corners.
     - sign-off ``frozen`` and the ECO's goals, ``make eco2-clocks`` (with ``make eco2-clocks-fails``), sign-off ``slack`` and flat hold at fast at the east outputs
   * - M4
     - The k-induction invariant "a lane whose flag is set equals the FIFO output register" was shown false for a lane held while the FIFO output register moves on. Not a fault: every read of the FIFO output register clears the flag.
     - minor
     - No change. The proof takes the flag rule and the equality of the two routers' hold control as lemmas. The update rule was not needed.
     - ``make eq-rev-lanes`` (``runs/25-lane-proof.rst``), and ``make eq-rev-lanes-fails``, where a flag that no read clears is refused
   * - M5
     - "The nearest chain" can put a spare flop into a chain of the other clock, with no lockup latch between the two trees in shift.
     - minor
     - A used spare flop joins the nearest link between two flops of its own clock. The partition has ``core_clk`` only.
     - the floorplan check's chain item and scan shift through every chain of the ECO (``make own-checks-eco2``)
   * - M6
     - A group's tied inputs exceed one tie cell's fanout, and the top's two long strips need more than 2% of its cell area for a reach of 100 um.
     - minor
     - Four low and one high tie cell per group, at most 8 pins each, counted in the group's area. At the top the reach decides the number of groups.
     - the floorplan check's ``spares`` and ``spare reach`` items at both levels, and the spare figures in the run record

The make targets named in rows M1 to M6 are those of release 3.1, which
release 4.0 retires with the ECO and the comparison with release 2.1.
They stay runnable at commit ``b89745b``.

Memory test (release 4.0)
-------------------------

The plan of the memory test (``doc/plan.rst``, Memory test, and
``doc/interface.rst``, Memory test) was reviewed before its RTL was written.
Cases were worked through a test on fault-free and on faulty memories, the
scan entry after a failing test, a start in mid-traffic, a core reset in
mid-test, a second test, and the partition's utilization with the BIST. The
rows below are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - If the read registers, the registered strip selects or the profile read register were gated by replica valid, a BIST read with no valid replica would leave a stale word there. With a stale 0 every r0 passes and the first r1 fails, so every good partition reports all five macros failed, and other stale values let real faults pass.
     - serious
     - Every clock gate whose flops a BIST access or read must load has the test in its enable. In this design the strips' clocks, the strip selects, the read registers and the profile read register have no gate, so the BIST's own gate is the only enable involved, and its slack is reported at both grades at the first placement.
     - bench runs ``mbist`` (a passing test) and ``mbist_faults`` (stuck-at-0, stuck-at-1 and a shared address in each macro kind, each caught by its own fail bit), and ``make gate-report`` at placement for both grades
   * - B2
     - After a failing test the tester enters scan with both resets held low while ``test_mode`` changes. A core reset that clears the fail bits leaves an unload of 20 zeros, which a bench that reads the bits by hierarchy before the reset cannot see.
     - serious
     - The fail bits have no reset and are cleared when a test starts. ``mbist_fail`` is ``mbist_done`` and the OR of the bits, and ``mbist_done`` is reset, so no control output is unknown after reset.
     - ``make mbist-scan`` (a failing test on the routed partition, the scan entry, and a shift that finds the bits at the places of ``make scan-report``, with ``make mbist-scan-fails``), bench run ``mbist_scan``, and the four-state runs with ``mbist``
   * - B3
     - A start while a record's replicas are in flight raises ``A_BIST_EN`` while the profile table's and a strip's ``A_MEN`` are high, and replicas left in the queue leave as valid descriptors built from BIST data. Records that arrived during the test are read as soon as it ends, with stale enables and the last background in the tables. A core reset in mid-test clears ``A_BIST_EN`` with ``A_BIST_MEN`` high and breaks the rule's own assertion.
     - serious
     - At the start edge each partition drops ``in_ready`` and stops its spawner, and a fixed drain of 16 cycles empties stages 4 to 15 before any ``A_BIST_EN`` rises. The router reads nothing from the start edge until the next core reset. The core reset clears ``A_BIST_EN`` and ``A_BIST_MEN`` together, and the assertion holds outside reset.
     - bench run ``mbist_sequence`` (a start in mid-traffic with 40 records waiting across the end, a core reset in mid-test), the ``A_BIST_EN`` assertion in every run, and ``make bist-enable-fails``
   * - B4
     - The partition is at 53.7% on release 1.0's outline against 52% +/- 2% in the floorplan check, and a BIST of 1,000 to 1,500 cells takes it to about 55%.
     - serious
     - The BIST is sized from its synthesis, and the outline is derived again at 52% with the height, the strip column, the channels and the pin order kept and the width grown. The outline goals were ceilings of 2,600,000 um2 for the partition and 12,180,000 um2 for the top, and from release 4.1 they are release 4.0's outlines, 2,474,200 um2 and 11,657,200 um2. The strips' compare sits in the east region, so the channels gain only the per-macro drivers.
     - the floorplan check and sign-off ``die_area_um2`` at both levels, and the channels' cell count before and after in ``runs/28-memory-test.rst`` (Channels, routing and the pattern read)
   * - B5
     - If the start register and the done register sat behind the BIST's own gate, ``mbist_done`` would never fall after a test, and a second start would find the start register still at 1 and run nothing. A start register that resets to 0 would restart the test after a core reset with ``mbist_start`` held high.
     - minor
     - The start register and the done register run on the ungated clock, and the start register resets to 1, so a level held through a reset starts nothing.
     - bench run ``mbist_sequence`` (a core reset in mid-test with ``mbist_start`` held high, then two passing tests in a row)

Core reset and the west port (release 4.2)
------------------------------------------

The core reset was changed after release 4.1, because the west port took
packets into a FIFO whose reader was already held in reset (row C1). The
change (``doc/plan.rst``, Resets, and ``doc/interface.rst``, Resets) was
reviewed by one reviewer with no part in it, who had the requirements and
the plan. Cases were worked through resets at many phases of both clocks
at both grades, short pulses, both resets together, a reset during a memory
test, power-on, scan entry and exit, the east port and the partitions'
port. The edges that the specification gives for the strike, the release,
the first packet and the first epoch start, the minimum pulse, the
behaviour under ``traj_rst_n`` and the latency bound were recomputed and
found to hold. Rows C2 to C7 are the faults shown, and C8 and C9 were
found while the change was written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``core_rst_n`` falls between ``traj_clk`` edges T0 and T1 while the trajectory engine offers a packet at every edge. The core and the FIFO's read side are reset at once, but the write side takes the reset through a two-flop synchronizer, so ``rec_ready`` stays high and packets are taken at T1 and T2 into a FIFO whose reader is held. The write side's reset then clears them, and the engine cannot tell them from delivered ones. No port may take a transfer while the logic behind it is in reset.
     - serious
     - The core takes its reset from the write side's synchronizer, so ``rec_ready`` and the core are reset together just after T2, and packets taken at T1 and T2 are queued when the reset strikes. After a release the core's synchronized reset comes back through a two-flop synchronizer on ``traj_clk``, and ``rec_ready`` rises only after it.
     - bench run ``reset_stream`` (sixteen core resets at both grades with a packet offered at every edge, a probe of the core's reset at every packet taken, and every packet taken after a release required to take effect), which fails on the old top, and ``make eq-rev-top-fails``
   * - C2
     - A memory test aborted by a core reset is started again with ``mbist_start`` low for three ``core_clk`` cycles after ``core_rst_n`` rises. The core now works only from about 2 ``traj_clk`` and 3 ``core_clk`` cycles after the rise, so the start register, held at 1 in reset, first samples the raised level and sees no edge in most phases, and no test runs.
     - serious
     - ``mbist_start`` stays low until at least eight ``traj_clk`` cycles (128 ns) after ``core_rst_n`` rises (``doc/interface.rst``, Memory test, and the integration notes).
     - bench runs ``mbist_sequence`` and ``reset_stream`` (a test cut by a core reset and started again exactly 128 ns after the rise, with the start in each third of the core period), and the bench's check of every rise of ``mbist_start`` against the rule in every run
   * - C3
     - The memory test sequence ran ``core_clk`` alone, and the scan entry after a failing test held only the resets. A core reset without ``traj_clk`` resets nothing, and a scan exit with stopped clocks leaves the write side's synchronizer holding scan data, so the core leaves reset while ``core_rst_n`` is low.
     - minor
     - The sequence runs both clocks, and scan entry and exit keep both resets and ``scan_en`` low with both clocks running for four cycles before and after ``test_mode`` changes.
     - the bench's test mode changes, which keep this order; the failing order itself is not simulated
   * - C4
     - If the core's reset synchronizer were cleared from the write side's synchronizer in test mode too, every 0 shifted through that flop would clear it, and its chain could not be loaded.
     - minor
     - With ``test_mode`` high the synchronizer is cleared from the ``core_rst_n`` port (``doc/plan.rst``, Resets).
     - ``make scan-shift`` (every chain of the routed top shifts a stream)
   * - C5
     - The exact edge counts after a release had no phase proviso. A release inside a synchronizer's setup window, or a ``core_clk`` edge within the two clocks' difference of insertion delay (1.38 ns at slow) of the write side's release, moves a count by one edge.
     - minor
     - The counts hold with 1.5 ns between the edges that they pass through, and can be one edge off otherwise.
     - the bench's edge counts at the ports in every run, and the probe of ``tb/echo_faults.sv``, which checks the counts only at releases clear of those windows (``make bench``)
   * - C6
     - The reset strikes between ``core_clk`` edges. An NCO bank that synchronizes its own reset is still running then, and an edge that meets the strike can see ``desc_valid`` or the parity in transition.
     - minor
     - The NCO bank asserts the core reset without waiting for a clock, so it is held first, and the parity rule leaves out that one edge. The outputs are unknown at power-on until the second ``traj_clk`` edge with ``core_rst_n`` low.
     - the bench's reset checks (``desc_valid`` low and the idle words from the strike on) in every run
   * - C7
     - ``epoch_strobe`` across a release and ``in_ready`` in reset were not specified, so a first-cycle check could not be written.
     - minor
     - The strobe registers are 0 in reset, so a strobe high at edge 3 raises ``epoch_start`` from edge 4, and ``in_ready`` is low in reset and rises at edge 3.
     - the probe of ``tb/echo_faults.sv`` at every clear release (``make bench``), with five releases of ``reset_stream`` kept free of strobes to edge 120 or given a strobe from edge 3 or edge 2
   * - C8
     - Without the return synchronizer ``rec_ready`` would rise one ``traj_clk`` edge after the write side's release. At the grades' clocks the core is out of reset by then, but only because ``core_clk`` is faster, and with ``core_clk`` slow or stopped the port would take packets into a held core.
     - minor
     - The return synchronizer on ``traj_clk`` gates ``rec_ready``.
     - bench run ``reset_stream`` (``rec_ready`` low at every edge until the third after the core's release), ``make eq-rev-top-fails``
   * - C9
     - ``test_mode`` now reaches every core reset pin by two ways, the bypass of the core's reset synchronizer and the clear of its flops, and synthesis warns that a change of ``test_mode`` could pulse the reset.
     - minor
     - None in the RTL, because scan needs the port on both ways. Under the scan entry and exit order of row C3 both ways hold the reset level while ``test_mode`` changes.
     - not simulated
