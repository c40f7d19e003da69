Extra DRC rules on the release 1.1 top
======================================

The extra rules did not complete on the release 1.1 top in two tries
(``runs/17-release-1.1.rst``). The first run's log gives the cause. Its
``drc`` check lists no black box, and its KLayout processes read 1.41
million Activ polygons, where release 1.0's top ran with ``echo_part`` as a
black box::

    ERROR drc          2 of 3 items passed, 6560 s
            error run: klayout exited with -9: no output
            note: density was not checked

The sign-off command takes a partition as a black box only when the
partition's own run passed on the GDS that the top reads. The copied
configuration names ``build/signoff/echo_part/report.json``, and in that
build the report was from a partition run made before the partition's GDS
was written again, so the hashes differed. The deck then read the four
partitions flat and two of its processes ran out of memory.

``make drc-extra-top`` now holds the partition's report to the GDS before
it starts (``scripts/block_report.py``: verdict PASS, and the run's hash of
``build/echo_part/final.gds`` equal to the file's), and fails afterwards if
the run does not name ``echo_part`` as a black box. ``make drc-extra-fails``
shows the first check refusing a report of another GDS. The decks run four
at a time (``DRC_EXTRA_JOBS``).

The run was made alone on a build of commit ``f8875e5`` whose DEFs equal
those of release 1.1 (commit ``c9b21bf``), after a partition sign-off run on
the same build (SIGNOFF PASS, 30 checks). It took 818 s, and no KLayout
process went above 1.6 GB::

    PASS  block report build/signoff/echo_part/report.json: echo_part passed on this build/echo_part/final.gds (b114c464d395)
    PASS  drc          3 of 3 items passed, 816 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 862 KLayout rules; markers in .../drc-extra/echo_top/out/drc
            note: black boxes, not checked inside: echo_part (passed in build/signoff/echo_part/report.json)
            note: density was not checked
    figures: drc_violations=0
    drc-extra echo_top: exit 0 after 818 s

=============================  ==========  ==========  ==========  ============
Run                            Partitions  Time        Peak        Markers
=============================  ==========  ==========  ==========  ============
release 1.1, first try         flat        6,561 s     killed      not done
release 1.1, second try        flat        stopped     35 GB       not done
release 1.1, this run          black box   818 s       1.6 GB      0
=============================  ==========  ==========  ==========  ============

The partition passed the extra rules on its own with no marker
(``runs/17-release-1.1.rst``), so the release 1.1 top has no open DRC item.
The density rules were still not run, because the blocks carry no fill.
