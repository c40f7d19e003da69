Echo generator interface
========================

The echo generator (``echo_top``) takes direct-path records and configuration
packets from the trajectory engine on its west edge and sends replica
descriptors to the NCO bank on its east edge. Everything that a user of the
block can see at the ports, and every rule that a testbench needs, is given
here once. The plan (``doc/plan.rst``) gives the structure behind it.

Ports
-----

Top level (``echo_top``)
~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =========  ==========  ==============================================
Port               Dir    Width      Clock       Function
=================  =====  =========  ==========  ==============================================
``core_clk``       in     1                      core clock, 115 MHz, or 135 MHz in that grade
``traj_clk``       in     1                      trajectory clock, 62.5 MHz, asynchronous
``core_rst_n``     in     1          async       core reset, active low
``traj_rst_n``     in     1          async       trajectory-side reset, active low
``rec_valid``      in     1          traj_clk    packet offered
``rec_data``       in     128        traj_clk    packet
``rec_ready``      out    1          traj_clk    packet accepted when high with ``rec_valid``
``epoch_strobe``   in     1          core_clk    1 MHz epoch strobe
``desc_valid``     out    4          core_clk    one valid per lane, no backpressure
``desc_data``      out    512        core_clk    lane ``l`` in bits ``128*l+127 .. 128*l``
``scan_en``        in     1                      scan shift enable
``test_mode``      in     1                      bypasses the reset synchronizers
``scan_in``        in     20                     scan chain inputs
``scan_out``       out    20                     scan chain outputs
``mbist_start``    in     1          async       memory test start, a level
``mbist_done``     out    1          none        memory test finished in all four partitions, a level
``mbist_fail``     out    1          none        ``mbist_done`` and a macro failed, a level
=================  =====  =========  ==========  ==============================================

Scan chains 0 and 1 are the top's ``core_clk`` chains, 2 and 3 its
``traj_clk`` chains, and chains ``4+4*p`` to ``7+4*p`` are the four chains of
partition ``u_part<p>``. In the RTL the scan outputs are tied low. They are
stitched after placement.

Partition (``echo_part``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==========================================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================================
``core_clk``       in     1      core clock
``rst_n``          in     1      synchronized core reset from the top, active low
``in_valid``       in     1      packet offered by the top's router
``in_kind``        in     2      packet kind (same code as bits 127:126 of the packet)
``in_data``        in     128    packet, as received on ``rec_data``
``in_ready``       out    1      registered: high while the partition can take two more packets
``epoch_start``    in     1      one-cycle epoch start, all partitions in the same cycle
``lane_valid``     out    1      descriptor valid
``lane_data``      out    128    descriptor, local channel number in bits 117:114
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs
``mbist_start``    in     1      memory test start, the top's synchronized level
``mbist_done``     out    1      registered: memory test finished, until ``mbist_start`` falls
``mbist_fail``     out    1      registered: ``mbist_done`` and one of the five fail bits set
=================  =====  =====  ==========================================================

The router sends a packet only while ``in_ready`` is high. The partition
holds packets in an input register and a four-entry queue, and ``in_ready``
is high in a cycle when these held three packets or fewer at the end of the
cycle before, counting a packet that arrived in that cycle and leaving out
one that the spawner finished in it. The spawner finishes a packet in the
cycle that ends with the edge at which its last replica, or the write, is
issued, and a record with nothing to issue finishes in its only cycle.
Because ``in_ready`` is registered and falls only when two entries are left,
a packet that is sent in the cycle in which ``in_ready`` falls still has
room.

West interface rules
--------------------

A packet is transferred on a rising edge of ``traj_clk`` at which
``rec_valid`` and ``rec_ready`` are both high. The engine may lower
``rec_valid`` at an edge without a transfer, which withdraws the offer.
``rec_valid`` and ``rec_data`` must change only just after rising edges of
``traj_clk``, and this also holds while the trajectory engine is being
reset. The engine must keep them synchronous until it has seen ``rec_ready``
low. An asynchronous change of ``rec_valid`` would move the FIFO write
enable inside the setup window of the write pointer flops, which no reset
short of a core reset repairs.

The engine should send the records of an epoch in ascending channel order,
with no other packet among them. Other orders are served correctly, but the
four lanes then start apart, and the 96-cycle span (see Router) is not
guaranteed.

Packets
-------

Bits 127:126 of every packet give its kind.

=====  ===================  ===========================================
Kind   Name                 Destination
=====  ===================  ===========================================
0      direct-path record   partition ``channel mod 4``
1      pattern write        all four partitions in one transfer
2      profile write        partition ``channel mod 4``
3      control write        partition ``channel mod 4``, or the epoch timebase
=====  ===================  ===========================================

Bits that no table below names are ignored.

Direct-path record (kind 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==============  ================================================
Bits       Field           Meaning
=========  ==============  ================================================
125:120    ``channel``     satellite channel, 0 to 47
119:88     ``code_delay``  code delay, unsigned, LSB 2^-12 chip
87:72      ``phase``       carrier phase, LSB 2^-16 turn
71:56      ``amplitude``   signed Q1.15
55:40      ``azimuth``     arrival azimuth, LSB 2^-16 turn
39:24      ``elevation``   arrival elevation, unsigned, 0 is -90 degrees, LSB 180/65536 degrees
=========  ==============  ================================================

Pattern write (kind 1)
~~~~~~~~~~~~~~~~~~~~~~

=========  ==============  ================================================
Bits       Field           Meaning
=========  ==============  ================================================
125:120    ``az_index``    azimuth index ``a``, 0 to 63
119:115    ``el_index``    elevation index ``e``, 0 to 31
63:0       ``word``        pattern word for ``(a, e)``
=========  ==============  ================================================

A pattern word holds two elevation neighbours of one azimuth:

=========  ==================================================
Bits       Contents
=========  ==================================================
15:0       gain at ``(a, e)``, signed Q1.15
31:16      phase at ``(a, e)``, LSB 2^-16 turn
47:32      gain at ``(a, e+1)``
63:48      phase at ``(a, e+1)``
=========  ==================================================

Each grid point is therefore written twice, once as the lower half of word
``e`` and once as the upper half of word ``e-1``. The upper half of word 31
is never used (see the elevation clamp below).

Profile write (kind 2)
~~~~~~~~~~~~~~~~~~~~~~

=========  =================  ================================================
Bits       Field              Meaning
=========  =================  ================================================
125:120    ``channel``        0 to 47
119:117    ``echo``           echo 0 to 7 (echo 0 is normally the direct path)
11:0       ``excess_delay``   unsigned, LSB 2^-8 chip
21:12      ``attenuation``    unsigned Q0.10 (1023 is 1023/1024)
33:22      ``doppler``        signed Doppler offset, LSB 2^-20 turn per epoch (0.954 Hz)
41:34      ``az_offset``      signed azimuth offset, LSB 2^-8 turn
47:42      ``el_offset``      signed elevation offset, LSB 2^-6 of the elevation range (2.8125 degrees)
=========  =================  ================================================

Bits 47:0 are the profile word as stored in the profile SRAM.

Control write (kind 3)
~~~~~~~~~~~~~~~~~~~~~~

Bit 16 tells the two control writes apart. An enable write (bit 16 clear)
sets the echo enables of one channel and goes to partition ``channel mod 4``.
A timebase write (bit 16 set) sets the epoch length and goes to no partition.

=========  ==============  ================================================
Bits       Field           Meaning
=========  ==============  ================================================
125:120    ``channel``     0 to 47, enable write only
16         ``timebase``    0: enable write, 1: timebase write
15:8       ``length``      timebase write only: epoch length ``N`` in
                           ``core_clk`` cycles, 1 to 255, and 0 for 256
7:0        ``enable``      enable write only: echo enables, bit ``k`` for
                           echo ``k``
=========  ==============  ================================================

A timebase write ignores its channel field and bits 7:0, and it changes no
enable. An enable write ignores bits 15:8.

Malformed packets
~~~~~~~~~~~~~~~~~

A record, profile write or enable write whose channel is 48 or more is
malformed. The router drops it, and it has no effect on any state of the
block. Like any packet, it leaves the FIFO output register, which counts for
the end of a stream (see Router). A pattern
write or a timebase write is never malformed.

Router
------

The router has one register per lane, in front of the partition's ``in_*``
ports. A packet that leaves the FIFO output register at the end of a cycle
is in its lane register (in all four, for a pattern write) from the next
cycle on. A partition sees ``in_valid`` high for exactly one cycle for each
packet. Below, cycle ``t`` is the ``core_clk`` cycle that begins at edge
``t``, and a packet taken in cycle ``t`` leaves the FIFO output register at
edge ``t+1``.

Direct-path records are held in their lane registers, with ``in_valid``
low, so that the four partitions can start an ascending stream in the same
cycle. A lane register that holds no record follows the FIFO output
register in every cycle, so ``in_data`` and ``in_kind`` change while
``in_valid`` is low, and the partition reads them only with ``in_valid``
high. Configuration packets (pattern, profile and enable writes) are never
held. Timebase writes and malformed packets go to no lane.

Taking a packet
~~~~~~~~~~~~~~~

The packet in the FIFO output register in cycle ``t`` is taken in cycle
``t`` when, for every lane that it goes to, the lane register holds no
waiting record and the partition's ``in_ready`` is high in cycle ``t``.
Otherwise it stays in the FIFO output register, and ``rec_ready`` follows
the FIFO's fill as usual. A timebase write or a malformed packet is taken in
the first cycle in which it is in the FIFO output register.

A configuration packet taken in cycle ``t`` is on ``in_valid`` in cycle
``t+1``. A record taken in cycle ``t`` goes straight through, with
``in_valid`` in cycle ``t+1``, when its lane is open (see below), and is
held from cycle ``t+1`` otherwise.

Release of the held records
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group of cycle ``t`` is every lane that holds a waiting record in cycle
``t``, together with the lane of a record that is taken in cycle ``t`` and
held. The group is released in cycle ``t`` when it is not empty, when every
partition of the group has ``in_ready`` high in cycle ``t``, and when one of
these conditions holds in cycle ``t``:

=====  =====================================================================  ==================================================
#      Condition in cycle ``t``                                               Purpose
=====  =====================================================================  ==================================================
1      the group holds all four lanes                                         the four partitions of a stream start together
2      the group's first record was taken in cycle ``t-6`` or earlier         no record waits more than 6 cycles (latency 21)
3      no packet was taken in cycles ``t-2``, ``t-1`` and ``t``               the stream has ended: a record alone waits 3 cycles
4      the FIFO output register holds a configuration packet, or a record     each partition takes its packets in arrival order
       for a lane that holds a waiting record
=====  =====================================================================  ==================================================

Every released record is on ``in_valid`` in cycle ``t+1``. A configuration
packet taken in cycle ``t`` for a lane outside the group is on ``in_valid``
in the same cycle ``t+1``. A packet for a lane of the group, and a pattern
write while any lane holds a record, can be taken only in cycle ``t+1`` or
later. Once a condition holds, the release is due until it happens, even
if the condition ends while the release waits for ``in_ready`` (condition 3
ends when a packet is taken, for example). Records can still be taken and
join the group then, while a packet for a holding lane waits in the FIFO
output register.

Any packet counts for condition 3, a malformed packet or a timebase write
too, because it leaves the FIFO output register. Timebase writes and
malformed packets neither release a group nor wait for one.

Open lanes
~~~~~~~~~~

A release that leaves lanes outside the group opens those lanes, so that
they do not wait for the next group. A record for an open lane goes straight
through and closes its own lane. A record that is held closes every open
lane, so that holding starts again with the first record for a lane that
was released. A configuration packet opens or closes nothing. A release of
all four lanes opens none, and no lane is open after a core reset.

For example, a stream with one missing channel (0, 1, 2, 4, 5, 6, 7) is
released in three parts: channels 0 to 2 when channel 4 needs lane 0, then
channel 4 is held and closes lane 3 again, and channels 4 to 7 go together.

Examples
~~~~~~~~

The cycles are counted from the cycle in which channel 0 is taken.

========================================  ======================  ==============================  ==============
Case                                      Records taken           Released, ``in_valid`` cycle    Open after
========================================  ======================  ==============================  ==============
115 MHz, channel 3 six cycles behind      0, 2, 4, 6              all four in cycle 6, cycle 7    none
115 MHz, five cycles behind               0, 2, 3, 5              all four in cycle 5, cycle 6    none
135 MHz, seven cycles behind              0, 2, 5, 7              lanes 0 to 2 by condition 2     lane 3
                                                                  in cycle 6, cycle 7; channel
                                                                  3 straight through, cycle 8
a record alone                            0                       cycle 3 by condition 3,         lanes 1 to 3
                                                                  cycle 4
a stream that stops after two lanes       0, 2                    cycle 5 by condition 3,         lanes 2 and 3
                                                                  cycle 6
profile write of lane 1 in the FIFO       0, 2, 4; write in 5;    lanes 0 to 2 by condition 4     lane 3
output register in cycle 5, channel 3     channel 3 in 7          in cycle 5, cycle 6; the write
behind it                                                         taken in 6, cycle 7; channel 3
                                                                  straight through, cycle 8
two records for lane 0 in a row           0, then channel 4       lane 0 by condition 4 in cycle  lanes 1 to 3,
(channel 4 in the FIFO output register                            2, cycle 3; channel 4 taken in  closed again
in cycle 2)                                                       3 and held                      in cycle 3
========================================  ======================  ==============================  ==============

Held records and ``epoch_start``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router does not look at ``epoch_start``. A group held across an epoch
start is released by the conditions above, and each record belongs to the
epoch in which its partition issues its first replica, as for any record
(see Edges at the ports). A group held when ``epoch_start`` is high is
therefore normally issued in the new epoch, with the flipped profiles and
enables and the returned slots.

Descriptors
-----------

Each lane carries one 128-bit descriptor per cycle with ``desc_valid[l]``
high. There is no backpressure.

=========  =================  ================================================
Bits       Field              Meaning
=========  =================  ================================================
127        ``retire``         1: the slot is released, and all fields below slot, channel and echo are 0 except ``parity``
126:120    ``slot``           synthesizer slot of the lane, 0 to 95
119:114    ``channel``        global channel, 0 to 47
113:111    ``echo``           echo, 0 to 7
110:79     ``code_delay``     code delay, LSB 2^-12 chip
78:63      ``phase``          carrier phase, LSB 2^-16 turn
62:47      ``gain``           signed Q1.15
46:35      ``doppler``        the echo's Doppler offset, as in its profile
34         ``parity``         even parity of bits 127:34 (release 1.2), see below
33:0       (zero)
=========  =================  ================================================

Lane ``l`` carries channels ``c`` with ``c mod 4 = l``. In the partition's
``lane_data`` bits 119:118 are 0 and bits 117:114 hold the local channel
``c div 4``. The top's merge register writes the global channel
``4 * local + l``.

Parity
~~~~~~

In lane ``l``, bits ``128*l+127`` down to ``128*l+34`` of ``desc_data``
hold an even number of ones in every ``core_clk`` cycle of mode ``func``
(``scan_en`` and ``test_mode`` low). This holds whether ``desc_valid[l]`` is
high or low, while the core is held in reset, and between the release of a
core reset and the lane's first descriptor, when the other bits have no
meaning, but not at the one ``core_clk`` edge that meets a core reset as
it strikes between edges (see Resets). ``desc_valid`` and bits 33:0 are not
covered. Because bits 115:114
carry the lane number, bit 34 reads 0, 1, 1 and 0 in lanes 0 to 3 during a
core reset. For example, a retire descriptor of channel 5 (lane 1), echo 0,
in slot 3 has ones in bits 127, 121, 120, 116 and 114, so its bit 34 is 1.

The parity is not kept while ``test_mode`` is high, because the registers
behind ``desc_data`` are then part of the scan chains. The NCO bank must
ignore it in that mode.

Release 1.2 carries the parity. In release 1.1 and earlier bit 34 is
reserved and reads 0, like bits 33:0.

Arithmetic
----------

Every result below is fixed to the bit. The reference model
(``model/echo_model.py``) implements exactly these formulas. ``floor`` is
rounding toward minus infinity, ``s16(x)`` reads the low 16 bits of ``x`` as a
signed number, and ``sext`` is sign extension.

Arrival direction
~~~~~~~~~~~~~~~~~

::

    az  = (azimuth + (sext(az_offset) << 8)) mod 2^16
    el  = clamp(elevation + (sext(el_offset) << 10), 0, 65535)

The elevation sum is formed as a signed number of 18 bits before the clamp.

Grid index and weights
~~~~~~~~~~~~~~~~~~~~~~

The interpolation weight width ``W`` is a design parameter (6 in this
release, chosen for size as ``doc/plan.rst`` explains).

::

    a  = az[15:10]                 azimuth index, 0 to 63
    wa = az[9 : 10-W]              azimuth weight, W bits
    e  = el[15:11]                 elevation index, 0 to 31
    we = el[10 : 11-W]             elevation weight, W bits, forced to 0 when e = 31

The forced zero at ``e = 31`` is the elevation clamp. It keeps the unused
upper half of word 31 out of every result, so an elevation above the last
grid row takes the values of row 31.

The four corners are ``(a, e)``, ``(a, e+1)``, ``(a+1 mod 64, e)`` and
``(a+1 mod 64, e+1)``. Azimuth index 63 has index 0 as its upper neighbour.

Pattern memory layout
~~~~~~~~~~~~~~~~~~~~~

The word of ``(a, e)`` is held in bank ``a[0]`` (0 even, 1 odd), strip
``a[5]``, at row ``{a[4:1], e}``. The even bank is ``u_even0`` (strip 0) and
``u_even1`` (strip 1), the odd bank ``u_odd0`` and ``u_odd1``.

For a read at grid index ``a`` the even bank is read at
``ae = (a + a[0]) mod 64`` and the odd bank at ``ao = a | 1``. When ``a`` is
even, the lower azimuth column comes from the even bank. When ``a`` is odd it
comes from the odd bank and the upper column from the even bank.

Interpolation
~~~~~~~~~~~~~

::

    lerp_gain(p0, p1, w)  = p0 + floor(w * (p1 - p0) / 2^W)
    lerp_phase(p0, p1, w) = (p0 + floor(w * s16(p1 - p0) / 2^W)) mod 2^16

Gains are signed 16-bit and the difference is taken with 17 bits. Phases are
unsigned 16-bit, and the difference is taken modulo 2^16 as a signed value,
so two neighbours across the phase wrap interpolate the short way round.
Elevation is interpolated first, in both azimuth columns, then azimuth::

    g_lo = lerp_gain(G(a, e),   G(a, e+1),   we)
    g_hi = lerp_gain(G(a+1, e), G(a+1, e+1), we)
    gain_pattern = lerp_gain(g_lo, g_hi, wa)

and the same with ``lerp_phase`` for the phase.

Example with ``W = 6``: phases ``0xFF00`` and ``0x0100`` at ``w = 32``
give ``s16(0x0200) = 512``, ``floor(32 * 512 / 64) = 256`` and
``(0xFF00 + 256) mod 2^16 = 0x0000``. A plain average would give ``0x8000``,
half a turn off.

Gain products
~~~~~~~~~~~~~

Gains are multiplied by a fixed-width radix-4 Booth product with the
probability-based truncation correction of "A Novel Signed Truncated Booth
Multiplier based on Probability", Section 3. For signed 16-bit ``X``
(multiplicand) and ``Y`` (multiplier):

::

    d_i  = y[2i-1] + y[2i] - 2*y[2i+1]        i = 0..7, y[-1] = 0
    K    = sum over i of floor(d_i * X * 4^i / 2^15)
    n_x  = number of ones in the 16 bits of X
    C    = floor(21 * n_x / 64)
    tb(X, Y) = K + C

Each Booth row is truncated below column 15 on its own, which is what the
kept columns of the partial product array give. ``C`` is the carry estimate
of Section 3, the weight 5.25 of Section 3.2.1 applied to the probability
``n_x / 16`` of a one in the multiplicand. Note that ``tb(X, 0) = C`` is not
zero for a nonzero ``X``, but ``tb(0, Y) = 0``.

The result is kept in 16 bits with no saturation, because no operand pair of
this design can leave that range. ``att16`` is at most 32736, so ``amp_att``
lies within -32736 and 32739 (every amplitude at every attenuation from 1 to
1023), and the gain within -32736 and 32741 (every reachable ``amp_att`` and
0 against every 16-bit pattern gain). A full-scale pair such as
``tb(0x7FFF, 0x7FFF) = 32770`` would wrap, but it never occurs.

The replica's gain is::

    att16 = {0, attenuation, 00000}      Q1.15 from Q0.10
    amp_att = tb(amplitude, att16)       attenuation 1 to 1023
    amp_att = 0                          attenuation 0, an exact mute
    gain = tb(amp_att, gain_pattern)

A replica at attenuation 0 therefore has gain 0 exactly, whatever its
amplitude and pattern gain (see Mute below).

Mute
~~~~

Attenuation 0 mutes an echo. The truncated product alone would not do it,
because ``tb(amplitude, 0) = C`` is 0 to 5 for a nonzero amplitude (5 only
for ``amplitude = -1``), which leaves a muted echo a gain of
``tb(C, gain_pattern)``, -11 to +4 LSB. The gain formula above therefore
sets ``amp_att`` to 0 at attenuation 0, and since ``tb(0, Y) = 0`` the gain
is exactly 0. Every other attenuation gives the plain product, and every
other field and cycle of a muted replica is as for any replica: it takes
its slot, its code delay and phase, and advances its Doppler accumulator.

Release 3.1 made this change as a metal-only ECO of its layout, and release
4.0 has it in the RTL. In the examples below, the product is
``tb(amplitude, att16)`` and the last column is the gain of release 3.1
with its ECO and of release 4.0:

=========  ===  ===========  ================  =======  ============  ====
amplitude  n_x  attenuation  ``gain_pattern``  product  unmuted gain  gain
=========  ===  ===========  ================  =======  ============  ====
0x7FFF     15   0            0x7FFF            4        3             0
0x7FFF     15   0            0x8000            4        -4            0
0xFFFF     16   0            0x8AAA            5        -11           0
0x4000     1    0            any               0        0             0
0x7FFF     15   1            0x7FFF            35       34            34
=========  ===  ===========  ================  =======  ============  ====

Code delay, phase and Doppler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    code_delay = (record code_delay + (excess_delay << 4)) mod 2^32
    phase = (record phase + phase_pattern + acc[19:4]) mod 2^16

``acc`` is the echo's Doppler phase accumulator, 20 bits with LSB 2^-20
turn, one for each (local channel, echo) pair of a partition. A normal
replica uses the accumulator's value before its own update, and then the
accumulator becomes ``(acc + sext(doppler)) mod 2^20``. A retire descriptor
clears it. A core reset clears every accumulator. The accumulator advances
once for each replica issued, so an echo whose channel gets one record per
epoch turns by its Doppler offset once per microsecond. A channel that misses
an epoch's record also misses that epoch's advance.

Example: a Doppler offset of 105 (100.1 Hz) turns the accumulator by
``105 * 5000 mod 2^20 = 525000`` in 5,000 epochs, which is 0.5007 turn
(``phase`` moves by ``0x802C``).

Echo state
----------

Each partition keeps, for each of its 96 (local channel, echo) pairs, an
active and a pending enable, an active profile copy, a slot and the Doppler
accumulator. The profile and the enable are double-buffered separately:

* A profile write stores the profile in the inactive copy of the pair and
  marks the profile pending. A control write stores the eight enables of the
  channel as pending values and marks each of them pending.
* At ``epoch_start`` every pending profile becomes the active copy and every
  pending enable becomes active, both at the same edge.
* A write to one of them never changes the active value of the other. A
  profile write alone changes the profile of an enabled echo at the next
  epoch, and a control write alone enables an echo with its active profile.
* A profile and an enable written in the same epoch become active together.
* Two profile writes to one pair in one epoch: the later one wins.

The last edge at which a write still takes part in a flip is given under
Edges at the ports.

A record belongs to the epoch in which its first replica is issued, and all
its replicas use the active values sampled at that moment.

Replicas and slots
------------------

For each record the partition visits the echoes 0 to 7 of the channel in
order and issues one descriptor per cycle:

============  ==========  =====================================================
Enable        Slot held   Action
============  ==========  =====================================================
1             yes         normal descriptor with the echo's slot
1             no          takes the lowest free slot and issues a normal descriptor;
                          with no free slot it issues nothing for this record
0             yes         retire descriptor; the slot returns to the pool at the next ``epoch_start``
0             no          nothing
============  ==========  =====================================================

An echo that issues nothing takes no cycle, whether it is disabled and holds
no slot or is skipped because the pool is empty. A record therefore takes
one cycle per descriptor, and one cycle if it issues none. A slot released
by a retire descriptor is free again from the cycle after the next
``epoch_start``, so the pool is empty only while returned slots wait. A slot
is granted in the order of the visits, and the lowest free slot is always
the one granted.

Configuration writes share the single SRAM ports with the replica reads. Each
configuration write takes one issue cycle in its partition (a pattern write
one cycle in every partition). Reads and writes keep the order in which the
partition receives them: a replica issued before a pattern write reads the
old word and one issued after reads the new word.

Epochs
------

``epoch_strobe`` is registered on ``core_clk``. A rising edge of the
registered strobe raises ``epoch_start`` for one cycle and restarts the
epoch count at 0. The count runs from 0 to ``N-1``, where ``N`` is the epoch
length in force, and when it reaches ``N-1`` with no strobe, the timebase
raises ``epoch_start`` itself at the next count and starts again at 0. A
strobe held high gives one epoch start. An early strobe restarts the count.

The epoch length is 115 after a core reset and is set by a timebase write.
The host writes the number of ``core_clk`` cycles in one strobe period, which
is 115 at 115 MHz and 135 at 135 MHz, so that a missing strobe is replaced
where it was due. A length shorter than the strobe period gives two epochs
in every strobe period. For example, if the length is left at 115 at 135 MHz,
the count raises ``epoch_start`` 20 cycles before every strobe and the strobe
raises it again. The pending profiles and enables then flip and the waiting
slots return twice per strobe period, a record whose first replica is issued
in those last 20 cycles belongs to the short epoch, and a missing strobe is
replaced after 115 cycles instead of 135.

The timebase holds a written length as pending and loads the pending value
as the length in force at every epoch start, whether a strobe or the end of
the count raised it. A write in mid-epoch therefore leaves the running epoch
at its old length and sets the length of the next one. For example, with
135 in force and no strobe, a write of 100 at count 40 lets that epoch run
to count 134, and the next epoch ends after count 99. Of two writes in one
epoch the later wins. The exact edge is given under Edges at the ports.

Timing of one replica
---------------------

The latency is counted in ``core_clk`` cycles from the cycle in which a
record is in the FIFO output register (cycle 0) to the cycle in which its
first descriptor is on ``desc_data``. A record that goes straight through
is on ``in_valid`` in cycle 1 and its first descriptor leaves in cycle 15.
Every cycle that a record is held adds one.

=================================================  ======================  =========
Record                                             Held                    Latency
=================================================  ======================  =========
straight through (open lane, idle partition)       0                       15
alone in the block                                 3 (condition 3)         18
first record of an ascending stream, lane 0        up to 6 (condition 2)   up to 21
=================================================  ======================  =========

At 115 MHz lane 0's first record takes 20 or 21 cycles, depending on the
phase of the two clocks, and at 135 MHz it takes 21 in every epoch. These
are the only outcomes for the first group of a gap-free ascending stream
into an idle block. They depend on how far channel 3 leaves the FIFO output
register behind channel 0:

=======  ==========================  ==========================
Grade    Channel 3 behind channel 0  Lane 0's first record
=======  ==========================  ==========================
115 MHz  5 cycles                    20 cycles (condition 1)
115 MHz  6 cycles                    21 cycles (condition 1)
135 MHz  6 cycles                    21 cycles (condition 1)
135 MHz  7 cycles                    21 cycles (condition 2)
=======  ==========================  ==========================

The specification's bound is 21 cycles. The testbench's latency figure is the
larger of the record alone and the worst first record of a partition that
was idle when its record was released.

At the ports: when the FIFO is empty, the record accepted at a ``traj_clk``
edge reaches the FIFO output register at the third ``core_clk`` rising edge
after that edge (two synchronizer stages, then the output register),
provided no ``core_clk`` edge lies within 1 ns of the accepting edge. A
packet that waits in the FIFO behind another enters the output register at
the edge at which the packet before it leaves, and never before the third
``core_clk`` edge after its acceptance. For a record alone, ``desc_valid``
rises after the 18th ``core_clk`` edge that follows.

Each partition issues one descriptor per cycle, so a lane issues its 96
descriptors in 96 cycles when its records arrive in time. The refresh figure
counts the cycles from the first to the last descriptor of an epoch on one
lane, both included, and the span figure counts them from the first
descriptor of an epoch on any lane to the last on any lane, the worst epoch
of a run. The span is 96 at 115 MHz when the epoch's 48 records come in
ascending channel order with no gap and no other packet among them, every
echo is enabled, and the partitions are idle at the epoch's first record.
Channel 3 then leaves the FIFO output register 5 or 6 cycles after channel
0, so condition 1 releases every group of four, and the four lanes start in
the same cycle.

At 135 MHz the west port brings a lane one record every 8.64 cycles, less
often than the 8 cycles that a record with all echoes active takes, so the
port sets the pace and the 96 descriptors of one lane span about 104
cycles. Channel 3 leaves 6 or 7 cycles after channel 0, so condition 2 can
release lane 3 one cycle after the others. The goal at 135 MHz is 112
cycles for both figures, which is the 834.8 ns of 96 cycles at 115 MHz.

Edges at the ports
~~~~~~~~~~~~~~~~~~

The rules of the echo state and the slot pool are tied to ``core_clk``
edges as follows, so that a testbench can place a record or a configuration
write against an epoch start.

* A record that is alone in the block is in the FIFO output register from
  edge ``R``, is held from edge ``R+1`` and is on ``in_valid`` from edge
  ``R+4``. Its replicas are issued at edges ``R+6``, ``R+7`` and on, one for
  each visited echo, and each leaves on ``desc_data`` 12 edges after its
  issue. In general, a record on ``in_valid`` from edge ``V`` into an idle
  partition is issued from edge ``V+2``.
* ``epoch_strobe`` first sampled high at edge ``S`` makes ``epoch_start``
  high between edges ``S+1`` and ``S+2``, at the timebase and at every
  partition's port alike, because the partitions take it straight from the
  timebase register. The flip of every pending profile and enable, and the
  return of the waiting slots, happen at edge ``F = S+2``.
* A replica issued at edge ``X`` sees the echo state and the pool as they
  stood after edge ``X-1``. A record whose first replica is issued at ``F``
  or earlier therefore belongs to the old epoch, and all its replicas use the
  old values. A slot that returns at ``F`` can be granted to a replica
  issued at edge ``F+1`` or later, and a retire descriptor issued at ``F``
  itself returns its slot only at the next epoch start.
* A configuration write is issued like a replica and takes one edge of its
  partition: ``R+3`` when it is alone in the block (``R`` counted as for a
  record), and the edge after the last replica when it waits behind one. A profile or control write
  issued at ``F-1`` or earlier becomes active at ``F``. One issued at ``F``,
  while ``epoch_start`` is high, is ordered after the flip. Its profile goes
  to the copy that is inactive in the new epoch, or its enables become
  pending, and they become active at the next epoch start. A record issued
  at ``F+1`` therefore still uses the values that flipped at ``F``. A write
  that is on the partition's input port while ``epoch_start`` is high is
  issued at ``F+1`` or later, so it waits for the next epoch start too.
* The router takes a timebase write from the FIFO output register at the
  first edge after it arrives there, because a timebase write never waits,
  and the timebase's pending register takes it at that same edge. A
  timebase write in the FIFO output register from edge ``R`` is therefore in
  the pending register from edge ``R+1``. The length in force is loaded
  from the pending register at the edge at which ``epoch_start`` rises,
  ``S+1`` for a strobe first sampled at ``S`` and likewise one edge after
  count ``N-1``. A write that reaches the pending register at that same edge
  is too late for the epoch that starts there, which runs at the old length,
  and it becomes the length in force at the next epoch start. With the
  strobe first sampled at ``S``, a write in the FIFO output register at
  ``R = S-1`` or earlier sets the length of the epoch that starts at
  ``S+1``, and one at ``R = S`` waits for the epoch after it.
* A pattern write has no epoch, because the pattern has a single copy. One
  issued at ``F`` is read by the replicas issued at ``F+1`` and later. The
  replicas issued at ``F-1`` and earlier read the old word, although their
  reads are still in the pipeline at ``F``.
* An echo that needs a slot is skipped for that record when the pool is
  empty after the edge before the one at which it would be issued. The
  pool can only be empty while returned slots wait, so this
  happens to a record that straddles an epoch start, as in this example: all
  96 echoes of a partition hold slots, one echo is disabled and re-enabled
  in the next epoch, and its record in that epoch is issued before the
  retired slot can be granted.

The bound on configuration writes follows from the west port. It carries
at most 62 packets per epoch, and lane 3 receives the last of them, so at
full refresh (48 records in ascending order, all echoes active) about three
configuration writes per epoch still let all 384 descriptors leave within
the epoch. More writes are served, and push the last records into the next
epoch. Each configuration write among the records also releases the group
that it meets (condition 4), and the lanes left open by it start a few
cycles after the others, so the span of that epoch exceeds 96. For
example, one profile write between channels 2 and 3 at 115 MHz gives a span
of 98.

Resets
------

``core_rst_n`` and ``traj_rst_n`` may be asserted at any time. Each must be
held low for at least four cycles of both clocks.

``traj_rst_n`` alone
    It reaches the write side through a two-flop synchronizer on
    ``traj_clk`` and clears ``rec_ready`` synchronously, so ``rec_ready`` is
    low within three ``traj_clk`` cycles of the assertion. Every record
    accepted before that is delivered once. FIFO pointers and all core state
    are untouched. A stream cut by the reset ends like any other: the
    records held in the lane registers are released three cycles after the
    last packet left the FIFO output register (condition 3). ``rec_ready`` rises again within three ``traj_clk`` cycles
    after the release if the FIFO has room.

``core_rst_n`` alone
    The write side samples ``core_rst_n`` through a two-flop synchronizer on
    ``traj_clk``, and the core takes its reset from that synchronizer. Just
    after the second ``traj_clk`` edge at which ``core_rst_n`` is low,
    ``rec_ready`` falls and the whole core domain is reset at once: both
    sides of the FIFO, the router with its lane registers, the timebase and
    the four partitions. Until then the core runs on. Packets accepted at
    those two edges are queued in the FIFO when the reset strikes and are
    lost with every other packet queued in the block, and descriptors of
    earlier records that are due before the strike leave with
    ``desc_valid`` high. The reset
    strikes between ``core_clk`` edges, so ``desc_valid`` and ``desc_data``
    change there, and the one ``core_clk`` edge that meets the change can
    see them in transition. From the reset on, ``desc_valid`` is low until
    the first descriptor after the release. ``traj_clk`` must run while
    ``core_rst_n`` is low, because the core reset passes through the write
    side's synchronizer. At power-on ``rec_ready``, ``desc_valid`` and
    ``desc_data`` are unknown until the second ``traj_clk`` edge with
    ``core_rst_n`` low. A running memory test is aborted. After a core
    reset every echo is disabled, every slot is free, every accumulator is
    0, every pending flag is clear, the epoch length and its pending value
    are 115, and the pattern and profile tables are undefined: a write in
    flight can hit a wrong word. The NCO bank must take the same core reset
    and assert it without waiting for a clock, so that it is held before
    the block's reset strikes.

Leaving a core reset
    The write side leaves reset just after the second ``traj_clk`` edge at
    which ``core_rst_n`` is high, and the core leaves it through a reset
    synchronizer on ``core_clk``. Counting the first ``core_clk`` edge after
    the write side's release as edge 1, the core is still in reset at edges 1
    and 2 and works from edge 3. The epoch count is 0 in reset and advances
    from edge 3, so at length 115 with no strobe the first ``epoch_start`` is
    high from edge 117. The strobe registers are 0 in reset, so a strobe
    that is high at edge 3 raises ``epoch_start`` from edge 4. Each
    partition holds ``in_ready`` low in reset and raises it at edge 3. The
    core's release comes back to the write side through a two-flop
    synchronizer on ``traj_clk``, and ``rec_ready`` rises just after the
    third ``traj_clk`` edge that follows edge 2, if the FIFO has room and no
    trajectory reset holds the port. The first packet is therefore taken at
    the sixth ``traj_clk`` edge after ``core_rst_n`` rises, or at the seventh
    at 115 MHz when edge 2 falls after the third. ``rec_ready`` is low at
    every ``traj_clk`` edge at which the core is in reset. These counts
    hold when ``core_rst_n`` rises at least 1.5 ns from a ``traj_clk`` edge
    and no edge of one clock lies within 1.5 ns of the edge of the other
    clock that a count passes through (the write side's release and edge 2).
    Otherwise a synchronizer can resolve one edge later, or the two clocks'
    insertion delays can make one edge earlier.

After power-on or any core reset
    The host writes the epoch length first, then reloads the pattern and
    profile tables, and only then writes the enables, which become active at
    the next epoch start. The length must go first. The block takes packets
    in arrival order, so an enable written after the length never becomes
    active before the length is in force. At 135 MHz the epoch start that
    puts the length in force can still be one that the count of 115 raises
    20 cycles before a strobe, and echoes enabled at that start run first
    in an epoch of 20 cycles, which the strobe ends. The host avoids
    this by sending its first enable write after the second strobe that
    follows the length write, because from that strobe on every epoch starts
    at a strobe. A full reload needs no extra wait for it, since its 2,048
    pattern writes alone take 32.8 us at the west port. At 115 MHz the reset
    value already fits and the length write may be left out.

Scan entry and exit
    Both reset ports are held low while ``test_mode`` changes, with
    ``scan_en`` low and both clocks running for at least four cycles before
    and after the change, because the reset synchronizers hold scan data.
    When ``test_mode`` falls, the core takes its reset from the write side's
    synchronizer again, which by then holds the low reset. With ``test_mode`` high the
    synchronizers are bypassed and the reset ports act directly:
    ``core_rst_n`` low clears the core and the write side at once, so
    ``desc_valid`` and ``rec_ready`` fall without a clock edge, and
    ``traj_rst_n`` low clears ``rec_ready`` at the next ``traj_clk`` edge.

Outputs while idle
    While the core is held in reset, ``desc_data`` of a lane reads zero,
    except for the channel field, which reads the lane number, and the
    parity, which reads 1 in lanes 1 and 2. Once the lane
    has sent a descriptor, ``desc_data`` holds it while ``desc_valid`` is
    low. Between the release of a core reset and the lane's first
    descriptor ``desc_data`` has no meaning, because the partition's lane
    register is not reset and the merge register follows it.

Memory test
-----------

Each partition has a memory built-in self-test (BIST) that runs March C-
over its five SRAMs through the macros' own BIST ports, at the speed of
``core_clk``. The chip's test controller raises ``mbist_start`` and waits
for ``mbist_done``, and ``mbist_fail`` then tells whether any macro of any
partition failed. The test runs in the functional mode, with ``scan_en`` and
``test_mode`` low, and it destroys the pattern and profile tables, so the
host must apply a core reset and load the tables again before traffic.

Start and end
~~~~~~~~~~~~~

``mbist_start`` is asynchronous at the top. A two-flop synchronizer on
``core_clk`` brings it to the top's router and to all four partitions alike,
so the four tests start in the same cycle. A test starts at a rising edge of
the synchronized level. Each level holds a register that resets to 1 and
follows the level, so a level that is already high when a core reset ends
starts nothing.

Counting at the top, let ``S`` be the first ``core_clk`` edge that samples
``mbist_start`` high. The partitions take the start at edge ``E = S+2``,
which is also the edge at which the router stops. The schedule of one test,
for each partition:

==========================  ===============================================================================
Edge                        Event
==========================  ===============================================================================
``E``                       fail bits cleared, and the last replica or write may still be issued
``E+1``                     ``in_ready`` low, the spawner issues nothing, the router takes no packet
``E+12``                    the last descriptor in flight is on ``desc_data``
``E+16``                    ``A_BIST_EN`` of ``u_even0``, ``u_odd0`` and ``u_table`` rises
``E+17`` to ``E+10256``     first pass, 10,240 accesses, one at each edge
``E+10257``                 ``A_BIST_EN`` of the first pass falls, that of ``u_even1`` and ``u_odd1`` rises
``E+10258`` to ``E+20497``  second pass, 10,240 accesses
``E+20498``                 ``A_BIST_EN`` of the second pass falls
``E+20500``                 ``mbist_done`` high, and ``mbist_fail`` valid
==========================  ===============================================================================

At the top, ``mbist_done`` and ``mbist_fail`` are the AND of the four
partitions' ``mbist_done`` and the OR of their ``mbist_fail``, with no
register between. So ``mbist_done`` is high from edge ``S+20502`` on. The
test takes exactly 20,502 cycles, 178.3 us at 115 MHz and 151.9 us at
135 MHz. The testbench measures this count from ``S``.

``mbist_done`` and ``mbist_fail`` hold their levels until ``mbist_start``
falls. If ``mbist_start`` is first sampled low at edge ``S'``, both are low
from edge ``S'+2`` on. The controller must hold ``mbist_start`` high until
``mbist_done`` rises. If the level falls earlier, the test still runs to
its end, but ``mbist_done`` and ``mbist_fail`` stay low. A rising edge while
a test runs is ignored. Once ``mbist_done`` has fallen, a new rising edge
starts another test on the same schedule, with no core reset between.

March C- and the backgrounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The even and odd banks are read through the bank mux and read registers of
the pattern read, so one strip of each bank is tested at a time. The first
pass tests ``u_even0``, ``u_odd0`` and the profile table ``u_table``, the
second ``u_even1`` and ``u_odd1``. A pass runs March C- over addresses 0 to
511 twice, first with the solid background and then with the checkerboard:

=======  ==========  ==========  ==========================
Element  Order       Operations  Cycles
=======  ==========  ==========  ==========================
1        ascending   w0          512
2        ascending   r0, w1      1,024
3        ascending   r1, w0      1,024
4        descending  r0, w1      1,024
5        descending  r1, w0      1,024
6        descending  r0          512
=======  ==========  ==========  ==========================

That is 5,120 cycles for a background and 10,240 for a pass, 20 operations
for each word. Within elements 2 to 5 each address is read at one edge and
written at the next. The first and last elements may run in either order in
March C-, and here the first runs upward and the last downward. The
profile table has 256 words, and it takes part only at addresses 0 to 255.
With this order its first access is the pass's first and its last access
the pass's last.

In ``w0`` and ``r0``, bit ``i`` of the word at address ``a`` is 0 for the
solid background and ``(i mod 2) xor (a mod 2)`` for the checkerboard. In
``w1`` and ``r1`` every bit is inverted. Each read is compared with the
value that it should return, and any difference sets the fail bit of that
macro. After a test every SRAM holds the checkerboard with ``r0`` values,
so the pattern and the profiles are undefined for traffic.

The macro pins follow from this. ``A_BIST_MEN`` is high at each access
(for ``u_table`` only at addresses below 256), ``A_BIST_REN`` at a read
and ``A_BIST_WEN`` at a write, and ``A_BIST_BM`` is all ones.
``A_BIST_DIN`` takes one value on the even bits and one on the odd bits.
``A_BIST_CLK`` is the same net as ``A_CLK``.

``A_BIST_EN`` selects the BIST ports of a macro, and the kit's timing views
give it no arc. It is therefore set by a register one edge before the
macro's first BIST access and cleared one edge after its last, and both
``A_MEN`` and ``A_BIST_MEN`` are low in the cycle before each change. The
RTL checks this rule in every simulation while the core reset is high. A
core reset clears ``A_BIST_EN`` and ``A_BIST_MEN`` at once.

Fail bits
~~~~~~~~~

Each partition has five fail bits, ``u_mbist.fail[k]``: 0 ``u_even0``,
1 ``u_odd0``, 2 ``u_even1``, 3 ``u_odd1`` and 4 ``u_table``. A bit is set by
the first wrong read of its macro and stays set. The bits have no reset.
They are cleared at the start of a test and keep their values through a
core reset, so the tester can enter scan after a failing test and unload
them. The partition's ``mbist_fail`` is ``mbist_done`` and the OR of the
five bits, and ``mbist_done`` is reset, so neither output is unknown after
reset. The fail bits are scan flops in the partition's ``core_clk`` chains,
which are stitched after placement, so their places depend on the layout.
``make scan-report`` lists the chain and position of each bit of a layout,
and ``doc/integration.rst`` gives them for the released layout.

The scan entry sequence is the one of section Resets: both reset ports low
while ``test_mode`` rises, then both high again, so that the flops with a
reset can shift, and ``scan_en`` high. A fail bit then reaches its chain's
``scan_out`` after as many shift clocks as there are flops behind it,
which the chain report also lists.

The traffic around a test
~~~~~~~~~~~~~~~~~~~~~~~~~

A test may start in any cycle, also in the middle of traffic. Every replica
and configuration write that is issued up to edge ``E`` completes, and its
descriptor leaves valid and complete by edge ``E+12``. A record of which
some replicas were issued by then loses the rest. From edge ``E+1`` on,
until the next core reset:

- each partition holds ``in_ready`` low, and the packets in its input
  register and queue wait
- the router takes no packet from the FIFO output register and releases no
  held record, so the FIFO fills, ``rec_ready`` falls, and further records
  wait at the trajectory engine
- no lane is valid, and ``desc_data`` holds the lane's last descriptor
- the epoch timebase runs on, and at every ``epoch_start`` the partitions
  still flip their pending profiles and enables and return their waiting
  slots, which no port shows before the core reset that must follow

This holds after the test has ended too. A core reset ends it, empties the
FIFO and the queues, and clears the echo state, as section Resets says.
Records that the trajectory engine still offers are then taken as soon as
``rec_ready`` rises, and they need the tables loaded again. A core reset
during a test aborts it: ``A_BIST_EN`` falls at once, and ``mbist_done``
and ``mbist_fail`` are low. The fail bits keep what the aborted test had
found. To start again, the controller holds ``mbist_start`` low until at
least eight ``traj_clk`` cycles (128 ns) after ``core_rst_n`` rises and then
raises it, because the start register sees an edge only once the core
works (see Leaving a core reset). A core reset needs ``traj_clk`` running,
also during a memory test.

What March C- finds
~~~~~~~~~~~~~~~~~~~

March C- finds every stuck-at and transition fault of a cell, every fault
of the address decoder that leaves an address without a cell, with several
cells or shared with another address, and every unlinked coupling fault
(inversion, idempotent and state) between cells of different words. The
checkerboard adds some coupling faults between bits of one word. It does
not find data retention faults, because the test has no pause,
neighbourhood pattern sensitive faults, or linked coupling faults in
general. The checkerboard is a logical one: the macros' column mux (two
words in a row) and their row order are not known here, so cells that are
physical neighbours need not hold opposite values, and faults between them
are found only as far as March C- finds them in any order.

Order of requests that can meet
-------------------------------

======================================================  ===============================================
Meeting                                                 Outcome
======================================================  ===============================================
pattern write and replica read of the same word         arrival order in the partition
profile write and replica of the same pair              the replica uses the active copy; the write goes to the other
write issued in the ``epoch_start`` cycle               profile or enables active at the next flip, a pattern word at once
record and ``epoch_start`` in the same cycle            the record belongs to the old epoch if its first replica issues then
two writes to one pair in one epoch                     the later wins
timebase write and ``epoch_start`` at one edge          the starting epoch keeps the old length, the new one from the next start
two timebase writes in one epoch                        the later wins
echo needs a slot while the pool is empty               no descriptor; asks again at its next record
retire and grant in one epoch                           the retired slot is not granted before the next ``epoch_start``
pattern write and a full partition queue                the router holds it until all four partitions are ready
records of several partitions                           each partition gets its own packets in arrival order
record and a held record of the same lane               the held one is released first (condition 4)
configuration packet and held records                   a held record of the packet's own lane reaches its partition first; the others are released in the packet's cycle once their partitions are ready
timebase write or malformed packet among held records   no release; they count as packets for condition 3
record held across ``epoch_start``                      it belongs to the epoch of its first replica
memory test start and traffic                           what is issued up to the start edge leaves, then nothing until a core reset
======================================================  ===============================================
