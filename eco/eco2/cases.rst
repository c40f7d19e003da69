Exact mute cases (eco2)
=======================

These are the testbench runs of eco2, in which attenuation 0 gives
``amp_att = 0`` and a gain of exactly 0. They are written by the patched case
generator (``build/eco2/model/make_cases.py``, from ``eco/eco2/model.patch``
and ``eco/eco2/cases.patch``) with ``make eco2-cases``, and played by the
patched bench (``build/eco2/tb/echo_tb.sv``, from ``eco/eco2/tb.patch``) on
the patched RTL with ``make eco2-bench``. Nothing here is edited by hand. The
folders, the program format and the flags are those of the released cases
(``tests/cases/README.rst``); only what eco2 changes is described here.

Released runs
-------------

The released runs keep their programs byte for byte. Their expected
descriptors are the released ones except where a replica at attenuation 0
leaked a gain in the base: there the gain is now 0, and the parity bit with
it. ``make eco2-cases`` checks this line by line. Two runs are affected:

==============  =====================================================
Run             Descriptors now with gain 0 (both grades together)
==============  =====================================================
``workload``    100, channel 40 echo 5 (attenuation 0 throughout)
``mixed``       7, channel 14 echo 2
==============  =====================================================

The base RTL therefore fails these two runs of eco2, as it fails ``muted``.

The run ``muted``
-----------------

Eight channels, two on each lane, run all eight echoes for six epochs, each
echo at attenuation 0, 1 or 1023. The amplitudes of the records have 1 to 16
ones, each count in every two epochs, so the correction ``C`` that
``tb(amplitude, 0)`` leaves in the base takes every value from 0 to 5 on a
muted echo. The profile writes of an epoch come ahead of its records, which
still take the old profiles.

=====  ================================================================
Epoch  What it shows
=====  ================================================================
E1     The first loud echo of each channel is muted and its first muted
       echo lifted to 1023, for E2. Every write keeps the echo's Doppler
       offset and excess delay, so the accumulators run on.
E2     Both changes undone for E3; two writes to one pair in one epoch,
       where the later one wins (channel 3 echo 7 ends loud, channel 5
       echo 7 muted).
E3     A muted echo of channel 2 disabled for E4.
E4     Its retire; it is enabled again with its muted profile for E5, and
       channel 6 is muted in all eight echoes for E5.
E5     Channel 6 muted, then lifted to attenuation 1 for E6.
E6     Records alone.
=====  ================================================================

Each grade has 384 descriptors, one retire and 127 muted replicas. At the end
the program gives the bench the number of muted replicas (bits 127:96 of the
limits command), which the bench's own count must equal.

The bench's own mute check
--------------------------

Besides comparing each descriptor with the model's, the bench checks in every
run that a replica whose attenuation is 0 has gain 0. It tells such replicas
on its own, from the profile writes that it sends and from its epoch marks, so
the check fails when model and RTL leak alike. A write counts from the first
mark at least 48 cycles after its acceptance, and a pair is not judged where a
flip may or may not have taken it: within 32 cycles after the mark that
changed it, after a write that queued behind a burst, near a core reset, or
where the timebase may have started an epoch without a mark. A replica is
judged muted only when every profile that it may carry has attenuation 0.
Each run prints ``mute:`` with the replicas judged muted, those of them with a
gain other than 0, those at a nonzero attenuation and those not judged.
