Stricter antenna check of the top
=================================

The top's router judges each partition by its abstract, and the PDK's
KLayout antenna deck counts a net as protected when the finished net reaches
more than 0.16 um2 of diffusion anywhere, even where only a higher metal
joins it. A net that crosses the partition edge can therefore break the
antenna rule while both pass. ``make antenna-strict`` runs a stricter copy of
the PDK's deck on the whole top GDS (``build/echo_top/final.gds``, the
partitions included) and fails on any metal ratio above 220 against the
limit of 200, which is the allowance given with that deck in the sign-off
command's notes (``signoff help closing``, ihp-sg13g2). Every other marker
fails outright.

The copy is written into the build folder at each run and differs from the
PDK's deck in three places. The flag that marks a gate as protected is 0 for
every net, so the limits without a diode apply everywhere (200 for the
cumulative metal ratio, 20 for vias). Each layer's ratio is taken on the net
as it stands once that layer is etched, and it is 0 only where that partial
net already reaches more than 0.16 um2 of diffusion, a diode or a driver's
drain. The deck's rule values are read from the PDK's own folder. A diode
thus protects a gate from the layer that joins it upward. The check refuses
a PDK deck that no longer takes these edits, a failed or timed-out KLayout
run, and a report that is missing or lacks any of the deck's 31 rules. It
names each marked gate's cell and input nets from the routed DEFs, and
follows a partition's port out to the top's net.

Results
-------

The runs were made on the layout that ``make flow-part part-views flow-top``
built from commit ``e322d99``. The commits of this check change no flow
file. The top's global-route stage places 948 ``sg13g2_antennanp`` beside the
partitions' inputs and the gates that they drive. The deck ran in deep mode
with 4 threads, and peaked at about 2.5 GB.

==========================================  =====  =======  =====  =====  ==============  ================
Layout                                      Time   Markers  Gates  Cells  Over 220        200 to 220
==========================================  =====  =======  =====  =====  ==============  ================
top as built (``make antenna-strict``)      685 s  0        0      0      0               0
top without the 948 diodes                  640 s  1,724    430    215    207 cells       8 cells
one inverter, diode joined over Metal3      2 s    12       2      1      2 gates         0
==========================================  =====  =======  =====  =====  ==============  ================

The top as built passes::

    antenna strict: the deck ran 685 s, exit 0
    antenna strict: PASS, 0 markers on 0 gates of 0 cells, 0 cells over 220, 0 standing, 0 markers of other rules

The whole target took 11 min 26 s. A first run on the same GDS gave the same
result in 678 s. Another KLayout job was running on the machine both times.

Where the diodes matter
-----------------------

To see that the check finds what the boundary diodes prevent,
``make antenna-strict-bare`` removes them from a copy of the top's GDS and
runs the same check, which then fails::

    FAIL  rebuffer3703 (sg13g2_buf_1) A=net3703 at (9.725, 1448.760), from Metal4, metal ratio 328.8
    FAIL  u_part0/hold9846 (sg13g2_dlygate4sd2_1) A=u_part0/in_data[71] (top net net4142) at (269.875, 3981.140), from Metal4, metal ratio 1775.5
    FAIL  u_part0/hold9888 (sg13g2_dlygate4sd2_1) A=u_part0/in_data[35] (top net net3972) at (258.355, 3752.740), from Metal4, metal ratio 1995.7
    antenna strict: FAIL, 1724 markers on 430 gates of 215 cells, 207 cells over 220, 8 standing, 0 markers of other rules

Of the 215 cells, 200 are inside the partitions on nets from their inputs
(187 on ``in_data``, 9 on ``scan_in``, 2 on ``in_kind``, one each on
``in_valid`` and ``epoch_start``). Nearly all of them (186) are the hold
delay cells at the partitions' west edge. The other 15 are top buffers, 12
of the broadcast tree sharing a net with a partition's ``in_data`` pin, and
3 on partition ``scan_out`` nets. All but two start at Metal4, and the
ratios run from 205 to 1,996 (median 438).

The broadcast nets run north and south on Metal4 with short Metal5 jogs. For
``net4142`` into ``u_part0/in_data[71]``, about 880 um of Metal4 hang off
the partition's hold cell while Metal4 is etched, because its driver joins
the net only over Metal5. The boundary diode stands at the partition pin and
reaches the Metal3 wire into that pin, so it protects the gate from Metal3
upward, before any Metal4 is etched.
With the diodes in place no marker is left, so the boundary diodes and the
top's settings stay as they are.

Bad inputs
----------

``make antenna-strict-fails`` writes a small layout with two
``sg13g2_inv_1``, each driving 1,000 um of Metal2 to an ``sg13g2_antennanp``.
One diode touches the wire on Metal2, the other reaches it only over a
Metal3 bridge. The check fails the two gates of the bridged inverter alone
(the layout has no DEF, so they are named by place), and a GDS cut after
4 kB fails as a broken run::

    FAIL  gate at (0.715, 0.960), from Metal2, metal ratio 2071.7
    FAIL  gate at (0.715, 2.635), from Metal2, metal ratio 2071.7
    antenna strict: FAIL, 12 markers on 2 gates of 2 cells, 2 cells over 220, 0 standing, 0 markers of other rules
    ERROR: In build/checks/antenna-bad/cut/antenna_strict.drc: 'source': Unexpected end-of-file (position=4096, record number=327, cell=sg13g2_inv_1), ...
    FAIL  the deck stopped with exit 1, see build/checks/antenna-bad/cut/deck.log
    antenna-strict-fails: the bridged diode and the cut GDS both fail

The PDK's own deck, run by hand on the same small layout, gave no marker.

Sign-off of the unchanged top, ``signoff run signoff/echo_top.toml --only
slack,electrical,antenna,routing -j 4``, passed all four groups in 66 s (antenna 1
of 1, slack 42 of 42, electrical 19 of 19, routing 6 of 6, setup +1.833 ns,
hold +0.091 ns), with the verdict SIGNOFF PARTIAL that ``--only`` gives.

Not checked
-----------

The partition was not run through the stricter deck alone. Its nets are
part of the top's GDS, so they were judged there. The allowance covers the
metal ratio only, and no via or other marker came up to test it. The check
reads the layout of this branch, so a later change to the top's clock tree
or routing needs a new run. It adds about 11 minutes to ``make own-checks``.
