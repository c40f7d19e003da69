Closure and release runs of release 1.1
=======================================

One ``make signoff`` from a clean clone of commit ``c9b21bf``, with an empty
build folder and an empty home folder, rebuilt both levels from the RTL to
GDS with their hand-off views, ran sign-off of ``echo_part``,
``echo_part_135``, ``echo_top`` and ``echo_top_135`` with ``--record``, and
then every own check at both grades. It took 46 minutes on eight threads.
The clone stood beside the specification lock, so the lock check ran and
passed. ``runs/signoff.csv`` is the file that this run wrote::

    SIGNOFF PASS echo_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_part_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS echo_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record

==================================  ===================  ===================  ===================  ===================
Figure                              ``echo_part``        ``echo_part_135``    ``echo_top``         ``echo_top_135``
==================================  ===================  ===================  ===================  ===================
period (ns)                         8.6957               7.4074               8.6957               7.4074
setup slack, slow (ns)              +1.051               +0.101               +1.836               +0.586
hold slack, worst (ns)              +0.036               +0.036               +0.100               +0.100
clock skew (ns)                     0.268                0.268                0.075                0.075
die (um)                            2,196.00 x 1,107.54  2,196.00 x 1,107.54  2,532.00 x 4,536.00  2,532.00 x 4,536.00
utilization                         53.0%                53.0%                88.1%                88.1%
logic cells                         18,430               18,430               9,320 (83,050 all)   9,320 (83,050 all)
latency, refresh (cycles)           16, 96               16, 103              16, 96               16, 103
lines, branches covered             99.7%, 99.1%         99.7%, 99.1%         99.8%, 99.3%         99.8%, 99.3%
mutants caught, all and control     100%, 100%           100%, 100%           96.7%, 100%          96.7%, 100%
IR drop, static                     0.063% (0.75 mV)     0.073% (0.88 mV)     0.049% (0.58 mV)     0.056% (0.67 mV)
power, workload at typical (mW)     21.29                23.71                100.9                111.9
DRC markers, main deck              0                    0                    0                    0
==================================  ===================  ===================  ===================  ===================

The two columns of a level are one layout, so its layout figures agree. The
top's power counts each partition with the power of its own run at the same
grade: 4 x 21.29 mW at 115 MHz and 4 x 23.71 mW at 135 MHz. The SRAMs take
nearly the same at both grades (2.26 and 2.17 mW a partition), because the
strips are read once per replica and the replicas per microsecond do not
change with the clock. The rise comes from the partition's clock tree (5.49
to 6.32 mW) and registers (11.75 to 13.30 mW).

Own checks
----------

Every own check passed at both grades::

    fourstate 115 MHz: 12 runs BENCH PASS; fourstate 135 MHz: 12 runs BENCH PASS
    scan-shift: PASS at both levels, on the one netlist of each that serves both grades
    flat-timing-115: PASS in both modes at both corners
    flat-timing-135: PASS in both modes at both corners
    port-clocks-115: PASS at both levels
    port-clocks-135: PASS at both levels
    check-outline: PASS at both levels, whose one layout serves both grades
    check_shape: 777 files under rtl constraints flow scripts designs signoff tb tools build/, no withdrawn shape
    antenna strict: PASS, 0 markers on 0 gates of 0 cells, 0 cells over 220, 0 standing, 0 markers of other rules
    check-views-timing: PASS for both levels at 115 135 MHz in both modes at every corner
    check-views: PASS, every view read back and checked
    own-checks: PASS at 115 135 MHz

=================================================  ==============  ==============
Flat timing, top with four partitions              115 MHz         135 MHz
=================================================  ==============  ==============
setup, ``func`` at slow (ns)                       +1.411          +0.162
hold, worst of both modes at fast (ns)             +0.053          +0.053
hold at the east outputs, fast (ns)                +0.155          +0.155
=================================================  ==============  ==============

The worst flat setup path at 135 MHz is the pattern read of ``u_part1``
(``u_odd0`` ``A_DOUT[60]`` to its read register), and the worst flat hold is
a write data pin of a strip, ``A_DIN[24]`` of ``u_odd0``. The chains are
403 and 404 flops long at the top's ``core_clk``, 1,036 at ``traj_clk`` and
1,533 in each partition chain.

Release runs
------------

``signoff run --release`` of the four configurations, each with its own
``--out`` under the clone's ``build/release/``, after the closure run:

::

    SIGNOFF PASS echo_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_part_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS echo_top_135: 31 passed; not applicable: frozen, rebuilt, faults

The release runs also compare the run's figures with ``runs/signoff.csv``
(``record``), which the closure run had just written, and every figure
was within its 2%. The latency run printed 16 at both grades against the
locked testbench.

Extra DRC rules
---------------

The PDK's extra rules ran once at each level (``make drc-extra-part`` and
``make drc-extra-top``) on a build of the same commit in the working tree,
whose DEFs equal the closure run's line for line. The targets themselves
were fixed after the release commit (commit ``16b6c6a``), because the deck
setting had moved into the shared configuration. The partition passed::

    PASS  drc          3 of 3 items passed, 884 s
    figures: drc_violations=0
    drc-extra echo_part: exit 0 after 884 s

The top did not complete. Its first run, at four threads while the closure
run's own checks and the release runs were going, lost two of its KLayout
processes to the kernel's out-of-memory killer (each held 12 to 15 GB)::

    error run: klayout exited with -9: no output; see .../drc-extra/echo_top/out/drc/extra0.log
    drc-extra echo_top: exit 1 after 6561 s

A second run at eight threads on the idle machine held 35 GB after 40
minutes and was stopped when the session ended. The decks that finished in
the first run (four of seven, among them the metal enclosure and area rules
of ``extra5``) reported no item. The release 1.0 top, with the same outline
and partitions, passed in 553 s. The item stands in ``signoff/pending`` until
a run on a machine with more memory, or one deck at a time, completes.

Not run
-------

The density rules were not run, because the blocks carry no metal fill.
Sign-off was not run on the hand-off files themselves, which ``make
check-views`` reads back instead.
