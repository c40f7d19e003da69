Spare cells and the exact mute (release 3.1)
============================================

Release 3.1 lays out both levels again from release 3.0's RTL with groups of
spare cells, and then makes its first metal-only ECO on that base: a profile
with attenuation 0 gives a gain of exactly 0. The plan is in ``doc/plan.rst``
(Spare cells, and The exact mute as a metal-only ECO), the function in
``doc/interface.rst`` (Mute). Every figure below comes from the closure run
on commit ``b89745b`` unless a line says otherwise.

Spare groups
------------

The stage ``flow/spare.tcl`` runs after scan stitching and before detailed
placement. It finds the macro column and the core by query, cuts each
region into the tiles of its grid, and puts a group on the free site nearest
each tile's middle, fixed, with the gates and ties ``dont_touch``. The
legalizer then fits the logic around them. The figures are the floorplan
check's (``make spare-report``), after placement and after routing.

=========  =====  ======  ==========  ==========================  ============================  =======================
Level      Stage  Groups  Spare area  Share of the other cells    Farthest cell in the regions  Cells in the channels
=========  =====  ======  ==========  ==========================  ============================  =======================
partition  place  63      12,688 um2  2.28% of 557,309 um2        109.9 um                      5,697, up to 481.7 um
partition  final  63      12,688 um2  2.13% of 595,272 um2        109.9 um                      6,071, up to 482.9 um
top        place  76      15,306 um2  5.98% of 255,977 um2        103.0 um                      none
top        final  76      15,306 um2  5.21% of 293,675 um2        103.0 um                      none
=========  =====  ======  ==========  ==========================  ============================  =======================

Each group holds 17 cells (12 gates and the flop, four low ties and one high
tie). The partition's channels between the strip pairs hold about 6,000
cells of the pattern read and the interpolation, up to 483 um from the
nearest group at a channel's mouth. That is the plan: no group goes into
the channels, and a fix there takes the group at the mouth.

The first version of the stage named each tie's net after its tie cell. The
sign-off netlist reader refused the routed netlist, because a net and an
instance may not share a name in Verilog, so the nets are now
``<tie>_output``. A ``dont_touch`` instance refuses every connection, so the
stage wires a group before it marks it. Flat timing, port clocks and the
views' read-back counted the unused spares' open outputs as drivers without
parasitics and failed, so those checks now leave out outputs that drive
nothing (``make parasitics-fails`` shows that a loaded net without
parasitics still fails).

The base against release 3.0
----------------------------

Release 3.0's figures are those of its closure run on commit ``0327311``,
both at 135 MHz, setup at slow, from the flow's reports
(``scripts/group_slacks.py``).

=========  ==================  ===========  ===========  ===========  ===========
Level      Group               3.0 placed   3.1 placed   3.0 routed   3.1 routed
=========  ==================  ===========  ===========  ===========  ===========
partition  pattern read        +0.091       +0.090       +0.238       +0.227
partition  strip select        +1.640       +1.488       +1.098       +0.783
partition  spawner slot loop   +0.979       +0.967       +1.119       +0.911
top        FIFO to lane 0      +2.405       +2.666       +2.463       +2.633
top        FIFO to lane 3      +2.271       +2.515       +3.002       +2.730
top        FIFO to release     +0.496       +0.429       +1.404       +1.235
top        ready to release    +1.209       +1.159       +1.491       +2.000
=========  ==================  ===========  ===========  ===========  ===========

Sign-off's figures of the two releases:

===================================  ================  =================  ===============  ================
Figure                               ``echo_part``     ``echo_part_135``  ``echo_top``     ``echo_top_135``
===================================  ================  =================  ===============  ================
setup, 3.0 / 3.1                     +1.181 / +0.915   +0.247 / +0.194    +1.507 / +1.421  +0.257 / +0.172
hold, 3.0 / 3.1                      +0.072 / +0.076   +0.072 / +0.076    +0.090 / +0.075  +0.090 / +0.075
east output hold at fast, 3.0 / 3.1  ..                ..                 +0.274 / +0.441  +0.274 / +0.441
power at typical, 3.0 / 3.1          39.78 / 39.86 mW  39.75 / 39.83 mW   172.14 / 171.95  172.94 / 172.66
IR drop, 3.1                         0.074%            0.080%             0.069%           0.080%
===================================  ================  =================  ===============  ================

The partition's worst setup at 135 MHz is still the pattern read, 53 ps
below release 3.0, and at the top the synchronized core reset into
``u_part0``, 85 ps below. Both lost their margin to the new legalization
around the groups, not to a path through a spare. The spares add about
0.08 mW of leakage to the partition, and the top's power went down, with a
new layout.

The ECO
-------

The base is timed first where the mask could sit (``make eco2-mask-site``,
135 MHz at slow): stage 10's input takes it with 5.204 to 5.998 ns of setup
slack on the three low bits, against 6.26 to 6.32 ns at stage 11's, so the
mask goes after the adder and one flop carries the flag (review row M1).

``eco/eco2/mute.tcl`` maps the difference on the nearest free spares
(``build/echo_part_eco2/reports/eco2_map.rpt``). The distance is from the
spare to the middle of the pins it joins, and to the farthest of them.

===========  =============================  =====  =================  ========  ========
Function     Logic                          Cell   Spare              Middle    Farthest
===========  =============================  =====  =================  ========  ========
zero_pair0   attenuation pair, west end     nor2   spare_west_22      70 um     111 um
zero_pair1   attenuation pair               nor2   spare_west_23      30 um     69 um
zero_pair2   attenuation pair               nor2   spare_west_27      238 um    273 um
zero_pair3   attenuation pair               nor2   spare_west_19      355 um    371 um
any_high     last attenuation pair          or2    spare_west_23      367 um    401 um
any_low      bits 0 to 3 of the pairs       nand2  spare_west_23      76 um     155 um
any_middle   bits 4 to 7 of the pairs       nand2  spare_west_19      129 um    257 um
any_eight    the two halves                 or2    spare_west_19      78 um     155 um
zero         the zero test                  nor2   spare_west_18      179 um    224 um
mask0        bit 0 at stage 10's input      mux2   spare_east_15      42 um     42 um
mask1        bit 1                          mux2   spare_east_20      80 um     159 um
mask2        bit 2                          mux2   spare_east_16      176 um    219 um
muted        ``s9_muted``                   flop   spare_east_20      245 um    1,112 um
===========  =============================  =====  =================  ========  ========

The attenuation registers of stage 8 stand along the channel between the
even strips, from x = 266 um in the west region to x = 936 um inside the
channel, so the zero test gathers at the channel's west mouth, the masks
beside stage 10 in the east region, and the flag's one long net, ``zero``,
crosses the column. The flop takes the leaf clock of
``u_interp.s9_azimuth_weight[4]`` (144 um away), and joins the chain of
``core_clk`` between two profile accumulator flops 3.9 um from it.

The ECO touches 41 nets: 13 new ones, 16 of the base that gain or lose a
pin (the scan link among them) and 12 tie nets of the used groups. ``eco/eco2/hold_route.tcl``
makes the other 27,085 nets special, with their 917,918 shapes as fixed
metal, and routes the touched ones. The first run stopped with DRT-0073: the
base router had crossed the used spares' pins with other nets' wires, since
an unused spare's pins need no access. The nets with a wire or via over a
used spare are therefore released and routed with the ECO's, 24 of them
here, among them one leaf clock net of the profile accumulators. The 65
nets routed with 14,940 um of global route and no violation, and the
spliced layout read back with none.

A first routing kept the ECO to Metal2 and Metal3. A touched net is routed
whole again, though, and the base had run 14 of the 65 on Metal4 or Metal5,
so those layers changed anyway. The ECO now routes on the partition's signal
layers, and the frozen table holds TopVia1 and TopMetal1. Sign-off's
``layers`` names the layers that must keep the base's wires, so the ECO's
own layers, Metal1 to Metal5 with Via1 to Via4, are the ones left out of it.

Sign-off's frozen figures against the base's routed partition:

===============  =======  =====================================
Figure           Value    Goal
===============  =======  =====================================
cells added      0        0
cells removed    0        0
cells moved      0        0
cells resized    0        0
nets rerouted    59       at most 82, twice the ECO's 41
===============  =======  =====================================

The clock arrival at the 256 strip read registers and the 92 east launch
registers, ECO against base (``make eco2-clocks``):

======  ===========  =========  ==============  ===============
Corner  Registers    Count      Late, largest   Early, largest
======  ===========  =========  ==============  ===============
slow    strip read   256        8.3 ps          7.5 ps
slow    east launch  92         0.3 ps          0.3 ps
fast    strip read   256        3.2 ps          2.9 ps
fast    east launch  92         0.1 ps          0.1 ps
======  ===========  =========  ==============  ===============

No clock wire of those registers moved. The change comes from coupling to
the ECO's nets in the even channel, 57 read registers are later by 4.5 ps on
average at slow, and the pattern read keeps +0.194 ns at 135 MHz in
sign-off. The check fails above 10 ps (``make eco2-clocks-fails``).

The new paths (``make eco2-paths``), in ns:

=====  ========  ===============  ==================  ==================
Grade  Check     Zero test to     Flag through the    Into the flop's
                 the flop         masks to stage 10   scan input
=====  ========  ===============  ==================  ==================
115    setup     +4.535           +6.788              +7.526
135    setup     +3.286           +5.538              +6.277
both   hold      +0.594           +0.326              +0.146
=====  ========  ===============  ==================  ==================

Sign-off
--------

==========================  ===============================================
Configuration               Verdict
==========================  ===============================================
``echo_part``               PASS, 29 checks
``echo_part_135``           PASS, 29 checks
``echo_part_eco2``          PASS, 30 checks, frozen and the goals included
``echo_part_eco2_135``      PASS, 30 checks
``echo_top``                PASS, 30 checks
``echo_top_135``            PASS, 30 checks
``echo_top_eco2``            PASS, 31 checks, frozen included
``echo_top_eco2_135``        PASS, 31 checks
==========================  ===============================================

The ECO's own figures: setup +0.912 ns at 115 MHz and +0.194 ns at
135 MHz in the partition, +1.419 and +0.170 ns at the top, hold +0.077 and
+0.075 ns, power 39.91 and 39.88 mW per partition and 172.13 and 172.85 mW
for the top, within release 3.0's goals of 44.0, 45.0, 192.0 and 198.0 mW.
The ECO's equivalence is sign-off's own, against the patched RTL
synthesized again (18,854 logic cells). The ECO configurations list the
bench's ``muted`` run in place of ``phases``, because sign-off takes twelve
runs. ``make eco2-bench`` runs all thirteen at both grades, and
``make fourstate-eco2`` runs them in the four-state simulator.

The top's own layout in the ECO is the base's file. Sign-off refuses a
frozen start that equals the final layout ("frozen.start is the final
layout itself"), so the top's table compares the netlist with the base's
(ports, netlist, clock tree, logic) and ``make eco2-top-same`` compares the
DEF and the netlist byte for byte.

Closure and release runs
------------------------

The closure run took a clean clone of commit ``b89745b`` beside the lock,
with an empty build folder and an empty home folder. ``make signoff`` ran
for 8,764 s with exit 0, two sign-off runs at a time with seven jobs each.
Its last lines::

    own-checks: PASS at 115 135 MHz
    own-checks-eco2: PASS at 115 135 MHz
    signoff: eight sign-off runs and the own checks of the base and the ECO at 115 135 MHz ran; the verdicts are above

The release runs of the eight configurations, four at a time with three
jobs each, took 1,955 s, partly while the ECO's own checks still ran::

    SIGNOFF PASS echo_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_part_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS echo_part_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS echo_part_eco2_135: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS echo_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS echo_top_135: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS echo_top_eco2: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS echo_top_eco2_135: 32 passed; not applicable: rebuilt, faults

``make -k own-checks-fails`` in the same clone ended with exit 0: every own
check refused its bad input, the new ones included (spare group in a
channel at both levels, spare gate without ``dont_touch``, spare flop with
its clock open, used spare flop on no chain, the ECO's flop cut from its
chain, the base netlist against the patched RTL, the moved strip read
register's clock, the moved cell of the ECO top, the muted run on the base,
the lane flag that no read clears, and the equivalent mutant stuck the
other way). ``runs/signoff.csv`` holds the closure run's figures of all
eight configurations.

A first closure run on commit ``7fd6505`` passed sign-off at all eight
configurations with the same layouts, and was stopped in the own checks
once a working build showed two faults: the ECO's final database, read back
from the spliced DEF, had lost the spares' ``dont_touch``, and two planted
inputs of the floorplan check could not move or untie the fixed spares.
Commit ``b89745b`` mends both.

Not run and weaknesses
----------------------

- The ECO changes the masks of Metal1 to Metal5 and Via1 to Via4, because
  touched nets are routed whole. A route that keeps a net's base wires and
  adds only the branch to its new pin would keep Metal4 and Metal5, and was
  not tried.
- The groups' pins are not kept clear in the base, so 24 neighbouring nets
  were released to reach the used spares.
- The mapping of the difference onto spare functions is written in the
  script (``mute.tcl``), not derived by a tool. Sign-off's equivalence with
  the patched RTL covers it.
- The top's spares take 5.2% of its other cells' area after routing, more
  than twice the partition's share, because its two strips are 240 and 80 um wide.
