First top layout
================

The top was placed on the partition's abstract and timing views, with the
four partitions in one column and 30.24 um channels.

With the committed flow SDC the clock tree stage missed setup by 3.52 ns
(run 6). Every failing path started at ``scan_en``, which had an input delay
on ``traj_clk``. The 8 ns bound between the two clocks then applied to
``scan_en`` on its way into every core flop and into the partitions. The flow
SDC now gives ``scan_en`` 2.0 ns on ``core_clk`` alone: it is static in
``func`` and has 40 ns in ``shift``, so the flow only has to build and buffer
its tree. Run 7 met setup with +0.85 ns.

Global routing with the partition's layer adjustments overflowed by 2,441
(run 8), all vertical, in the middle of the west strip, where the 128-bit
broadcast bus runs north and south to the four partitions. A lower placement
density made it worse (9,760) and was dropped. Keeping more of Metal2 and
Metal4 (adjustments 0.25 and 0.05) routed with no overflow (run 9).

In the flow's own extraction run 9 missed hold by 25 ps at the
``desc_data`` outputs: the clock trunk to the east merge registers crosses
the partitions on TopMetal1, which routes faster than the placement estimate
had it, so the merge registers were clocked 0.32 ns ahead of the west strip.
Sign-off's functional hold passed (+0.036 ns). A hold margin of 0.2 ns added
2,765 buffers and was dropped.

=========================  =======  =======  =======
Figure                     Run 6    Run 7    Run 9
=========================  =======  =======  =======
setup WNS (ns)             -3.52    +0.85    +1.47
global route overflow      -        -        0
detailed route violations  -        -        0
=========================  =======  =======  =======
