The comparison with release 3.1
===============================

Release 4.0 must keep every register of release 3.1 with its exact mute
while ``mbist_start`` is low. ``make eq-rev`` compares the RTL with that of
commit ``b89745b`` with the ECO's RTL patch applied, register by register,
at the partition and at the top with ``echo_part`` as a black box. Before
the memory test (commit ``e25074c``) it passed as it stood. With the memory
test (commit ``aea2adf``, compared on the merge ``c706df7``) three things
stood in the way.

Cause and fix
-------------

The equivalence tool compares ports by name and refused the run, because
release 3.1 has no ``mbist_start``. Holding the port low in the job does not
help, and with paired registers the tool never takes a register as constant
from reset, so the BIST's start and hold registers would have had no
partner. We now compare a copy of the RTL in which the start level is tied
low at its readers. Synthesis, which writes the candidate, then takes the
start, hold, done and sequencer enable registers as constant from reset,
and the hold logic of ``u_inq``, ``u_spawn``, ``u_pattern`` and ``u_route``
falls back to release 3.1's. The three ports of the memory test are taken
off the candidate, which is refused if anything still reads the tied input
or a partition's ``mbist_start`` pin is not a constant.

At the top, tying ``mbist_start`` itself was not enough. Synthesis drops
both synchronizer flops, but only after it has kept the router's hold
register::

    diagnosis: registers without partner (constant): candidate u_route.mbist_hold$_DFF_PP0_
    Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner, ...

The tie therefore sits behind the synchronizer, at the router and at the
four partitions' pins.

The partition then differed at 657 pin bits of the macros. Release 4.0
wires ``A_BIST_CLK`` to ``A_CLK``, ties ``A_BIST_BM`` high and drives
``A_BIST_ADDR`` and ``A_BIST_DIN`` from the sequencer's registers. A macro
reads these only while its ``A_BIST_EN`` is high, so they are left open on
both sides, while ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN`` and
``A_BIST_REN`` stay compared (0 on both sides).

The tie stands for a chip whose ``mbist_start`` is merely held low only if
nothing starts while the synchronizer, which has no reset, still shows its
power-up value. ``make eq-rev-idle`` proves with SBY (PDR, so no depth is
chosen) on the RTL's reset synchronizer, ``mbist_start`` synchronizer,
router and controller that the router's hold and the controller's hold,
``active``, ``mbist_done`` and ``mbist_fail`` stay low. The proof assumes
that the core reset is low from power-up until the first ``core_clk``
edge, and leaves ``test_mode`` free. It rests on the start registers'
reset value of 1. With the router's reset to 0 (``make
eq-rev-idle-fails``) the prover finds a trace in which ``test_mode`` is
high, the reset ends after the first edge, and the synchronizer's power-up
1 arrives as a rising edge.

Results
-------

=====================================  ====================================================
Run                                    Result
=====================================  ====================================================
partition, ports as they are           refused (exit 3), ``mbist_start`` is no port of the golden
top, ``mbist_start`` tied              no answer (exit 2) at ``u_route.mbist_hold``
partition, BIST pins compared          differs at 657 register inputs (``A_BIST_ADDR``, ``A_BIST_BM``)
partition                              proved, 6,350 pairs, 8 unpaired in the golden, 27 in the candidate
top                                    proved, 3,155 pairs, 21 clock gate latches unpaired on each side
idle proof                             proved in under a second
early ``in_ready`` (``eq-rev-fails``)  refused at ``u_inq.in_ready`` alone
router start register reset to 0       refused at ``router_idle``
=====================================  ====================================================

The 27 registers unpaired in the candidate are the sequencer's ``count``,
``element``, ``pass``, ``background`` and ``second``, the wrappers'
``pin_address``, ``pin_even`` and ``pin_odd``, and the latch of the BIST's
clock gate. Nothing that is compared reads them. The partition's pair count
is that of ``e25074c``, so every register of release 3.1 pairs.

What is not checked
-------------------

- The memory test itself. Its registers are new, and its behaviour is left
  to the testbench.
- Shift mode, as before (``scan_en`` held low).
- A strip select that took the pass under test whenever no replica reads
  ended without an answer (exit 2) rather than with a difference, because
  it reads the unpaired ``pass``. That counts as a failure, but names no
  register.
- The equivalent mutants of release 3.0 still apply and pass. Their bad
  input is now refused at the free mask's data rather than at its gate.
