Span of the four lanes
======================

The refresh figure of the bench counts the cycles from the first to the last
descriptor of an epoch on one lane, as the interface specification defines
it (Timing of one replica). The NCO bank sees all four lanes together, so we
also measured the span of all 384 descriptors of an epoch, from the first on
any lane to the last on any lane, in the ``workload`` run on the release 1.1
RTL (``rtl/``, unchanged since commit ``c9b21bf``).

The locked testbench stays as it is. ``scripts/span_monitor.sv`` is bound
into ``echo_tb`` and built with the bench's own file list in the
simulator's two-state mode. It reads the run's lane files and takes each
descriptor at the falling edge of ``core_clk`` while the bench's monitors
are on, as the bench does, checks it against the file and places it in the
epoch that the file's epoch marks give. Per epoch it prints the span across
the lanes in cycles and ns and the four per-lane spans. It prints figures
only when every epoch of the case held exactly 384 descriptors and every
lane delivered its whole file. Otherwise it prints the shortfall and
``SPAN FAIL``. It concludes when the last lane is complete, or when
descriptors are still due 1,000 cycles after the program's end. The second
rule is needed because the bench stops such a run with a fatal error, which
skips final blocks. ``make span`` also fails
unless the bench passes and the monitor's worst per-lane span equals the
bench's ``FIGURE refresh_cycles``.

Results
-------

``make span`` on commit ``dc7a1df``:

.. code-block:: text

   span 115 MHz: 384 descriptors in 101 cycles (878.3 ns), lanes 96 96 96 96
   span 135 MHz: 384 descriptors in 109 cycles (807.4 ns), lanes 103 103 103 103

Every one of the five epochs gave the same figures at each grade, with the
first descriptor on lane 0 and the last on lane 3. From the 115 MHz log::

   span epoch 0: 384 descriptors in 101 cycles (878.3 ns), lanes 96 96 96 96, from cycle 1214 on lane 0 to lane 3
   span epoch 4: 384 descriptors in 101 cycles (878.3 ns), lanes 96 96 96 96, from cycle 1674 on lane 0 to lane 3
   SPAN PASS (5 epochs at 8.6957 ns)
   FIGURE refresh_cycles 96

.. list-table::
   :header-rows: 1

   * - Grade and run
     - Epochs
     - Per lane (bench)
     - Four lanes
     - Epoch length
   * - 115 MHz, ``workload``
     - 0 to 4
     - 96 cycles
     - 101 cycles, 878.3 ns
     - 115 cycles
   * - 135 MHz, ``workload/workload_135``
     - 0 to 4
     - 103 cycles
     - 109 cycles, 807.4 ns
     - 135 cycles

The per-lane spans equal the bench's refresh figures of release 1.1 (96 and
103). The span across the lanes is longer by 5 cycles at 115 MHz and by 6 at
135 MHz. Every lane takes its full per-lane span, and lane 3 starts that much
later than lane 0. This matches the west port's pace, because the records
come in ascending channel order, one per ``traj_clk`` cycle, and channel 3's
record follows channel 0's by three of them (5.5 core cycles at 115 MHz,
6.5 at 135 MHz). At 135 MHz the span is shorter in time than at 115 MHz,
because there the port, not the partitions, sets the pace. The specification's
96-cycle figure is a per-lane one, and the span across the lanes is no
target of its own. Note that at 115 MHz it is 101 cycles, more than 96.

The monitor's build took about 1 s and each run 0.3 s, so ``make span``
takes about 2 s. A build of the same files with plain Verilator, made once
by hand, gave the same figures at both grades.

Bad inputs
----------

``make span-fails`` runs the monitor on three bad inputs at both grades. It
must refuse each with a ``SPAN FAIL`` line and print no figure.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Bench
     - Monitor, at 115 and 135 MHz
   * - RTL copy, east valid register masked to ``4'b1101``
     - FAIL
     - lane 1 0 of 480, every epoch 288 of 384
   * - RTL copy, east valid register masked to ``4'b0000``
     - FAIL
     - no descriptor seen, every epoch 0 of 384
   * - case copy without channel 47's record in the last epoch and without
       lane 3's eight descriptors of it
     - PASS (96, 103)
     - epoch 4 376 of 384, lane 3 88

The short case passes the bench, whose checks are per lane, and only the
monitor refuses it::

   span error at 15331.356 ns: epoch 4: 376 descriptors, not 384 (lanes 96 96 96 88)
   SPAN FAIL (1 errors)
   FIGURE refresh_cycles 103
   BENCH PASS

``make span-fails`` took about 7 s.

What was not run
----------------

The span was measured on the RTL only, not on the netlists and not in the
four-state simulator. Only the ``workload`` run was measured. The monitor
refuses cases with core resets, whose dropped descriptors it does not
follow. The ECO's patched RTL was not measured. The monitor reads three of
the bench's own variables (``monitors_on``, ``core_cycle`` and the program's
``ended`` flag), so a bench that renamed them would stop its build.
