Closure and release runs of release 1.2
=======================================

One ``make signoff`` from a clean clone of commit ``2b097e7``, with an empty
build folder and an empty home folder, rebuilt both levels from the RTL to
GDS with their hand-off views, applied the parity ECO to the routed top,
ran sign-off of the six configurations with ``--record``, and then the own
checks of release 1.1 and of the ECO'd top at both grades. The clone stood
beside the specification lock, so the lock check ran and passed.
``runs/signoff.csv`` is the file that this run wrote::

    SIGNOFF PASS echo_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_part_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS echo_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS echo_top_eco1: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS echo_top_eco1_135: 31 passed; not applicable: rebuilt, faults, record

An earlier closure run on commit ``09b1674`` was stopped after the fifth
configuration. Its ECO configurations found no ``files.synth``, because
``make signoff`` did not yet synthesize the patched copy, so ``size``,
``equiv`` and ``gatesim`` could not run. Commit ``2b097e7`` adds that step.

================================  ===================  ===================  ===================  ===================
Figure                            ``echo_top``         ``echo_top_135``     ``echo_top_eco1``    ``echo_top_eco1_135``
================================  ===================  ===================  ===================  ===================
setup slack, slow (ns)            +1.836               +0.586               +1.836               +0.586
hold slack, worst (ns)            +0.100               +0.100               +0.100               +0.100
output hold at fast (ns)          +0.260               +0.260               +0.208               +0.208
clock skew (ns)                   0.075                0.075                0.076                0.076
logic cells, own (all)            9,320 (83,048)       9,320 (83,048)       9,622 (83,350)       9,622 (83,350)
utilization                       88.11%               88.11%               88.17%               88.17%
latency, refresh (cycles)         16, 96               16, 103              16, 96               16, 103
lines, branches covered           99.8%, 99.3%         99.8%, 99.3%         99.8%, 99.3%         99.8%, 99.3%
mutants caught, all and control   96.7%, 100%          96.7%, 100%          96.7%, 100%          96.7%, 100%
IR drop, static                   0.049% (0.58 mV)     0.056% (0.67 mV)     0.049% (0.58 mV)     0.056% (0.67 mV)
power, workload at typical (mW)   100.93               111.88               101.01               111.97
cells added, nets rerouted        none                 none                 366, 749             366, 749
cells moved, removed, resized     none                 none                 0, 0, 0              0, 0, 0
DRC markers, main deck            0                    0                    0                    0
================================  ===================  ===================  ===================  ===================

The partition is release 1.1's and gave the same figures as there:
setup +1.051 and +0.101 ns, hold +0.036 ns, 18,432 logic cells, 53.0%
utilization, IR drop 0.063% and 0.073%, power 21.29 and 23.71 mW, lines
and branches 99.7% and 99.1%, every mutant caught. The ECO's output hold at
fast is the parity port ``desc_data[34]``, and its power adds 0.08 mW at
both grades, most of it switching in the XOR trees.

Own checks
----------

Every own check passed at both grades, those of release 1.1 and those of
the ECO'd top. The whole ``make signoff`` took 5,668 s on eight threads::

    fourstate: 24 runs BENCH PASS (12 at 8.6957 ns, 12 at 7.4074 ns)
    own-checks: PASS at 115 135 MHz
    eco1: parity checked 139135 times, 91961 unknown idle cycles before a lane's first descriptor
    span 115 MHz: 384 descriptors in 101 cycles (878.3 ns), lanes 96 96 96 96
    span 135 MHz: 384 descriptors in 109 cycles (807.4 ns), lanes 103 103 103 103
    eco1-flat-timing-115: PASS in both modes at both corners
    eco1-flat-timing-135: PASS in both modes at both corners
    eco1-port-clocks-115: PASS in both modes at both corners
    eco1-port-clocks-135: PASS in both modes at both corners
    eco1-scan-shift: chain lengths in flops, 0: 405, 1: 406, 2: 1036, 3: 1036, 4: 1533, ... 19: 1533
    eco1-check-outline: PASS
    eco1-check-views: PASS, every view read back and checked
    antenna strict: PASS, 0 markers on 0 gates of 0 cells, 0 cells over 220, 0 standing, 0 markers of other rules
    drc-extra echo_top_eco1: exit 0 after 656 s
    own-checks-eco1: PASS at 115 135 MHz
    make signoff exit 0 after 5668 s

The four-state runs of the ECO's patched copy judge no lane word before the
lane's first descriptor, because the partition's lane register is not reset
and the simulator shows it as unknown there. Every other cycle of mode
``func`` was checked.

Release runs
------------

``signoff run --release`` of the six configurations, each with its own
``--out`` under the clone's ``build/release/``, after the closure run, two
at a time on four threads each::

    SIGNOFF PASS echo_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_part_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS echo_top_135: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS echo_top_eco1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS echo_top_eco1_135: 32 passed; not applicable: rebuilt, faults

Each release run's ``record`` check held its figures within 2% of the
closure run's rows. ``make own-checks-fails`` and ``make own-checks-eco1-fails``
were run on the working build of commit ``09b1674``, whose layouts are the
same, not in the clone, and refused every bad input.
