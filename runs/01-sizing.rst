Sizing the interpolation weight width
=====================================

The partition was synthesized at the slow corner with the technology LEF for
wire estimates, at the three accepted weight widths, from the RTL of commit
``d820f7c`` (``make sizing``). Logic cells leave out buffers, tie cells and
macros.

=====  ===========  =========  ==========================
``W``  Logic cells  Registers  Against the 16,000 estimate
=====  ===========  =========  ==========================
6      18,180       6,010      +13.6%
8      19,070       6,026      +19.2%
10     20,010       6,042      +25.1%
=====  ===========  =========  ==========================

Every width is over the estimate, so we took ``W = 6``, the nearest. The
registers explain most of the excess: the estimate assumed about 4,300 flops,
and the RTL has about 6,000 once the Doppler accumulators (1,920) and the
side band that travels with each replica through stages 4 to 15 are counted.
No function was cut to reach the estimate. The top's own logic came to 9,409
cells and 3,001 registers at the same commit, against 12,000 estimated.

At ``W = 6`` the synthesized partition of commit ``37348d2`` has 18,193
logic cells and 6,002 registers (``build/echo_part/synth/cells.txt``).
