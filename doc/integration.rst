Integration notes
=================

The echo generator comes to the chip as one hard block, ``echo_top``, with
an outline of 2,569.92 x 4,536.00 um. It holds four copies of the hard
partition ``echo_part`` (2,233.92 x 1,107.54 um each) with their 20 SRAMs,
and sits between the trajectory engine on its west edge and the NCO bank,
which abuts its east edge. What the ports do is specified in
``doc/interface.rst``, and the structure, clocking and budgets behind it in
``doc/plan.rst``.

The block comes in two speed grades, ``core_clk`` at 115 MHz and at
135 MHz, from one layout and one set of views. Only the constraints differ
between them, and the host programs the epoch length of the grade (below).

Release 4.2 resets the core from the west port's own reset synchronizer, so
that the port never takes a packet while the core is held. The partition is
release 4.0's, and the top is laid out again with the same outline, pins and
floorplan (Release 4.2, below).

Release 4.0 adds a memory test of all 20 SRAMs for the chip's test
controller and has the exact mute in its RTL (Release 4.0, below). Both
outlines are 37.92 um wider than in release 3.1, and the pins keep their
order, with three more at the top beside the test controls.

Release 3.1 lays out both levels again from release 3.0's RTL with spare
cells, so that later fixes need new metal masks only, and its first such
fix, the ECO ``eco2``, makes a muted echo's gain exactly 0 (Release 3.1,
below). Its pins, outline, macro placement, grid and constraints are those
of release 3.0.

Release 3.0 is a new revision of both levels that adds clock gates and
takes about a sixth of the power out. Every descriptor leaves in the same
cycle with the same bits as in release 2.1, and the pins, the outline, the
macro placement, the power grid, the channels and the partition's port
budgets are unchanged. What changes for the chip is the power, the netlists
and the views built from them, and the scan chains' contents (Release 3.0,
below).

Release 2.0 made the four partitions start an ascending stream of records
in the same cycle, so that all 384 descriptors of an epoch leave within 96
cycles at 115 MHz, and carries the descriptor parity of release 1.2 in the
top's RTL (Release 2.0, below).

Release 4.2
-----------

``core_rst_n`` now reaches the core through a two-flop synchronizer on
``traj_clk``, the one that already closed the west port. The core and
``rec_ready`` are reset together just after the second ``traj_clk`` edge
that samples ``core_rst_n`` low, and after the rise the port opens at the
sixth ``traj_clk`` edge, or at the seventh at 115 MHz in some phases, once
the core has left reset (``doc/interface.rst``, Resets). For the chip this
means:

* ``traj_clk`` must run while ``core_rst_n`` is low, at power-on too, and
  the memory test sequence runs both clocks.
* The NCO bank asserts its own copy of the core reset without waiting for a
  clock, so that it is held before the block's reset strikes. Descriptors
  due before the strike still leave.
* At power-on ``rec_ready`` and the east outputs are unknown until the
  second ``traj_clk`` edge with ``core_rst_n`` low.
* A memory test aborted by a core reset is started again only 128 ns or
  more after ``core_rst_n`` rises.
* Scan entry and exit keep both resets and ``scan_en`` low, with both clocks
  running, for four cycles before and after ``test_mode`` changes.

The partition's views are release 4.0's byte for byte, and its GDS differs
only in the dates that release 4.0 wrote into it. The top's netlist,
Liberty, parasitics, SDCs and GDS are new. Its LEF differs from release
4.0's only in the antenna figures of its pins, and the outline, pins,
macro placement and power grid are unchanged. The top's figures of the
closure run (``runs/30-core-reset.rst``) against release 4.1's:

=============================================  ===================  ===================
``echo_top``                                   4.1                  4.2
=============================================  ===================  ===================
power, sustained workload, 115 and 135 MHz     174.22, 175.17 mW    173.64, 174.52 mW
setup at 135 MHz, the core reset into u_part3  +0.326 ns            +0.484 ns
hold, fast                                     +0.074 ns            +0.058 ns
east output hold, fast                         +0.315 ns            +0.438 ns
IR drop, 115 and 135 MHz (limit 1%)            0.061%, 0.070%       0.048%, 0.055%
memory test, 115 and 135 MHz                   202.07, 237.08 mW    201.53, 236.46 mW
IR drop in the memory test, 115 and 135 MHz    0.056%, 0.066%       0.042%, 0.050%
scan shift                                     117.11 mW            116.98 mW
=============================================  ===================  ===================

Release 4.0
-----------

Release 4.0 is a new revision of both levels. Each partition gains a memory
BIST that tests its five SRAMs with March C- through the macros' BIST
ports, and the exact mute of release 3.1's ECO is now in the RTL. With the
test idle, every descriptor leaves in the same cycle with the same bits as
in release 3.1 with its ECO. The top gains three ports for the chip's test
controller, and the outlines grow (below).

Memory test
~~~~~~~~~~~

The chip's test controller runs the memory test of all 20 SRAMs with three
ports. ``doc/interface.rst`` (Memory test) gives the exact behaviour.

=================  =====  ====================================================
Port               Dir    Use
=================  =====  ====================================================
``mbist_start``    in     raise to start, hold high until ``mbist_done``
``mbist_done``     out    high once all four partitions have finished
``mbist_fail``     out    with ``mbist_done``: high if any macro failed
=================  =====  ====================================================

The sequence is:

1. Keep ``scan_en`` and ``test_mode`` low and run ``core_clk`` at the
   grade's frequency and ``traj_clk`` at 62.5 MHz, which a core reset
   needs. The test may start during traffic, but the block
   takes no record from then until the next core reset.
2. Raise ``mbist_start``. It is synchronized to ``core_clk`` in the block,
   so it may change at any time.
3. Wait for ``mbist_done``, 20,502 ``core_clk`` cycles after the first edge
   that samples ``mbist_start`` high: 178.3 us at 115 MHz and 151.9 us at
   135 MHz. A controller without a cycle count can poll ``mbist_done``.
   Both outputs are levels with no clock, so the controller synchronizes
   each of them.
4. Read ``mbist_fail`` at least one cycle after the synchronized
   ``mbist_done`` is first seen high, because the two come from separate
   nets and their synchronizers can resolve them a cycle apart. Low means
   that every macro passed.
5. Lower ``mbist_start``. ``mbist_done`` and ``mbist_fail`` fall at the
   second ``core_clk`` edge after the one that samples it low.
6. Apply a core reset, then load the epoch length, the pattern and the
   profiles as after power-on. The test leaves a checkerboard in every
   SRAM, and the block reads no record until the core reset.

To find which macro failed, the tester enters scan after the test as
usual (both resets low, ``scan_en`` low and both clocks running for four
cycles before and after ``test_mode`` rises, then the resets high again)
and unloads the chains, with ``mbist_start`` low. The shift mode's constraints
hold ``mbist_start`` low, and only the functional mode times it.
Each partition holds one fail bit per macro, which a core reset does not
clear, so the unload shows them at the places that the chain report gives
(``make scan-report``).

A core reset during the test aborts it, with ``mbist_done`` and
``mbist_fail`` low. A ``mbist_start`` held high through that reset starts
nothing: it must be low until at least eight ``traj_clk`` cycles (128 ns)
after ``core_rst_n`` rises before it is raised for a new test.

Power during the memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one ``mbist_start`` starts all four partitions in the same cycle, so
the block always tests its 20 SRAMs at once. The chip can only place the
block's test apart from other blocks' tests. The figures below are
sign-off's power and static IR drop over the test's window, from the edge
that first samples ``mbist_start`` to the edge that raises ``mbist_done``
(20,502 cycles), in the bench run ``mbist`` on the routed netlists at the
typical corner (``make test-power``, ``runs/29-release-4.1.rst``):

===============================  ==============  ==============  =========================
Memory test                      115 MHz         135 MHz         Functional workload (4.0)
===============================  ==============  ==============  =========================
one partition                    49.06 mW        57.57 mW        40.15 mW, 40.14 mW
the top's own cells              5.84 mW         6.79 mW         13.6 mW, 14.6 mW
``echo_top``, the block          202.07 mW       237.08 mW       174.22 mW, 175.17 mW
IR drop, partition (limit 2%)    0.045%          0.052%          0.071%, 0.072%
IR drop, top (limit 1%)          0.056%          0.066%          0.061%, 0.070%
===============================  ==============  ==============  =========================

The block draws 16% more than in functional use at 115 MHz and 35% more at
135 MHz, because each strip is accessed in every other cycle and the table
in every fourth. Of each partition's figure, 18.35 mW at 115 MHz and
21.53 mW at 135 MHz are the SRAMs' BIST accesses, which the power analysis does not credit (it counts an
access only on the functional enables). They are added at the Liberty's
typical energies for 5,120 reads and 5,120 writes of each strip and half as
many of the table per test. The drops stay far within their limits, because
the SRAMs take their current from the Metal5 stripes across them and the
worst node lies in the clock tree elsewhere.

Views and figures
~~~~~~~~~~~~~~~~~

``make views`` builds the hand-off views of both levels in
``build/handoff/echo_top/`` and ``build/handoff/echo_part/``. Every layout
of release 3.1 is replaced, so the chip takes all of them again. With the
test idle the power stays within release 3.0's goals:

==========================================  ============  ============  ============  ============
Power at typical, sustained workload        3.1, 115 MHz  4.0, 115 MHz  3.1, 135 MHz  4.0, 135 MHz
==========================================  ============  ============  ============  ============
``echo_part``                               39.86 mW      40.15 mW      39.83 mW      40.14 mW
``echo_top``, four partitions included      171.95 mW     174.22 mW     172.66 mW     175.17 mW
==========================================  ============  ============  ============  ============

The setup margin at 135 MHz is +0.225 ns in the partition (the pattern
read) and +0.326 ns at the top (the core reset into ``u_part3``), and the
east output hold at fast +0.315 ns (``runs/28-memory-test.rst``).

Release 3.1
-----------

The base of release 3.1 has the function of release 3.0, and the ECO
partition adds the exact mute. A chip takes one of two sets of views:

=======================================  ===========================================================
Folder                                   Contents
=======================================  ===========================================================
``build/handoff/echo_top/``              the base top, with four base partitions
``build/handoff/echo_part/``             the base partition
``build/handoff/echo_top_eco2/``         the top with four ECO partitions: the base top's netlist,
                                         abstract and SPEF, its Liberty and SDCs made again with
                                         the ECO partition's views, and a GDS that merges the ECO
                                         partition
``build/handoff/echo_part_eco2/``        the ECO partition, with the file names of the partition
=======================================  ===========================================================

At release 3.1's commit ``b89745b``, ``make views`` builds the first two
and ``make eco2-views eco2-top-views`` the others. The ECO partition's pins, pin order, outline and every cell are
those of the base partition, fill included, and only its metal and vias
below TopMetal1 differ, so the top's own layout does not change.

==========================================  ============  ============  ============  ============
Power at typical, sustained workload        3.0, 115 MHz  3.1, 115 MHz  3.1 ECO, 115  3.1 ECO, 135
==========================================  ============  ============  ============  ============
``echo_part``                               39.78 mW      39.86 mW      39.91 mW      39.88 mW
``echo_top``, four partitions included      172.14 mW     171.95 mW     172.13 mW     172.85 mW
==========================================  ============  ============  ============  ============

The base's setup margin at 135 MHz is +0.194 ns in the partition (the
pattern read) and +0.172 ns at the top (the core reset into ``u_part0``),
and the east output hold at fast +0.441 ns (``runs/26-spares-and-mute.rst``).
The ECO leaves these within 2 ps. A chip that took release 3.0's views takes
all of them again, because the layouts are new; the scan chains keep their
number, ports and clocks, and one chain of the ECO partition has one flop
more (1,534).

What the NCO bank sees of a muted echo
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A replica whose profile has attenuation 0 leaves in the same cycle, with the
same slot, code delay, phase, excess delay and Doppler, and its Doppler
accumulator advances as before. Its gain is exactly 0 after the ECO, where
the base leaves up to 11 LSB of it (``doc/interface.rst``, Mute), and the
parity bit covers the new gain bits. A muted echo therefore keeps its NCO
channel and its carrier phase, and comes back without a phase step when its
attenuation is lifted. Disabling the echo instead retires its slot.

Spare cells
~~~~~~~~~~~

The partition holds 63 groups of 17 spare cells, 28 in its west region and
35 in its east region, and the top 76, 52 in its west strip and 24 in its
east strip. Every spare instance's name starts with ``spare_``, the gates
and ties are ``dont_touch`` in the layout databases, and the flops are on no
scan chain until a fix uses them. ``doc/spares_echo_part.csv`` and
``doc/spares_echo_top.csv`` list the groups with their places; they are
written by ``scripts/spare_list.py`` (``make spare-list``) from the routed
DEFs. The partition's ECO uses 13 cells of eight groups, as
``runs/26-spares-and-mute.rst`` lists.

Release 3.0
-----------

==========================================  ============  ============  ============  ============
Power at typical, sustained workload        2.1, 115 MHz  3.0, 115 MHz  2.1, 135 MHz  3.0, 135 MHz
==========================================  ============  ============  ============  ============
``echo_part``                               47.37 mW      39.78 mW      48.39 mW      39.75 mW
``echo_top``, four partitions included      210.64 mW     172.14 mW     216.39 mW     172.94 mW
``echo_top``'s own cells                    21.14 mW      13.01 mW      22.81 mW      13.93 mW
==========================================  ============  ============  ============  ============

The figures are sign-off's over the 50 sustained epochs of the testbench's
``workload`` run (``runs/24-power-recovery.rst``). The SRAM share is an
estimate of the power analysis, which credits only part of the reads.
Counted from the reads, each partition takes about 2.8 mW more at 115 MHz
and 4.9 mW more at 135 MHz, as in release 2.1, and the supply planning
should allow for that. Static IR drop at this power is 0.067% in the
partition and 0.046% in the top at 135 MHz, with the supplies ideal at each
level's pins.

The netlists, SPEFs, Liberty views and GDS of both levels are new, so a chip
that took release 2.1's views takes all of them again. The top has 16 clock
gates on ``traj_clk`` and 5 on ``core_clk``, the partition 217 on
``core_clk``, all of them the kit's ``sg13g2_slgcp_1`` with the test enable
on ``scan_en``, so shift clocks every flop as before. The scan chains keep
their number, ports and clocks, and their lengths follow the flop count,
which is unchanged in the partition (6,132) and grows by four in the top
(3,155).

Release 2.0
-----------

Latency
~~~~~~~

The latency from the FIFO output register to the first descriptor of a
record is no longer fixed. The router holds a direct-path record in its
lane register until the records of the other lanes join it, so that the
four partitions start together (``doc/interface.rst``, Router).

=================================================  ===========  ====================================
Record                                             Release 1.2  Release 2.0
=================================================  ===========  ====================================
straight through (open lane, idle partition)       16           15
alone in the block                                 16           18
lane 0's first record of an ascending stream       16           20 or 21 at 115 MHz, 21 at 135 MHz
=================================================  ===========  ====================================

Every case stays within the specification's bound of 21 cycles. The NCO
bank must not count on a fixed delay between a record and its descriptors.

Span of the four lanes
~~~~~~~~~~~~~~~~~~~~~~

In release 1.2 each lane issues its 96 descriptors in 96 cycles at
115 MHz, but lane 3 starts about 5 cycles after lane 0, so the 384
descriptors of an epoch span 101 cycles across the lanes (109 at 135 MHz,
``runs/18-span.rst``). In release 2.0 they span 96 cycles at 115 MHz, and
the four lanes begin in the same cycle. That holds under the conditions of
``doc/interface.rst`` (Timing of one replica): the epoch's 48 records come
in ascending channel order with no gap and no other packet among them,
every echo is enabled, and the partitions are idle at the epoch's first
record. At 135 MHz the west port sets the pace, lane 3 can start one cycle
after the others, and the span is planned at about 103 to 109 cycles,
against the grade's goal of 112.

The trajectory engine should therefore send configuration writes between
the record streams of consecutive epochs. A write among the records
releases the waiting records early, and the lanes left out start a few
cycles late. For example, one profile write between channels 2 and 3 at
115 MHz gives a span of 98.

The figures of release 2.0 above are planned. None of them has been
measured yet.

Parity
~~~~~~

Bit 34 of each descriptor is ``parity``, as in release 1.2, with the same
rule (Descriptor parity, below). In release 2.0 it is part of the top's RTL,
in the east merge register, instead of an ECO on the routed top.

Pins, views and scan
~~~~~~~~~~~~~~~~~~~~

The outline, every pin and its place, the port budgets, the grades, the
host's settings and sequence, the partition and its views are those of
release 1.2. The top is laid out again from its RTL, so its own views, its
clock arrivals and its port slacks come from a new build. The figures of
the top in the tables below are those of releases 1.1 and 1.2, as each
table says. The top's ``core_clk`` scan chains 0 and 1 grow by about 270
flops between them (an estimate from the RTL), so scan patterns for the top
must be made from the netlist of release 2.0. A timebase write reaches the
timebase one cycle earlier than in release 1.2, which does not change the
host's sequence.

Hand-off views
--------------

``make views`` builds the views of both levels from the sources into
``build/handoff/echo_top/`` and ``build/handoff/echo_part/``. None of them is
committed. The partition's views are handed over too, so that the chip team
can time the block flat or look inside it. In release 2.0 the top's folder
holds the top with the parity. The folder ``build/handoff/echo_top_eco1/``
of release 1.2 is gone, and a chip that took it takes
``build/handoff/echo_top/`` instead, with the same file names.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Made from
     - Checked by
   * - ``<level>.gds``
     - the routed DEF, streamed with the PDK's cell and SRAM layouts (the top takes the partition's GDS)
     - ``check-views-gds``, sign-off DRC and LVS
   * - ``<level>.lef``
     - the routed database, as an abstract with every layer it uses obstructed over the whole outline
     - ``check-views-timing``
   * - ``<level>_<corner>.lib``
     - the routed database and its extraction, one session a corner (``slow``, ``typ``, ``fast``)
     - ``check-views-timing``, sign-off ``levels``
   * - ``<level>.v``
     - the routed database, with scan flops, chains and fill cells
     - ``check-views-eq``, ``check-views-timing``
   * - ``<level>.spef``
     - one extraction of the routed database
     - ``check-views-timing``
   * - ``<level>_<grade>_<mode>_<corner>.sdc``
     - the mode's SDC (``func``, ``shift``) at the grade (115, 135), resolved on the routed level at that corner
     - ``check-views-timing``

The Liberty models are written from the layout flow's constraints without
their driving cells, because the model would otherwise count the port
driver into every arc. Those constraints leave ``scan_en`` free, so the
models hold the shift arcs as well. The partition's 37 constant outputs
(``lane_data[34:0]`` and ``lane_data[119:118]``) have no arcs, and their
nets at the top carry no wire.

There is one SPEF a level, a nominal extraction. The extraction rules of
the PDK's reference flow hold a single RC model, with no minimum or maximum
model beside it, so the same extraction serves every corner and we do not
scale it. Sign-off extracts its own parasitics for the slow
and fast corners. The PDK also ships min, nominal and max rule files made
with Magic for another flow, which its own configuration leaves switched
off. We did not mix them with the flow's rules.

The SDCs of the ``constraints/`` folder take their port budgets from the
mean clock arrival at the registers, which they compute through the
sign-off installation. The hand-off SDCs are written out with plain
commands instead. Each one counts its budgets from the clock pin of the
register nearest that mean (``-reference_pin``). That register differs
between corners, so every mode has one file per corner, and each file is
meant for its own corner only. Read at the fast corner, the slow corner's
file moves the port slacks of the partition by 16 ps.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` reads every view back on its own and fails if any
check fails. ``make check-views-fails`` shows each check failing on a bad
input. The record of the run is ``runs/10-handoff-views.rst``.

``check-views-timing``
    A fresh session for each level, mode and corner reads the hand-off
    netlist, LEF, Liberty and SPEF, the top with the partition's hand-off
    LEF and Liberty. It fails on any reader warning but the two that
    ``tools/README.rst`` lists (Accepted warnings), on a cell whose LEF
    and Liberty pins differ, on a level's own LEF or Liberty whose ports
    differ from its netlist, on a partition instance that is not linked to
    both hand-off views, on a driver without parasitics other than the
    partition's constant outputs, and on negative slack. It first times
    the source SDC as sign-off reads it, then the resolved SDC, which must
    give the same worst setup and hold slacks, overall and at every port,
    within 1 ps.
``check-views-eq``
    The equivalence check proves each hand-off netlist equal to the RTL,
    with ``scan_en`` held at 0. The top's netlist is proved with the
    partition as a black box, which the partition's own proof covers.
``check-views-gds``
    Each GDS is streamed with KLayout. It must have one top cell, no
    reference to a cell that it does not define, no empty cell other than
    the eight SRAM subcells that are empty in the PDK's own GDS, a layout
    inside the abstract's outline, and every cell of the netlists placed as
    often as the netlists place it. The top's copy of ``echo_part`` must
    match the partition's hand-off GDS.

Results of the closure run of release 1.1 on commit ``c9b21bf``
(``runs/17-release-1.1.rst``), at slow for setup and at fast for hold, on
the SDCs of each grade. The partition's rows still hold, because release
2.0 uses that partition. The top's rows are those of release 1.1:

=========  =====  ============  ============  ============  ==========================================
Level      Mode   Setup, 115    Setup, 135    Hold, fast    Also checked
=========  =====  ============  ============  ============  ==========================================
echo_part  func   +1.074 ns     +0.162 ns     +0.053 ns     typical corner, resolved SDCs within 1 ps
echo_part  shift  +17.439 ns    +17.439 ns    +0.053 ns     typical corner, resolved SDCs within 1 ps
echo_top   func   +2.321 ns     +1.072 ns     +0.105 ns     4 partitions linked to the hand-off views
echo_top   shift  +5.785 ns     +4.585 ns     +0.093 ns     4 partitions linked to the hand-off views
=========  =====  ============  ============  ============  ==========================================

Both netlists were proved equal to the RTL. The partition's GDS holds
111,995 placed cells of 56 types with its 5 SRAMs, and the top's holds
548,034 of 61 types with its 4 partitions and 20 SRAMs. These slacks come
from the single nominal extraction, so they differ from sign-off's, which
extracts each corner on its own. Sign-off gave +1.051 ns and +0.101 ns
(partition) and +1.836 ns and +0.586 ns (top) of setup at slow at 115 and
135 MHz in the same run.

Speed grades
------------

The block runs ``core_clk`` at 115 MHz or at 135 MHz. The layout, the pins,
the views other than the SDCs, the scan chains and the power grid are the
same for both. The grade decides the constraints and one setting of the
host:

==================================  ====================  ====================
Figure                              115 MHz               135 MHz
==================================  ====================  ====================
``core_clk`` period                 8.6957 ns             7.4074 ns
setup uncertainty of ``core_clk``   0.261 ns              0.2222 ns
crossing bound                      8.0 ns                6.8 ns
epoch length written by the host    115 (reset value)     135
refresh of one lane                 96 cycles             104 cycles
span of four lanes                  96 cycles             104 cycles
hand-off SDCs                       ``<level>_115_*``     ``<level>_135_*``
power, sustained workload           172.1 mW              172.9 mW
==================================  ====================  ====================

The port budgets are the same in nanoseconds at both grades: 7.2 ns on
``traj_clk`` for the west port, 4.3 ns for ``epoch_strobe`` and 3.5 ns for
the east outputs. The epoch length is written with a timebase write, a
control write with bit 16 set and the length in bits 15:8
(``doc/interface.rst``, Control write). After power-on and after every core
reset the host writes it first, then reloads the tables, and at 135 MHz
sends its first enable write after the second strobe that follows the
length write. At 115 MHz the write may be left out, because the reset value
is 115. A block left at 115 under a 135 MHz clock raises an epoch start of
its own 20 cycles before every strobe.

The refresh and span figures are those of the testbench's sustained
workload: 50 epochs at a strobe of 1 MHz, 48 records after each strobe and
every echo active (``runs/23-sustained-workload.rst``). The power figures
are release 3.0's (above).

Descriptor parity
-----------------

Bit 34 of each descriptor is ``parity``. It makes bits 127:34 of each lane
even in every ``core_clk`` cycle of mode ``func``, whether ``desc_valid`` is
high or not and while the core is held in reset, when it reads 0, 1, 1 and
0 in lanes 0 to 3 (``doc/interface.rst``, Parity). The NCO bank may check it
only while ``test_mode`` is low. While ``test_mode`` is high the registers
behind ``desc_data`` shift scan data, and the bank must ignore the bit.
Release 1.1 and earlier hold bit 34 at 0, so an NCO bank that checks the
parity needs release 1.2 or later.

The bit and its rule are the same in releases 1.2 and 2.0. Release 1.2
added it by an ECO on the routed top of release 1.1, and release 2.0 has it
in the top's RTL, where each lane's parity is registered in the east merge
register with the rest of the lane (``doc/plan.rst``, Descriptor parity).
The four outputs ``desc_data[34]``, ``[162]``, ``[290]`` and ``[418]`` switch
and are timed like the other descriptor bits, with 3.5 ns outside. Output
hold at fast is the margin to watch at these four ports. Release 1.2's
flat timing gave +0.107 ns at ``desc_data[34]``, against +0.155 ns at the
worst east output of release 1.1 (``runs/20-eco1-parity.rst``).

Earlier releases
----------------

Each earlier release is built from its own commit, in a clean checkout with
an empty build folder. Git tags do not travel with the repository, so the
commits are the reference.

=======  ===========  ======================================================================
Release  Commit       Build and hand-off
=======  ===========  ======================================================================
1.0      ``5ffaa3f``  115 MHz only. ``make signoff`` rebuilds both levels with their views in
                      ``build/handoff/echo_top/`` and ``build/handoff/echo_part/`` and signs
                      them off.
1.1      ``c9b21bf``  both grades. ``make signoff`` rebuilds both levels with their views in
                      the same two folders and signs off four configurations.
1.2      ``2b097e7``  ``make signoff`` rebuilds release 1.1, applies the parity ECO to its
                      routed top and signs off six configurations. The top of release 1.2
                      is in ``build/handoff/echo_top_eco1/``, with the file names of
                      ``build/handoff/echo_top/``, and the partition in
                      ``build/handoff/echo_part/``.
2.0      ``961e723``  the lane alignment. ``make signoff`` rebuilds both levels with their
                      views in ``build/handoff/echo_top/`` and ``build/handoff/echo_part/``.
2.1      ``a6f7e8f``  the layouts of 2.0 with the sustained workload. The same build and
                      folders.
3.0      ``0327311``  the clock gates. The same build and folders.
=======  ===========  ======================================================================

In release 1.2 ``build/handoff/echo_top/`` holds release 1.1's top, without
the parity. The closure run of release 1.2 took 5,668 s on eight threads
(``runs/21-release-1.2.rst``).

Placement and pins
------------------

``make pin-table`` lists the pins of both hand-off LEFs by edge and layer.
Every signal pin is on Metal3. The block obstructs every layer from Metal1
to TopMetal2 over its whole outline, so no wire of the chip crosses it.

=========  =====  ==========  ======  ===============  ===============================================
Level      Edge   Direction   Pins    Span (um)        Ports
=========  =====  ==========  ======  ===============  ===============================================
echo_top   west   input       156     1,925 to 2,707   ``core_clk``, ``traj_clk``, ``core_rst_n``, ``traj_rst_n``,
                                                       ``rec_valid``, ``rec_data[127:0]``, ``epoch_strobe``,
                                                       ``scan_en``, ``test_mode``, ``scan_in[19:0]``
echo_top   west   output      21      1,825 to 2,712   ``rec_ready``, ``scan_out[19:0]``
echo_top   east   output      516     254 to 4,258     ``desc_valid[3:0]``, ``desc_data[511:0]``
echo_part  west   input       140     36 to 912        ``core_clk``, ``rst_n``, ``in_valid``, ``in_kind[1:0]``,
                                                       ``in_data[127:0]``, ``epoch_start``, ``scan_en``,
                                                       ``test_mode``, ``scan_in[3:0]``
echo_part  west   output      5       11 to 918        ``in_ready``, ``scan_out[3:0]``
echo_part  east   output      129     246 to 838       ``lane_valid``, ``lane_data[127:0]``
=========  =====  ==========  ======  ===============  ===============================================

Spans are measured up from the south edge. The west pins of the top are
centred on its west edge, where the trajectory engine's wires arrive.

The partitions stand in one column at x = 248.16 um, all R0, ``u_part0``
north to ``u_part3`` south (``grep 'echo_part + FIXED'
build/echo_top/final.def`` shows them):

=========  =============  =====  ================================
Instance   South edge     Lane   East pins of the top (um)
=========  =============  =====  ================================
u_part0    3,420.90 um    0      3,667.0 to 4,258.4
u_part1    2,283.12 um    1      2,529.2 to 3,120.6
u_part2    1,145.34 um    2      1,391.5 to 1,982.8
u_part3    7.56 um        3      253.7 to 845.0
=========  =============  =====  ================================

Each lane's 129 pins (``desc_valid[l]`` and ``desc_data[128*l+127:128*l]``)
stand level with the partition that drives them, 246 to 838 um above its
south edge, so the lane runs straight east from the partition's own lane
pins.

NCO bank abutment
~~~~~~~~~~~~~~~~~

The NCO bank abuts the east edge, because the east output budget of
3.5 ns leaves no room for a channel. The budget counts from the block's
mean ``core_clk`` arrival, so the NCO bank's registers must be clocked at
that arrival too (see the clock table below).

On the hand-off views of release 1.1 the east outputs meet the 3.5 ns
budget with 3.406 ns to spare at slow at 115 MHz and 2.157 ns at 135 MHz.
Their hold margin at fast is 0.163 ns beyond the 50 ps hold uncertainty,
with a minimum output delay of 0 ns. A capture register in the NCO bank
that is clocked later than the block's
mean arrival eats into that margin together with its own hold time, so the
chip's tree must balance the bank's registers to the block within it.

Clocks
------

=============  ===========  ============  ==========  ====================  ======================  ======================
Clock          ``func``     ``shift``     Hold unc.   Arrival, slow         Arrival, typical        Arrival, fast
=============  ===========  ============  ==========  ====================  ======================  ======================
``core_clk``   8.6957 ns    40 ns         50 ps       2.261 ns              1.452 ns                0.963 ns
``traj_clk``   16.0 ns      40 ns         50 ps       0.882 ns              0.567 ns                0.380 ns
=============  ===========  ============  ==========  ====================  ======================  ======================

The arrival is the mean clock arrival at the registers, measured from the
clock port on the hand-off views of release 1.1 (``make check-views``
prints it as ``INFO arrival``). The top of release 2.0 gets a new clock
tree, so its arrivals are measured again on its own views. It is the insertion delay that the chip balances the
trajectory engine and the NCO bank against. Inside a partition,
``core_clk`` arrives 1.467 ns after the partition's pin at slow. The
``func`` period is 8.6957 ns at 115 MHz and 7.4074 ns at 135 MHz.

The two clocks are asynchronous. The only crossings are the input FIFO's
Gray-coded pointers, each bit through a two-flop synchronizer, the FIFO
words that those pointers qualify, and the reset synchronizers. Every
crossing is bounded by a maximum delay without clock latency, 8.0 ns at
115 MHz and 6.8 ns at 135 MHz, and has no hold check. The chip needs no constraint between the clocks
beyond the ones in the hand-off SDCs, and must not time the crossing as
synchronous.

The port budgets are those of ``doc/plan.rst`` (Port budgets), all against
the mean arrival above, with ``sg13g2_buf_4`` drivers and 20 fF loads.
Their worst slacks in ``func`` on the hand-off views of the closure run of
release 1.1, as the read-back sessions write them into
``build/checks/GRADE/views/echo_top_func_*.txt``:

==================================  ==========  ==============  ==============  ================
Ports                               Clock       Setup, 115      Setup, 135      Hold, fast
==================================  ==========  ==============  ==============  ================
``rec_valid``                       traj_clk    +2.681 ns       +2.681 ns       +0.187 ns
``rec_data``                        traj_clk    +5.271 ns       +5.271 ns       +0.105 ns
``rec_ready``                       traj_clk    +7.065 ns       +7.065 ns       +0.335 ns
``epoch_strobe``                    core_clk    +2.819 ns       +1.570 ns       +0.160 ns
``desc_valid``                      core_clk    +3.774 ns       +2.525 ns       +0.216 ns
``desc_data``                       core_clk    +3.406 ns       +2.157 ns       +0.163 ns
==================================  ==========  ==============  ==============  ================

Resets
------

``core_rst_n`` and ``traj_rst_n`` may come at any time, each held low for
at least four cycles of both clocks, and both clocks must run meanwhile.
``doc/interface.rst`` (Resets) gives what each one alone does. In short:

==============  ====================================================  ================================================
Reset alone     West port meanwhile                                   East port meanwhile
==============  ====================================================  ================================================
``traj_rst_n``  ``rec_ready`` low within three ``traj_clk`` cycles,   descriptors of records already taken go on,
                records taken before are delivered once               held records leave 3 cycles after the last packet
``core_rst_n``  the core and ``rec_ready`` are reset together just    descriptors can leave until the core reset,
                after the second ``traj_clk`` edge that samples it    then ``desc_valid`` is low and ``desc_data``
                low, and everything queued then is lost. The port     reads zero but for the lane number and the
                opens again only after the core has left reset        parity
==============  ====================================================  ================================================

After a core reset every echo is disabled and every slot is free, and the
pattern and profile tables are undefined. The host must reload both tables
before it enables an echo, and the NCO bank must take the same core reset,
asserted without waiting for a clock, because the block forgets every slot
that it has granted.

The trajectory engine must change ``rec_valid`` and ``rec_data`` only just
after rising edges of ``traj_clk``, also while it is itself in reset, until
it has seen ``rec_ready`` low. An asynchronous change would put the FIFO's
write enable inside the setup window of its pointer flops, which only a
core reset repairs. The trajectory engine's team must confirm this rule,
and it has not done so yet.

Scan test
---------

Every flop is on one of 20 chains, each within one clock domain. Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. ``scan_en`` high selects
shift on every chain, and shift runs at 25 MHz (40 ns) on both clock ports.
``test_mode`` high bypasses the reset synchronizers, so the reset ports then
act directly on the flops. Both reset ports must be held low while
``test_mode`` changes, with ``scan_en`` low and both clocks running for at
least four cycles before and after the change, because the synchronizers
hold scan data and the core takes its reset from the write side's
synchronizer once ``test_mode`` is low.

=========  ==========  ====================  ============================================
Chains     Domain      Flops in each         Scan cells of
=========  ==========  ====================  ============================================
0, 1       core_clk    543, 544              the top
2, 3       traj_clk    1,037                 the top's FIFO write side and reset synchronizers
4 to 19    core_clk    1,562                 partition ``u_part<p>``, chains ``4+4p`` to ``7+4p``
=========  ==========  ====================  ============================================

The lengths are those of ``make scan-shift`` on release 4.2's layouts
(``build/checks/scan/echo_top/chains.txt``), which also shifts a stream
through every chain of the routed netlists. A load takes 1,562 shift
cycles, 62.5 us at 25 MHz. In ``shift`` every scan port has a budget of
16 ns in and out, against its chain's clock, and ``mbist_start`` is held
low.

Power in scan shift
~~~~~~~~~~~~~~~~~~~

In shift ``scan_en`` opens every clock gate, so every flop toggles at the
rate of the fill. The figures are sign-off's over 1,600 shift cycles at
25 MHz on both clocks (64 us), after a first fill of 1,600 cycles, in the
bench run ``scan_shift``. Its fill is random, one fresh bit for each
``scan_in`` in each cycle, and the scan flops' outputs toggle in 48.3% of
the cycles in the partition and 48.5% in the top:

===============================  ===============
Scan shift, 25 MHz               Both grades
===============================  ===============
one partition                    26.69 mW
the top's own cells              10.33 mW
``echo_top``, the block          117.11 mW
IR drop, partition (limit 2%)    0.035%
IR drop, top (limit 1%)          0.022%
===============================  ===============

The SRAMs take 7.2 mW of each partition's figure. In shift their port
select ``A_BIST_EN`` is itself a scan flop, so a macro sees accesses on
either port, about 0.42 per cycle. The analysis credits those of the
functional port only, which leaves out an estimated 2 mW per partition.
Capture cycles were not measured.

The memory test's fail bits of partition ``u_part<p>`` sit in chains
``4+4p`` and ``7+4p``, at the same places in every partition (``make
scan-report``, ``build/checks/scan-report/echo_top.txt``). A bit reaches
its chain's ``scan_out`` after the number of shift clocks below:

==============  ===============  ==========  ============  ============
Fail bit        Macro            Chain       From scan_in  Shift clocks
==============  ===============  ==========  ============  ============
``fail[0]``     ``u_even0``      ``7+4p``    154           1,408
``fail[1]``     ``u_odd0``       ``4+4p``    690           872
``fail[2]``     ``u_even1``      ``7+4p``    398           1,164
``fail[3]``     ``u_odd1``       ``4+4p``    627           935
``fail[4]``     ``u_table``      ``7+4p``    1,101         461
==============  ===============  ==========  ============  ============

Power
-----

The top's supply pins are horizontal TopMetal2 straps across the whole
block at a 60 um pitch: 75 VDD straps 5.0 um wide and one of 2.5 um, and
79 VSS straps 5.0 um wide. The top's grid joins the partitions' TopMetal1
pins from these straps, and in the west and east strips it also has
vertical TopMetal1 straps down to the Metal1 rails. Each partition has its
grid on Metal5 and TopMetal1, with 29 VDD and 29 VSS vertical TopMetal1
pins, 3.2 um wide at a 75.6 um pitch. The SRAMs take their supplies on
Metal4 from Metal5 stripes across them.

The specification allows a static IR drop of 3% per rail. Because the
drops of the levels add, the limits give 2% to the partition
(``signoff/echo_part.limits.toml``) and 1% to the top
(``signoff/echo_top.limits.toml``), so the block's 3% runs from the top's
TopMetal2 pins down to every cell. The drop of the chip's grid above those
pins is not part of it and must be budgeted by the chip. In release 4.0's
closure run sign-off measured 0.071% in the partition and 0.061% at the top
at 115 MHz, and 0.072% and 0.070% at 135 MHz, in the functional workload,
each with ideal supplies at the level's own pins. The memory test and scan
shift stay below these (Memory test and Scan test above), so the block uses
under 0.15% of its 3%. If the chip needs some of the unused share, the chip
team and the block owner must agree it before the chip's drop is signed off.

Not run
-------

* The sections of earlier releases keep the figures of their own runs, as
  named there. Release 4.0's figures are those of its closure run
  (``runs/28-memory-test.rst``), the test modes' those of
  ``runs/29-release-4.1.rst``, and the new top's in Release 4.2 those of
  ``runs/30-core-reset.rst``.
* Power in the test modes was measured at the typical corner alone, without
  glitches, and for scan shift only, not for the capture cycles.
* Sign-off was not run on the hand-off files themselves. Both levels
  passed sign-off on the layout that the flow builds (``README.md``,
  Targets and results), and the views are written from that layout, but
  only ``make check-views`` read them back.
* The typical corner is timed only by ``check-views-timing``. Sign-off
  times the slow and fast corners.
* The views were read back by the layout tool's own timer. No other timer
  was part of a check.
* The top's LEF and Liberty were compared with its netlist's ports only,
  since there is no chip netlist here to place them in.
* The abstracts carry antenna areas for every signal pin, but whether the
  chip's wires to those pins pass the antenna rules is for the chip's own
  check.
* The PDK's extra DRC rules ran once on the partition, outside sign-off,
  with no marker. On the release 1.1 top they did not complete
  (``runs/17-release-1.1.rst``); the release 1.0 top passed them. Its density rules were not run,
  because the blocks carry no metal fill.
