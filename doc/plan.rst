Armyworm-BF design plan
=======================

Armyworm-BF is a pitch-catch beamformer for a dual-array (TRL) probe on a roof-angled wedge, used
for coarse-grain weld inspection. It drives the 16 transmit elements of one array and beamforms the
16 receive channels of the other, one focal law per shot. The host solves the focal laws, including
refraction in both planes, and loads them over a 4-bit link; the chip plays them shot by shot. It is
built in IHP SG13G2 with a 118 MHz core clock, about 30,000 cells, 12 SRAM macros and 90 pads, with
full scan, clock gating, memory BIST and an IEEE 1149.1 port. What is seen at the pads and in the
registers is specified in the interface document; this plan covers how the chip is built.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Sign-off level and limits
     - ``armyworm`` (``signoff/armyworm.toml`` includes ``signoff/armyworm.limits.toml``)
   * - Top module (pads, boundary scan, TAP, test multiplexers)
     - ``armyworm``
   * - Core module (functional logic, SRAMs, memory BIST)
     - ``armyworm_core``
   * - Modes
     - ``func``, ``shift``, ``capture``, ``bist``, ``bscan``
   * - Clocks (SDC)
     - ``clk_core``, ``clk_adc``, ``clk_host``, ``clk_tck``, ``clk_out``
   * - Sizing parameter
     - ``TAPS``, filter taps, default 3, accepted 2 to 6

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Edges
     - Use
   * - ``clk_core``
     - pad ``clk``
     - 8.474 ns
     - rising; falling only in the output link
     - beamforming, configuration, firing, BIST
   * - ``clk_adc``
     - pad ``adc_clk``
     - 20 ns
     - both
     - ADC capture; asynchronous to the core
   * - ``clk_host``
     - pad ``host_clk``
     - 40 ns
     - rising
     - host link capture; asynchronous
   * - ``clk_tck``
     - pad ``tck``
     - 100 ns
     - rising, falling for TDO and update
     - TAP and boundary scan; asynchronous
   * - ``clk_out``
     - port ``out_clk``
     - 25.422 ns
     - edges 1, 4, 7 of ``clk_core``
     - forwarded output clock, core/3, 50% duty

In ``shift`` and ``capture`` the tester drives ``clk``, ``adc_clk`` and ``host_clk`` in phase at
50 ns, so the three domains are timed together. ``tck`` keeps 100 ns in every mode.

``rst_n`` asserts asynchronously and is released through one two-stage synchronizer per domain
(core, ADC, host). ``trst_n`` resets the TAP and the boundary-scan register alone. In test mode the
synchronizers are bypassed, so the tester controls the resets.

The output link's ten falling-edge registers see the core reset's release half a cycle after the
synchronizer, a recovery path of 4.237 ns. At the end of the buffer tree that repair builds for
their branch of the core reset (968 reset pins) it missed by 0.36 ns at slow in run r33, so the first ECO round
gives these pins a ``sg13g2_buf_8`` of their own beside the tree's root (``flow/reset_branch.tcl``).

Core structure
--------------

Data flows from the ADC pads on the west through capture, the delay memories, three interpolation
lanes, summation and depth gain, to the output FIFO and the link on the south. Configuration comes
in on the south, through the packet decoder into the registers and the three configuration memories,
and from there to the trackers and the firing sequencer, whose outputs sit at the east pads.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Function
   * - ADC capture
     - ``adc_capture`` x16, ``adc_sync``
     - ADC, then core
     - DDR pins and frame into a 10-bit raw code per channel; one held 16-channel word, its
       ``late`` bit and a toggle synchronizer carry each sample into the core
   * - delay memory
     - ``delay_line`` x8
     - core
     - three consecutive raw codes per word; SRAM k holds channels k and k+8 at address
       ``{channel >= 8, sample[7:0]}``; write packing holds each write until port A is free
   * - delay tracker
     - ``delay_tracker`` x16
     - core
     - read position in 1/16 sample; one step (add increment, compare with the write pointer,
       select the address) a cycle. The add is split at bit 10 and its carry enters the high part a
       cycle later, so ``ready`` is valid four cycles after an issue, and a channel is issued at
       most every fifth cycle. The compare in the cycle after ``track_start`` is held low, and
       ``sched_start`` comes at least one cycle after ``track_start``. In revision 2 a second
       compare, of the position with the arrival count, registers a stale read (``stale_read``)
       beside the step. It is split over two cycles: the cycle before the step registers the low
       bytes' borrow and the high bytes' compares with and without it, and the step cycle picks
       one. The position is the read's in both, since a channel steps at most every fifth cycle
   * - lane scheduler
     - ``lane_sched``
     - core
     - issues channels c, c+1, c+2 (mod 16) every cycle; the issue and advance masks and the zone
       and shot ends are registers, prepared one cycle ahead of the walk
   * - interpolation lane
     - ``interp_lane`` x3, ``coef_rom``
     - core
     - 8:1 read-data select, offset subtraction, ``TAPS`` multipliers on the polyphase table,
       weight and aperture
   * - summation and gain
     - ``beam_sum``
     - core
     - three lanes into a 16-channel sum, depth gain, rounding and saturation
   * - shot control
     - ``shot_ctrl``
     - core
     - trigger synchronizer, law sequence and preload, zone rows, trigger phase, tagged shot words
   * - beamforming engine
     - ``beam_engine``
     - core
     - holds shot control, the delay memories, trackers, scheduler, lanes and summation
   * - output FIFO and link
     - ``out_fifo``, ``out_link``
     - core
     - 512-word FIFO in a two-port SRAM; 8-bit DDR link with ``out_clk`` and ``out_valid``
   * - host link
     - ``host_link``
     - host, then core
     - nibble capture, word assembly, Gray-pointer FIFO into the core
   * - packet decoder and registers
     - ``cfg_decode``, ``cfg_regs``
     - core
     - packets to register and memory writes and readback; arbitration of the configuration
       memories between the engine and the host
   * - firing sequencer
     - ``fire_seq``
     - core
     - 16 channels of delay and width after the trigger
   * - memory BIST
     - ``mbist``
     - core
     - March C- on all 12 macros at once through their BIST ports
   * - TAP and boundary scan
     - ``tap_ctrl``, ``bsr_cell`` x69
     - TCK
     - IEEE 1149.1 controller, 4-bit instruction register, 69-cell boundary-scan register

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_2p_512x32``, ``sram_1p_512x64``,
``clock_gate``, ``sync_2ff``). Each SRAM wrapper holds the macro (``u_macro``), the read-data
registers at its pins, and the comparator that the BIST uses. Clock gates use ``sg13g2_slgcp_1``,
with its test enable on ``scan_en``.

Engine boundary
~~~~~~~~~~~~~~~

``beam_engine`` meets the rest of the core on these signals, all in the core clock domain.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Dir
     - Meaning
   * - ``trig``
     - in
     - trigger pad, asynchronous; shot control synchronizes it
   * - ``sample_valid``, ``sample_late``, ``sample_count[15:0]``, ``sample_code[159:0]``
     - in
     - one-cycle pulse for each new ADC sample; channel c in ``sample_code[10c+9:10c]``; all held
       until the next pulse; the count starts at 0 after reset
   * - ``cfg_enable``, ``cfg_law_first[4:0]``, ``cfg_law_last[4:0]``, ``cfg_zone_len[7:0]``,
       ``cfg_ratio[7:0]``, ``cfg_half_adc[7:0]``, ``cfg_offset[159:0]``
     - in
     - register fields
   * - ``law_rd_req``, ``law_rd_addr[8:0]``, ``law_rd_data[63:0]``
     - out, out, in
     - law memory read, ``{law, word}``; data two cycles after the request; the engine always
       wins the port
   * - ``zone_rd_req``, ``zone_rd_addr[9:0]``, ``zone_rd_data[63:0]``
     - out, out, in
     - zone row read, ``{law, zone}``; data two cycles after the request
   * - ``law_written``, ``law_written_addr[8:0]``
     - in
     - one-cycle pulse when a host write to the law memory is done
   * - ``fire_start``, ``tx_setting[255:0]``, ``fire_busy``
     - out, out, in
     - start of firing; element e's ``{tx_width, tx_delay}`` in bits ``[16e+15:16e]``, held until
       ``fire_busy`` falls
   * - ``samp_valid``, ``samp_data[15:0]``
     - out
     - output sample, no back-pressure
   * - ``tag_valid``, ``tag_data[15:0]``, ``tag_ready``
     - out, out, in
     - tagged word (shot, shot end, refused), handshake
   * - ``stat_shots[7:0]``, ``stat_refused[7:0]``, ``stat_ready``, ``stat_busy``
     - out
     - status fields
   * - ``stat_stale``
     - out
     - revision 2: a stale read since the last accepted trigger (``STATUS.stale``)
   * - BIST bundle
     - in, out
     - ``bist_en``, ``bist_a_en``, ``bist_a_write``, ``bist_b_en``, ``bist_addr[8:0]``,
       ``bist_wdata``, ``bist_expect[7:0]`` (one per delay memory), ``bist_check_a``,
       ``bist_check_b``; out ``bist_fail[7:0]``

The same BIST bundle, with one ``bist_expect`` and one ``bist_fail`` bit each, reaches the output
FIFO and the three configuration memories. ``mbist`` drives it, and inverts ``bist_expect`` of delay
memory 0 when the self-test is armed.

Core ports
~~~~~~~~~~

``armyworm_core`` has the functional pads (``adc_clk``, ``adc_frame``, ``adc_d``, ``clk``,
``rst_n``, ``trig``, ``host_clk``, ``host_valid``, ``host_d`` in; ``fire``, ``out_clk``,
``out_valid``, ``out_d`` out), and from the TAP ``test_mode``, ``scan_en``, ``mbist_run`` (the
MBIST instruction is current) and ``mbist_inject``. It returns ``mbist_fail[11:0]``,
``mbist_done`` and ``mbist_cycles[15:0]``, which are stable while ``mbist_done`` is 1, and
``scan_out[15:0]``, which the scan stitching connects to the last flip-flop of each chain (0 in the
RTL). Scan chain k starts at the ``adc_d[2k]`` input.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Instances
     - Use
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - ``u_delay[0..7]``
     - delay memories; port A writes (and reads the second word when ``TAPS`` is 4 or more), port
       B reads for the lanes
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1
     - ``u_out_fifo``
     - output FIFO; A writes, B reads
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - ``u_zone[0..1]``
     - zone rows of laws 0 to 15 and 16 to 31
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1
     - ``u_law``
     - 16 words per law

Each macro is 685.5 x 219.8 um (two-port) or 784.5 x 191.3 um (single-port), 1.81 mm2 together,
with every signal pin on Metal2 along one long edge and Metal1 to Metal4 blocked. ``A_DLY`` and
``B_DLY`` are tied to 1.

Throughput
----------

The lanes take three channel-samples a cycle, so a 16-channel sum takes 16/3 = 5.33 core cycles.
The ADC delivers a sample every 118/20 = 5.9 cycles, and every sample gives one sum, so the lanes
idle about 10% of the time and never fall behind. Because SRAM k holds channels k and k+8, any three
consecutive channels read three different SRAMs in a cycle. With ``TAPS`` of 4 to 6 a channel-sample
needs words m and m-3 of one SRAM, so port B reads one and port A the other in the same cycle. Each
SRAM is then read in 2 of every 5.33 cycles, which leaves port A free for its two writes per sample.

To measure the capacity rather than the ADC rate, the bench runs ``adc_clk`` at 17 ns (a sample
every 5.0 cycles, faster than the lanes) and counts cycles per sum at the output link over at least
1,000 sums. The goal is at most 5.34.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Budget
     - Derivation
     - Plan
   * - SRAM read
     - 8.474 - 0.25 uncertainty - 6.64 x 1.05 access at slow (0.1 ns clock slew, 20 fF) - 0.15
       setup = 1.10 ns
     - read data registered at the pins; the SRAM clock pins lead those registers by 0.7 to
       0.8 ns at slow, which also covers the SRAM input hold (0.85 ns address, 1.03 ns data)
       without delay cells; the address path has about 5 ns to spare and pays for the lead
   * - ADC input
     - data is valid at the pin from 3.0 ns after an edge to 1.0 ns after the next (8 ns); taken on
       the next edge, 10 ns later
     - data delay minus clock insertion between about -0.8 and +6.5 ns; aim at +3 ns with delay
       cells on the data and a short ADC tree
   * - Host input
     - valid from 14 ns after a rising edge to 2 ns after the next, 40 ns period
     - taken on the next rising edge; about 25 ns of setup margin
   * - Output link
     - the ``clk`` pad passes a falling edge 0.55 to 1.05 ns later than a rising one, so a byte
       launched on a falling core edge has 3.2 to 3.7 ns before its ``out_clk`` edge; with 3.0 ns
       receiver setup, 0.25 ns uncertainty and 5% derate on about 5 ns of unshared path it misses
       by up to 0.56 ns
     - about 2 ns of delay cells after the ``out_clk`` register: about +1.4 ns of setup at slow
       and +4 ns of hold at fast
   * - Trigger to fire
     - synchronizer 2, edge detect 1, counter start 1, output register 1 = 5 cycles; a trigger that
       just misses a sampling edge adds 1, and the two pads at 10 pF about 0.7
     - 5.7 cycles against 7, so 1.3 spare
   * - Firing skew
     - 1.0 ns window; the 10 pF pads' 5% derate takes 0.43 ns
     - 0.55 ns for clock skew and clock-to-output spread: one driver at the middle of the east strip
       feeds two matched leaves of eight (fanout limit 8); equal board loads are assumed
   * - BIST
     - 10 x 512 March C- operations plus the pipeline
     - 5,124 cycles against 15,000
   * - IR drop
     - 2% at 1.25 times the workload's power is 1.6% at the workload's power, since static drop
       scales with current
     - limit 1.6% (19.2 mV) on each rail
   * - Cells
     - about 30,000, counted at the first synthesis
     - ``TAPS`` is set within 2 to 6 to come nearest; the sign-off ceiling is 60,000

Firing window
~~~~~~~~~~~~~

The 16 ``fire`` pads must switch within a window of 1.0 ns at each corner, with the board's 10 pF
on every pad. The window is taken on rising edges at the pads, all launched by the same ``clk_core``
edge. It runs from the earliest early-derated arrival (x0.95) at any ``fire`` pad to the latest
late-derated arrival (x1.05) at any ``fire`` pad, less a credit for the clock path that the 16
registers share. The credit is the smaller of the rise and the fall difference between late and
early arrival at the last clock pin common to the 16 registers, because one edge cannot be late and
early at the same pin. Nothing else is credited, and the pads' own derate counts in full. Arrivals
are those of mode ``func`` with the sign-off parasitics and the corner's Liberty views (slow
1.08 V, 3.0 V I/O, 125 C and fast 1.32 V, 3.6 V I/O, -40 C). The firing-window check
(``make check-fire-window``) measures it at both corners.

You can split the window by stage with the breakdown script, run in the same way as the check,
once per corner:

.. code-block:: text

    CHECK_ODB=<final database> CHECK_CORNER=slow CHECK_SPEF_DIR=build/signoff/armyworm/parasitics \
      openroad -exit -no_init -threads 2 scripts/fire_breakdown.tcl

It splits the latest late edge and the earliest early edge into stages, lists every register with
its pad and its tree below the common pin, and times the layout again with 30 mA pads and without
the slew of constant inputs, in memory only. On the layout of run r05 it gives:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Stage (ns)
     - Slow, late
     - Slow, early
     - Slow, share
     - Fast, late
     - Fast, early
     - Fast, share
   * - ``clk`` pad to ``clkbuf_fire_driver/X``, shared and credited
     - 2.439
     - 2.117
     - 0
     - 1.106
     - 0.951
     - 0
   * - clock tree below it, one leaf buffer
     - 0.311
     - 0.276
     - 0.034
     - 0.126
     - 0.108
     - 0.018
   * - register clock to output
     - 0.409
     - 0.352
     - 0.057
     - 0.159
     - 0.140
     - 0.019
   * - scan-out multiplexer and boundary-scan output cell (an inverter and an ``sg13g2_o21ai_1``)
       to ``c2p``
     - 0.890
     - 0.699
     - 0.191
     - 0.380
     - 0.296
     - 0.084
   * - ``sg13g2_IOPadOut16mA``, ``c2p`` to pad at 10 pF
     - 5.688
     - 4.181
     - 1.507
     - 2.260
     - 1.780
     - 0.480
   * - window
     -
     -
     - 1.789
     -
     -
     - 0.601

The late column is that of the latest edge (``fire[1]`` at slow, ``fire[0]`` at fast) and the
early column that of the earliest (``fire[2]`` and ``fire[3]``). The common pin is the output of
``clkbuf_fire_driver`` (``sg13g2_buf_8``, centre at 2515.0, 1695.3 um on the die), the tenth
buffer after the ``clk`` pad. Each register is one level below it, through ``clkbuf_fire_leaf_0`` for
``fire[0]`` to ``fire[7]`` and ``clkbuf_fire_leaf_1`` for ``fire[8]`` to ``fire[15]``, with 0.285
to 0.321 ns late at slow. The registers stand in a column at x = 2508.7 um, each within 4 um in y
of its pad, and the pads sit at x = 2674.0 um from y = 854 to 2528 um.

Most of the window at slow is the pad stage, and most of that is not the pad's own derate. The 5%
derate on the pad's 4.4 ns at 10 pF accounts for 0.44 ns of its 1.507 ns. The other 1.07 ns comes
from the slew at ``c2p``, 2.35 ns on the late edge against 0.40 ns on the early one, as the pad's
delay grows by about 0.5 ns for each ns of input slew. Neither slew belongs to the fire path. In
mode ``func`` case analysis holds ``extest`` at 0, and the boundary-scan output gate passes the
fire data on its ``A2`` input alone. The installed OpenROAD still merges into that gate's output
slew the slews of its inputs held constant. ``extest`` drives 57 loads unbuffered with a slew of
8.9 ns at slow and sets the late 2.35 ns. The gate's other constant input, which comes from the
update stage, sets the early 0.40 ns. OpenSTA has since been corrected to leave arcs from constant
inputs out of the delay calculation. The same run, with these changes made in memory:

.. list-table::
   :header-rows: 1

   * - Timing of the run r05 layout
     - Slow (ns)
     - Fast (ns)
   * - as timed
     - 1.789
     - 0.601
   * - ``sg13g2_IOPadOut30mA`` pads
     - 1.772
     - 0.600
   * - no slew from the constant inputs of the 48 gates on the fire paths
     - 0.853
     - 0.362
   * - both
     - 0.837
     - 0.361

A common clock point closer to the registers can win back at most the tree's share below
``clkbuf_fire_driver``, 0.034 ns at slow (0.050 ns without the constant slews), because the
registers already stand beside their pads and one leaf level separates them from the driver. The
30 mA pad wins 0.017 ns. Both pads share one footprint (80 x 180 um) and one ``c2p`` capacitance
(0.037 pF at slow, 0.042 pF at fast), and the kit's tables at 10 pF and 0.33 ns input slew give:

.. list-table::
   :header-rows: 1

   * - Rising edge at 10 pF
     - ``sg13g2_IOPadOut16mA``
     - ``sg13g2_IOPadOut30mA``
   * - delay at slow, and its derate spread
     - 4.365 ns, 0.436 ns
     - 4.207 ns, 0.421 ns
   * - delay at fast, and its derate spread
     - 1.935 ns, 0.194 ns
     - 1.925 ns, 0.192 ns
   * - pad transition at slow and fast
     - 3.75 ns, 1.73 ns
     - 2.44 ns, 1.18 ns
   * - ``iovdd`` internal energy of one pulse at slow and fast
     - 11.6 pJ, 18.8 pJ
     - 37.1 pJ, 64.8 pJ
   * - rated drive current, per pad and for all 16
     - 16 mA, 256 mA
     - 30 mA, 480 mA

The 10 pF load itself takes 90 pJ a pulse at slow and 130 pJ at fast. The 30 mA pad is not worth
its supply current for the window. The breakdown points instead at the slew of ``extest`` and of
the other constant inputs of the boundary-scan output gates. Buffer ``extest`` to the kit's slew
limit in the routing ECO. That removes the late 2.35 ns but not the early 0.40 ns, so the fire
paths must also be timed without the slew of constant inputs, with a corrected timer or with those
inputs disabled in mode ``func``.

The repair at global route buffers ``extest`` (runs r08 to r12), which took the window at slow from
1.789 ns (run r05) to 1.195 ns (run r08) and 1.017 ns (runs r11 and r12). What was left came from
the other constant selects, which still reach the gates over long nets from the TAP with slews of
0.2 to 0.8 ns, and from the wire between each boundary-scan gate and its pad, which a single-
strength gate drives. The routing ECO now does two things more (``flow/fire_select_buffers.tcl``).
It buffers each constant net of the fire path gates that has several loads and over 0.2 ns of slew
at slow, one ``sg13g2_buf_4`` for at most four loads placed among them, and the same for the
constant inputs one gate further back. And it puts an ``sg13g2_buf_8`` in front of each fire pad's
``c2p`` at the core's edge, so that every pad sees the same short input edge. The window's
definition and the check stay as above.

.. list-table::
   :header-rows: 1

   * - Fire window (ns)
     - Slow
     - Fast
     - Run
   * - release 1.0, ``extest`` buffered
     - 1.017
     - 0.421
     - r12
   * - with the select and pad buffers
     - 0.733 (late edges alone 0.101)
     - 0.309 (0.035)
     - r17

Floorplan
---------

The macros set the size of the core. The 12 SRAMs take 1.81 mm2. With about 0.7 mm2 of cells
after scan and the clock tree, 52% utilization gives a square core of about 2.2 x 2.2 mm, and the
pad ring (180 um pad cells, 70 um bond pads, 70 um to the seal ring) a die of about 2.9 x 2.9 mm.
The outline is fixed from the placed area at RTL freeze.

The south-east corner of the core, 0.2 of its width by 0.2 of its height, is kept free for the
process and temperature monitor of the next revision. It is a hard placement blockage and a routing
blockage on Metal1 to Metal5; only the TopMetal1 and TopMetal2 grid crosses it. No signal pad faces
it.

.. list-table::
   :header-rows: 1

   * - Region (core coordinates, origin south-west)
     - Contents
   * - west and north-west strips, about 120 um deep
     - ADC capture and its clock tree, boundary cells of the ADC pads; in the south band the FIFO
       takes the strip, and ``adc_d[4]`` to ``adc_d[6]`` reach their capture registers past it
       (2.74 to 3.08 ns of margin at the slow corner in run r10)
   * - north-west block, about 1.45 x 1.25 mm
     - the eight delay memories in two columns of four; each column pairs an R0 macro over an MX
       macro, pins facing a shared channel of 120 to 200 um with the write packing, address
       registers and read-data registers
   * - centre-east
     - trackers, lane scheduler, the three lanes, summation
   * - east strip, north of the keep-out
     - firing sequencer and the ``fire`` output registers
   * - south band, west of the keep-out
     - zone memories on the core's edge and, above them, the output FIFO and the law memory, the
       FIFO on the core's west edge and 60 um between the two; pins face a shared channel with
       the packet decoder, FIFO control, output link and the zone and law read registers. The
       upper row leaves a gap of about 200 um beside the keep-out, so the channel opens into the
       east strip, where the shot control, scheduler and trackers that read these memories sit
   * - north-east
     - TAP, clock and reset entry

The SRAMs block Metal1 to Metal4, and Metal2 and Metal4 are the vertical layers, so a vertical
wire passes a macro row only through a gap beside a macro or at its end. A placement-only blockage
keeps cells out of the gaps between side-by-side macros, so that routes and the clock tree can use
them. The gap between the two zone memories ends at the core's edge and takes no cells at all. In
run r05 the upper south-band row ended flush with the keep-out, and wires from the channel below it
to the east strip ran 700 um west to the gap between the FIFO and the law memory and back (run
r07).

A gap of 132 um was not enough. In run r08, with the FIFO 120 um from the core's edge, global
route sent 105 nets on guides more than three times their pins' half-perimeter, up to 4.2 mm, most
of them from the channel under the law memory to the logic north of the upper row: down the gap
between the zone memories, along the core's south edge outside the core, and up its east edge.
Three quarters of the 427 nets that cross the row have their pins nearest the east gap. With the
row moved to the core's west edge and 60 um between FIFO and law memory, 6 such nets were left at
global route, the wire was 8% shorter and setup and hold were met there (run r10, global route
only). Runs r05 to r09 have the earlier row; runs r11 and r12 (release 1.0) have this one.

Signals use Metal1 to Metal5. The power grid has a core ring and straps on TopMetal1 (vertical) and
TopMetal2 (horizontal), Metal1 followpins, Metal5 stripes across each SRAM's Metal4 supply pins, and
stacked vias at the strap crossings. Where a TopMetal2 line is wider than 5 um, TopMetal2 lines that
run beside it for over 50 um keep 5 um of space, the ring included.

Slew and capacitance
--------------------

The repairs at placement and global route size gates on estimated wires, and sign-off judges the
extracted ones. The estimate falls short most on long nets past the SRAM rows, whose routes detour
further than their global routes. Run r24's route-stage layout was timed at the slow corner twice,
on global-route parasitics and on the extraction scaled to the slow corner, by
``scripts/wire_ratio.tcl``. The ratio of extracted to estimated figures, over the most loaded fifth
of each group of nets, is:

.. list-table::
   :header-rows: 1

   * - Group
     - Median
     - 90th percentile
     - Largest
   * - SRAM output load
     - 1.04
     - 1.24
     - 1.43
   * - SRAM input slew
     - 0.97
     - 1.06
     - 1.23
   * - gate load
     - 1.04
     - 1.34
     - 3.22
   * - gate slew
     - 1.02
     - 1.23
     - 3.04

A margin m holds a net to its limit when the estimate times the ratio stays below the limit, so m =
1 - 1/ratio. The repairs at placement and global route keep 30% of the slew and capacitance limits
in hand (``SLEW_MARGIN`` and ``CAP_MARGIN`` in the flow's settings), which covers the largest ratio
of an SRAM output (1.43) and the 90th percentile of the gates (1.34). The constraints that
sign-off reads set no margin.

The nets that missed in runs r20 to r23 had these ratios in r24:

.. list-table::
   :header-rows: 1

   * - Net
     - Estimate
     - Extraction
     - Ratio
   * - delay memory 4, ``B_ADDR[6]``
     - 0.663 ns
     - 0.704 ns
     - 1.06
   * - delay memory 5, ``B_ADDR[6]``
     - 0.625 ns
     - 0.624 ns
     - 1.00
   * - law memory, ``A_DOUT[39]``
     - 52.4 fF
     - 72.2 fF
     - 1.38
   * - law memory, ``A_DOUT[26]``
     - 53.3 fF
     - 60.2 fF
     - 1.13
   * - the ``sg13g2_o21ai_1`` whose net crosses the delay memories
     - 1.725 ns
     - 3.108 ns
     - 1.80

The two address pins miss on the estimate too. Their registers sit far from the pins, and the
0.595 ns limit of an SRAM input is a quarter of a gate's. So every SRAM pin whose net reaches more
than 150 um (``SRAM_PIN_REACH_UM``) from its pin gets a buffer in front of the pin, just outside the
macro's halo. An output's buffer takes every load, and an input's buffer drives only the pin. At 0.17
fF/um of estimated wire and routes up to 1.7 times the pins' distance, 150 um keeps an output's stub
and loads well inside 64 fF with the margin above. The step runs after the placement's repair and
again in each ECO round, and finds nothing to do on a net that it has already split. The setup
repairs are barred from removing these buffers.

Ratios near 3 remain on a few long gate nets, which no margin can cover. The ECO handles them on
the extraction itself: each slew or capacitance miss that the extraction shows gets a buffer, beside
the SRAM pin or beside the net's driver, and each round is judged on a new extraction (README,
section Using the repository).

A boundary-scan cell that observes a clock pad (``adc_clk``, ``clk``, ``host_clk``) takes the
clock through its capture gate to a data input. The tools type that net CLOCK, so no placement
or route repair buffers it, and in run r33 the ``adc_clk`` capture net ran 980 um from a
``sg13g2_o21ai_1`` with 3.23 ns of slew. The ECO buffers a clock-typed net like any other when it
leads to no register or macro clock pin within four gates.

Forwarded clock and port budget
-------------------------------

Two long clock wires moved the output link's timing between runs r24 and r26, whose floorplans
are the same:

- ``out_clk``'s delay chain. The placer put the third delay cell beside the root of ``out_clk``'s
  tree, some 920 um from the second, so one ``sg13g2_dlygate4sd3_1`` drove that wire. It routed to
  78 fF in r24 and to 201 fF in r26 (nominal extraction), and the forwarded clock reached its pad
  0.86 ns later at the slow corner: output hold at ``out_d[6]`` went from +0.914 ns to -0.067 ns.
- The link's falling-edge branch. Its tap buffer, sized along the trim ladder, drives the wire of
  some 840 um from the tap to the link registers. In r26 the ladder settled on a ``sg13g2_buf_2``,
  which the placement estimate levelled to -0.085 ns from the other port registers, but which took
  0.71 ns on the extracted 298 fF at the slow corner. The ``fall_bits`` registers then sat 0.632 ns
  from the mean clock arrival against the 0.5 ns port budget.

The tree stage now keeps the three delay cells beside the ``out_clk`` OR gate and adds a buffer
(``out_clk_drive``, ``sg13g2_buf_8``) that takes the long wire, so no delay cell sees more than its
neighbour's input. The chain is then about 1 ns faster at the slow corner; on the tree's estimate
that left the link +0.26 ns of setup against +1.97 ns of hold (slow) and +0.30 against +3.62 ns
(fast), so a fourth delay cell of the same kind (``out_clk_trim``) moves about 0.6 ns of hold
margin to setup: +0.82 / +1.39 ns at slow and +0.54 / +3.37 ns at fast on the tree's estimate
(the cts stage of run r27). The link branch gets a ``sg13g2_buf_16`` beside its tap buffer, which
moves with the tap, so the ladder's sizes see a short wire and the long one has a strong driver.

The ECO stage then judges both at the last round's corner-scaled extraction, in sessions of one
corner each, and stops with an error on a miss, since the rounds change neither clock:

- the link's setup and hold at ``out_d`` and ``out_valid``; on r26's last round this read -0.067 ns
  at ``out_d[6]`` at slow, as sign-off did;
- the ``clk_core`` port budget (``PORT_BUDGET_NS``, 0.5 ns): each port register's latency of its
  active edge, midway between early and late, against the mean over all 4,837 registers of the
  clock, the measure that sign-off describes. On r26's last round it read 0.635 ns at slow (sign-off
  0.632 ns). The two-corner figure that the tree stage prints (late latency against the port
  registers' own mean) read 0.484 ns there and is no stand-in.

On the extracted layout of run r27, sign-off read the link at +0.825 ns of setup and +0.935 ns of
hold at slow (+0.780 and +3.233 ns at fast) and the ``clk_core`` port budget at 0.267 ns, and the
ECO's own checks had read +0.825 / +0.935 ns and 0.270 ns on its last round.

Revision 2 ECO
--------------

Revision 2 (``STATUS.stale`` and IDCODE version 2, interface guide, section Stale reads) is now
in the committed sources, and ``make`` builds it from synthesis on like any other RTL. The ECO
below made release 1.2 and runs at commit 2d9bb0f, where the sources are release 1.1's. Its
scripts stay in the tree, outside the build.

At that commit revision 2 is made
as a functional ECO on the rebuilt release 1.1 database, so that the layout outside the change
stays as release 1.1 built it. The RTL, constraints and flow scripts of release 1.1 stay as they
are. The patches in ``eco/`` apply to a copy of the sources in the build folder, and
``flow/eco1/run.sh`` does the rest:

1. The patched copy is synthesized with the release's own synthesis settings.
2. Each register's next state is compared, by proof, between the release's synthesized netlist
   and the revision's. Three registers change (the readback word's bit 26, IDCODE bits 28 and
   29) and 65 are new (in each tracker ``stale_read`` and the three registers of the split
   compare, and ``stat_stale``).
3. Their fan-in cones are built into the database from the revision's netlist, back to
   registers, pads, macros and clock gates. A net of the cone whose function a net of the
   database already has, proved equal, is taken from the database instead of being copied.
   Gates that no longer drive anything are removed, and the edited netlist is proved equal to the
   revision's, register by register.
4. The new registers are scan flip-flops on the clock and reset leaf nets of their nearest
   registers, each stitched into the nearest chain that keeps the chains within 2% of each other.
5. Each new cell starts at the centroid of the cells it connects to. A pin of another new cell
   counts sixteen times, and so does a start load of a new cell's output, so that the cones stay
   together, their long inputs come from the start nets and their last gates lie by the start
   registers that they drive.
6. A start net that the cones join gives its new loads to a buffer beside its start pin nearest
   to them, so that its start wiring keeps its load, unless a single new load joins within
   100 um. Where the start loads and the new ones would pass the fanout limit of 8, the buffer
   also takes the start loads with the most setup slack. The nets that new cells drive are then
   repaired for slew, capacitance and setup at the placement estimate, with every other net and
   cell held.
7. The new cells go into free sites near their logic with every start cell locked, each with two
   free sites kept on either side so that their pins do not crowd Metal2, and none in a 50 um
   square that start cells cover over 60%. The new nets are repaired again at the legal places.
8. The nets whose pins changed are routed again. The incremental global route of the routed
   database counts each start wire, a pin's via and stub as well, as a blockage of the whole
   gcell edge beside it, and sends new nets up to 6 mm round, so those nets are routed globally in
   a session of their own: the wires are taken out, each start wire segment that crosses a gcell
   boundary blocks its own track, and placement's layer adjustments keep room on Metal2 and
   Metal3 for the detailed router. On those guides some new nets still go round crowded
   patches, so the new nets are repaired for slew, capacitance, fanout and setup on the guides'
   parasitics, the listed nets and those that the repair changed are routed globally again
   together in the same way, and the detailed router routes them on those guides.
9. The new nets are repaired once more on the routed extraction, and the nets that this repair
   changed are routed again the same way. Antennas are repaired, and fill, seal ring and GDS are
   written again.

The bounds on the ECO's size, which its sign-off configuration holds as goals, follow from the
patch's synthesized size:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - cells moved
     - 0
     - every start cell is locked
   * - cells added
     - 1,691
     - the cells that the patch needs from the revision's netlist (828 gates copied, 57 inverters
       for reused nets of the other polarity, 65 registers and 64 tie cells, 1,014 in all), a
       buffer for each of the 523 start nets that the cones join, at most, and 10% of the sum for
       the repair of the new nets
   * - cells removed
     - 147
     - the gates of release 1.1's netlist in the fan-in cones of the three changed registers, the
       most that the sweep can remove

On run r28 the ECO kept every start cell in place (0 moved, 9 removed, 1,398 cells added with
the split buffers and the repair) and routed clean after its clear step, but missed setup at the
slow corner by 12.004 ns on new nets: the incremental global route counts the release's wires
against the capacity and sent many new nets far round (``eco1_net_194``, driven by an X1 gate,
took 287 fF, and 27 new nets break a slew or capacitance limit at slow). The repair had read
-0.037 ns on the placement estimate, which does not see those detours. Guiding the detoured nets
by their pins' box keeps them short but, on 348 nets, kept the detailed router from converging,
and one such box crossed an SRAM.

Run r29 made the ECO again with the steps above. Its compare chains lie together, and a global
route of the whole design with no wire in the way times its placement at -2.145 ns at slow
(release 1.1 on the same probe: -0.067 ns), on two long nets of the readback word's bit 26. The
detailed router did not converge in the crowded start wiring round the new cells: it stood at
1,329 violations after ten iterations, taking 12 to 17 minutes each, when the run was stopped,
and the route was stopped (``runs/r29_release_1_2.rst``). With two free sites kept beside each
new cell, the route converged (14,215 violations to none in nine iterations), but the
incremental route's detours cost 840 mm of wire and -21.98 ns at slow on the routed extraction,
and the repair's second route, with 477 nets on the whole-design guides, stood at 2,563
violations after four iterations when it was stopped. No ECO layout came from the run. The
clock wires that the ECO does not change are still within the router's reach, and its rip-up of
trunk nets moved two SRAM leads in run r28.

Runs r30 and r31 made the ECO with steps 7 and 8 in their present forms, and neither made a
layout (``runs/r30_r31_release_1_2.rst``). The incremental route's detours came from its view of
the start wires: with each start wire blocking only its own track, the r29 placement's nets take
79,694 gcells of guide for 49,318 of half perimeter instead of 124,762 to 171,399. On such short
guides the detailed router converges slowly where the new logic crowds the start wiring, one
patch east of a delay memory with 60 to 70% of its area covered by start cells: run r30, with
the new cells kept out of such squares and half of Metal2 kept for the guides, stood at 1,216
violations after eight iterations of up to ten minutes. Placement's layer adjustments (0.65 on
Metal2, 0.5 on Metal3) let it converge faster, 499 violations after six iterations, but 62 nets
went over four times round and the routed extraction read -16.44 ns at slow; the repair on the
guides' parasitics mends them on the estimate (-8.37 to -0.01 ns at slow). In run r31 the nets
that this repair changed took guides of a global route that did not see the other listed nets,
and the router stood at 4,798 violations after four iterations when the run was stopped. With
every net routed globally again together after the repair (trial t42) it stood at 1,034 after
four iterations and at 20 after fourteen, but that route moved some repaired nets: its guides
time at -0.826 ns at slow, so the repair on the guides is to run again on them.

Test
----

.. list-table::
   :header-rows: 1

   * - Feature
     - Plan
   * - test access
     - TAP instruction SCAN sets ``test_mode``; the ``trig`` pad becomes ``scan_en``
   * - chains
     - 16, in on ``adc_d[2k]``, out on ``fire[k]``, lengths within 2%, stitched by placement after
       global placement; a lockup latch (``sg13g2_dllrq_1``) where a chain passes from a
       rising-edge flip-flop of one clock tree to another tree; falling-edge flip-flops lead their
       chain, and where one feeds a rising-edge flip-flop of another tree it already gives half a
       cycle of hold, so no latch goes there; no chain ends on a synchronizer's first stage
   * - clocks in test
     - each domain keeps its pad clock; no clock multiplexer in the data path of a clock
   * - memory BIST
     - instruction MBIST runs March C- on all 12 macros at once; status through MBIST_STATUS
   * - boundary scan
     - 69 cells; observe-only on inputs; BSDL generated from the RTL's cell table
   * - hold buffers
     - under 10% of cell area

The TCK domain is in no scan chain.

Release 1.0
-----------

The figures of the release run r12 (commit 16a1b6f), at the slow corner unless a corner is named,
from its sign-off run and project checks. The margin is the specification's bar less the figure.

.. list-table::
   :header-rows: 1

   * - Structure
     - Size
     - Figure
     - Margin
   * - core
     - 2177.28 x 2177.28 um, 4.74 mm2; die 2904 x 2904 um
     - 848,321 um2 of cells and 1.81 mm2 of macros in 53,243 placed cells, 56.00% utilization
       (51.64% placed)
     - 4 points over the 52% placed target at the end, from tree, repair and hold buffers
   * - signal routing
     - Metal2 to Metal5 (Metal1 for pins)
     - 3,501,708 um of wire (Metal2 1,117,549, Metal3 1,546,943, Metal4 436,545, Metal5
       400,671 um), 336,701 vias, 0 router violations
     - -
   * - ``clk_core`` tree
     - 4,806 rising-edge registers
     - insertion 2.778 ns mean (2.472 to 3.179), skew 0.708 ns; fast 1.077 ns, skew 0.338 ns
     - setup -1.654 ns at slow (a miss), +1.142 ns typical, +0.980 ns fast; hold +0.047 ns at fast
   * - ``clk_adc`` tree
     - 371 rising, 33 falling-edge registers
     - insertion 1.971 ns mean, skew 0.670 ns; port registers up to 0.641 ns from the mean
     - -0.041 ns against the 0.6 ns port budget (a miss)
   * - ``clk_host`` and ``clk_tck`` trees
     - 206 and 159 registers
     - skew 0.859 and 0.596 ns
     - no timing miss in their domains
   * - SRAM clock branches
     - 12, each with a trimmed lead
     - leads 0.605 to 0.810 ns, 9 of 12 inside 0.70 to 0.80 ns
     - three outside (a miss of the project check)
   * - fire leaves
     - 16 registers under ``clkbuf_fire_driver``, 10 common levels
     - window 1.017 ns after a credit of 0.312 ns; fast 0.421 ns
     - -0.017 ns at slow (a miss), +0.579 ns at fast
   * - power grid
     - TopMetal1 and TopMetal2 straps, Metal5 over the SRAMs, four ``VDD`` and four ``VSS`` pads
     - 115.1 mW on the workload (clock 35.6, macros 27.1, pads 18.6 mW); IR drop 0.91% on
       ``VDD``, 0.70% on ``VSS``
     - 0.69 and 0.90 points under the 1.6% bar
   * - hold repair
     - 1,223 delay cells
     - 2.35% of cell area
     - 7.65 points under the 10% bar

The run's records: ``runs/r12_release_run.rst``; the release: ``doc/release.rst``.
