Release 4.2: the core reset at the west port
============================================

Release 4.2 changes how the core takes its reset, so that the west port
never takes a packet while the logic behind it is held. The partition is
unchanged and is release 4.0's layout byte for byte. The top is laid out
again from its RTL with the same floorplan, scripts and settings. The
closure run on commit ``c61848f`` gave every figure below unless a line
names another run.

The fault
---------

In release 4.1 ``core_rst_n`` reset the core, the four partitions and the
FIFO's read side at once through a reset synchronizer on ``core_clk``,
while the write side took it through a plain two-flop synchronizer on
``traj_clk``. The write side is kept synchronous on purpose, so that
``rec_ready`` and the write enable change only just after ``traj_clk``
edges. For the two ``traj_clk`` edges after the assertion ``rec_ready``
therefore stayed high and the write side took packets into a FIFO whose
reader was already held, and the write side's own reset then cleared them.
The trajectory engine saw them accepted. The specification called them
lost, but the requirements allow no port to take a transfer while the
logic behind it is in reset.

The new bench run ``reset_stream`` offers a packet at every ``traj_clk``
edge through sixteen core resets at each grade. On release 4.1's top it
fails at both grades, with its port probe flagging the two packets taken
at the assertion's edges of every reset:

.. code-block:: text

    reset_stream      BENCH FAIL (1083 errors)
    reset_stream_135  BENCH FAIL (1221 errors)
    port probe: 2185 packets taken, 32 of them while the core or the FIFO read side was in reset
    ERROR at 3635.000 ns: probe: packet taken with core_rst_sync_n 0 and u_fifo.rst_n 0
    ERROR at 3651.000 ns: lane 0: core reset came before descriptor 8

The fix
-------

The core now takes its reset from the write side's synchronizer: the
reset synchronizer on ``core_clk`` is cleared by the synchronizer's output,
which also clears ``rec_ready`` and the write pointers. The core and the
port are therefore reset together, just after the second ``traj_clk`` edge
that samples ``core_rst_n`` low, and the packets taken at those two edges
are queued in the block when the reset strikes. On release a new two-flop
synchronizer on ``traj_clk`` (``u_core_release_sync``) brings the core's
synchronized reset back to the write side, and ``rec_ready`` rises only
after it, so the port opens at the sixth ``traj_clk`` edge after the rise
(or the seventh at 115 MHz in some phases) and never while the core is
held. With ``test_mode`` high both resets still act straight from the
port. The change adds two flops to the top and no logic to the partition.
``doc/interface.rst`` (Resets) gives the new edges, and
``doc/design_review.rst`` (Core reset and the west port) has the review of
the change.

The change moves what the specification said about other edges too. A
memory test aborted by a core reset can be started again only once the
core works, so ``mbist_start`` now stays low for 128 ns after
``core_rst_n`` rises (review row C2), and the memory test and scan
sequences run both clocks with ``scan_en`` low around a ``test_mode``
change (C3).

Layout
------

The partition's netlists, layout and views are release 4.0's byte for byte,
its two GDS but for the dates that release 4.0 wrote (``make
check-release``). The top was synthesized and laid out again by the same
flow. Its two new flops are on the ``traj_clk`` chains 2 and 3, which grow
from 1,036 to 1,037 flops.

Against release 4.1's top (``runs/signoff.csv`` of its closure run):

==========================================  ===================  ===================
``echo_top``                                4.1                  4.2
==========================================  ===================  ===================
own logic cells, synthesis                  5,282                5,283
scan flops on the top's chains              3,159                3,161
standard-cell area, spares included         320,686 um2          314,091 um2
wire length                                 1,287,940 um         1,287,999 um
setup at slow, 115 MHz                      +1.576 ns            +1.734 ns
setup at slow, 135 MHz                      +0.326 ns            +0.484 ns
hold at fast                                +0.074 ns            +0.058 ns
east output hold at fast                    +0.315 ns            +0.438 ns
power, sustained workload, 115 MHz          174.22 mW            173.64 mW
power, sustained workload, 135 MHz          175.17 mW            174.52 mW
static IR drop, 115 and 135 MHz             0.061%, 0.070%       0.048%, 0.055%
==========================================  ===================  ===================

The worst setup path at 135 MHz is still the core reset into ``u_part3``
(now from ``u_core_reset_sync.stage[1]``), timed with recovery, and the
worst hold path is ``rec_data[122]`` into a FIFO word at fast. The new
crossings, from the write side's synchronizer into the core's reset
synchronizer and from the core's reset back into ``u_core_release_sync``,
are listed in the top's configuration, and sign-off's ``crossings`` passes
with them. Sign-off's draw of mutants at the top leaves one control mutant,
``record`` without ``head_valid & ~malformed``; it is the change that
``make eq-mutants`` proves equal to the RTL as mutant 102 of release 3.0's
draw, because a packet that is not valid or malformed has no target and the
router then reads only the busy branch.

In the test modes (``make test-power``) the partition gives release 4.1's
figures, and the top 201.53 and 236.46 mW in the memory test (IR 0.042% and
0.050%) and 116.98 mW in scan shift (0.022%), against 202.07, 237.08 and
117.11 mW.

Equivalence with release 3.1
----------------------------

``make eq-rev-top`` compares the top's RTL with release 3.1's register by
register. The repair changes the top's reset function on purpose, so the
repair's commit is now applied to release 3.1's top as well, and the
comparison still holds every other register to release 3.1. With the reset
coming from a synchronizer flop, synthesis no longer took the router's
hold flag as constant from the reset, and the first comparison ended
without an answer on that one register. The candidate's synthesis may now
choose power-up values (``tools/``), which removes the flag as before, and
the top is proved equal with 3,157 registers paired. A planted top whose
port opens without waiting for the core's release is refused at
``u_fifo.rec_ready`` alone (``make eq-rev-top-fails``).

Bench
-----

Every run follows the new edges at the ports: the strike just after the
second ``traj_clk`` edge with ``core_rst_n`` low, ``desc_valid`` and the
idle words from there, ``rec_ready`` low up to the third ``traj_clk`` edge
after the core's second edge and high just after it, and no packet taken
while the core or the write side is held. Further checks cover the
review's rows: a memory test restarted exactly 128 ns after a core reset
(one phase in ``mbist_sequence``, two more in ``reset_stream``), a packet
offered at the first edge after every trajectory reset, five core resets of
the shortest pulse, and a probe of ``tb/echo_faults.sv`` that counts the
edges of every release clear of the proviso's windows and checks
``in_ready`` and the first ``epoch_start`` there. Each new check was seen to
fail once on a bad input (an expectation moved by one edge, or a copy of
the RTL changed to break it), in copies outside the tree. Every one of the
19 runs passes at both grades, and the released runs' descriptors are
still release 3.1's with its ECO (``make check-release-cases``).

The three restarts made ``mbist_sequence`` about 20 s longer, and sign-off's
twelve runs took about 63 s together against the 40 s that the sign-off
command asks for. Two of them moved to ``reset_stream``, which sign-off
does not take, and the twelve runs now take 41.9 s.

``make bench-fails`` had stopped at its planted fault ``release_not_ready``
since release 4.0, because the fault's patch named the router's lines
from before the memory test and no longer applied. The patch was written
again with the same one-line change, and all six faults now fail the bench.

What failed and what was not checked
------------------------------------

Three closure runs were needed, and in the third ``make -k
own-checks-fails`` refused every bad input but one: ``make
fourstate-fails`` no longer refuses memory test outputs that take no reset,
because at power-on the core now runs for two ``traj_clk`` edges before the
strike and the planted registers load a known 0 in that time. It is listed
in ``signoff/pending``.

* The first, on commit ``95eb560`` with the bench of release 4.1, failed
  the bench, coverage, mutants and netlist runs at every level and the own
  checks that run the bench (four-state runs, test-mode power, and the
  top's extra DRC rules, which need a partition that passed). Every other
  check passed on the new top, crossings and timing included. It served to
  see the layout's checks before the bench was ready.
* Sign-off's netlist runs of the top at 135 MHz on the new bench then
  failed from all ones and from a random start, at 1 ns:

  .. code-block:: text

      fails from ones: %Error: echo_sram_512x64.sv:61: Assertion failed in
      echo_tb.dut.u_u_part0.u_pattern.u_even0: A_BIST_EN changes after a cycle
      with A_MEN or A_BIST_MEN high

  At power-on the core reset now comes only after two ``traj_clk`` edges,
  and until then the BIST registers run from their power-up values. The
  SRAM wrappers' assertion, meant to judge the rule from the first core
  reset on, now waits for the first core reset that it sees. It is
  simulation-only, and both levels' netlists stayed byte for byte the same.
* The second closure run, on commit ``3cfa85a``, failed ``rtl`` and
  ``mutants`` at the partition, because sign-off's RTL reader refused the
  assertion's flag written as an asynchronous load without an else branch.
  The flag now takes the reset at a ``core_clk`` edge (commit ``c61848f``).
  That run was stopped during the top's sign-off.

Not checked: a change of ``test_mode`` outside the scan order, which
synthesis warns could pulse the core reset (review row C9); the hazard
without the return synchronizer at a slow or stopped ``core_clk`` (C8),
which the clocks of the grades cannot show; and the review's cases in a
timed simulation of the routed top. The pulses of 50.2 ns in ``core_reset``
and just under 64 ns in ``reset_stream`` are shorter than the
specification's minimum, so they test the design outside it.
