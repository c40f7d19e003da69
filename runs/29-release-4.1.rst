Release 4.1: test-mode power, the equivalent mutants from the reset
====================================================================

Release 4.1 keeps release 4.0's RTL, constraints and layouts. It measures
the block's power and static IR drop while the memory test runs and while
scan shifts, proves release 3.0's equivalent mutants again from the reset,
and clears two faults of the records. The closure run on commit
``0fbb46f`` gave every figure below unless a line names another run.

Test-mode power
---------------

Sign-off's own power and IR checks take the activity of any bench run
(``power.workload`` with its plusargs), a mode and a window between two
printed figures, so we ran them in eight configurations of their own,
``signoff/echo_{part,top}[_135]_{mbist,shift}.toml``, each with
``--only power,ir`` (``make test-power``). Their first line says that they
measure and sign nothing off, and the layout tool's own analysis was not
needed. Two bench changes give the windows:

* Run ``mbist`` prints ``mbist_start_ns`` at the edge that first samples
  ``mbist_start`` and ``mbist_done_ns`` at the edge that raises
  ``mbist_done``, 20,502 cycles later, for its passing test of all 20
  macros at once.
* The new run ``scan_shift`` enters scan, raises ``scan_en`` and runs both
  clocks at 40 ns. It shifts a random fill of 1,600 cycles, longer than
  every chain (1,562), and a second one of 1,600 cycles, whose shift is the
  window (``shift_start_ns`` to ``shift_end_ns``, 64 us). Each ``scan_in``
  bit is drawn fresh in every cycle. Then it leaves scan with both resets,
  reloads and runs traffic, which must pass as after power-on.

The first partition run of the memory test gave 30.71 mW, less than the
functional workload. ``scripts/power_table.py`` on that run shows why:

.. code-block:: text

    Instance                   Shape   P(MEN)  P(REN)  P(WEN)  ...  Figure (mW)
    u_pattern.u_even0.u_macro  512x64  0.0000  0.0000  0.0000  ...  4.345
    u_profile.u_table.u_macro  256x48  0.0000  0.0000  0.0000  ...  1.549

The Liberty's access energy of an SRAM sits on its clock pin with states
on ``A_MEN``, ``A_REN`` and ``A_WEN``, and the test drives the macro's BIST
port, so the analysis credits no access at all. The activity gives
``A_BIST_MEN`` high in 49.95% of the window on each strip and 24.97% on the
table, which is the specification's 10,240 and 5,120 accesses of a test.
The partition's memory-test configurations therefore add each macro's
accesses as ``power.macro_mw``, half reads and half writes at the typical
Liberty's 68.90 and 80.02 pJ (512x64) and 37.82 and 48.44 pJ (256x48):

==========  =============  =============
Per macro   115 MHz        135 MHz
==========  =============  =============
512x64      4.277 mW       5.020 mW
256x48      1.239 mW       1.454 mW
==========  =============  =============

``scripts/test_power.py`` counts the accesses in each run's activity and
fails where the setting differs from them by more than 1%. A hardened
partition's power reaches the top only from a run that passed whole, so
the top's configurations hold each partition's figure from the partition's
run in the same mode as ``power.macro_mw.echo_part``, and the script fails
where that differs from the partition's result by more than 0.5%. ``make
test-power-fails`` shows both refusals on planted results.

Results, sign-off's figures at the typical corner:

===================  ===========  ==========  ==========================  ===============
Configuration        Window       Power       IR drop (limit)             Note
===================  ===========  ==========  ==========================  ===============
echo_part_mbist      178.29 us    49.06 mW    0.0447% (2%)                30.71 mW before
                                                                          the accesses
echo_part_135_mbist  151.88 us    57.57 mW    0.0524% (2%)                36.04 mW before
echo_part_shift      64.00 us     26.69 mW    0.0346% (2%)                fill toggles
                                                                          48.3%
echo_part_135_shift  64.00 us     26.69 mW    0.0346% (2%)
echo_top_mbist       178.29 us    202.07 mW   0.0562% (1%)                own 5.84 mW
echo_top_135_mbist   151.88 us    237.08 mW   0.0659% (1%)                own 6.79 mW
echo_top_shift       64.00 us     117.11 mW   0.0219% (1%)                own 10.33 mW,
                                                                          toggles 48.5%
echo_top_135_shift   64.00 us     117.11 mW   0.0219% (1%)                own 10.34 mW
===================  ===========  ==========  ==========================  ===============

``build/test-power/summary.txt`` of the closure run::

    configuration            window       power        IR drop
    echo_part_mbist       178.29 us    49.06 mW  0.0447% of 2%  BIST accesses added: 4 x 512x64 4.277 mW, 1 x 256x48 1.239 mW
    echo_part_shift        64.00 us    26.69 mW  0.0346% of 2%  0.483 toggles per cycle at 6311 scan flops, 25.0 MHz
    echo_part_135_mbist   151.88 us    57.57 mW  0.0524% of 2%  BIST accesses added: 4 x 512x64 5.02 mW, 1 x 256x48 1.454 mW
    echo_part_135_shift    64.00 us    26.69 mW  0.0346% of 2%  0.483 toggles per cycle at 6311 scan flops, 25.0 MHz
    echo_top_mbist        178.29 us   202.07 mW  0.0562% of 1%  own cells 5.84 mW, each partition 49.058 mW
    echo_top_shift         64.00 us   117.11 mW  0.0219% of 1%  own cells 10.33 mW, each partition 26.695 mW
    echo_top_135_mbist    151.88 us   237.08 mW  0.0659% of 1%  own cells 6.79 mW, each partition 57.573 mW
    echo_top_135_shift     64.00 us   117.11 mW  0.0219% of 1%  own cells 10.34 mW, each partition 26.694 mW
    test-power: both levels at both grades in the memory test and in scan shift, every IR drop within its limit

Every drop is far within its limit, so there is nothing to fix. The
partition's worst node in the memory test is a clock buffer at
(627.3, 601.5) um, where the SRAMs' added current does not reach, so the
drop is the same with and without it. The block draws 202 mW in the memory
test at 115 MHz and 237 mW at 135 MHz, against 174 and 175 mW in the
functional workload, and 117 mW in shift.

Not run or estimated:

* The typical corner only, and no glitch power, since the runs have no
  cell delays.
* In shift the SRAMs' port select ``A_BIST_EN`` is a scan flop too, so a
  macro sees about 0.42 accesses per cycle on either port, and the
  analysis credits those of the functional port alone. We estimate the
  rest at 2 mW per partition and did not add it.
* Scan capture cycles and at-speed capture were not measured.
* The SRAMs' figures remain the analysis's estimates, with the functional
  reads credited in part, as in release 3.0 (``24-power-recovery.rst``).

The equivalent mutants from the reset
-------------------------------------

In release 4.0's closure ``make eq-mutants`` ended without an answer
(exit 2) on the partition's mutants 92, 93 and 105, and ``make
eq-mutants-fails`` saw differences at the profile table's BIST pins, so
both stood in ``signoff/pending``. With registers free in mode replace,
the golden may power up with the memory test already running. Both now
compare from the reset: ``rst_n`` low for four ``core_clk`` ticks, then
registers free, with a register that no reset sets powered up alike on
both sides. The comparison was made in a working build on four threads:

=================================  ==================================  ===========================================
Check                              Mode replace (4.0)                  Mode reset
=================================  ==================================  ===========================================
mutant 92                          no answer in the closure;           proved, 47.5 s
                                   proved, 76 s, on four threads
mutant 93                          as 92; proved, 72 s                 proved, 43.5 s
mutant 105                         as 92; proved, 49 s                 proved, 40.7 s
planted gate stuck at 0            refused, 16 of 104 inputs listed    refused at the gate alone, 104 inputs, 6 s
=================================  ==================================  ===========================================

On four threads mode replace also proved all three, so the closure's
exit 2 did not repeat, and its cause is open. The report listed only 16
of the differing register inputs by default, and the earlier check read
those 16 as all of them. The comparison now asks for every one, writes
the cells that its diagnosis suspects, and stops after 600 s. The check
demands exactly ``u_spawn.u_free_gate.u_cell`` as the suspect and only
that gate's flip-flops among the differences, the 96 bits of
``free_mask``, ``next_slot`` and ``next_slot_valid``::

    diagnosis: suspect: u_spawn.u_free_gate.u_cell (sg13g2_slgcp_1) net _00505_, may have to be the golden's u_spawn.free_clk
    equiv_rev: echo_part differs from the golden at 104 register inputs, first u_spawn.free_mask[0]:data, and lane_data[120] differs 40 cycles after power-up

A copy with the returned mask's gate tied to 0 is refused with no suspect,
which the check does not accept. The first closure run, on commit
``8e0e0b3``, compared on the Makefile's default of eight threads. It
proved the three mutants, but the planted gate's diagnosis also named 251
BIST pins of the five macros (``u_profile.u_table.u_macro.A_BIST_EN``
first), with the same trace (``lane_data[120]`` 40 cycles after the reset),
so ``eq-mutants-fails`` failed. Two more runs on eight threads gave the
same, and one on four threads the gate alone again. The comparisons of
the mutants now run on four threads, so that they repeat. ``tools/README.rst`` gives the pass line.
Both rows of ``signoff/pending`` are gone, and with them the file.

Records
-------

``runs/signoff.csv`` held 70 rows of the retired ECO configurations of
release 3.1, which stay at its commit. Review row B4 named a run record
that never existed and now names ``28-memory-test.rst``.

Reproduction of release 4.0
---------------------------

``tests/release_4_0.sha256`` holds the digests of release 4.0's
synthesized and routed netlists, DEFs, SPEFs, abstracts, Liberty views,
GDS and hand-off files of both levels, 56 files from the closure build of
``4d45ca1`` (``scripts/release_digest.py write``). A first clean build of
commit ``529f274`` gave 52 of them byte for byte. The four GDS differed
only in the dates of their library and structure records, which the
writer set to the time of the run. The GDS writer now sets those dates to
zero, so the same layout gives the same file. ``make check-release`` (an
own check) compares a build with the digests, each GDS also with its dates
set to zero, and ``make check-release-fails`` shows a GDS with one byte
changed refused there alone. In the closure run it gave::

    release_digest: 52 files equal byte for byte, 4 GDS equal but for their dates, against tests/release_4_0.sha256

Closure
-------

``make signoff`` from a clean clone of ``0fbb46f`` beside the
specification's limits, with an empty build folder and an empty home
folder, ended with exit 0 after 4,586 s. It rebuilt both levels
from the RTL, and sign-off gave SIGNOFF PASS at ``echo_part`` and
``echo_part_135`` (29 checks) and ``echo_top`` and ``echo_top_135`` (30),
with ``--record``. Every own check passed at both grades, ``make
test-power`` and ``make eq-mutants`` passed, and ``signoff run --release``
passed at all four (30, 30, 31 and 31 checks). ``make -k
own-checks-fails`` then refused every bad input.

Sign-off's verdicts in that run, then those of ``--release``::

    SIGNOFF PASS echo_part_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS echo_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS echo_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_part_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS echo_top_135: 31 passed; not applicable: frozen, rebuilt, faults

Every figure of sign-off equals release 4.0's, as the layouts do:

==========================  ===========  ===========  ===========  ===========
Figure                      echo_part    _135         echo_top     _135
==========================  ===========  ===========  ===========  ===========
setup slack (ns)            +0.999       +0.225       +1.576       +0.326
hold slack (ns)             +0.068       +0.068       +0.074       +0.074
power, workload (mW)        40.15        40.14        174.22       175.17
IR drop                     0.071%       0.072%       0.061%       0.070%
die area (um2)              2,474,156    2,474,156    11,657,157   11,657,157
==========================  ===========  ===========  ===========  ===========

The first closure run, on commit ``8e0e0b3``, passed ``make signoff`` in
5,244 s with the same figures and the release runs at all four, and
``make -k own-checks-fails`` refused every bad input but the planted gate
of ``eq-mutants-fails`` (above). A CI dry run in a fresh clone of
``8e0e0b3`` with an empty home folder gave ``ci: 26 passed, 0 failed``.
