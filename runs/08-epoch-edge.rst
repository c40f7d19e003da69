Configuration writes on the flip edge
=====================================

Until now no bench run issued a configuration write in the cycle in which
``epoch_start`` is high, so the ordering of such a write against the flip
rested on review. The interface specification also left open whether
"handled in the ``epoch_start`` cycle" meant the cycle on the partition's
port or the issue cycle, and it said nothing of pattern writes. It now gives
the rule in issue edges (Edges at the ports). A profile or control write
issued at ``F-1`` takes part in the flip at ``F``. One issued at ``F`` waits
for the next flip, and a pattern write is read by every replica issued after
it. The RTL and the model agree on this, so nothing in ``rtl/`` changed.

The sign-off command takes at most twelve bench runs, and both design
descriptions already list twelve, so the placements extend ``edges`` and do
not get a run of their own. A new bench command (code 12, burst) sends a few
packets at consecutive ``traj_clk`` edges into an idle block and places the
strobe against the first. The first is a record of lane 1, issued from edge
``R+4``, and the writes queue behind it. The bench checks that its first
descriptor leaves after edge ``R+16``, so the issue edges of the writes
follow from the record's length.

What the run places
-------------------

The edges are those of the RTL run of commit ``2b341cc``. We read them once
from a copy of the bench that printed the spawner's issues in ``u_part1``
beside its ``epoch_start``. That copy stays in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - ``F``
     - Issued at ``F-1``, ``F``, ``F+1``
     - Outcome checked against the model
   * - 1017
     - last replica of channel 1 (echo 7), pattern write, first replica of the same record again
     - echoes 0 and 7 read the written word: the record before it gets the old word, the one after it the new word
   * - 1064
     - profile of channel 5 echo 4, profile of echo 2, record of channel 5
     - the record at ``F+1`` uses the echo-4 profile of ``F-1`` and the echo-2 profile written earlier in the epoch, and the epoch after uses the echo-2 profile of ``F``
   * - 1218
     - enables 0x0F of channel 1, enables 0xE7 of channel 5, records of channels 5 and 1
     - channel 5 runs the 0x3F written earlier (echoes 6 and 7 retire) and channel 1 runs 0x0F at once, while 0xE7 acts one epoch later (echoes 3 and 4 retire, 6 and 7 take slots again)
   * - 1363
     - control write on ``u_part1.in_valid`` while ``epoch_start`` is high, issued at 1364
     - channel 1 keeps 0x0F for one more epoch and runs 0xFF in the epoch after

At the top, ``epoch_start`` was high in the same cycles as at the
partition's port.

Bad inputs
----------

Each bad input is a copy in the build folder. The RTL copies replace
``echo_spawn.sv`` in the bench's file list, and the model copies write the
cases into a folder of their own, which the unchanged bench reads.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Bad input
     - ``edges`` before (``e322d99``)
     - ``edges`` now
   * - flip of enables and profile banks one cycle after ``epoch_start``
     - FAIL, 64 errors
     - FAIL, 81 errors
   * - profile write at ``F`` sent to the copy that is inactive before the flip
     - PASS
     - FAIL, 5 errors
   * - control write at ``F`` made active at that flip
     - PASS
     - FAIL, 24 errors
   * - model with writes at ``F`` ahead of the flip
     -
     - FAIL, 30 errors
   * - model taking the pattern write after the record behind it
     -
     - FAIL, 2 errors

The late flip already failed the earlier ``edges`` through its straddling
records. Its first 294 packets are the same now, so the 17 further errors
come from the writes on the flip edge. The two RTL ordering faults pass
every other run. The lines below are from the profile, control and pattern
cases::

    ERROR at 9379.136 ns: lane 1 descriptor 34: got 0a1568e80727e75dfce0bda000000000 expected 0a1568e82c67a5960a64493800000000
    BENCH FAIL (5 errors)
    ERROR at 10727.016 ns: lane 1 descriptor 59: got 8b158000000000000000000000000000 expected 0b15e8e80837a4dc7b1dd38800000000
    BENCH FAIL (24 errors)
    ERROR at 8953.032 ns: lane 1 descriptor 8: got 00045e7c8c881890802e1a3000000000 expected 00045e7c8c887b6580111a3000000000
    BENCH FAIL (2 errors)

Descriptor 34 is echo 2 of channel 5 at ``F+1``. It came with the code delay
``d1d00e4f`` of the profile written at ``F`` where ``d1d058cf`` was due. The
model with the other ordering fails on the same descriptor the other way
round. Descriptor 59 is echo 3 of channel 5, which retired because 0xE7 had
acted one epoch early. Descriptor 8 is echo 0 of channel 1 at ``F+1``, which
must read the new pattern word.

Commands and results
--------------------

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Command
     - Result
   * - ``make THREADS=4 bench``
     - 12 runs BENCH PASS, ``edges`` 0.3 s
   * - ``make check-cases``
     - tests/cases matches the model
   * - ``make model-check``
     - self-test: 23 passed, 0 failed
   * - ``make THREADS=4 fourstate FOURSTATE_RUNS=edges``
     - ``fourstate edges: BENCH PASS``
   * - ``signoff run signoff/echo_top.toml --only bench -j 4 --out build/so-bench-top``
     - ``PASS bench 16 of 16 items passed``
   * - ``signoff run signoff/echo_part.toml --only bench -j 4 --out build/so-bench-part``
     - ``PASS bench 15 of 15 items passed``
   * - ``signoff run signoff/echo_top.toml --only design -j 4 --out build/so-design-top``
     - ``PASS design 14 of 14 items passed``
   * - ``signoff run signoff/echo_part.toml --only design -j 4 --out build/so-design-part``
     - ``PASS design 14 of 14 items passed``

The extended run was not run on the netlists (sign-off ``gatesim``), and
coverage and mutants were not run with it either. The four-state run of the
other eleven runs was not repeated, because their cases did not change.
