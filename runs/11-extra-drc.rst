Extra DRC rules on the partition
================================

The sign-off configuration runs the kit's main rule deck on every run and
leaves the extra rules out, as the deck's own release setting does above
10,000 cells. So that they run at least once, ``make drc-extra-part`` runs
the ``drc`` check alone on the routed partition with the extra rules
switched on, in a copy of ``signoff/echo_part.toml`` that it writes into
``build/drc-extra/echo_part/`` and with its own output folder.

The run was made on the partition's layout of commit ``e322d99``, which the
clock ECO of commit ``d1ce2ba`` leaves unchanged (the partition's final DEF
is the same file). It took 1,028 s on four cores::

    PASS  drc          3 of 3 items passed, 1027 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../drc-extra/out/drc
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist,
                  RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    figures: drc_violations=0

No marker was found, so nothing needed a fix. The density rules were not
run: the blocks carry no metal fill, which is left to the chip.

The top was run the same way, with ``make drc-extra-top``, on the GDS of the
closure run (commit ``5ffaa3f``, ``runs/13-closure.rst``). It took 553 s on
four cores and found no marker::

    PASS  drc          3 of 3 items passed, 552 s
            pass deck: ran 862 KLayout rules; markers in .../drc-extra/echo_top/out/drc
            note: black boxes, not checked inside: echo_part (passed in build/signoff/echo_part/report.json)
    figures: drc_violations=0

The partitions are black boxes in the top's run, so their inside is covered
by the partition's run above, which was made on the same layout (the
closure run's partition DEF is the same file).
