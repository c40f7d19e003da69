Descriptor parity as an ECO on the routed top
=============================================

Release 1.2 puts an even parity over bits 127:34 of every lane into
descriptor bit 34 (``doc/interface.rst``, Parity). The change was made as
an ECO on the routed top of release 1.1, so ``rtl/``, ``flow/``,
``constraints/`` and ``tb/`` stay as released. ``eco/eco1/rtl.patch``
registers the XOR of each lane's 91 registered bits in ``u_merge`` and adds
the lane number's parity behind the register. Synthesis of the patched copy
gave 9,622 logic cells against 9,320, and it is the reference of sign-off's
equivalence check. The model, case generator and testbench are patched the
same way, and the bench checks the parity on its own in every functional
cycle.

The ECO script
--------------

``eco/eco1/parity.tcl`` reads ``build/echo_top/final.odb``, removes the fill,
and for each lane builds a balanced tree of 90 XOR2 on the lane nets at the
merge registers' D pins, neighbours along the lane paired first. A diode
goes beside the tree's gate on each of the 364 lane nets, as the base flow
does for every gate a partition drives. The parity flop is a scan flop on
the delayed clock leaf of the lane's east launch registers nearest the
tree's root with room under the fanout limit, with the reset and scan
enable of the lane's merge registers, and it follows a register of the same
leaf in its chain. The input of each parity port's existing buffer moves
from the constant net to the flop (lanes 0 and 3) or to a new inverter
(lanes 1 and 2). The start cells and signal nets are held while repair runs,
and only the new cells are legalized. Then the touched nets lose their
wires and the router takes them with the new ones::

    lane 0: 90 XOR2 in 7 levels, register on clock_eco_1_net6818 (5 loads), reset net4772,
            scan enable net2519, after u_merge.desc_valid\[0\]$_DFF_PP0_ in its chain, port buffer _15573_
    parity ECO: 730 cells added, 364 of them diodes
    parity ECO: 730 cells after repair

Release 1.1's top has no tie cell per constant bit. One tie-low cell feeds
every constant output through a buffer tree, and each port has its own
buffer. No start cell is therefore removed, and the ``[frozen]`` table has
no ``except`` entry.

At global route, at 135 MHz and the slow corner, the four parity registers
had +2.65 to +2.95 ns of setup and the parity ports +0.27 to +0.37 ns of
output hold at fast, so detailed routing went ahead. It left no violation
and no antenna fault. The whole ECO, routing included, took under four
seconds, and its final reports, GDS and views 41 s.

``runs/20-eco1-lane1.png`` shows lane 1's new cells in the east strip with
the other standard cells left out (``make eco1-picture``).

Sign-off and own checks
-----------------------

The ECO's configurations include the top's locked limits of each grade and
read release 1.1's partition runs. Their lines from the closure run
(``runs/21-release-1.2.rst``)::

    PASS  frozen       4 of 4 items passed
    PASS  goals        6 of 6 items passed
            pass cells_moved: 0 (at most 0)
            pass cells_added: 366 (at most 800)
            pass nets_rerouted: 749 (at most 1500)
    PASS  equiv        6 of 6 items passed

The figure of cells added leaves out the 364 diodes. The estimate of nets
was 750.

Flat timing of the top with its four partitions, at both corners, names the
new endpoints (``make eco1-flat-timing``)::

    PASS  setup at endpoint        2.767 ns from u_part0/u_combine.lane_code_delay[11]$_DFF_P_/Q to u_merge.g_lane[0].parity$_DFF_PP0_/D
    PASS  hold at endpoint         0.107 ns from u_merge.g_lane[0].parity$_DFF_PP0_/Q to desc_data[34]

Release 1.1 against release 1.2, the top (``echo_top`` and ``echo_top_135``
against ``echo_top_eco1`` and ``echo_top_eco1_135``):

=================================================  ======================  ======================
Figure                                             Release 1.1             Release 1.2
=================================================  ======================  ======================
setup, sign-off, 115 / 135 MHz                     +1.836 / +0.586 ns      +1.836 / +0.586 ns
hold, sign-off                                     +0.100 ns               +0.100 ns
output hold at fast, sign-off                      +0.260 ns               +0.208 ns (``desc_data[34]``)
flat setup at 135 MHz, flat hold                   +0.162 / +0.053 ns      +0.162 / +0.053 ns
flat hold at the east outputs, fast                +0.155 ns               +0.107 ns (``desc_data[34]``)
setup into the parity registers, flat, 135 MHz     none                    +2.767 to +3.253 ns
hold at the parity ports, flat, fast               constant                +0.107 to +0.230 ns
cells added, nets rerouted, cells moved            none                    366 (and 364 diodes), 749, 0
top's own logic cells, synthesis                   9,320                   9,622
``core_clk`` chains 0 and 1                        403, 404 flops          405, 406 flops
power, workload at typical, 115 / 135 MHz          100.9 / 111.9 mW        101.0 / 112.0 mW
strict antenna markers, extra DRC items            0, 0                    0, 0
=================================================  ======================  ======================

The parity registers arrive within the spread of the other port registers
(0.951 to 1.012 ns at fast), and every parity port keeps more output hold
than release 1.0's +0.062 ns, so no delay cell was added. The worst setup
and hold of the top are elsewhere and did not move.

Not run or open
---------------

Density rules were not run, as in release 1.1. The east-edge hold is now
+0.107 ns at lane 0's parity port, lower than release 1.1's +0.155 ns and
the review's estimate of 0.14 to 0.18 ns, but positive at both grades.
