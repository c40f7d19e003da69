The top's lane gates against the paired copy
============================================

Release 3.0 clocks each lane register of the router only while its current
flag is clear. The comparison with release 2.1 pairs every register against
a copy whose lane gates open whenever the lane holds no record, and that
copy was never proved equal to release 3.0. The equivalence tool gave no
answer with registers free, in mode replace and in mode reset::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The step rests on one rule, that a lane whose flag is set equals the FIFO
output register. It holds because every read of the FIFO output register
clears the flag, and a lane whose flag is clear and that holds no record
loads at the next edge. We now prove it by k-induction with an open prover
(``make eq-rev-lanes``, commit ``46e0e26``).

The comparison
--------------

``tests/formal/echo_lane_compare.sv`` holds the revision's ``echo_fifo``,
the revision's ``echo_route`` and the copy's, renamed
``echo_route_paired``. The two tops differ only in the router, so from one
power-up state every other register takes the same values in both for as
long as the two routers' outputs agree. One FIFO therefore feeds both
routers, driven by the revision's ``head_take``. The partitions'
``in_ready``, the core reset after power-up and the FIFO's write side
(``write_rst_n``, ``write_open``, ``rec_valid``, ``rec_data``) are left free,
which covers whatever the partitions and the reset synchronizers can do.
``scan_en`` is held at 0, as in the rest of the comparison. Both clocks
run free of each other (``multiclock on``), and the gates are the latch
and AND of the kit's cell, which ``tests/formal/sg13g2_slgcp_1.sv`` gives
because the kit's own model builds its latch from a user-defined
primitive that Yosys does not read.

The assertions are the routers' outputs (``head_take``, ``length_write``,
``part_valid``, ``part_data``), and two lemmas that make them inductive:

- the hold control (``held``, ``pass``, ``age``, ``idle``,
  ``release_wait``) is equal in both routers
- in the revision, a lane whose current flag is set equals the FIFO output
  register

The rule of the flags needs no second invariant for its own update. SBY
(v0.68, Yosys 0.69 with ``read_slang``, Yices 2.7.0) proves the comparison
in its base case and its induction at depth 4::

    engine_0.induction: ##   0:00:07  Temporal induction successful.
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

Results
-------

=================================================  =====  ===================================================  ========
Form                                               Depth  Result                                               Run time
=================================================  =====  ===================================================  ========
both lemmas                                        1-4    proved                                               8 s
without the lemma of the flags                     4, 20  induction fails at ``lane_data_equal``               537 s at 20
without the paired hold control                    4, 20  induction fails at ``lane_data_equal``               167 s at 20
``scan_en`` free                                   4      fails in the base case at ``lane_current``, step 3   1 s
flag that no read clears (``eq-rev-lanes-fails``)  4, 8   fails at ``lane_current`` at step 3                  3 s
=================================================  =====  ===================================================  ========

Without the lemma of the flags the induction fails at any depth, because a
lane can stay held for as long as its partition's ``in_ready`` stays low,
and the prover then starts from a flag that is set over a stale lane
register. Depth 4 was kept, which costs nothing over depth 1.

The planted fault is the one that the four-state runs refuse
(``make fourstate-fails``): ``current <= current | ~held[lane]``. After the
reset the FIFO output register loads a pattern write, the flag of the
faulty copy stays set, and at the next edge the copy's lanes take the
packet while the revision's keep their reset value. The task ``trace``
keeps going past the first failed assertion to show that difference at the
lane registers. ``make eq-rev`` now runs the proof, and
``make own-checks-fails`` runs ``eq-rev-lanes-fails``.

What the proof leaves out
-------------------------

- Shift mode. With ``scan_en`` free the comparison fails at once, because
  scan opens every gate, the FIFO output register's included. The core
  reset brings the flags, the lane registers and the FIFO output register
  back to their reset values, where the rule holds.
- Metastability. Each synchronizer flop takes its input's value at its
  clock edge. The proof does not rest on that, though: with every
  synchronizer's output free in every step (a copy of ``echo_sync2`` made
  for the trial, not committed) it passed the same way.
- The gating cell is our model of the cell's function, not the kit's file.
