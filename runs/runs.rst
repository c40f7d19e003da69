Runs
====

Every run that decided something, in order. Slack is in ns at
slow_1p08V_125C (setup) and at the worse of slow and fast (hold), as the
flow's own reports or sign-off gave it. Area is the core area of standard
cells and macros. A dash means the run did not reach that figure.

=== ============================  ===========  =======  ======  =========  ========  ==========  ========================  ============================
#   Run                           Stage        WNS      TNS     Hold WNS   Overflow  DRC         Area (um2), utilization   Record
=== ============================  ===========  =======  ======  =========  ========  ==========  ========================  ============================
1   partition sizing, W 6/8/10    synthesis    met      0       -          -         -           18,180 to 20,010 cells    ``01-sizing.rst``
2   partition, W 8, first place   placement    +1.05    0       -          -         -           51.0%                     ``02-partition-first.rst``
3   partition, W 8, default tree  clock tree   +0.36    0       +0.10      -         -           -                         ``02-partition-first.rst``
4   partition, W 8, buf_16 root   clock tree   +0.97    0       +0.10      -         -           -                         ``02-partition-first.rst``
5   partition, W 8, first route   sign-off     +0.96    0       +0.07      0         0           1,260,669, 53%            ``02-partition-first.rst``
6   top, committed flow SDC       clock tree   -3.52    -       +0.10      -         -           -                         ``03-top-first.rst``
7   top, scan_en on core_clk      clock tree   +0.85    0       +0.10      -         -           -                         ``03-top-first.rst``
8   top, stock adjustments        global rt    -        -       -          2,441     -           -                         ``03-top-first.rst``
9   top, Metal2 0.25 Metal4 0.05  route        +1.47    0       -0.025     0         0           10,094,032                ``03-top-first.rst``
10  partition, W 6, Metal2 0.65   global rt    -        -       -          2         -           -                         ``04-weight-six.rst``
11  partition, W 6, Metal2 0.5    global rt    -        -       -          1         -           -                         ``04-weight-six.rst``
12  partition, W 6, Metal2 0.4    route        +1.01    0       +0.07      0         0           1,250,846, 53%            ``04-weight-six.rst``
13  top, W 6, west strip 200 um   global rt    -        -       -          2         -           -                         ``04-weight-six.rst``
14  top, W 6, west strip 240 um   route        +1.33    0       +0.04      0         0           10,019,422                ``04-weight-six.rst``
15  partition, sign-off 1         sign-off     +0.99    0       +0.07      0         0           1,250,846, 52.5%          ``05-partition-signoff.rst``
16  partition, sign-off 3         sign-off     +0.997   0       +0.069     0         0           1,250,846, 52.5%          ``05-partition-signoff.rst``
17  top, sign-off 1               sign-off     +1.833   0       +0.091     0         0           88.1%                     ``07-top-signoff.rst``
18  top, sign-off 2 (stopped)     sign-off     +1.833   0       +0.091     0         -           88.1%                     ``07-top-signoff.rst``
19  top, sign-off 3               sign-off     +1.833   0       +0.091     0         0           88.1%                     ``07-top-signoff.rst``
20  top, stricter antenna deck    GDS          -        -       -          -         0           -                         ``09-antenna-strict.rst``
21  top without boundary diodes   GDS          -        -       -          -         1,724       -                         ``09-antenna-strict.rst``
22  top, clock ECO trials         route        +1.702   0       +0.094     0         -           -                         ``12-clock-balance.rst``
23  partition, extra DRC rules    GDS          -        -       -          -         0           -                         ``11-extra-drc.rst``
24  partition, closure            sign-off     +0.997   0       +0.069     0         0           1,250,846, 52.5%          ``13-closure.rst``
25  top, closure                  sign-off     +1.702   0       +0.094     0         0           88.1%                     ``13-closure.rst``
26  top, extra DRC rules          GDS          -        -       -          -         0           -                         ``11-extra-drc.rst``
27  partition, release            sign-off     +0.997   0       +0.069     0         0           1,250,846, 52.5%          ``14-release.rst``
28  top, release                  sign-off     +1.702   0       +0.094     0         0           88.1%                     ``14-release.rst``
29  partition 1.0, at 135 MHz     sign-off     -0.212   -15.73  +0.069     -         -           -                         ``15-grade-135.rst``
30  partition 1.0 RTL, 135 place  placement    -0.125   -       -          -         -           -                         ``15-grade-135.rst``
31  partition, read registers     sign-off     -0.068   -1.75   -          -         -           -                         ``15-grade-135.rst``
32  partition, strip clock ahead  sign-off     +0.260   0       +0.063     -         -           -                         ``15-grade-135.rst``
33  top, whole-branch clock ECO   flat         +0.239   0       +0.046     -         -           -                         ``15-grade-135.rst``
34  top, launch-register ECO      flat         +0.239   0       +0.066     -         -           -                         ``15-grade-135.rst``
35  partition, first sign-off     sign-off     +0.260   0       +0.063     0         0           1,262,288, 52.5%          ``15-grade-135.rst``
36  partition, frozen core        global rt    -        -       -          2         -           -                         ``15-grade-135.rst``
37  partition, Metal2/3 at 0.3    global rt    -        -       -          1         -           -                         ``15-grade-135.rst``
38  partition, corridor           route        +0.210   0       +0.068     0         0           -                         ``15-grade-135.rst``
39  top, views' midpoint mean     flat         +0.239   0       +0.003     -         -           -                         ``15-grade-135.rst``
40  top, registers' mean + 30 ps  flat         +0.239   0       +0.104     -         -           -                         ``15-grade-135.rst``
41  both, synthesis with clock    sign-off     +0.101   0       +0.036     0         -           -                         ``15-grade-135.rst``
42  partition, closure, 115 MHz   sign-off     +1.051   0       +0.036     0         0           1,263,246, 53.0%          ``17-release-1.1.rst``
43  partition, closure, 135 MHz   sign-off     +0.101   0       +0.036     0         0           1,263,246, 53.0%          ``17-release-1.1.rst``
44  top, closure, 115 MHz         sign-off     +1.836   0       +0.100     0         0           88.1%                     ``17-release-1.1.rst``
45  top, closure, 135 MHz         sign-off     +0.586   0       +0.100     0         0           88.1%                     ``17-release-1.1.rst``
46  partition, extra DRC rules    GDS          -        -       -          -         0           -                         ``17-release-1.1.rst``
47  top, extra DRC rules          GDS          -        -       -          -         not done    -                         ``17-release-1.1.rst``
48  four releases, 115 and 135    sign-off     42-45    0       42-45      0         0           -                         ``17-release-1.1.rst``
49  top, extra DRC, black box     GDS          -        -       -          -         0           -                         ``19-extra-drc-top.rst``
50  top ECO, parity trees         global rt    +2.65    0       +0.27      0         -           -                         ``20-eco1-parity.rst``
51  top ECO, routed               route        +0.586   0       +0.100     0         0           88.2%                     ``20-eco1-parity.rst``
52  partition, closure, 115 MHz   sign-off     +1.051   0       +0.036     0         0           1,263,246, 53.0%          ``21-release-1.2.rst``
53  partition, closure, 135 MHz   sign-off     +0.101   0       +0.036     0         0           1,263,246, 53.0%          ``21-release-1.2.rst``
54  top 1.1, closure, 115 MHz     sign-off     +1.836   0       +0.100     0         0           88.1%                     ``21-release-1.2.rst``
55  top 1.1, closure, 135 MHz     sign-off     +0.586   0       +0.100     0         0           88.1%                     ``21-release-1.2.rst``
56  top ECO, closure, 115 MHz     sign-off     +1.836   0       +0.100     0         0           88.2%                     ``21-release-1.2.rst``
57  top ECO, closure, 135 MHz     sign-off     +0.586   0       +0.100     0         0           88.2%                     ``21-release-1.2.rst``
58  top ECO, flat, 135 MHz        flat         +0.162   0       +0.107     -         -           -                         ``20-eco1-parity.rst``
59  top ECO, extra DRC rules      GDS          -        -       -          -         0           -                         ``21-release-1.2.rst``
60  six releases, 115 and 135     sign-off     52-57    0       52-57      0         0           -                         ``21-release-1.2.rst``
61  top 2.0, first placement      placement    +0.157   0       -          -         -           -                         ``22-lane-alignment.rst``
62  top 2.0, held-flag enable     placement    +0.155   0       -          -         -           -                         ``22-lane-alignment.rst``
63  top 2.0, registers at halo    global rt    -        -       -          1         -           -                         ``22-lane-alignment.rst``
64  top 2.0, 10 um gap            sign-off     +0.372   0       +0.120     0         -           -                         ``22-lane-alignment.rst``
65  part 2.0, closure, 115 MHz    sign-off     +1.051   0       +0.036     0         0           1,263,246, 53.0%          ``22-lane-alignment.rst``
66  part 2.0, closure, 135 MHz    sign-off     +0.101   0       +0.036     0         0           1,263,246, 53.0%          ``22-lane-alignment.rst``
67  top 2.0, closure, 115 MHz     sign-off     +1.503   0       +0.112     0         0           88.5%                     ``22-lane-alignment.rst``
68  top 2.0, closure, 135 MHz     sign-off     +0.253   0       +0.112     0         0           88.5%                     ``22-lane-alignment.rst``
69  top 2.0, flat, 135 MHz        flat         +0.162   0       +0.160     -         -           -                         ``22-lane-alignment.rst``
70  top 2.0, extra DRC rules      GDS          -        -       -          -         0           -                         ``22-lane-alignment.rst``
71  four releases, 115 and 135    sign-off     65-68    0       65-68      0         0           -                         ``22-lane-alignment.rst``
72  part 2.1, closure, 115 MHz    sign-off     +1.051   0       +0.036     0         0           1,263,246, 53.0%          ``23-sustained-workload.rst``
73  part 2.1, closure, 135 MHz    sign-off     +0.101   0       +0.036     0         0           1,263,246, 53.0%          ``23-sustained-workload.rst``
74  top 2.1, closure, 115 MHz     sign-off     +1.503   0       +0.112     0         0           88.5%                     ``23-sustained-workload.rst``
75  top 2.1, closure, 135 MHz     sign-off     +0.253   0       +0.112     0         0           88.5%                     ``23-sustained-workload.rst``
76  top 2.1, flat, 135 MHz        flat         +0.162   0       +0.160     -         -           -                         ``23-sustained-workload.rst``
77  four releases, 115 and 135    sign-off     72-75    0       72-75      0         0           -                         ``23-sustained-workload.rst``
78  2.1 rebuilt, power only       sign-off     -        -       -          -         -           -                         ``24-power-recovery.rst``
79  part 3.0, first layout        sign-off     +0.247   0       +0.072     0         -           -                         ``24-power-recovery.rst``
80  top 3.0, first layout         sign-off     +0.824   0       +0.095     0         -           -                         ``24-power-recovery.rst``
81  top 3.0, storage renamed      global rt    -        -       -          1         -           -                         ``24-power-recovery.rst``
82  top 3.0, lane gap 30 um       global rt    -        -       -          1         -           -                         ``24-power-recovery.rst``
83  top 3.0, Metal4 all tracks    route        +0.645   0       +0.084     0         -           -                         ``24-power-recovery.rst``
84  both 3.0, closure 1           sign-off     FAIL     0       +0.072     0         0           -                         ``24-power-recovery.rst``
85  top 3.0, lane regs fixed      global rt    -        -       -          1         -           -                         ``24-power-recovery.rst``
86  top 3.0, density 0.50         sign-off     +0.257   0       +0.090     0         -           -                         ``24-power-recovery.rst``
87  part 3.0, closure, 115 MHz    sign-off     +1.181   0       +0.072     0         0           53.3%                     ``24-power-recovery.rst``
88  part 3.0, closure, 135 MHz    sign-off     +0.247   0       +0.072     0         0           53.3%                     ``24-power-recovery.rst``
89  top 3.0, closure, 115 MHz     sign-off     +1.507   0       +0.090     0         0           88.1%                     ``24-power-recovery.rst``
90  top 3.0, closure, 135 MHz     sign-off     +0.257   0       +0.090     0         0           88.1%                     ``24-power-recovery.rst``
91  top 3.0, flat, 135 MHz        flat         +0.238   0       +0.176     -         -           -                         ``24-power-recovery.rst``
92  four releases, 115 and 135    sign-off     87-90    0       87-90      0         0           -                         ``24-power-recovery.rst``
93  both 3.1, spares, first       sign-off     -        -       -          0         0           -                         ``26-spares-and-mute.rst``
94  part 3.1, ECO, M2-M3 only     sign-off     -        -       -          0         0           -                         ``26-spares-and-mute.rst``
95  part 3.1, ECO, held route     route        +0.120   0       +0.082     0         0           53.7%                     ``26-spares-and-mute.rst``
96  part 3.1, closure, 115 MHz    sign-off     +0.915   0       +0.076     0         0           53.7%                     ``26-spares-and-mute.rst``
97  part 3.1, closure, 135 MHz    sign-off     +0.194   0       +0.076     0         0           53.7%                     ``26-spares-and-mute.rst``
98  ECO part, closure, 115 MHz    sign-off     +0.912   0       +0.077     0         0           53.7%                     ``26-spares-and-mute.rst``
99  ECO part, closure, 135 MHz    sign-off     +0.194   0       +0.077     0         0           53.7%                     ``26-spares-and-mute.rst``
100 top 3.1, closure, 115 MHz     sign-off     +1.421   0       +0.075     0         0           88.3%                     ``26-spares-and-mute.rst``
101 top 3.1, closure, 135 MHz     sign-off     +0.172   0       +0.075     0         0           88.3%                     ``26-spares-and-mute.rst``
102 ECO top, closure, 115 MHz     sign-off     +1.419   0       +0.075     0         0           88.3%                     ``26-spares-and-mute.rst``
103 ECO top, closure, 135 MHz     sign-off     +0.170   0       +0.075     0         0           88.3%                     ``26-spares-and-mute.rst``
104 both 4.0, first closure       own checks   +0.225   0       +0.011     0         0           53.5%                     ``28-memory-test.rst``
105 both 4.0, shift mode fixed    own checks   +0.225   0       +0.068     0         0           53.5%                     ``28-memory-test.rst``
106 part 4.0, closure, 115 MHz    sign-off     +0.999   0       +0.068     0         0           53.5%                     ``28-memory-test.rst``
107 part 4.0, closure, 135 MHz    sign-off     +0.225   0       +0.068     0         0           53.5%                     ``28-memory-test.rst``
108 top 4.0, closure, 115 MHz     sign-off     +1.576   0       +0.074     0         0           88.5%                     ``28-memory-test.rst``
109 top 4.0, closure, 135 MHz     sign-off     +0.326   0       +0.074     0         0           88.5%                     ``28-memory-test.rst``
110 both 4.1, first closure       own checks   +0.225   0       +0.068     0         0           53.5%                     ``29-release-4.1.rst``
111 part 4.1, closure, 115 MHz    sign-off     +0.999   0       +0.068     0         0           53.5%                     ``29-release-4.1.rst``
112 part 4.1, closure, 135 MHz    sign-off     +0.225   0       +0.068     0         0           53.5%                     ``29-release-4.1.rst``
113 top 4.1, closure, 115 MHz     sign-off     +1.576   0       +0.074     0         0           88.5%                     ``29-release-4.1.rst``
114 top 4.1, closure, 135 MHz     sign-off     +0.326   0       +0.074     0         0           88.5%                     ``29-release-4.1.rst``
115 part 4.1, memory test, 115    power, IR    -        -       -          -         -           49.06 mW, 0.045%          ``29-release-4.1.rst``
116 part 4.1, memory test, 135    power, IR    -        -       -          -         -           57.57 mW, 0.052%          ``29-release-4.1.rst``
117 part 4.1, scan shift          power, IR    -        -       -          -         -           26.69 mW, 0.035%          ``29-release-4.1.rst``
118 top 4.1, memory test, 115     power, IR    -        -       -          -         -           202.07 mW, 0.056%         ``29-release-4.1.rst``
119 top 4.1, memory test, 135     power, IR    -        -       -          -         -           237.08 mW, 0.066%         ``29-release-4.1.rst``
120 top 4.1, scan shift           power, IR    -        -       -          -         -           117.11 mW, 0.022%         ``29-release-4.1.rst``
121 both 4.2, first closure       own checks   +0.225   0       +0.058     0         0           53.5%, 88.1%              ``30-core-reset.rst``
122 top 4.2, netlist runs, 135    gatesim      -        -       -          -         -           -                         ``30-core-reset.rst``
123 both 4.2, second closure      sign-off     +0.225   0       +0.068     0         0           53.5%                     ``30-core-reset.rst``
124 part 4.2, closure, 115 MHz    sign-off     +0.999   0       +0.068     0         0           53.5%                     ``30-core-reset.rst``
125 part 4.2, closure, 135 MHz    sign-off     +0.225   0       +0.068     0         0           53.5%                     ``30-core-reset.rst``
126 top 4.2, closure, 115 MHz     sign-off     +1.734   0       +0.058     0         0           88.1%                     ``30-core-reset.rst``
127 top 4.2, closure, 135 MHz     sign-off     +0.484   0       +0.058     0         0           88.1%                     ``30-core-reset.rst``
128 part 4.2, memory test, 115    power, IR    -        -       -          -         -           49.06 mW, 0.045%          ``30-core-reset.rst``
129 part 4.2, memory test, 135    power, IR    -        -       -          -         -           57.57 mW, 0.052%          ``30-core-reset.rst``
130 part 4.2, scan shift          power, IR    -        -       -          -         -           26.69 mW, 0.035%          ``30-core-reset.rst``
131 top 4.2, memory test, 115     power, IR    -        -       -          -         -           201.53 mW, 0.042%         ``30-core-reset.rst``
132 top 4.2, memory test, 135     power, IR    -        -       -          -         -           236.46 mW, 0.050%         ``30-core-reset.rst``
133 top 4.2, scan shift           power, IR    -        -       -          -         -           116.98 mW, 0.022%         ``30-core-reset.rst``
=== ============================  ===========  =======  ======  =========  ========  ==========  ========================  ============================

Runs 2 to 9 were made on the RTL with ``W = 8`` (commit ``d820f7c``), run 2
from a scratch build of the flow before it was committed. Runs 10 to 19 are
on commit ``37348d2`` and later, with ``W = 6``. The DRC column of runs 20
and 21 counts the stricter antenna deck's markers. Runs 22 to 28 are on
commit ``d1ce2ba`` and later, runs 24 to 28 on commit ``5ffaa3f`` from a
clean clone. Runs 29 to 48 are of release 1.1. Their slack is at 135 MHz
unless the run names 115 MHz, and a flat run's hold is the one at the east
outputs at fast. Runs 29 to 40 were synthesized without ``core_clk``, as
``15-grade-135.rst`` explains, except run 30. Runs 42 to 48 are on commit
``c9b21bf`` from a clean clone, 46 and 47 on a build of the same commit
whose DEFs equal it. Run 49 is on commit ``f8875e5``, whose DEFs
equal those of ``c9b21bf``. Runs 50 to 60 are of release 1.2. Run 50 gives
the parity registers' setup and the parity ports' hold at global route, at
135 MHz, runs 51 and 58 the whole top at 135 MHz (run 58's hold is the one at
the east outputs at fast). Runs 52 to 60 are on commit ``2b097e7`` from a
clean clone. Runs 61 to 71 are of release 2.0 at 135 MHz unless the run
names 115 MHz. Runs 61 to 64 are placement and layout trials of the new
top (run 64 by sign-off's slack check alone), runs 65 to 71 are on commit
``961e723`` from a clean clone. Runs 72 to 77 are of release 2.1 on commit
``a6f7e8f`` from a clean clone, with the layouts of release 2.0 and the
sustained workload. Runs 78 to 92 are of release 3.0 at 135 MHz unless the
run names 115 MHz. Run 78 rebuilt release 2.1's layouts on commit
``29f5e6a`` for the power accounting. Runs 79 to 86 were made in a working
build, the top's with the partition of run 79, and run 83 gives the flow's
own final report. Run 84 is the first closure run, on commit ``ee1e036``,
which failed sign-off's ``crossings`` and the floorplan check at the top.
Runs 87 to 92 are on commit ``0327311`` from a clean clone. Runs 93 to 103 are of
release 3.1. Run 93 is the first sign-off of the ECO partition, whose
netlist the sign-off reader refused because tie nets had their cells'
names. Run 94 kept the ECO's routing to Metal2 and Metal3 and failed
``frozen`` on Metal4 and Metal5. Run 95 is the flow's own report of the
ECO's final stage in a working build, and runs 96 to 103 are on commit
``b89745b`` from a clean clone. Runs 104 to 109 are of release 4.0. Run
104 is the first closure run, on commit ``c7276e0``, whose own checks failed
flat timing and the top's shift views on ``mbist_start``, and run 105 the
second, on commit ``72c3589``, which failed only ``eq-mutants``. Runs 106
to 109 are on commit ``4d45ca1`` from a clean clone. The layouts of runs 104
to 109 are the same. Runs 110 to 120 are of release 4.1, with release 4.0's
layouts. Run 110 is the first closure run, on commit ``8e0e0b3``, in which
only the bad input of ``eq-mutants`` was not refused as the check demands.
Runs 111 to 120 are on commit ``0fbb46f`` from a clean clone, and runs 115
to 120 give power and static IR drop in the test modes, in the Area column,
from sign-off's power and IR checks alone (``make test-power``). Scan shift
gives the same figures at both grades. Runs 121 to 133 are of release 4.2,
with release 4.0's partition and a new top. Run 121 is the first closure
run, on commit ``95eb560`` with release 4.1's bench, whose bench, netlist,
coverage and mutant checks failed on the new reset edges while every other
check passed. Run 122 is sign-off's netlist runs of the top on the new
bench, which failed on the SRAM wrappers' assertion before the first core
reset. Run 123 is the second closure run, on commit ``3cfa85a``, in which
sign-off's RTL reader refused the wrappers' flag at the partition, stopped
during the top's sign-off. Runs 124 to 133 are on commit ``c61848f`` from a
clean clone, and runs 128 to 133 give the test modes' power and drop as
runs 115 to 120 do.
