Top sign-off
============

The first whole sign-off of the top (commit ``805f6de``, layout of run 14)
passed 29 checks and failed one::

    FAIL  constrained  18 of 19 items passed
            fail crossings/func: core_clk to traj_clk: no bound on the paths to
            u_fifo.storage[12][3]$_DFFE_PP_/SCD, u_fifo.storage[13][2]$_DFFE_PP_/SCD

These are the first flops of the two ``traj_clk`` chains. The functional SDC
gave every scan port an input delay on ``core_clk``, so ``scan_in[2]`` and
``scan_in[3]`` started a crossing into ``traj_clk``, and their false path
removed the bound that every crossing must keep. Chains 2 and 3 are now timed
on ``traj_clk`` in ``func`` as in ``shift``, and no scan port starts a
crossing.

The second run then failed ``crossings`` on one of its own entries: the
static crossing from the FIFO words to ``scan_out`` matched nothing once
``scan_out[2]`` and ``[3]`` were timed on ``traj_clk``. The entry was
dropped, and the third run is the one recorded in ``runs/signoff.csv``.

==========================  ==================  ==================
Figure                      Run 1               Run 3
==========================  ==================  ==================
verdict                     FAIL (constrained)  PASS, 30 checks
setup slack, slow (ns)      +1.833              +1.833 ns
hold slack (ns)             +0.091              +0.091 ns
clock skew (ns)             0.338               0.338
IR drop                     0.045%              0.045%
power, workload (mW)        96.9                96.9
mutants caught              96.7%, 100%         96.7%, 100%
==========================  ==================  ==================

Not run: the extra DRC rules and the density rules, as at the partition.
The IR drop is fed over the top's own supply pins with ideal supplies.
