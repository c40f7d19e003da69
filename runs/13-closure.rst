Closure run
===========

One ``make signoff`` from a clean clone of commit ``5ffaa3f``, with an empty
build folder, rebuilt both levels from the RTL to GDS with their hand-off
views, ran sign-off of both levels with ``--record`` and then every own
check. It took 26 minutes on eight threads. ``runs/signoff.csv`` is the file
that this run wrote. The lock check reads as not applicable, because the
clean clone had no specification lock beside it. The limits files are the
locked ones of commit ``f5a9cad``, outline goals included.

::

    SIGNOFF PASS echo_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS  goals        3 of 3 items passed, 0 s

==================================  =====================  =====================
Figure                              ``echo_part``          ``echo_top``
==================================  =====================  =====================
setup slack, slow (ns)              +0.997                 +1.702
hold slack, worst (ns)              +0.069                 +0.094
clock skew (ns)                     0.127                  0.299
die (um)                            2,196.00 x 1,107.54    2,532.00 x 4,536.00
utilization                         52.5%                  88.1% (partitions in)
lines, branches covered             99.7%, 99.1%           99.7%, 99.3%
mutants caught, all and control     100%, 100%             96.7%, 100%
IR drop, static                     0.044% (0.53 mV)       0.046% (0.55 mV)
DRC markers, main deck              0                      0
==================================  =====================  =====================

Power in the ``workload`` run, at the typical corner, in mW:

========================  ===========  ===========================================
Share                     Partition    Top
========================  ===========  ===========================================
internal                  16.25        10.79
switching                 4.27         4.00
leakage                   0.009        0.004
of these: clock tree      5.27         4.40
of these: registers       11.25        8.67
of these: logic           1.74         1.71
macros                    2.26 (SRAMs) 82.11 (four partitions, each its own run)
total                     20.53        96.89
========================  ===========  ===========================================

The SRAMs' views carry read and write energy per access, so their share
(2.26 mW for the five SRAMs of a partition, 9.06 mW in the block) comes
from the workload's activity. The top's own logic takes 14.78 mW.

The own checks all passed::

    fourstate edges: BENCH PASS                   (and the other eleven runs)
    check_floorplan: echo_part meets every item
    check_floorplan: echo_top meets every item
    scan-shift: PASS at both levels
    flat-timing: PASS in both modes at both corners
    port-clocks: PASS at both levels
    check_shape: 461 files under rtl constraints flow scripts designs signoff tb tools build/, no withdrawn shape
    antenna strict: PASS, 0 markers on 0 gates of 0 cells, 0 cells over 220, 0 standing, 0 markers of other rules
    check-views: PASS, every view read back and checked

Flat timing of the top with its partitions, worst paths:

=====  ======  ============  ==========  ==============================================
Mode   Corner  Setup (ns)    Hold (ns)   Worst hold path
=====  ======  ============  ==========  ==============================================
func   slow    +1.012        +0.180      inside ``u_part3``, into the profile SRAM
func   fast    +3.648        +0.062      ``u_merge`` to ``desc_data[315]``
shift  slow    +5.718        +0.123      ``scan_in[1]`` to ``u_fifo.read_gray[4]``
shift  fast    +7.091        +0.059      ``scan_in[1]`` to ``u_fifo.read_gray[4]``
=====  ======  ============  ==========  ==============================================

The east-edge hold in flat timing is +0.062 ns, against +0.094 ns as the
worst hold of the top's own sign-off. ``runs/12-clock-balance.rst`` gives
the cause that was fixed and what remains, which is the reference register
that each analysis counts the east budget from.

The PDK's extra DRC rules were run on the partition (``runs/11-extra-drc.rst``)
and on the top's GDS of this run (``make drc-extra-top``), each in a folder
of its own. The density rules were run at neither level.
