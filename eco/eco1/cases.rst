Descriptor parity cases
=======================

These are the testbench runs of release 1.2, in which bit 34 of every
descriptor is an even parity over bits 127:34 of its lane. They are written
by the patched case generator (``build/eco1/model/make_cases.py``, from
``eco/eco1/model.patch``) with ``make eco1-cases``, and played by the patched
bench (``build/eco1/tb/echo_tb.sv``, from ``eco/eco1/tb.patch``) on the
patched RTL. Nothing here is edited by hand. The folders, the program format
and the flags of the expected descriptors are those of the release's cases
(``tests/cases/README.rst``), so only what the ECO adds is described below.

Parity in the expected descriptors
----------------------------------

The reference model sets bit 34 of every descriptor it expects, retires
included. The global channel is part of the word, so the lane number's two
bits enter the parity. While the core is held in reset a lane reads the idle
word, which is zero apart from the lane number in the channel field and its
parity, so bit 34 reads 0, 1, 1 and 0 in lanes 0 to 3.

Parity check of the bench
-------------------------

Besides comparing each descriptor with the model's, the bench checks the
parity of each lane on its own, whether ``desc_valid`` is high or not, while
``test_mode`` is low:

* at every falling edge of ``core_clk``, which covers the cycles before,
  during and after every core reset
* 0.1 ns after every assertion and every release of ``core_rst_n``, because
  the reset clears the merge register without a clock edge

A failure prints an error line that names the lane and the word. The scan
entry and exit of ``traj_reset`` set ``test_mode``, and the parity is not
checked while it is high, because the NCO bank ignores it in scan.

After a core reset the partition's lane register is not reset, so a lane
shows its last descriptor again from the first cycle after the release until
its next descriptor, with ``desc_valid`` low. The parity must hold on that
word too. Before a lane's first descriptor after power-on the four-state
simulator shows this register as unknown. Those idle cycles are counted
apart and not judged. Any other unknown word is an error. At the end of a
run the bench prints for each lane the checks made, the unknown idle cycles,
and how many releases showed an old descriptor, and how many of those had a
parity bit other than the idle word's.

Runs
----

The twelve runs keep their release names at both grades. The ECO adds phases
to ``mixed`` and ``core_reset`` and leaves the other runs as they were, apart
from the parity in their expected descriptors.

==============  ===============================================================
Run             What it shows
==============  ===============================================================
``workload``    48 records per epoch, every echo active, five epochs, the
                refresh figure and the power workload, as in the release.
``latency``     One record after an idle start, and the latency figure.
``config``      Bank swaps, profile and enable writes against epoch starts,
                and the timebase writes, as in the release.
``slots``       Slot grants, retires on every lane, a full pool on every lane
                and the slot sweep, as in the release.
``epoch``       Strobes held high, missing and early, and the epoch length
                writes, as in the release.
``traj_reset``  Trajectory resets in mid-traffic, then scan entry and exit
                with a core reset in test mode, as in the release.
``core_reset``  The release's core resets, then three more core resets while
                descriptors are in flight on all four lanes, at 1.3, 7.9 and
                14.1 ns after a ``traj_clk`` edge. Before each of them 26
                channels run one echo each, and every record is chosen so
                that its descriptor's parity differs from its lane's idle
                word. After each of these releases every lane shows an old
                descriptor with the other parity bit until the tables are
                reloaded and its next descriptor leaves.
``malformed``   Out-of-range channels among normal traffic, as in the
                release.
``pattern``     Grid indices, weights, clamps and the strip switches, as in
                the release.
``mixed``       The release's four epochs, then epoch 5 with all 48 channels
                and every echo active, epoch 6 with every echo disabled, and
                epoch 7 in which the same records give 384 retires, 96 on
                each lane. The run requires the four lanes to be valid
                together for a number of cycles in a row (below).
``doppler``     Accumulator wrap and a retire that clears it, as in the
                release.
``edges``       Records and writes placed against an epoch start to the
                edge, as in the release.
==============  ===============================================================

Full rate on all four lanes
---------------------------

Command 13 of the program sets the fewest cycles in a row in which all four
``desc_valid`` bits must be high somewhere in the run (data bits 31:0). The
bench prints the longest such stretch and fails when it is shorter.

At 115 MHz the west port brings the four lanes a record every 7.4 cycles
each, faster than a record of eight echoes takes, so epochs 5 and 7 of
``mixed`` keep every lane busy for 96 cycles. The lanes start about two
cycles apart, and the run requires 88 of the 90 cycles in which all four
are valid. At 135 MHz the port brings a lane a record every 8.64 cycles and
four lanes in ascending order overlap for only 8 cycles. Epochs 5 and 7
therefore send six records of lane 0 first. They fill its queue and hold the
router, the FIFO fills behind them, and the other lanes then start with a
backlog. All four lanes are then valid for 31 cycles in a row, and the run
requires 28.

========================================  ==============  ==============
Figure                                    115 MHz         135 MHz
========================================  ==============  ==============
all four lanes valid in a row, required   88              28
all four lanes valid in a row, measured   90              31
========================================  ==============  ==============
