Own checks on the routed design
===============================

The project's own checks ran on the layout of runs 12 and 14 (commit
``c0970e4``) with ``make own-checks``, and each was shown failing on its bad
input with ``make own-checks-fails``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Result
     - Bad input and what it gave
   * - four-state bench
     - all 12 runs BENCH PASS
     - east valid register without reset: ``desc_valid unknown``
   * - floorplan, both levels
     - every item met, partition 51.1% placed
     - ``u_even1`` turned to R0: ``FAIL orientation``
   * - scan shift
     - 4 partition chains of 1,500 and 1,501 flops and all 20 top chains return 256 bits after their length
     - chain 1 cut 700 flops from its end: the trace fails 3 items, the shift gets 130 of 257 bits wrong
   * - flat timing, func slow
     - setup +1.012 ns, hold +0.143 ns
     - ``core_clk`` at 6 ns: setup -1.683 ns
   * - flat timing, func fast
     - setup +3.602 ns, hold +0.001 ns
     - (shown with the line above)
   * - flat timing, shift
     - setup +5.718 ns, hold +0.001 ns
     - (shown with the line above)
   * - port clocks
     - partition port registers within 0.063 ns of the mean, top within 0.254 ns
     - 3 ns on the ``in_ready`` register's clock: 1.534 ns from the mean, limit 0.5 ns
   * - outline
     - partition 1.98:1, top 1:1.79, channels 30.24 um
     - a partition moved 30 um: a 60.24 um channel

The flat hold margin at the fast corner is 1 ps, on the path from the merge
register ``u_merge.g_lane[2].lower[59]`` to ``desc_data[315]``, against an
output hold budget of 0 ns. It is inside the top and sign-off of the top
judges it too.

The flat runs read one SPEF for both corners, because the flow writes one
extraction a level. Sign-off scales RC for its slow and fast corners, so
these figures are close to its own, not equal. The typical corner was not
run.
