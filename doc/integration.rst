Integration notes
=================

The echo generator is delivered as one hard block, ``echo_top``, which
contains four copies of the hard partition ``echo_part``. This note is for
the chip team that places it between the trajectory engine (west) and the
NCO bank (east).

Hand-off views
--------------

``make views`` builds the hand-off views of both levels into
``build/handoff/``:

==========================  ===================================================
File                        Contents
==========================  ===================================================
``echo_top.gds``            layout, partitions and SRAMs merged
``echo_top.lef``            abstract with pins and obstructions
``echo_top_<corner>.lib``   timing model at slow, typical and fast
``echo_top.v``              routed netlist with the partitions as cells
``echo_top_<corner>.spef``  parasitics
``echo_top.sdc``            functional constraints, as signed off
``echo_part.*``             the same views of the partition
==========================  ===================================================

The views are built from the committed sources by the flow, and none of
them is committed.

Placement
---------

The block's outline is about 2,350 x 4,230 um. The record port and
``epoch_strobe`` are centred on the west edge, and the four descriptor lanes
leave the east edge, each lane level with the partition that drives it. The
NCO bank is expected to abut the east edge, because the east output budget
(3.5 ns) leaves little room for wire outside the block.

Signals of the block use Metal1 to TopMetal1. Supplies are on TopMetal2
straps that run east to west across the block.

Clocks and resets
-----------------

``core_clk`` (115 MHz) and ``traj_clk`` (62.5 MHz) are asynchronous to each
other. Both are balanced inside the block, and the east and west port
budgets count from the mean clock arrival at the port registers.

The NCO bank must take the same ``core_rst_n`` as the block, because the
block drops every descriptor while the core is held in reset and forgets
every slot that it has granted. After a core reset the host reloads the
pattern and profile tables before it enables any echo.

The trajectory engine must drive ``rec_valid`` and ``rec_data`` from flops
on ``traj_clk`` and keep them synchronous while it is in reset. Both reset
ports must be held low for at least four cycles of both clocks.

Test
----

In scan test, ``test_mode`` bypasses the reset synchronizers and
``scan_en`` selects shift. Both reset ports must be held low while
``test_mode`` changes. The block has 20 chains: 0 and 1 on ``core_clk``, 2
and 3 on ``traj_clk``, and four per partition on ``core_clk``. Shift runs at
25 MHz on both clock ports.
