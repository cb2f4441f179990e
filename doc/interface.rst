Armyworm-BF interface
=====================

Armyworm-BF fires 16 transmit elements and beamforms 16 receive channels, one focal law per shot.
You load the laws over the host link, start each shot with a pulse on ``trig``, and read the
beamformed record, tagged with shot and status words, from the output link. This document gives
everything that is visible at the pads and in the registers and memories. The numbers here are the
ones the testbench and the reference model use.

Two revisions of the part exist. Revision 1 (IDCODE version 1) is release 1.1. Revision 2 (IDCODE
version 2, release 1.2) adds the ``STATUS.stale`` flag (see `Stale reads`_); everything else is
the same in both. Where this document says "revision 2", revision 1 reads ``STATUS`` bit 26 as 0.

Pads
----

All signal pads are 3.3 V I/O cells of the kit. Inputs have no pull resistors.

.. list-table::
   :header-rows: 1
   :widths: 14 6 10 70

   * - Pad
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - own
     - Core clock, 118 MHz (8.474 ns).
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low, for the core, ADC and host domains.
   * - ``trig``
     - in
     - async
     - Shot trigger, rising edge. In test mode it is the scan enable.
   * - ``adc_clk``
     - in
     - own
     - ADC forwarded clock, 50 MHz. Data is taken on both edges.
   * - ``adc_frame``
     - in
     - ``adc_clk``
     - High on the first bit pair of each sample.
   * - ``adc_d[31:0]``
     - in
     - ``adc_clk``
     - Channel k uses ``adc_d[2k+1]`` (odd bits) and ``adc_d[2k]`` (even bits). In test mode
       ``adc_d[2k]`` is the input of scan chain k.
   * - ``fire[15:0]``
     - out
     - ``clk``
     - Transmit pulse of element e, active high. In test mode ``fire[k]`` is the output of scan
       chain k while ``trig`` (the scan enable) is high, and low while it is low.
   * - ``host_clk``
     - in
     - own
     - Host link forwarded clock, 25 MHz.
   * - ``host_valid``
     - in
     - ``host_clk``
     - High for every nibble of a packet.
   * - ``host_d[3:0]``
     - in
     - ``host_clk``
     - Packet nibbles, most significant first.
   * - ``out_clk``
     - out
     - ``clk``
     - Output link clock, core clock divided by 3 (39.3 MHz), 50% duty.
   * - ``out_valid``
     - out
     - ``out_clk``
     - Double data rate. Marks the bytes of a word and its kind (see `Output stream`_).
   * - ``out_d[7:0]``
     - out
     - ``out_clk``
     - Double data rate. High byte on the rising edge of ``out_clk``, low byte on the falling edge.
   * - ``tck``
     - in
     - own
     - Test clock, up to 10 MHz.
   * - ``tms``
     - in
     - ``tck``
     - Test mode select. Needs a board pull-up.
   * - ``tdi``
     - in
     - ``tck``
     - Test data in. Needs a board pull-up.
   * - ``tdo``
     - out
     - ``tck``
     - Test data out, changes on the falling edge of ``tck``. High impedance except in Shift-IR
       and Shift-DR.
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low. Needs a board pull-down.

Input timing at the pads:

.. list-table::
   :header-rows: 1

   * - Interface
     - Requirement
   * - ADC
     - ``adc_d`` and ``adc_frame`` change 1.0 to 3.0 ns after each edge of ``adc_clk``. Each is
       taken on the following edge.
   * - Host link
     - ``host_d`` and ``host_valid`` change 2 to 14 ns after the rising edge of ``host_clk`` at
       its pad, and are taken on the next rising edge.
   * - Output link
     - ``out_d`` and ``out_valid`` give the receiver 3.0 ns of setup and 3.0 ns of hold at both
       edges of ``out_clk``, with up to 10 pF on each pad.
   * - Firing
     - The 16 ``fire`` pads switch within a 1.0 ns window, for equal board loads.

ADC link
--------

Each channel delivers a 10-bit offset-binary code (the raw code, 0 to 1023) every 50 ns. A sample
takes five edges of ``adc_clk``, two bits an edge, most significant pair first:

.. list-table::
   :header-rows: 1

   * - Edge of the sample
     - ``adc_frame``
     - ``adc_d[2k+1]``
     - ``adc_d[2k]``
   * - 0
     - 1
     - bit 9
     - bit 8
   * - 1
     - 0
     - bit 7
     - bit 6
   * - 2
     - 0
     - bit 5
     - bit 4
   * - 3
     - 0
     - bit 3
     - bit 2
   * - 4
     - 0
     - bit 1
     - bit 0

Because a sample lasts 2.5 clock periods, samples start alternately on a rising and on a falling
edge. The chip takes the first sample after reset at the first edge with ``adc_frame`` high, and
re-aligns at every edge with ``adc_frame`` high. A frame edge that arrives before, or in place of,
the fifth edge of the current sample discards that sample.

The 16 codes of a sample reach the core together. The chip counts samples from 0 after reset. A
sample reaches the core one ``adc_clk`` period and two to three core cycles after the edge that
takes its last bit pair, and half a period later when that edge is a falling edge. The trigger
phase (see `Time origin`_) corrects for the half period.

Host link
---------

The host sends packets of 16-bit words, four nibbles a word, most significant nibble first.
``host_valid`` is high for exactly the nibbles of one packet, and low for at least one
``host_clk`` cycle between packets.

.. list-table::
   :header-rows: 1

   * - Packet
     - Words
     - Content
   * - Write
     - 5
     - ``{4'h1, addr[11:0]}``, then data[63:48], data[47:32], data[31:16], data[15:0]
   * - Read
     - 1
     - ``{4'h2, addr[11:0]}``

A packet whose length does not match its opcode (a packet that ends inside a word included), or
whose opcode is neither 1 nor 2, is discarded and counts in ``STATUS.bad_packets``. Packets take
effect in the order they were sent. The chip takes packets back to back, with the one idle cycle
between them, and never stalls the host. A write takes effect within four ``host_clk`` cycles
(160 ns) of its last nibble. A read's readback enters the output FIFO within four ``host_clk``
cycles and 20 core cycles while the FIFO has room. Readback words are never dropped. When the FIFO
is full, they wait for room.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Address
     - Content
   * - ``0x000`` to ``0x3FF``
     - Zone rows, ``{law[4:0], zone[4:0]}``
   * - ``0x400`` to ``0x5FF``
     - Law words, ``0x400 + {law[4:0], word[3:0]}``
   * - ``0x600`` to ``0x61F``
     - Registers
   * - other
     - Writes are ignored; reads return 0

Memory words are 64 bits. Registers are 64 bits wide on the link; bits not listed read 0 and are
ignored on write, and so are register addresses not listed.

Zone rows
~~~~~~~~~

Each law has 32 zones. A zone row holds one 4-bit field per receive channel; channel c uses bits
``[4c+3:4c]``.

.. list-table::
   :header-rows: 1

   * - Bits of the field
     - Name
     - Meaning
   * - 3
     - ``aperture``
     - 1 puts the channel into the sum for the samples of this zone
   * - 2:0
     - ``increment``
     - Signed, -4 to +3. Added, in 1/16 sample, to the channel's read position at each output
       sample of the zone, on top of the one sample that every output sample advances.

Law words
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Field
     - Content
   * - 0 to 3
     - element e at word ``e/4``, bits ``[16(e%4)+15 : 16(e%4)]``
     - bits 9:0 ``tx_delay`` in core cycles after the trigger; bits 15:10 ``tx_width`` in core
       cycles (0: the element does not fire)
   * - 4 to 11
     - channel c at word ``4 + c/2``, bits ``[32(c%2)+31 : 32(c%2)]``
     - bits 15:0 ``rx_start``, the read position of the first output sample in 1/16 sample after
       the trigger; bits 23:16 ``weight``, unsigned, 128 is unity; bits 31:24 reserved (0)
   * - 12 to 15
     - zone z at word ``12 + z/8``, bits ``[8(z%8)+7 : 8(z%8)]``
     - ``gain`` of the zone, unsigned, 32 is unity

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - ``0x600``
     - ``CTRL``
     - 0 ``enable``
     - 0
     - 1 accepts triggers
   * - ``0x601``
     - ``LAW_SEQ``
     - 4:0 ``first``, 12:8 ``last``
     - 0, 0
     - Shots play laws ``first``, ``first+1`` ... ``last``, then ``first`` again. With ``last``
       below ``first`` the sequence wraps through 31 and 0. A write that changes the register
       restarts the sequence: once no shot is running, the chip loads law ``first``.
   * - ``0x602``
     - ``ZONE_LEN``
     - 7:0
     - 15
     - Output samples per zone, minus one. Values below 3 act as 3.
   * - ``0x603``
     - ``PHASE``
     - 7:0 ``ratio``, 15:8 ``half_adc``
     - 174, 205
     - ``ratio``: 1/16-sample steps per core cycle, times 64 (16 x 20 MHz / 118 MHz = 2.712).
       ``half_adc``: steps in half an ADC clock, times 64 (3.2 x 64).
   * - ``0x604``
     - ``STATUS``
     - 7:0 ``shots``, 15:8 ``refused``, 23:16 ``bad_packets``, 24 ``ready``, 25 ``busy``,
       26 ``stale`` (revision 2)
     - 0
     - Read only. Counters wrap. ``ready``: a law is loaded and a trigger would be accepted.
       ``busy``: a shot is in progress, or its firing has not ended. ``ready`` does not depend on
       ``CTRL.enable``. ``stale``: since the last accepted trigger, an output sample has read a
       sample that the delay memories no longer held (see `Stale reads`_).
   * - ``0x610`` to ``0x61F``
     - ``OFFSET[c]``
     - 9:0
     - 512
     - Offset code of channel c, subtracted from every raw code of that channel

Beamforming
-----------

Shot sequence
~~~~~~~~~~~~~

After reset, and after each shot once its firing has ended, the chip loads the next law of the
sequence (the first law after reset) from the law memory into its shadow registers. The load takes
18 core cycles, one more for each host access to the law memory that meets it, and a write to the
law being loaded starts it again (see `Requests that meet`_). ``STATUS.ready`` is then 1.

``trig`` must stay high and low for at least 20 ns each. A rising edge on ``trig`` starts a shot
when ``CTRL.enable`` is 1, the law is loaded and no shot is
in progress. The chip then:

1. fires each element e at ``tx_delay[e]`` core cycles after the trigger, for ``tx_width[e]``
   cycles;
2. takes the time origin of the receive record from the trigger (below), and sends the shot word
   and the shot sample word;
3. sends ``32 x (ZONE_LEN+1)`` output samples, one for each ADC sample once the record has started;
4. sends the shot-end word and, once the firing has ended, loads the next law.

A trigger edge that arrives while a shot is in progress, before the law is loaded, or with
``CTRL.enable`` at 0, is refused. A refused trigger counts in ``STATUS.refused`` and sends a refused
word, except with ``CTRL.enable`` at 0, when the trigger is neither counted nor reported.

The time from the trigger edge at the pad to the first rising edge of a ``fire`` pad is at most
``tx_delay + 7`` core cycles.

Time origin
~~~~~~~~~~~

Samples are counted from reset. Let ``s`` be the number of the last sample that had reached the core
when the trigger was seen, ``n`` the number of core cycles since it arrived (it stops at 31), and ``late`` 1 if that
sample ended on a falling edge of ``adc_clk``. The trigger phase, in 1/16 sample, is::

    phase = (n * PHASE.ratio + late * PHASE.half_adc + 32) >> 6

and the read position of channel c for the first output sample is::

    P[c](0) = 16 * s + phase + rx_start[c]

The phase differs from the true time between the sample's last edge and the trigger edge, plus a
constant of the chip, by less than one core cycle (about 3/16 sample) either way, because the sample
and the trigger each cross into the core clock. It does not depend on whether the sample ended on a
rising or a falling edge. The shot word reports the phase, and the
shot sample word that follows it reports ``s``.

Delay tracking
~~~~~~~~~~~~~~

Output sample j of the shot (j = 0 to ``32 x (ZONE_LEN+1) - 1``) lies in zone
``z = j / (ZONE_LEN+1)``. The read position of channel c moves by::

    P[c](j+1) = P[c](j) + 16 + increment[c](z)

where the increment comes from zone row ``{law, z}``. Write ``P = 16 m + f``: m is the newest sample
that the channel reads and f the phase of the interpolation filter. Output sample j waits until
sample m has reached the core for every channel. The host must keep all read positions of a shot
within the history that the delay memories hold, about 256 samples (12.8 us), exactly as the
section `Stale reads`_ gives it for each ``TAPS`` value. Revision 1 does not check it; revision 2
flags a read beyond it in ``STATUS.stale``.

Stale reads
~~~~~~~~~~~

Revision 2. Let n be the newest sample that has reached the core, that is the newest sample whose
codes the core has taken from the ADC link, by the core cycle before the one in which the chip
reads channel c for output sample j.
The delay memories then hold, for each channel, the memory words of samples n-255 to n; the word of
sample k holds the codes of samples k, k-1 and k-2, so the oldest code held is that of sample
n-257. The chip reads the word of sample m for every ``TAPS`` value, and with ``TAPS`` of 4 to 6
the word of sample m-3 as well. The read of channel c for output sample j is stale when a word it
needs is no longer held:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Samples taken
     - Oldest m that is held
     - First stale m
   * - 2, 3
     - m-``TAPS``\+1 to m, from word m
     - n-255 (oldest code taken: n-256 with 2 taps, n-257 with 3)
     - n-256
   * - 4, 5, 6
     - m-``TAPS``\+1 to m, from words m and m-3
     - n-252 (oldest code taken: n-255, n-256, n-257)
     - n-253

So, with the default ``TAPS`` of 3, a read at m = n-255 is held and gives the right output sample,
and one at m = n-256 is stale. The output sample of a stale read is undefined: the word may
already hold the codes of sample n and the two before it, or still the old ones, since sample n's
write can come a few cycles after it reaches the core. A sample that reaches the core in the
cycle of the read itself is written in that cycle at the earliest, and does not count.

- ``STATUS.stale`` is set by a stale read on a channel whose ``aperture`` bit is 1 in the zone of
  that output sample. A channel with ``aperture`` 0 adds nothing to the sum, and its reads never
  set the flag, however far behind they are.
- Once set, the flag stays set through the rest of the shot, across the shot-end word and any
  later readbacks, until the next accepted trigger starts a shot. The flag reads 0 from the second
  core cycle after the cycle that accepts the trigger. A refused trigger leaves it as it is. A
  stale read in the last output sample of a shot sets the flag before the shot-end word is sent,
  so a readback after the shot-end word reads it set.
- ``rst_n`` clears it, also in the middle of a shot.
- A readback of ``STATUS`` takes the register in one core cycle. If that is the cycle that sets or
  clears the flag, the readback gives the value from before the cycle; the next readback gives
  the new value.
- The flag does not stop or change the shot: the output samples are those of revision 1.

When the reads are made: the chip reads the channels of the output samples in the order channel
0 to 15 of sample j, then 0 to 15 of sample j+1, three channels in a core cycle, so that a group
of three can hold channels of two output samples. A group is read once the samples m of all its
channels have reached the core. A group that waits for its newest sample is read five to seven
core cycles after that sample reaches the core with ``TAPS`` of 2 or 3, and five to nine with
``TAPS`` of 4 to 6, whose far reads on port A can hold a sample's writes. At the specified ADC
rate samples reach the core 5.9 core cycles apart on average, and four to eight apart one by one
(a sample that ends on a falling edge of ``adc_clk`` comes half an ADC clock late),
so a read can come after one or two further samples have arrived, and n is then larger than the
group's newest sample. The flag follows n, so a channel 255 samples behind the newest sample of
its group may set it. With samples at least ten core cycles apart (an ``adc_clk`` period of 43 ns
or more, as a test can run it) n is always the group's newest sample. Two channels read in the
same group, whose ``rx_start`` differ by 4096 (256 samples) and whose increments are equal, then
have the one with the smaller ``rx_start`` read at m = n-256 in each output sample that reads the
two in one group (output sample 0 does for channels 0 to 2, its first group); with 4080 it is read
at m = n-255. Whatever the timing, the flag never misses a read whose words have been
overwritten before the cycle of the read.

Interpolation and sum
~~~~~~~~~~~~~~~~~~~~~

With ``x[c][k] = code[c][k] - OFFSET[c]`` (11 bits, signed), each channel gives::

    y[c] = (sum over t = 0 .. TAPS-1 of h[f][t] * x[c][m-t] + 128) >> 8
    w[c] = aperture[c](z) ? y[c] * weight[c] : 0
    S    = sum over c of w[c]
    out  = saturate16((S * gain(z) + 2048) >> 12)

``>>`` is an arithmetic shift (rounds towards minus infinity), and ``saturate16`` clamps to -32768
and 32767. ``h[f][t]`` is the coefficient table of the chip for ``TAPS`` taps: the Lagrange
interpolator on the nodes t = 0 .. TAPS-1 (node t is sample m-t), evaluated at a delay of
``TAPS/2 - f/16`` samples from node 0, times 256, rounded to the nearest integer (halves away from
zero). The reference model generates the table.

Output stream
-------------

The output link sends 16-bit words, one per ``out_clk`` period: the high byte with the rising edge
and the low byte with the falling edge of ``out_clk``. ``out_valid`` tells the kind of word:

.. list-table::
   :header-rows: 1

   * - ``out_valid`` at rise, fall
     - Word
   * - 1, 1
     - Output sample, signed
   * - 1, 0
     - Tagged word (shot, status or readback)
   * - 0, 0
     - Idle; ``out_d`` is 0

Tagged words carry their kind in bits 15:12:

.. list-table::
   :header-rows: 1

   * - Bits 15:12
     - Word
     - Bits 11:0
   * - 1
     - Shot
     - 11:7 law, 6:0 phase modulo 128
   * - 2
     - Shot end
     - 11:0 the output samples made in the shot, ``32 x (ZONE_LEN+1)``, modulo 4096, dropped ones
       included
   * - 3
     - Refused trigger
     - 11:8 0, 7:0 ``STATUS.refused`` after the count
   * - 4
     - Readback
     - 11:0 address; four tagged data words follow, data[63:48] first, possibly with output
       samples between them
   * - 5
     - Output overflow
     - 11:0 number of words lost, saturating at 4095
   * - 6
     - Shot sample
     - 11:0 the sample number ``s`` of the time origin, modulo 4096; follows the shot word

Words go out in the order the chip makes them. Within a shot, a readback or refused word can fall
between two output samples, and the receiver keeps counting samples across it. The shot sample
word comes right after the shot word, and only output samples come between a readback header and
its fourth data word. A trigger's shot word, or its refused word, enters the output FIFO within 11
core cycles of the trigger edge at the pad. It can wait for the data words of a readback whose
header is already in.

The output FIFO holds 512 words. If it is full, new output samples and tagged words are dropped and
counted, and an overflow word follows as soon as there is room. Readback words are never dropped
(see `Host link`_). An overflow word that is due while a readback is being queued follows its
fourth data word, and output samples meanwhile are dropped and counted in it. No output sample
enters the FIFO between a dropped word and the overflow word that counts it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host write to a law word of the law held in the shadow registers (the next law to play)
     - The write takes effect, and the chip loads the law again. ``STATUS.ready`` is 0 until the
       load ends, and a trigger meanwhile is refused.
   * - Host write to the law words of the law being played
     - The write takes effect in the memory. The shot keeps the values loaded before it started.
   * - Host write to a zone row of the law being played
     - The chip reads each zone row once a shot, zone 0 when the shot starts and each later zone
       while the channels are still in the zone before it. A write before that read is used in
       this shot; a later one is used from the next shot of that law.
   * - Host write to registers during a shot
     - Takes effect at once, except ``LAW_SEQ`` and ``ZONE_LEN``, which the shot took at its start.
       A changed ``LAW_SEQ`` makes law ``first`` the next one loaded. ``OFFSET`` changes apply from
       the next output sample computed.
   * - Trigger in the cycle that a law write or a ``LAW_SEQ`` change reaches the engine
     - Refused and reported; the law is loaded again.
   * - Host write and the engine on the same memory in the same cycle
     - The engine reads first; the host write waits one cycle. The host link never stalls.
   * - Readback during a shot
     - The readback words go into the output stream between samples.
   * - Trigger during a shot or during the law load
     - Refused and reported (see `Shot sequence`_).
   * - ``rst_n`` within four ``host_clk`` cycles (160 ns) after the last nibble of a write
     - The write may or may not take effect. The packet's end is seen only at the next
       ``host_clk`` edge, when ``host_valid`` is low, and then crosses into the core.
   * - ``rst_n`` during a shot
     - The shot ends without a shot-end word; the output FIFO is emptied. The memories keep their
       contents.

Test access port
----------------

The TAP follows IEEE 1149.1 (state machine as in *JTAG Explained*, section 10.1.3). The
instruction register has 4 bits and captures ``0001`` in Capture-IR. Test-Logic-Reset selects
IDCODE.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0000``
     - EXTEST
     - Boundary scan (69 bits); output pads driven from its update stage
   * - ``0001``
     - IDCODE
     - Device identification (32 bits): ``0x1A3B1001`` in revision 1, ``0x2A3B1001`` in
       revision 2
   * - ``0010``
     - SAMPLE/PRELOAD
     - Boundary scan
   * - ``0100``
     - SCAN
     - Bypass; sets test mode (scan chains on the ADC and firing pads, ``trig`` as scan enable)
   * - ``0101``
     - MBIST
     - Bypass; starts the memory BIST when the instruction is updated
   * - ``0110``
     - MBIST_STATUS
     - BIST status (32 bits)
   * - ``1111`` and all others
     - BYPASS
     - Bypass (1 bit, captures 0)

``tdo`` is high impedance except in Shift-IR and Shift-DR. The IDCODE holds the revision as its
version (bits 31:28: 1 or 2), part number ``0xA3B1`` (bits 27:12), manufacturer field 0 and bit 0 at 1.

Boundary-scan register
~~~~~~~~~~~~~~~~~~~~~~

Every signal pad except ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n`` has one cell. Input cells
are observe-only: Capture-DR takes the pad. Output cells capture the value that the core drives to
the pad, and in EXTEST the pad is driven from the cell's update stage, which is loaded on the falling
edge of ``tck`` in Update-DR and cleared by Test-Logic-Reset. Bit 0 is the cell nearest ``tdo``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Pads
     - Cell
   * - 0 to 31
     - ``adc_d[0]`` to ``adc_d[31]``
     - input
   * - 32, 33
     - ``adc_clk``, ``adc_frame``
     - input (``adc_clk`` is a clock)
   * - 34, 35, 36
     - ``clk``, ``rst_n``, ``trig``
     - input (``clk`` is a clock)
   * - 37 to 52
     - ``fire[0]`` to ``fire[15]``
     - output
   * - 53, 54
     - ``host_clk``, ``host_valid``
     - input (``host_clk`` is a clock)
   * - 55 to 58
     - ``host_d[0]`` to ``host_d[3]``
     - input
   * - 59
     - ``out_valid``
     - output
   * - 60 to 67
     - ``out_d[0]`` to ``out_d[7]``
     - output
   * - 68
     - ``out_clk``
     - output

Memory BIST
~~~~~~~~~~~

Loading MBIST starts March C- (⇕w0; ⇑r0,w1; ⇑r1,w0; ⇓r0,w1; ⇓r1,w0; ⇕r0, solid background) on all
12 memories at once through their BIST ports, at the core clock. Every element uses port A; the
last element also reads the two-port memories through port B. The run takes 5,124 core cycles
(5,120 operations and 4 to collect the last result). Loading another instruction stops a run, and
``done`` then stays 0. A new run starts only when MBIST becomes the current instruction, so to
repeat a run load another instruction first.
MBIST_STATUS reads:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - ``fail``, one bit per memory: 0 to 7 delay memories, 8 output FIFO, 9 and 10 zone memories,
       11 law memory
   * - 12
     - ``done``
   * - 13
     - ``inject``: the value to shift in to test the BIST itself
   * - 29:14
     - ``cycles``, core cycles of the last run
   * - 31:30
     - 0

Shifting MBIST_STATUS with bit 13 set arms a self-test: the next BIST run compares bit 0 of every
read of delay memory 0 against the wrong value, so ``fail[0]`` must come back 1. The arming holds
for every later run until MBIST_STATUS is shifted with bit 13 at 0 or the TAP is reset. The
instruction held in the TAP keeps the functional engine stopped while MBIST runs; run it with no
shot in progress. The memory contents are lost.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Meanwhile
   * - ``rst_n`` low
     - 200 ns with ``clk``, ``adc_clk`` and ``host_clk`` running
     - The core, ADC and host domains: every register of the functional logic, the BIST and the
       link FIFOs. Memories keep their contents.
     - ``fire`` and ``out_valid`` are 0 and ``out_clk`` is stopped low. The TAP runs.
   * - ``trst_n`` low
     - 200 ns (two ``tck`` periods); no clock needed
     - The TAP (Test-Logic-Reset, IDCODE selected), the boundary-scan update stage, test mode,
       the self-test arming and the BIST start.
     - The core beamforms normally. A running BIST stops.

``rst_n`` asserts at once in all three domains and is released in each domain by its own
two-stage synchronizer, so the core, ADC and host logic leave reset within three cycles of their own
clocks after ``rst_n`` rises. No interface accepts a transfer while the logic behind it is in
reset: nibbles and ADC edges that arrive before their domain leaves reset are ignored, and so is a
trigger. A packet whose first nibble comes in the first ``host_clk`` cycle after the host domain
leaves reset is taken. The nibbles of a packet that come after the host domain leaves reset are
taken as a packet of their own, usually a bad one, so start no packet until the host domain has
left reset. The ADC link needs a frame edge after reset before the first sample. After ``rst_n``,
the chip loads law ``LAW_SEQ.first``, and ``STATUS.ready`` is 1 from the 19th core cycle after the
core leaves reset.

``trst_n`` is asynchronous. With ``trst_n`` held low and ``tck`` and ``tms`` toggling, the TAP stays
in Test-Logic-Reset and the chip works normally.

Board requirements
------------------

The kit's pads have no pull resistors. The board must pull ``tms`` and ``tdi`` up and ``trst_n``
down, so that the TAP stays in Test-Logic-Reset whenever no tester drives it. This is a deviation
from IEEE 1149.1, which puts these resistors inside the chip, and the BSDL file states it.
