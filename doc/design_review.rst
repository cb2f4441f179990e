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

