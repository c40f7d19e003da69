Release 1.0
===========

Release 1.0 is commit ``5ffaa3f``, tagged ``v1.0``. From a clean clone of
it, ``make signoff`` ran as recorded in ``runs/13-closure.rst``, and then
``signoff run --release`` at both levels, each with its own output folder
(``build/release/echo_part``, ``build/release/echo_top``). The release bars
allow nothing open, and both levels passed::

    SIGNOFF PASS echo_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The ``record`` check compares each run's figures with ``runs/signoff.csv``
as the closure run wrote it (16 and 17 items passed). At a release of over
10,000 cells the runs leave out the PDK's extra DRC rules, which ran on
their own at both levels (``runs/11-extra-drc.rst``).

Hand-back evidence
------------------

The latency bound is shown by the bench run ``latency`` (an idle block, one
record, from the FIFO output register to the first descriptor at the east
port), against the limit of 21 core cycles::

    latency     BENCH PASS                 0.1 s  FIGURE latency_cycles 16

Sign-off's ``bench`` check reads the same figure at both levels
(``bench_latency_cycles=16``), and the ``workload`` run gives the refresh of
one lane in 96 cycles (``bench_refresh_cycles=96``).

No withdrawn shape is used at any level. The set-up step lists the SRAMs
from the installed PDK without the 1024x64 shape and stops on any
reference to it, and the shape check then reads every source and every
built file, hand-off views included::

    kit_setup: 27 macros allowed, used: RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
    check_shape: 461 files under rtl constraints flow scripts designs signoff tb tools build/, no withdrawn shape

``make check-shape-fails`` shows both steps refusing a wrapper that names
the withdrawn shape.

The hand-off views of both levels are in ``build/handoff/`` after ``make``
or ``make views``, and ``doc/integration.rst`` describes them.

A new user's build
------------------

The repository was cloned into an empty folder and built as the README
says, with ``make`` and then ``make bench``. ``make`` ran the kit set-up,
synthesis, both levels to GDS and the hand-off views of both levels into
``build/handoff/`` (13 files a level), and all 12 bench runs passed, in
1 minute 46 seconds in all, with nothing missing from the README's
instructions. Before that run the README's build section was rewritten to
name the reference flow platform (``$FLOW_HOME``), whose technology LEF and
extraction rules the build reads, and to say that ``make`` alone builds the
views.
