Clock balance of the top against its partitions
===============================================

Flat timing of the top with its four partitions gave only 1 ps of hold at
the fast corner on the east outputs, while the top's own sign-off, which
times the partitions by their views, gave +0.194 ns on the same port and no
worse than +0.091 ns anywhere::

    PASS  hold  WNS 0.001 ns, worst 0.001 ns from u_merge.g_lane[2].lower[59]$_DFF_PP0_/Q to desc_data[315]

The path itself is the same in both analyses: the merge register, one hold
buffer and the output buffer, 0.257 ns from clock to port. What differs is
the reference. The port budgets count from the register nearest the mean
clock arrival, and in flat timing 24,028 of the 24,817 rising-edge registers
on ``core_clk`` are in the partitions. The reference moved from a top
register at 0.96 ns to a register of ``u_part2`` at 1.026 ns (late
arrival). We measured the mean arrival of each group in the flat design
(midway between early and late, layout of commit ``e322d99``):

===========  ===============  ===============
Registers    fast (ns)        slow (ns)
===========  ===============  ===============
top, 789     0.901            2.095
u_part0      0.996            2.209
u_part1      0.972            2.179
u_part2      0.944            2.089
u_part3      0.939            2.081
===========  ===============  ===============

The partitions' registers arrive 62 ps after the top's own at the fast
corner on average. The tree builder balances a partition by the minimum
clock tree path of its view (0.570 ns at fast), which is its earliest
register, while the mean is 0.62 ns. Its estimates of the long clock nets
to the partition pins also differ from the extracted wires by up to 80 ps,
and a global-route estimate was no closer. A tighter ``-max_skew``, no
useful skew and the corners in the other order each left the groups where
they were.

The fix is a clock ECO on the routed top (``flow/clock_plan.tcl`` and
``flow/clock_eco.tcl``). The plan extracts the routed top, measures the
top's registers and each partition's clock pin plus its view's mean
insertion at the fast corner, and gives the early side the nearest whole
number of buffer stages. The ECO inserts them ahead of every branch of the
tree that has no partition below it, legalizes only the new cells and
routes the touched nets again. One ``sg13g2_buf_4`` stage moves the top's
registers by 57 ps (``sg13g2_buf_2`` 49, ``sg13g2_buf_8`` 42,
``sg13g2_buf_16`` 46 ps in trial builds), and one stage was planned::

    block clock at fast: top registers 0.901 ns, block registers 0.949 ns
      (0.981 0.957 0.931 0.926), blocks later by +0.047 ns
    clock plan: 1 buffer stages ahead of the top's own registers
    clock ECO: 2 buffers on 2 branches ahead of the top

The partition's layout is not touched. On commit ``d1ce2ba``:

=============================================  ===========  ===========
Figure                                         Before       After
=============================================  ===========  ===========
top registers, mean at fast (ns)               0.901        0.958
flat hold at ``desc_data[315]``, fast (ns)     +0.001       +0.062
flat hold, worst of both modes at fast (ns)    +0.001       +0.059
flat hold out of partitions, fast (ns)         +0.285       +0.215
flat setup, worst at slow (ns)                 +1.012       +1.012
own sign-off hold at ``desc_data[315]`` (ns)   +0.194       +0.203
own sign-off hold, worst (ns)                  +0.091       +0.094
own sign-off setup, slow (ns)                  +1.833       +1.702
=============================================  ===========  ===========

The own sign-off figures after the fix come from a ``--only slack`` run on
a trial build of the same flow. The top's registers now lie later by about
130 ps at the slow corner, where setup has over 1.7 ns to spare.

Still open: flat timing at the fast corner gives the east outputs +0.062 ns
against +0.203 ns in the top's own sign-off. The rest of the difference is
not the mean arrival any more but the reference register itself. Sign-off,
timing the top alone with the partitions' views, counts the east budget
from ``u_merge.g_lane[1].lower[74]`` at 0.893 ns, a merge register on the
same branch as the launching one. Flat timing counts it from a partition
register near the mean of all registers. The extraction corner is not the
cause: sign-off extracts the fast corner as the nominal rules with their
capacitance times 0.88, and flat timing on the closure layout with both
SPEFs scaled that way gave +0.065 ns at ``desc_data[315]`` (against +0.062
with the nominal ones), and +0.052 ns as its worst hold, inside
``u_part0`` into an SRAM's data input. A trial of flat timing in OpenROAD
instead of the layout tool stopped on 536 drivers without parasitics from
the partitions' SPEF and was not pursued.
