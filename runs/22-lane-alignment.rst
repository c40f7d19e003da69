Lane alignment of the top (release 2.0)
=======================================

Release 1.2 refreshed every lane in 96 cycles at 115 MHz, but the four
lanes started up to 5 cycles apart, so an epoch's 384 descriptors spanned
101 cycles (``runs/18-span.rst``). Release 2.0 replaces the classify and
broadcast registers by four lane registers with a hold control
(``doc/interface.rst``, Router), so that the four partitions start an
ascending stream in the same cycle. The partition is release 1.1's,
unchanged. The layout of the top was run again from synthesis on the
outline, pins, power grid, channels and partition placement of release 1.2.
All path figures below are at 135 MHz and the slow corner, as the flow's
stage reports or sign-off gave them.

First placement: the enable down the column
-------------------------------------------

The first placement of the new RTL (commit ``54280f5``) met timing, but the
two new paths had little margin. Each lane register loaded the FIFO output
register under an enable formed from the decode, the hold flags and the
target partition's ``in_ready``, and that one enable drove 128 multiplexers
spread over 830 um of the lane register column. The repair strung it
through a chain of inverters::

    u_part3/in_ready (echo_part)                 0.939
    ... release logic, 14 levels ...
    u_route.part_valid[0]$_DFF_PP0_/D            6.169    slack 0.527
    u_part3/in_ready -> u_route.g_lane[0].data[110]/D   slack 0.804

Forming the release decision for both values of the target partition's
``in_ready`` and selecting with it last took the release paths to +1.35 to
+1.44 ns, but the FIFO output register through the decode and lane 3's
enable stayed at +0.466 ns and ``u_part0``'s ``in_ready`` to lane 3's
multiplexers at +0.526 ns. We then made a lane register that holds no
record load the FIFO output register in every cycle, so that its enable is
the registered held flag (commit ``4b58f1b``). The partition reads
``in_data`` only with ``in_valid`` high, so nothing else changes. No stage
was added.

At global routing the lane registers, placed against the partition's halo,
left one overflow on a vertical gcell edge at (237.6, 2167.2) um, where the
FIFO output bus and the held flags' buffers met a TopMetal1 strap's via
stacks in the strip's last column. The registers now stand 10 um further
west (commit ``cd3b43d``), and global routing ends with no overflow.

The last RTL change came from the testbench. In the ``latency`` run a
release became due by a configuration packet while the holding partition
was not ready, and a record that joined the group meanwhile ended the
end-of-stream count, so the RTL of ``4b58f1b`` waited for another
condition, 2 to 3 cycles late at both grades. The specification says that
the release stays due. One register now keeps it pending (commit
``0b30808``), and the run passes.

============================================  ===========  ===========  ===========  ===========  ===========
Path (slack in ns)                            ``54280f5``  ``4b58f1b``  final RTL    final RTL    final RTL
                                              placement    placement    placement    global rt    clock ECO
============================================  ===========  ===========  ===========  ===========  ===========
FIFO output register to lane 0's register     -            +2.994       +3.505       +1.819       +2.294
FIFO output register to lane 3's register     +0.466       +3.401       +3.625       +1.509       +1.917
FIFO output register, decode, valid and hold  -            +0.522       +1.170       +1.666       +1.774
``in_ready``, release, valid and hold         +0.527       +0.812       +1.337       +1.745       +2.091
``in_ready`` to the FIFO read                 -            +0.697       +0.739       +0.946       +1.601
============================================  ===========  ===========  ===========  ===========  ===========

Placement is timed with ideal clocks. The dash marks a path that the
first placement's report did not name on its own.

Closure and release runs
------------------------

One ``make signoff`` from a clean clone of commit ``961e723`` beside the
specification lock, with an empty build folder and an empty home folder,
rebuilt both levels from the RTL to GDS with their views, ran sign-off of
the four configurations with ``--record`` and every own check at both
grades, in 4,096 s. ``signoff run --release`` of all four then passed::

    SIGNOFF PASS echo_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_part_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS echo_top_135: 30 passed; not applicable: frozen, rebuilt, faults, record
    release: SIGNOFF PASS, 30, 30, 31 and 31 passed
    flat-timing-115, flat-timing-135: PASS in both modes at both corners
    antenna strict: PASS, 0 markers
    drc-extra echo_part: exit 0 after 977 s; drc-extra echo_top: exit 0 after 575 s
    check-views: PASS, every view read back and checked

===========================================  ======================  ======================
Figure                                       release 1.2             release 2.0
===========================================  ======================  ======================
latency, record alone (cycles)               16                      18 at both grades
latency, first record of a stream (cycles)   16                      21 at both grades
refresh per lane, 115 / 135 MHz              96 / 103                96 / 103
span of 384 descriptors, 115 / 135 MHz       101 / 109 (make span)   96 / 103
top's own logic cells                        9,622                   10,859
setup at sign-off, 115 / 135 MHz (ns)        +1.836 / +0.586         +1.503 / +0.253
hold at sign-off, worst (ns)                 +0.100                  +0.112
output hold at fast, sign-off (ns)           +0.208                  +0.289
flat hold at the east outputs, fast (ns)     +0.107                  +0.160
flat setup, 135 MHz (ns)                     +0.162                  +0.162
in_ready to the FIFO read, flat, 135 (ns)    +1.564                  +1.603
FIFO to lane 0 / lane 3 register, flat 135   -                       +2.294 / +1.917
FIFO, decode, valid register, flat 135       -                       +1.774
power, workload at typical, 115 / 135 (mW)   101.01 / 111.97         109.65 / 120.56
===========================================  ======================  ======================

The top's worst setup path at sign-off is the synchronized core reset into
``u_part3/rst_n`` at the far end of the column, 0.33 ns less than in
release 1.2 with the new placement. The power figures are not comparable
one to one, because the workload run changed: six epochs whose strobes are
placed by the bench, 101 to 112 cycles long at 115 MHz, so the same
descriptors come in less time. The partitions take 90.74 and 99.94 mW of it
(85.17 and 94.82 in release 1.2). The partition's own figures are release
1.1's except for power under the new workload (22.68 and 24.98 mW).

Not run: density rules (no fill), IR drop with a real bump plan.
