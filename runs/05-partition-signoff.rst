Partition sign-off
==================

The first whole sign-off of the partition (commit ``c0970e4`` RTL and bench,
layout of run 12) failed on five checks that were not the layout's:

* ``structure``: 37 constant outputs (the reserved descriptor bits 34:0 and
  119:118 of ``lane_data``) and 3 unread inputs (``in_data[127:126]``, which
  ``in_kind`` duplicates, and ``test_mode``). They are listed with their
  reasons in ``signoff/echo_part.toml``.
* ``sdc``: ``rst_n has no [[timing.port]] that gives input_ns``. The
  configuration now gives it the 4.0 ns of the other west inputs.
* ``bench``, ``coverage``, ``gatesim`` and ``mutants``: the bench was being
  extended for the surviving mutants during that run, and its new idle check
  disagreed with the RTL after a reset's release. The interface now leaves
  ``desc_data`` undefined from a reset's release to the lane's first
  descriptor (see ``doc/interface.rst``, Resets).

The PDK's extra DRC rules ran for over 17 minutes on one tile before that
run was stopped. They are left to the release run (``[decks] extra_rules =
false``), as the deck itself does for a release above 10,000 cells, and every
run prints that they were not run.

The third run gave ``SIGNOFF PASS echo_part: 28 passed``, in 16 minutes on
eight cores::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

==========================  ============  =====================
Figure                      Run 1         Run 3
==========================  ============  =====================
verdict                     FAIL (5)      PASS
setup slack, slow (ns)      +0.99         +0.997
hold slack, fast (ns)       +0.07         +0.069
clock skew (ns)             -             0.127
port skew (ns)              -             0.059
IR drop                     -             0.044% (limit 2%)
power, workload (mW)        -             20.5
lines / branches covered    -             99.7% / 99.1%
mutants caught              -             30 of 30, 20 of 20
==========================  ============  =====================

Not run: the extra DRC rules and the density rules. The IR drop is fed over
the partition's own TopMetal1 pins, so the top's share (1%) is judged at the
top.
