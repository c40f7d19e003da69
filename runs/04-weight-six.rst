Routing at weight width 6
=========================

With ``W = 6`` both levels were rebuilt from synthesis. The partition's
global route overflowed by 2 (run 10), at two vertical gcells by the strip
column's corners: (626, 346) west of the column and (1433, 742) east of it,
where the read data of the channel between ``u_even0`` and ``u_even1`` turns
east. The Metal2 adjustment of 0.65 reserves tracks to save detailed-routing
time, which here is seconds. Lowering Metal2 and Metal3 to 0.5 and 0.4 left
one overflow at the east corner (run 11). Metal2 at 0.4 and Metal4 at 0.1
routed with no overflow and no detailed-route violation (run 12).

The top's global route then overflowed by 2 in the west strip (run 13), at
x = 180 and x = 194 um. The west strip was 200.64 um wide, and its last
TopMetal1 strap (at about x = 179 um) put its via stacks across the tracks
that the broadcast bus uses on its way to the partitions' west pins. Widening
the strip by 40 um moved the bus lane clear of the strap, and the top routed
with no overflow (run 14).

==========================  ==========  =========
Figure (flow's extraction)  Partition   Top
==========================  ==========  =========
setup WNS, slow (ns)        +1.01       +1.33
hold WNS, fast (ns)         +0.07       +0.04
detailed route violations   0           0
die (um)                    2,196 x     2,532 x
                            1,107.5     4,536
==========================  ==========  =========
