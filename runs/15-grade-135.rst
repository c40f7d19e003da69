Timing closure at 135 MHz
=========================

The release 1.0 layout, timed by sign-off at 135 MHz with the grade's
limits (7.4074 ns, 0.2222 ns setup uncertainty, 3.4 ns partition budgets),
misses on exactly the 128 pattern read endpoints and nothing else::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.21211 ns (at least 0),
          u_pattern.u_even0.u_macro/A_DOUT[18] to u_pattern.even_word[18]$_DFF_P_/D;
          128 of 12566 endpoints miss, by 15.73 ns in all

The read register took the strip's data through the 2:1 strip mux. The
strip's clock-to-output alone is 6.42 to 6.50 ns at slow, 6.74 to 6.83 ns
derated, and the flop's setup and the clock spread take the rest of the
7.185 ns (``doc/plan.rst``, Pattern read budget).

First placement at 135 MHz
--------------------------

The release 1.0 RTL (commit ``5ffaa3f``) with its SDCs set to the grade's
period, uncertainty and budgets, synthesized and placed by its own flow,
listed these groups with less than 0.2 ns at placement (ideal clocks, the
placement's own repair done, flow estimates at slow)::

    -0.125    64  u_pattern.u_odd0.u_macro/A_DOUT -> u_pattern.odd_word
    -0.122    64  u_pattern.u_even1.u_macro/A_DOUT -> u_pattern.even_word
     0.117     1  u_interp.s9_elevation_weight -> u_interp.s10_high_phase_step
     0.154     1  u_interp.s9_elevation_weight -> u_interp.s10_high_gain_step
     0.189     1  u_pattern.s8_side -> u_interp.s9_high_gain_difference

The first list we took came from netlists that synthesis had mapped without
the clock (see "Synthesis without its clock" below). It held the same two
read groups at -0.17 ns and, closer to zero, the azimuth step (-0.012 ns),
the Doppler accumulators' write (+0.033 ns) and ``in_ready`` (+0.040 ns),
which synthesis with the clock meets by itself. The release 1.0 layout
itself, extracted and timed at 135 MHz, showed the pattern read (-0.237 ns)
and the elevation step (-0.132 ns), so the layout built at 135 MHz had to fix
the pattern read by design and the rest by sizing and placement.

Fixes
-----

We gave every strip its own read register and moved the strip mux behind
the registers into stage 9 (commit ``e48588c``). A step after global
placement moves the register that each ``A_DOUT`` pin drives into the
channel row next to the pin, and a step of the clock tree script hangs each
strip's leaf buffer higher up the tree until the strip's clock arrives 0.30
to 0.40 ns ahead of its 64 read registers at slow (commit ``30a6e6d``)::

    read registers moved next to their pins: 256
    strip clock: u_pattern.u_even0.u_macro from clknet_5_2__f_core_clk, 0.339 ns ahead of its 64 read registers at slow (0.031 before)
    strip clock: u_pattern.u_even1.u_macro from clknet_leaf_29_core_clk, 0.347 ns ahead of its 64 read registers at slow (0.027 before)
    strip clock: u_pattern.u_odd0.u_macro from clknet_5_4__f_core_clk, 0.326 ns ahead of its 64 read registers at slow (0.051 before)
    strip clock: u_pattern.u_odd1.u_macro from clknet_5_4__f_core_clk, 0.320 ns ahead of its 64 read registers at slow (0.051 before)

With the registers in place but no advance, sign-off at 135 MHz still
missed by 0.068 ns on 32 endpoints of ``u_even1``. With the advance every
group passed, and the layout built at 135 MHz closed the other groups by
sizing and placement. No stage was added and the latency stays 16 cycles.

Partition sign-off at slow, ``func`` mode (``--only slack`` runs). Column A
is the release 1.0 layout, B the read registers without the advance
(commit ``e48588c``), C the registers with the advance (commit ``30a6e6d``):

=============================================  ===========  ===========  ===========
Figure                                         A            B            C
=============================================  ===========  ===========  ===========
setup at 135 MHz (ns)                          -0.212       -0.068       +0.260
endpoints missing at 135 MHz                   128          32           0
worst path at 135 MHz, strip read of           ``u_even0``  ``u_even1``  ``u_even1``
setup at 115 MHz (ns)                          +0.997                    +1.223
hold at fast, both grades (ns)                 +0.069                    +0.063
=============================================  ===========  ===========  ===========

The strips' inputs paid for the advance as planned. The flow's own
extraction (nominal RC) gave these worst setup slacks at slow and 135 MHz,
for the release 1.0 layout and for the routed layout of release 1.1
(commit ``c9b21bf``, advances of 0.32 to 0.52 ns):

=================  ===========  ===============================
Strip pins         1.0 (ns)     1.1 (ns), over the four strips
=================  ===========  ===============================
``A_MEN``          1.171        1.274 to 1.718
``A_ADDR``         2.555        1.649 to 2.626
``A_WEN``          4.416        3.755 to 5.015
``A_REN``          over 5       4.410 to 5.517
read registers     -0.237       +0.162 to +0.433
=================  ===========  ===============================

``A_MEN`` kept its margin, because the layout built at 135 MHz sized the
direction stage for it. The stage reports of every build time these pins
(groups ``strip_select`` and ``strip_address``).

Outline and routing
-------------------

The first full sign-off of the new layout failed the outline goal at both
levels: the floorplan sized the partition's core from the netlist, and the
128 read register bits took the die to 2,207.04 x 1,111.32 um (2,452,700
um2 against at most 2,432,200 um2), and the top with it. The core now keeps
the frozen 2,180.64 x 1,092.42 um, which puts the placed utilization at
52.4% instead of 51.9% (commit ``f280d1a``, floorplan log)::

    outline frozen: the netlist alone would take a core of 2191.68 x 1096.20 um
    core 2180.64 x 1092.42 um, die 2196.00 x 1107.54 um, utilization 52.4%

On that core, global routing of the partition left an overflow at the east
end of ``u_even1``, where the nets between the two channels (the pattern
write data and its hold cells, the direction stage's outputs) turn round
the column, and where twice the read data now leaves the even channel::

    global route left 2 overflow       Metal2 0.4, Metal3 0.4
    global route left 1 overflow       Metal2 0.4, Metal3 0.3 (vertical gcell at x 1,425.6 um, y 741.6 um)
    global route left 1 overflow       Metal2 0.3, Metal3 0.3 (the same gcell, capacity 23, usage 24)

The cells that crowded that gcell were repair buffers and stage 10
registers of the east region, placed right against the column's halo. A
cell-free corridor of 14.4 um beside the east end of ``u_odd0`` and
``u_even1`` keeps them out, and with it global routing ends without
overflow and detailed routing without a violation (commit ``5916bc7``).
The flow's final report at 135 MHz then read +0.210 ns of setup and
+0.068 ns of hold.

Top and flat timing
-------------------

The top at 135 MHz gave +0.506 ns of setup at first. Flat timing of the top
with its four partitions then showed the east outputs' hold at the fast
corner down to +0.046 ns and, once the top had the epoch length field,
+0.008 ns at ``desc_valid[0]``. The release 1.0 clock ECO moved all of the
top's own registers to the partitions' mean arrival in whole stages, and
the new top's tree put its mean 53 ps after the partitions', so the ECO
added nothing, while the merge register of ``desc_valid[0]`` still launched
67 ps before the mean that the east budget counts from.

The ECO now works on the registers that launch the east outputs alone
(commit ``da3ebf1``). Every leaf net of them gets whole ``sg13g2_buf_4``
stages until its earliest register reaches the partitions' mean at fast::

    block clock at fast: top registers 1.015 ns, block registers 0.962 ns, blocks later by -0.053 ns
    clock plan: 48 buffer stages on 48 leaf nets of the east launch registers

That gave +0.066 ns. On the frozen core (below) the plan found no leaf net
early, and flat hold fell to +0.003 ns at ``desc_data[56]``. The flat
report showed why: its reference register, the one nearest the mean of all
registers, sat at 1.017 ns (midway between early and late), while the plan
had put the partitions' mean at 0.924 ns. The plan took a partition's
internal latency as the midpoint of its view's earliest and latest register
(0.53 ns at fast), but the partition's registers have a mean latency of
0.612 ns. Each view session now writes that mean beside the view, and the
plan brings every leaf net to 30 ps after the partitions' mean, because a
launch register right at the mean left +0.056 ns (commit ``3abbbb4``)::

    block clock at fast: top registers 0.997 ns, block registers 0.998 ns (1.000 0.999 0.999 0.992), blocks later by +0.000 ns
    clock plan: 96 buffer stages on 48 leaf nets of the east launch registers

===================================================  ==============  ==============
Flat hold at fast, east outputs                      115 MHz         135 MHz
===================================================  ==============  ==============
whole-branch ECO of release 1.0                      +0.046          +0.046
launch registers to the mean of the views' midpoint  +0.003          +0.003
launch registers to 30 ps after the registers' mean  +0.104          +0.104
===================================================  ==============  ==============

Synthesis without its clock
---------------------------

Every run above, from commit ``16c3da2`` on, was synthesized without
``core_clk``. Synthesis reads the SDCs with its own reader, which does not
take the ``dict with`` of the first grade table (line 23 of
``constraints/grades.tcl``). It only warned, once for that line and once
because the ``get_clocks`` of ``constraints/echo_part.sdc`` then matched no
``core_clk`` (the lines are in ``tools/README.rst``, Synthesis).

The layout's own repair met timing on those netlists, so nothing failed.
The grade table is now plain ``set`` commands, and synthesis stops on any
warning of its SDC reader (commits ``f6cd775`` and ``ed5928b``). With the
clock, synthesis reports the 7.41 ns clock met by its estimate, and the
layout changed in three ways that sign-off then caught:

* Repair on the routed top hung the ``traj_clk`` synchronizer of
  ``core_rst_n`` straight on the port (``port_buffers``). The tree and
  routing stages now buffer the ports after their repairs.
* The strip clock step put two strips on one leaf net, nine loads against
  the fanout limit of eight (``fanout``). The step now passes by a net that
  already drives eight, and ``u_even1`` went one level higher (0.521 ns).
* Flat hold at the east outputs was +0.106 ns before and +0.155 ns after
  these two changes, well above the release's +0.062 ns.

=============================================  ==============  ==============
Sign-off at 135 MHz (slack, electrical)        partition       top
=============================================  ==============  ==============
setup at slow (ns)                             +0.101          +0.586
hold (ns)                                      +0.036          +0.100
=============================================  ==============  ==============

The release's figure was +0.062 ns, and the grade keeps at least that.
The closure run of release 1.1 (``runs/17-release-1.1.rst``) repeats every
figure here from a clean checkout.
