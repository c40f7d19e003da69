First partition layout
======================

The partition was taken from the synthesized netlist (``W = 8``) to a routed
database. The outline came from the synthesized area at 52% utilization and
2:1, with the scan twins counted at their size and 12% for the tree and
repair: 2,207 x 1,111 um, with the strip column at x = 640.3 um and 156 um
channels between the pin-facing pairs.

Placement met timing with margin (run 2). The two known risks reported as
their own path groups::

    pattern_read  u_pattern.u_odd0.u_macro/A_DOUT (6.77 ns) -> nor2b -> a21o -> odd_word[47]   slack +1.053
    slot_grant    u_spawn.next_slot -> u_spawn.next_slot                                        slack +1.755

The first clock tree (run 3) used the default buffer list and built 28
levels with 4.6 ns of insertion delay. Hold repair then needed 1,439
buffers, because the SRAM clock pins and the flops sat at very different
depths. Building the tree from ``sg13g2_buf_4``, ``buf_8`` and ``buf_16``
with a ``buf_16`` root (run 4) gave 9 levels and 1.7 ns, with the SRAM
clock pins at 1.55 to 1.61 ns against a register mean of 1.57 ns, and about
408 hold buffers.

The first sign-off of layout and timing (run 5) found 164 ports with no
buffer, because repair had removed buffers that ``buffer_ports`` had placed.
The placement stage now buffers the ports again after repair.

=================  ==========  ==========
Figure             Run 3       Run 4
=================  ==========  ==========
tree levels        28          9
insertion, slow    4.6 ns      1.7 ns
hold buffers       1,439       about 408
setup WNS          +0.36 ns    +0.97 ns
=================  ==========  ==========

Not checked in these runs: DRC, LVS, IR drop and power.
