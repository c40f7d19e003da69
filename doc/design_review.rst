Design review
=============

The plan was reviewed twice by reviewers who had no part in it and got only
the requirements and the plan. Each finding below is a concrete failing case
that held for the plan, with its fix and the test or run that covers it. A
test or run marked "planned" does not exist yet.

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
     - bench run ``latency`` (16 cycles) and the placed timing report of the address paths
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
