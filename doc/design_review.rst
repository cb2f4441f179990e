Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it: pin and area counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each finding below was shown by a
failing case. The plan was then fixed, and each row names the test or run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``TAPS`` of 4 to 6 a channel-sample needs words m and m-3 of one SRAM. Reading both on
       port B takes two cycles, so a sum takes 32/3 = 10.7 cycles against 5.9 per ADC sample, and
       the read positions fall off the 256-sample history about 29 us into a shot.
     - serious
     - Port A reads the second word in the same cycle. The two writes per sample wait in the
       packing registers for a cycle in which the lanes do not use port A.
     - bench run ``capacity``; ``tests/test_taps6.sh`` repeats it with the RTL at ``TAPS`` = 6
   * - R2
     - At 20 MSPS every ADC sample gives exactly one sum, so a run at the specified rate measures
       5.9 cycles per sum and cannot show the 5.34 goal.
     - serious
     - The workload run checks one output per sample with none lost. A capacity run with
       ``adc_clk`` at 17 ns (a sample every 5.0 cycles) measures cycles per sum over at least 1,000
       sums at the output link.
     - bench runs ``workload`` and ``capacity``, figure ``cycles_per_sum``
   * - R3
     - The trigger is asynchronous to the ADC. Triggers 5 ns and 45 ns after sample k latch the same
       write pointer, so the same reflector lands 40 ns apart in two records.
     - serious
     - Shot control counts core cycles from the last sample arrival to the trigger and adds that
       phase, times a programmed ratio, to every start delay. The residual error is under one core
       cycle either way.
     - bench run ``trigger``: sweep over two sample periods, origin checked against the pin timing
   * - R4
     - The ``clk`` pad passes a falling edge 0.55 to 1.05 ns later than a rising one. Before an
       ``out_clk`` edge whose data came from a falling core edge, 3.0 ns receiver setup, 0.25 ns
       uncertainty and 5% derate on about 5 ns of launch path leave -0.06 to -0.56 ns.
     - serious
     - About 2 ns of delay cells after the ``out_clk`` register, with the clock timed as a
       generated clock at the port; the SDC sets the input transition of ``clk``.
     - sign-off timing of the ``out_d`` and ``out_valid`` budgets in ``func``, both corners
   * - R5
     - With the JTAG header open, pads without pull resistors and no power-on reset of the TAP let a
       random instruction load (SCAN, or EXTEST holding ``fire`` high into the pulsers). A plain
       output on ``tdo`` breaks the standard's inactive state.
     - serious
     - ``tdo`` on a three-state pad enabled only in Shift-IR and Shift-DR; board pull-ups on
       ``tms`` and ``tdi`` and a pull-down on ``trst_n``, stated as a deviation in the integration
       notes and the BSDL file.
     - bench run ``tap``: ``tdo`` high impedance outside the shift states; beamforming with
       ``trst_n`` low while ``tck`` and ``tms`` toggle
   * - R6
     - With each SRAM clocked level with its launching registers, about 3,000 SRAM inputs need
       about 1 ns of hold delay each (hold at slow is 0.85 ns on address and 1.03 ns on data),
       which breaks the 10% hold-buffer budget. The read budget is 1.10 ns, not 1.18 ns.
     - serious
     - Each SRAM's clock pins lead the registers around them by 0.7 to 0.8 ns at the slow corner,
       checked at fast (data hold 0.36 ns).
     - hold-buffer count and area of the placed and routed runs; sign-off hold at the fast corner
   * - R7
     - A 10-bit code minus a 10-bit offset needs 11 bits, and three of them do not fit a 32-bit
       word.
     - minor
     - The delay memories keep raw codes; the lanes subtract the offset from each tap sample.
     - bench run ``range``: codes and offsets at both ends, against the model
   * - R8
     - One leaf cannot clock the 16 firing registers: the fanout limit is 8 and the registers span
       at least 1.28 mm of the east strip. The pads' derate also takes 0.43 ns of the 1.0 ns window.
     - minor
     - One driver at the middle of the east strip feeds two matched leaves of eight; the window
       budget assumes equal board loads.
     - the project's firing-window script on the final layout, both corners
   * - R9
     - A trigger that just misses a sampling edge loses a period, and the pads add about 5 ns, so
       trigger to fire has 1.3 spare cycles, not 2.
     - minor
     - None needed; the 7-cycle limit holds.
     - bench run ``trigger``, figure ``fire_latency_cycles``
   * - R10
     - After shot 4 the chip preloads law 5. The host then rewrites law 5 and reads back the new
       values, but the next shot fires with the old delays and weights from the shadow registers.
     - serious
     - A host write to the law held in the shadow registers starts the preload again. A trigger
       before the preload ends is refused and reported.
     - bench run ``config``: rewrite after preload, trigger during the reload
   * - R11
     - A sample takes 2.5 ADC clocks, so samples end alternately on rising and falling edges and
       reach the core 40 and 60 ns apart. The same true trigger phase then gives start delays
       3.2/16 sample apart, and a sweep over one sample period sees only one of the two cases.
     - serious
     - Each sample carries a bit that says it ended on a falling edge, and the phase of such a
       sample gains half an ADC clock (``PHASE.half_adc``).
     - bench run ``trigger``: sweep over two sample periods; mean error after rising and falling
       samples compared
   * - R12
     - All 65,536 sample codes are valid data, so a tag inside the 16-bit word cannot tell a
       readback word from a sample, and an extra tag word per sample overflows the FIFO.
     - serious
     - ``out_valid`` carries the tag: high on both bytes of a sample, on the first byte only of a
       tagged word.
     - bench runs ``workload`` and ``config``: readback between samples, sample count unchanged
   * - R13
     - Channels 0 and 8 share SRAM 0. Sample n arrives; channel 0's word is written first, and
       channel 8's tracker, comparing with a pointer advanced at arrival, reads word n before its
       write is done and gets data 256 samples old.
     - serious
     - The write pointer that the trackers compare with advances only when all 16 words of a
       sample are written.
     - engine unit test of the held write; bench run ``workload`` with laws that read the newest
       sample
   * - R14
     - The sample arrival and the trigger each pass a two-stage synchronizer into the core clock,
       so the measured phase errs by up to one core cycle either way, not one cycle in all.
     - minor
     - The specification states the error as under one core cycle either way.
     - bench run ``trigger``
   * - R15
     - With one output sample per zone, the next zone row must be read within about five cycles
       while the host may hold the port.
     - minor
     - ``ZONE_LEN`` has a floor of four samples a zone, and engine reads win the port.
     - bench run ``config``

First RTL change after freeze
-----------------------------

Run r05 missed setup at the slow corner by up to 3.15 ns in the lane scheduler's issue decision and
the trackers' position adders. The change registers the scheduler's issue and advance masks and its
zone and shot ends, splits each tracker's position add at bit 10, registers the law-word decode
that loads the receive delays, and gates each chain's output to its fire pad with ``scan_en``. It
was reviewed once against the interface and the plan by working the cases below through the new
RTL, with the bench, the engine unit benches and a side-by-side bench of the engine against the
frozen RTL (15 settings). That side-by-side bench was run in a scratch build and is not part of the
repository.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - Nothing in the change itself shows that it closes the misses it was made for. The worst
       path of r05 (``u_sched.place[3]`` to ``zone_advance[13]``) spent 5.62 ns in one NOR3 driving
       890 fF, and the registered decode takes about 3.3 ns of it. ``issue`` still runs from the
       16 trackers' ``ready`` through a 16-input AND-OR into the enables of ``step``,
       ``zone_advance``, ``place`` and the masks. ``u_shot.zone_load`` to ``aperture`` (-2.114 ns)
       and ``zone_preload`` to ``next_increment`` (-0.314 ns) are not touched, and the new
       ``field_advance`` adder sits in both.
     - moderate
     - Take the change through the whole flow and compare these endpoint groups with r05. The
       890 fF net is the repair's, at global route. If the zone paths still miss, register
       ``zone_rd_data``, ``zone_load`` and ``zone_preload`` once in ``beam_engine``, which the
       side-by-side bench passed.
     - run r08
   * - R17
     - Worked, passes. ``ready`` can be stale, but never early enough to read an unwritten sample:
       after an issue in cycle t the position is complete in t+3 and ``ready`` in t+4, and a
       channel comes back after 5, 5 and 6 issues. The margin is one cycle (two before). At the
       start the compare of the cycle after ``track_start`` misses the carry into the high part,
       and is held low. Without that hold the engine issues sample 137 at a write pointer of 74; a
       ``ready`` one more cycle late fails at the start (sample 60 at a write pointer of 59).
     - minor
     - The latency rule is written into the tracker row of the plan, so that a later pipeline
       stage on ``ready`` or on the position holds the scheduler for the extra cycle.
     - ``tests/unit/engine`` run ``start``, the issue watch, and its runs with ``ready`` delayed
       and without the start hold, which fail
   * - R18
     - Worked, passes. The registered masks and zone ends give the same lane issues, ``step`` and
       ``zone_advance`` as the frozen RTL, issue by issue: ``ZONE_LEN`` of 0 and 1 (raised to 3 by
       shot control), 3, 4 and 5 (the shot's last sample in each slot), 255 and random lengths,
       trackers held not ready at zone changes, a trigger during every shot, a law write during a
       shot, and ``rst_n`` in the middle of a shot.
     - minor
     - None in the RTL
     - ``tests/unit/engine`` runs ``shots``, ``throughput``, ``held`` and ``reset`` at ``TAPS`` 2
       to 6
   * - R19
     - Worked, passes. The first sample of a shot, and the receive delays loaded a cycle after
       their law word: with every delay within one sample the first issue is one cycle later than
       before and the sums are unchanged. The last receive delay (word 11) loads three cycles before
       word 15 ends the load, and no law load runs during a shot.
     - minor
     - None
     - bench runs ``workload`` (sums bit-exact), ``capacity`` (5.334 cycles per sum),
       ``trigger`` (4.99 cycles), ``bist`` (5,124 cycles), ``tap``, ``config``, ``range``, ``reset``
   * - R20
     - The interface's pads table said that in test mode ``fire[k]`` is the output of scan chain
       k. With the scan-out gate the pad is low in capture and whenever ``trig`` is low in test
       mode. Worked by reading the RTL: in functional mode and in EXTEST ``test_mode`` is low and
       the gate is off the path; in shift the gate passes the chain.
     - minor
     - The pads table states it.
     - scan shift test (``tests/scan_shift/run.py``) and the bench's ``reset`` run under gate
       simulation, on the final netlist of run r08


Revision 2 change
-----------------

Revision 2 adds ``STATUS.stale`` (bit 26) and IDCODE version 2. Each tracker compares its read
position with the arrival count in the step cycle and registers a stale read when the lead reaches
256 samples (253 with ``TAPS`` of 4 to 6) on a channel whose aperture is open. The engine holds the
flag until the cycle after an accepted trigger, and the TAP shifts ``0x2A3B1001``. The change was
reviewed once against the interface and the plan by working the cases below through the patched
RTL. The engine unit benches were run on it, with a stale-read bench built from the engine bench.
That bench checks every read of every channel against the interface's definition of a stale read,
from its own record of sample arrivals and port A writes, and checks the flag against the section
Stale reads on every cycle. It ran 105 runs at ``TAPS`` 2 to 6 (1,212,570 reads with the aperture
open, 66,687 of them stale by the definition) in a scratch build and is not part of the
repository. Two changed trackers, one with a threshold of 257 and one without the aperture term,
make it fail with 732 and 3,239 errors. Samples were delivered 40 and 60 ns apart, as they reach
the core from the ADC, unless a row says otherwise. R21 to R25 changed the interface guide, the
plan and the revision's bench before release 1.2; the fixes below are those that were made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The interface says that a group waiting for its newest sample is read within five core
       cycles of its arrival, before the next sample, and that samples reach the core never fewer
       than five cycles apart. Channel 0 at ``rx_start`` 48, channel 1 at 48 + 16 x 255, the others
       one sample behind channel 1, every increment 0 and every aperture open. With ``TAPS`` of 3,
       channel 1 was read 5, 6 and 7 cycles after its sample reached the core (468, 207 and 40 of
       715 reads), and 113 to 136 of 715 reads came after a further sample. Channel 0 was then read
       at m = n-256, and the first shot of every seed set the flag (20 to 27 stale reads). With
       ``TAPS`` of 4 to 6 and the same law at 252 samples, channel 1 is read 5 to 9 cycles after
       its sample reaches the core, 537 to 569 of 715 reads come after a further sample, and 229 to
       252 reads are stale, 155 or 156 of them on overwritten words (wrong output samples). A
       sample that ends on a rising edge reaches the core 40 ns (4.7 cycles) after the one before,
       so 4 cycles occur. At 254 samples (``TAPS`` 2, 3) and 251 samples (4 to 6) no read was stale
       in any seed. With samples 4 to 8 cycles apart at random, whose bursts exceed the lanes'
       capacity, 253 and 250 samples gave stale reads too.
     - moderate
     - The section Stale reads now gives the read times as measured here (5 to 7 cycles, 5 to 9
       with 4 to 6 taps), samples 4 to 8 cycles apart, and that a channel 255 samples behind may
       set the flag at the specified ADC rate. The boundary is exact with samples at least ten
       core cycles apart, and the revision's bench tests it there.
     - bench run ``stale_edge`` (``adc_clk`` at 50 ns, ``TAPS`` 3, 6 pairs at n-255 and n-256);
       bench run ``stale`` at 20 ns judges only what the section fixes. Not run at ``TAPS`` 4 to
       6 on the chip bench
   * - R22
     - The interface says that a read at m = n-256 with ``TAPS`` of 3 finds word m overwritten by
       sample n and that its output sample carries the codes of samples 256 later. In the case of
       R21 at 255 samples and ``TAPS`` of 3, every one of the 35 to 49 stale reads was made in the
       cycle in which port A wrote sample n over word m. The kit's model of the macro returns the
       old word, and all 34 to 49 flagged output samples equalled the right values. With ``TAPS``
       of 4 to 6 at 252 samples, 74 to 96 stale reads found their word still held in the packing
       registers, and 81 to 161 flagged output samples were right. No statement of what the macro
       reads when its two ports meet on one address in one cycle was found in the kit's SRAM files.
       The flag itself is as defined, because n is taken from the arrival count.
     - moderate
     - The section Stale reads now says that the output sample of a stale read is undefined,
       and that the flag counts a sample from its arrival, before its writes. The sentence about
       codes 256 later is gone.
     - bench runs ``stale``, ``stale_edge`` and ``sticky``: every channel that may read stale has
       weight 0 with its aperture open, so every output sample is still compared
   * - R23
     - The section Delay tracking tells the host to keep every read position of a shot within the
       256 samples that the delay memories hold, for every ``TAPS`` value. With ``TAPS`` of 6 a law
       whose channel 0 is 253 samples behind channel 1 stays within 256 samples, yet every read of
       channel 0 (458 or 459 a run) is stale and reads an overwritten far word m-3. The section
       Stale reads gives the TAPS-dependent limit, so the two sections state the rule twice and
       differently.
     - minor
     - The section Delay tracking now refers to the table of the section Stale reads for the
       limit of each ``TAPS`` value.
     - this review (R26); no chip bench run at ``TAPS`` 6
   * - R24
     - The change moves the IDCODE to ``0x2A3B1001``, but the testbenches and the BSDL file still
       expect revision 1. ``tests/unit/test/tap_tb.v`` reads ``2a3b1001`` and reports "IDCODE
       value", ``tests/unit/test/gen_bsdl_test.py`` fails its check "IDCODE 1A3B1001", and
       ``tb/armyworm_tb.v`` compares every IDCODE shift of the bench run ``tap`` with
       ``0x1A3B1001``. The BSDL file generated from the patched RTL, with the BSDL script change,
       differs from ``views/armyworm.bsd`` in the version field (``"0010"`` against ``"0001"``) and
       the new revision comment alone.
     - moderate
     - The revision's bench patch expects ``0x2A3B1001`` in the bench and the test-logic unit
       tests. The revision has its own BSDL file, ``views/armyworm_rev2.bsd``, generated from the
       patched RTL; ``views/armyworm.bsd`` stays that of release 1.1.
     - bench runs ``tap``, ``bist`` and ``reset`` (figure ``idcode_checks``); the boundary-scan
       test on the revision's final netlist against ``views/armyworm_rev2.bsd``
   * - R25
     - The plan's engine boundary lists ``stat_shots``, ``stat_refused``, ``stat_ready`` and
       ``stat_busy`` and not ``stat_stale``, and its tracker row does not mention the compare with
       the arrival count or the registered stale read. A later pipeline stage on the position, as
       R17 warns for ``ready``, would move the compare out of the step cycle unseen.
     - minor
     - The plan's engine boundary lists ``stat_stale``, and its tracker row the compare and the
       rule that it stays in the step cycle.
     - the design plan
   * - R26
     - Worked, passes. The lead at the boundary for every ``TAPS`` value, with one channel of a
       group a whole number of samples behind another. At 254 samples (``TAPS`` 2, 3) and 251 (4 to
       6) no read was stale. At 256 and 253 every read of the lagging channel was stale, all on
       overwritten words, and with its aperture closed at 256 (``TAPS`` 3) none was. Over the 105
       runs no read of an overwritten word went unflagged, and every ``stale_read`` pulse matched
       the definition. The engine bench's watch for reads of a held word reports errors on these
       laws, since they break the host rule.
     - minor
     - None in the RTL
     - bench run ``stale_edge`` at ``TAPS`` 3; ``TAPS`` 2 and 4 to 6 only in this review's
       scratch bench
   * - R27
     - Worked, passes. The 16-bit wrap. Sample numbers started at 57,344 and the shots at sample
       65,235, with receive delays spread over 300 samples, so each record crossed 65,535. The lead
       n-m stayed within 0 to 284 across the wrap, and the flags and the output samples of
       unflagged outputs were exact. Both terms of the compare are 16 bits, and a channel is read
       only when the write pointer leads its position by less than 32,768, so the lead never wraps.
     - minor
     - None
     - this review's scratch bench; no run of the chip bench crosses the wrap
   * - R28
     - Worked, passes. The cycle of the compare against the cycle of the read. In the step cycle
       the position, the zone aperture and the arrival count are those that the port B read at the
       end of that cycle sees. The aperture of the zone's last sample changes only at the end of
       its step cycle, so a read in the cycle of a zone change uses its own zone. At the start the
       origin's carry is in the high part two cycles after ``track_start`` and the first step comes
       at least four cycles after it. Random zone rows and receive delays over 400 samples at
       ``TAPS`` 2 to 6 gave no mismatch. The engine runs ``shots``, ``throughput``, ``held``,
       ``start`` and ``reset`` pass at ``TAPS`` 2 to 6 with the stale checks on.
     - minor
     - None
     - the engine unit bench at ``TAPS`` 2 to 6 with this review's stale checks (scratch build);
       bench run ``stale_edge``
   * - R29
     - Worked, passes. The flag and its readback. A stale read in the step cycle t reaches
       ``STATUS`` at t+2, so a readback in the cycle of ``stale_read`` gets the old value, as
       specified. The trigger accepted in cycle A clears the flag from A+2, and a readback in A+1
       gets it set (with ``shots`` already counted). A refused trigger left it set, and ``rst_n``
       cleared it after 200 output samples of a stale shot. The shot-end word came at least 14
       cycles after the last read, so it always follows the flag. A trigger cannot be accepted in
       the cycle of a stale read, because the law load follows the shot-end word, so the RTL's
       priority of set over clear is never used. Bit 26 reaches bit 10 of the third data word of
       the readback through the 27-bit read data.
     - minor
     - None
     - bench runs ``sticky`` and ``stale_edge``; every ``STATUS`` readback of the revision's bench
       compares bit 26
   * - R30
     - Worked, passes. ``0x2A3B1001`` holds version 2 in bits 31:28, part number ``0xA3B1``,
       manufacturer 0 and bit 0 at 1. The BSDL script takes the IDCODE from the TAP's own constant,
       and its output changes in the version field alone (R24).
     - minor
     - None
     - bench run ``tap``; the boundary-scan test on the revision's final netlist
   * - R31
     - Worked, passes. Scan and reset. The change adds 17 flip-flops, ``stale_flag`` on ``rst_n``
       and 16 ``stale_read`` registers without reset, with no clock gate and no synchronizer, so
       they are ordinary chain cells. ``step`` is held at 0 in reset, so every ``stale_read`` is 0
       after the first clock edge in reset, also in gate simulation.
     - minor
     - None
     - the scan shift test and the reset test on the final netlist of revision 2 (run r28)
   * - R32
     - Worked, passes in the estimate only. The compare is a 16-bit subtraction from the position
       and arrival registers into ``stale_read``, beside the position step and not in series with
       it. The engine's placed estimate at slow (``tests/unit/engine/synth.sh``, ``TAPS`` 3) gave
       1.535 ns of worst setup slack into ``stale_read``, 2.549 ns into ``position_low``, 3.438 ns
       into ``position_high`` and 3.608 ns into ``ready``, against 0.497 ns for the whole engine.
       The arrival count now drives all 16 trackers.
     - minor
     - None in the RTL
     - sign-off of revision 2 in run r28
   * - R33
     - Found at placement of the ECO, after the review. With the compare in the step cycle, the
       16-bit lead and its limit took 24 gate levels from ``arrival_count`` to ``stale_read``.
       At the slow corner the first ECO's routed layout missed setup by 13.956 ns there (X1 cone
       gates on long wires), and even with the new nets repaired at the placement estimate the
       path read -3.15 ns.
     - serious
     - The compare is split over two cycles: the cycle before the step registers the low bytes'
       borrow and the high bytes' compares with and without it (three registers a tracker), and
       the step cycle picks one. n is then the newest sample by the cycle before the read (the
       interface guide says so); a sample that reaches the core in the read's own cycle is
       written in that cycle at the earliest. The placement estimate then read -0.037 ns before
       legalization.
     - sign-off of revision 2 in run r28; every bench run of the revision passes on the split
       compare
