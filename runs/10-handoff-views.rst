Hand-off views read back
========================

The hand-off folder held the committed ``constraints/*_func.sdc`` and
``*_shift.sdc``, which source the sign-off installation for their port
budgets, so they could not be read outside this machine. It also held three
SPEF files per level under corner names that were copies of one
extraction. The platform's rules file has a single model
(``DensityModel 0``), and the extractor stops when asked for model 1, so
there is nothing else to extract with. Each level now hands over one
``<level>.spef``.

The hand-off SDCs are now written from a session on the routed level with
its parasitics, after the mode's SDC has been read as sign-off reads it.
The first version wrote one file per mode from the slow corner. Timed at
the fast corner, it missed the source SDC's figures by 16 ps, because the
register nearest the mean clock arrival is another one there:

::

    FAIL  source       21 figures apart from echo_part_func_fast_source.txt: setup 2.9626 against 2.9463,
          setup_from_inputs 2.9626 against 2.9463, hold_from_inputs 0.1011 against 0.1169, ...

Each mode therefore has one file per corner, and every file gives its
source's 32 figures (worst setup and hold, overall and at every port)
within 1 ps. ``make check-views-fails`` keeps this case.

================================  ========================  ==============================
Hand-off file                     Before                    After
================================  ========================  ==============================
SDC                               2 a level, source the     6 a level (mode and corner),
                                  sign-off installation     plain commands
SPEF                              3 copies of one           1, named as what it is
                                  extraction
Checked when read back            not at all                ``make check-views``
================================  ========================  ==============================

The run of ``make check-views`` (32 s) on the layout of commit
``e322d99``, whose flow scripts are unchanged since the sign-off runs 16
and 19, gave for the top in ``func`` at slow:

::

    == echo_top, func at slow
    views echo_top func slow with echo_top_func.sdc: every item met
    PASS  lef          5 files
    PASS  liberty      4 files, 37 constant outputs of echo_part without arcs
    PASS  netlist      echo_top.v linked as echo_top
    PASS  ports        693 ports of echo_top in its LEF and echo_top_slow.lib
    PASS  cells        50 cell types, each with matching LEF and Liberty pins
    PASS  block        4 instances of echo_part (u_part0, u_part1, u_part2, u_part3) linked to its LEF and Liberty
    PASS  spef         echo_top.spef
    PASS  sdc          echo_top_func_slow.sdc
    PASS  annotation   every driver annotated but 148 constant block outputs
    INFO  model        case analysis holds the pins scan_en of the echo_part model
    PASS  timing       setup 1.9370 ns, hold 0.1350 ns
    INFO  arrival      core_clk at u_fifo.head_data[26]$_DFFE_PP0P_/CLK, 2.178 ns (2.054 to 2.301)
    INFO  arrival      traj_clk at u_fifo.storage[3][0]$_DFFE_PP_/CLK, 0.886 ns (0.831 to 0.941)
    PASS  source       32 figures within 1 ps of echo_top_func_slow_source.txt
    views echo_top func slow with echo_top_func_slow.sdc: every item met

All 12 sessions (two levels, two modes, three corners) passed, and so did
the other two checks:

::

    check-views-timing: PASS for both levels in both modes at every corner
    echo_part proved equal to the RTL (echo_part.v)
    echo_top proved equal to the RTL (echo_top.v)
    PASS  cells        112621 instances of 57 cell types as in the netlists, among them
                       1 RM_IHPSG13_1P_256x48_c2_bm_bist, 4 RM_IHPSG13_1P_512x64_c2_bm_bist
    PASS  block        echo_part as in build/handoff/echo_part/echo_part.gds, 361320 instances and 245893 shapes of its own
    PASS  cells        550165 instances of 62 cell types as in the netlists, among them
                       4 RM_IHPSG13_1P_256x48_c2_bm_bist, 16 RM_IHPSG13_1P_512x64_c2_bm_bist, 4 echo_part
    check-views: PASS, every view read back and checked

The GDS check first failed both levels on eight empty cells. They are
subcells of the SRAMs (``RM_IHPSG13_1P_BITKIT_16x2_CORNER`` and seven
more) and are empty in the PDK's own GDS of the macros, so the check now
accepts an empty cell only when the PDK's GDS has it empty too.

Bad inputs
----------

``make check-views-fails`` (20 s) runs each check on a bad copy and
expects it to fail:

=====================================================  =================================================================
Bad input                                              Result
=====================================================  =================================================================
``echo_part_func_slow.sdc`` with ``in_valid`` renamed  ``FAIL sdc 3 messages, first: [WARNING STA-0366] port
                                                       'in_valid_renamed' not found.``, and ``FAIL source`` on the
                                                       figures of ``in_valid``
the slow corner's SDC timed at the fast corner         ``FAIL source 21 figures apart``, 16 ps on the worst setup
partition Liberty with ``lane_valid`` renamed          ``FAIL netlist ... LEF macro echo_part pin lane_valid missing
                                                       from liberty cell.`` and ``FAIL cells 2 mismatches of LEF and
                                                       Liberty, first: echo_part: lane_valid missing``
partition netlist with its first ``sg13g2_nand2_1``    ``equiv: echo_part is not proved equal (exit 1)``, with the
turned into ``sg13g2_nor2_1``                          difference at ``u_pattern.u_even0.u_macro.A_ADDR[4]``
top GDS whose ``echo_part`` cell is left undefined     ``FAIL references 1 cells referenced but not defined echo_part``,
                                                       and ``FAIL block``, ``FAIL cells`` (0 of 16 512x64 SRAMs)
=====================================================  =================================================================

Not checked
-----------

The views were read back by the layout tool's timer alone, and sign-off
was not run on the hand-off files. The typical corner's SDCs are compared
with their source only, since no limit times that corner. The top's own
LEF and Liberty were compared with its netlist's ports, with no chip
netlist to place them in.
