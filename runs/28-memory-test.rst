The memory test (release 4.0)
=============================

Release 4.0 adds a memory BIST to each partition and takes release 3.1's
exact mute into the RTL (``doc/plan.rst`` and ``doc/interface.rst``, Memory
test). Both levels were laid out again from the new RTL with release 3.1's
flow, spare stage and grid, on an outline derived again at 52%. Every
figure below comes from the closure run on commit ``4d45ca1`` unless a line
says otherwise, and the layouts of the earlier closure runs 104 and 105 are
the same.

Cost of the BIST
----------------

Synthesis of the RTL before the BIST (commit ``e25074c``, with the mute)
and with it (commit ``aea2adf``):

=========  ===================  =================  ==========  ========================
Level      Logic cells          Registers          Gates       Area (um2)
=========  ===================  =================  ==========  ========================
partition  18,854 to 19,283     6,133 to 6,248     217 to 218  1,098,241 to 1,107,738
top        5,273 to 5,282       3,155 to 3,159     21          182,220 to 182,478
=========  ===================  =================  ==========  ========================

The partition's area includes its five macros. Of the 115 new flops, 41
are in ``u_mbist`` (4 of them on the ungated clock) and 74 in the SRAM
wrappers' BIST drivers. The compare takes each word's even and odd halves
through an AND and an OR, about 130 cells fewer than XORs. The floorplan
script's count, with the port commit as the base, gives 341 cells and
10,079 um2 with their scan twins.

Outline
-------

``doc/plan.rst`` (Outline) gives the derivation. At the kept height the
core grows by 37.92 um to 2,218.56 x 1,092.42 um, 19.68 um of it for the
BIST and 18.24 um for what releases 1.1 to 3.1 had added on the frozen
outline. The partition's die is 2,233.92 x 1,107.54 um (2,474,156 um2,
ceiling 2,600,000) and the top's 2,569.92 x 4,536.00 um (11,657,157 um2,
ceiling 12,180,000, 1:1.77). Sign-off reads a placed utilization of 53.5%
in the partition.

Channels, routing and the pattern read
--------------------------------------

The controller stands in a fence at the west mouth of the channels, each
strip pair's compare in a fence at the east mouth of its channel, and each
macro's drivers beside its pins, moved there with the read registers. The
cells in the two channels between the pin-facing pairs, counted in the
DEFs between the strips' facing edges (``u_even0``/``u_even1`` and
``u_odd0``/``u_odd1``):

=========================  ==================  ==================
Stage                      3.1 (``b89745b``)   4.0
=========================  ==================  ==================
global placement           1,974 and 2,763     1,959 and 1,957
routed                     2,640 and 3,320     2,658 and 2,505
of them BIST drivers       none                30 and 30
=========================  ==================  ==================

The wider east region takes cells that release 3.1 had pushed into the odd
channel, so the channels hold fewer cells than before, the drivers
included. Global routing ends without overflow at both levels, as in
release 3.1: the partition's usage rises from 15.46% to 16.21% and its wire
from 2.434 to 2.582 m, and the top's usage from 13.51% to 13.60%.

Setup of the partition's path groups at 135 MHz, from the flow's own
reports (``scripts/group_slacks.py``), in ns:

=================  ==========  ==========  ==========  ==========  ==========  ==========
Group              3.1 place   4.0 place   3.1 route   4.0 route   3.1 final   4.0 final
=================  ==========  ==========  ==========  ==========  ==========  ==========
pattern read       +0.090      +0.090      +0.149      +0.217      +0.227      +0.251
strip select       +1.488      +1.249      +1.493      +1.325      +0.783      +1.126
strip address      +2.736      +1.695      +1.710      +1.426      +1.947      +1.045
slot grant         +0.967      +0.736      +0.889      +0.515      +0.911      +0.598
=================  ==========  ==========  ==========  ==========  ==========  ==========

Sign-off reads the pattern read at +0.225 ns at 135 MHz (3.1: +0.194 ns).

Clock gate enables at the first placement (``make gate-report``, setup
slack in ns at each group's worst gate, ideal clocks):

=============  =====  =======  =======
Group          Gates  115 MHz  135 MHz
=============  =====  =======  =======
spawner state  12     +2.747   +2.097
slot pool      2      +2.709   +2.060
slot map       96     +2.729   +1.480
accumulators   96     +3.579   +2.330
input queue    4      +3.134   +2.485
interpolation  5      +7.469   +6.220
combine        2      +7.579   +6.329
memory test    1      +3.391   +2.741
=============  =====  =======  =======

The memory test's gate is the only new enable (review row B1). Its worst
path comes from ``mbist_start`` through the start edge.

The spare stage keeps its grid of 63 groups in the partition. The east
region is 37.92 um wider, so after placement the farthest cell in the
regions is 114.2 um from a group (release 3.1: 109.9 um), within the
floorplan check's 120 um.

The test
--------

Every test in the bench takes 20,502 cycles from the first edge that
samples ``mbist_start`` high to ``mbist_done`` (runs ``mbist`` and
``mbist_sequence``, both grades), 178.3 us at 115 MHz and 151.9 us at
135 MHz. The fault runs find a stuck-at-0, a stuck-at-1 and a shared
address in each macro kind by the right fail bit. ``make mbist-scan``
unloads the fail bits of a failing test from the routed partition's chains
at the places of ``make scan-report``.

Power with the BIST idle, sign-off at typical over the workload's 50
epochs:

==============  ==========  ==========  ==========  ==========
Level           3.1 115     4.0 115     3.1 135     4.0 135
==============  ==========  ==========  ==========  ==========
``echo_part``   39.86 mW    40.15 mW    39.83 mW    40.14 mW
``echo_top``    171.95 mW   174.22 mW   172.66 mW   175.17 mW
==============  ==========  ==========  ==========  ==========

The goals are 44.0, 45.0, 192.0 and 198.0 mW. The partition's macros read
14.53 mW at 115 MHz.

What failed
-----------

The first closure run (run 104, commit ``c7276e0``) gave SIGNOFF PASS at all
four configurations but failed two own checks. Flat timing and the top's
shift-mode views read a hold miss of -0.133 ns at slow and -0.013 ns in the
views from ``mbist_start`` to the synchronizer's first flop in the shift
mode, where the port had a budget like any other input. Scan is entered
after a memory test, and the chains do not use the synchronizer's
functional input, so the shift mode now holds ``mbist_start`` low, and only
the functional mode times it. Before that, a working sign-off of the top
had failed its gate-level runs from random starts, because the RTL's
``A_BIST_EN`` assertion fired at the first clock edge, before the bench's
power-on reset. The assertion now runs at the ungated clock and the bench's
reset falls before the first edge.

The second closure run (run 105, commit ``72c3589``) passed sign-off and
every own check but ``eq-mutants``: on the new partition the equivalence
tool leaves release 3.0's mutants 92, 93 and 105 undecided with registers
free, also with the start level tied low on both sides. They are not in
release 4.0's draw, and they stand in ``signoff/pending``.

Not run: the memory test on the whole top's netlist outside sign-off's
gate-level runs (``make mbist-scan`` runs on the partition), the March C-
test against faults beyond the bench's (data retention and neighbourhood
faults are outside March C-), and the density rules.
