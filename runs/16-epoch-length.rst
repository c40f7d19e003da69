Epoch length field and the 135 MHz cases
========================================

At 135 MHz a 1 us epoch has 135 cycles, and the timebase's fixed count of
115 raised its own ``epoch_start`` 20 cycles before every strobe. The epoch
length is now an 8-bit field written by a timebase write (a control write
with bit 16 set, length in bits 15:8), held as pending and loaded as the
length in force at each epoch start. Its reset value is 115, so the 115 MHz
grade runs on it without a write (``doc/interface.rst``, Epochs, and Edges
at the ports).

The case generator writes every run at both grades, the 135 MHz cases in
``tests/cases/<run>/<run>_135/``. At 135 MHz every run writes the length
135 before its first enable and again after every core reset, scan entry
and exit included, and strobes come every 135 cycles. The 115 MHz cases
changed only where the encoding needed it (bit 16 of control writes' random
ignored bits is now clear, which left every expected lane file as it was)
and in three additions at the ends of ``config``, ``edges`` and ``pattern``
that are described below.

The ``epoch`` run at 135 MHz shows, against the model, a strobe held high,
early strobes and a missing strobe replaced at count 135, a write of 100 in
mid-epoch that leaves the running epoch at 135 and the next at 100, writes
that meet a strobe's epoch start (``R = S-1``) and come one edge earlier
(``R = S-2``), and enable writes placed on the exact edge of the timebase's
own epoch start at a programmed length of 26. The 115 MHz ``epoch`` run is
unchanged and runs on the reset value.

Bad designs that the runs refuse
--------------------------------

Each was a scratch copy of the RTL, never committed. The first failing
descriptor of each (for the fixed count: ``got 0108b86d... expected
00082e5a...``):

==================================================  =============  ==================================
RTL change                                          Fails          First failure
==================================================  =============  ==================================
fixed count of 115 (release 1.0 timebase)           ``epoch_135``  lane 2 descriptor 2, 58 errors
a written length in force at once                   ``epoch_135``  lane 2 descriptor 5
new length used by the epoch starting at that edge  ``epoch_135``  lane 1 descriptor 9
length reaching the timebase one edge late          ``epoch_135``  lane 3 descriptor 9
timebase writes of channel 48 or more dropped       ``epoch_135``  lane 0 descriptor 9
timebase decode stuck at 0                          ``config``     lane 0 descriptor 54, both grades
timebase write forwarded to a partition             ``config``     lane 0 descriptor 54, both grades
written length one cycle long or short              ``config``     lane 0 descriptor 170, both grades
reset length 116 or 114                             ``edges``      lane 0 descriptor 434, at 115 MHz
stage-9 strip mux on the stage-7 selects            every run      ``pattern``: lane 0 descriptor 1
==================================================  =============  ==================================

Before the additions, the decode and the written length were reached by no
115 MHz run, and a reset length one off passed both grades, because the
115 MHz ``epoch`` run leaves about 13 cycles of margin. ``config`` now sends
a timebase write of the grade's own length and places enable writes one edge
before and exactly at the timebase's own epoch start. ``edges`` does the same
at the end of the run on the reset length at 115 MHz. ``pattern`` gained two
records whose back-to-back replicas switch each bank's strip in both
directions (azimuths 30 and 32, 31 and 33, 63 and 0, 62 and 0). The released
``pattern`` run already switched strips between consecutive replicas, but not
at every one of these boundaries. A reset length one off still passes at
135 MHz, because every 135 MHz run writes the length before any traffic.

The locked testbench checks a burst's first record only after the whole
burst has been sent, so a burst of 115 or 135 packets failed its own check.
Long bursts therefore send their first six records as the timed burst and
the rest as ordinary packets, which queue behind without a gap. The
generator checks that they arrive in time.

Results
-------

Sign-off's function checks (``--only design,bench,coverage,mutants``) on the
merged cases and RTL:

===================  ======  ========  =========  ===========  =============
Configuration        Runs    Refresh   Lines      Branches     Mutants (all,
                                                               control)
===================  ======  ========  =========  ===========  =============
``echo_part``        12/12   96        99.69%     99.06%       30/30, 20/20
``echo_part_135``    12/12   103       99.69%     99.06%       30/30, 20/20
``echo_top``         12/12   96        99.76%     99.32%       29/30, 20/20
``echo_top_135``     12/12   103       99.76%     99.32%       29/30, 20/20
===================  ======  ========  =========  ===========  =============

The latency is 16 cycles at both grades. The refresh figure at 135 MHz is
103 cycles against the goal of 112, set by the west port's rate. The
surviving mutant of the top is the one known from release 1.0: bit 0 of the
channel inverted in ``channel >= 48``, which is equivalent because the
comparison depends on bits 5 and 4 only. One line of ``u_spawn`` stays
unreached at both grades (a slot granted to a replica issued exactly at the
flip edge). The closure run of release 1.1 repeats these figures
(``runs/17-release-1.1.rst``).
