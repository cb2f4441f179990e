Armyworm-BF integration notes
=============================

Armyworm-BF is a pitch-catch ultrasonic beamformer in IHP SG13G2. It fires the 16 transmit elements
of a dual-array probe and beamforms the 16 receive channels of the other array, one focal law per
shot, at a core clock of 118 MHz. The host loads the laws over a 4-bit link. The chip is one flat
level with its own ring of 90 pads, so you integrate it on the board and in the probe electronics
rather than inside another die.

Pad ring
--------

The die is 2904 x 2904 um (run r05; the pad ring is unchanged in release 1.0). Each side carries one row of 3.3 V I/O cells from the kit,
80 um wide and 180 um deep, with a 70 x 70 um bond pad outside each cell, 70 um from the die edge.
A ``sg13g2_Corner`` cell fills each corner, and an I/O filler sits between any two pads. The pads
are spread evenly along each side. The closest bond pads are 87 um apart, on the north side.

The tables list each side in order. The centre is that of the bond pad, in um from the south-west
corner of the die, as placed in the layout of run r05. Pad instances are named ``u_pad_`` followed
by the pad name, with a bus index after an underscore (``u_pad_adc_d_0``) and the side after a
supply name (``u_pad_vdd_west``). The package is not defined yet, and the pin map of the BSDL file
uses these names.

West side, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 24 34 34

   * - No.
     - Pad
     - I/O cell
     - Centre x, y (um)
   * - 1
     - ``adc_d[0]``
     - ``sg13g2_IOPadIn``
     - 105, 367
   * - 2
     - ``adc_d[1]``
     - ``sg13g2_IOPadIn``
     - 105, 461
   * - 3
     - ``adc_d[2]``
     - ``sg13g2_IOPadIn``
     - 105, 555
   * - 4
     - ``adc_d[3]``
     - ``sg13g2_IOPadIn``
     - 105, 650
   * - 5
     - ``adc_d[4]``
     - ``sg13g2_IOPadIn``
     - 105, 744
   * - 6
     - ``adc_d[5]``
     - ``sg13g2_IOPadIn``
     - 105, 838
   * - 7
     - ``adc_d[6]``
     - ``sg13g2_IOPadIn``
     - 105, 933
   * - 8
     - ``adc_d[7]``
     - ``sg13g2_IOPadIn``
     - 105, 1027
   * - 9
     - ``adc_d[8]``
     - ``sg13g2_IOPadIn``
     - 105, 1121
   * - 10
     - ``adc_d[9]``
     - ``sg13g2_IOPadIn``
     - 105, 1216
   * - 11
     - ``adc_d[10]``
     - ``sg13g2_IOPadIn``
     - 105, 1310
   * - 12
     - ``adc_d[11]``
     - ``sg13g2_IOPadIn``
     - 105, 1404
   * - 13
     - ``adc_d[12]``
     - ``sg13g2_IOPadIn``
     - 105, 1499
   * - 14
     - ``adc_d[13]``
     - ``sg13g2_IOPadIn``
     - 105, 1593
   * - 15
     - ``adc_d[14]``
     - ``sg13g2_IOPadIn``
     - 105, 1687
   * - 16
     - ``adc_d[15]``
     - ``sg13g2_IOPadIn``
     - 105, 1782
   * - 17
     - ``adc_d[16]``
     - ``sg13g2_IOPadIn``
     - 105, 1876
   * - 18
     - ``adc_d[17]``
     - ``sg13g2_IOPadIn``
     - 105, 1970
   * - 19
     - ``adc_d[18]``
     - ``sg13g2_IOPadIn``
     - 105, 2065
   * - 20
     - ``adc_d[19]``
     - ``sg13g2_IOPadIn``
     - 105, 2159
   * - 21
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 105, 2253
   * - 22
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 105, 2348
   * - 23
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 105, 2442
   * - 24
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 105, 2536

North side, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 24 34 34

   * - No.
     - Pad
     - I/O cell
     - Centre x, y (um)
   * - 1
     - ``adc_clk``
     - ``sg13g2_IOPadIn``
     - 363, 2799
   * - 2
     - ``adc_frame``
     - ``sg13g2_IOPadIn``
     - 450, 2799
   * - 3
     - ``adc_d[20]``
     - ``sg13g2_IOPadIn``
     - 537, 2799
   * - 4
     - ``adc_d[21]``
     - ``sg13g2_IOPadIn``
     - 624, 2799
   * - 5
     - ``adc_d[22]``
     - ``sg13g2_IOPadIn``
     - 711, 2799
   * - 6
     - ``adc_d[23]``
     - ``sg13g2_IOPadIn``
     - 798, 2799
   * - 7
     - ``adc_d[24]``
     - ``sg13g2_IOPadIn``
     - 886, 2799
   * - 8
     - ``adc_d[25]``
     - ``sg13g2_IOPadIn``
     - 973, 2799
   * - 9
     - ``adc_d[26]``
     - ``sg13g2_IOPadIn``
     - 1060, 2799
   * - 10
     - ``adc_d[27]``
     - ``sg13g2_IOPadIn``
     - 1147, 2799
   * - 11
     - ``adc_d[28]``
     - ``sg13g2_IOPadIn``
     - 1234, 2799
   * - 12
     - ``adc_d[29]``
     - ``sg13g2_IOPadIn``
     - 1321, 2799
   * - 13
     - ``adc_d[30]``
     - ``sg13g2_IOPadIn``
     - 1408, 2799
   * - 14
     - ``adc_d[31]``
     - ``sg13g2_IOPadIn``
     - 1495, 2799
   * - 15
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 1582, 2799
   * - 16
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 1669, 2799
   * - 17
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 1756, 2799
   * - 18
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 1843, 2799
   * - 19
     - ``clk``
     - ``sg13g2_IOPadIn``
     - 1930, 2799
   * - 20
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - 2018, 2799
   * - 21
     - ``trig``
     - ``sg13g2_IOPadIn``
     - 2105, 2799
   * - 22
     - ``tck``
     - ``sg13g2_IOPadIn``
     - 2192, 2799
   * - 23
     - ``tms``
     - ``sg13g2_IOPadIn``
     - 2279, 2799
   * - 24
     - ``tdi``
     - ``sg13g2_IOPadIn``
     - 2366, 2799
   * - 25
     - ``tdo``
     - ``sg13g2_IOPadTriOut16mA``
     - 2453, 2799
   * - 26
     - ``trst_n``
     - ``sg13g2_IOPadIn``
     - 2540, 2799

East side, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pads face the keep-out at the south end, and the 16 ``fire`` pads stand north of it.

.. list-table::
   :header-rows: 1
   :widths: 8 24 34 34

   * - No.
     - Pad
     - I/O cell
     - Centre x, y (um)
   * - 1
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 2799, 379
   * - 2
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 2799, 499
   * - 3
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 2799, 618
   * - 4
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 2799, 738
   * - 5
     - ``fire[0]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 854
   * - 6
     - ``fire[1]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 965
   * - 7
     - ``fire[2]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 1077
   * - 8
     - ``fire[3]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 1188
   * - 9
     - ``fire[4]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 1300
   * - 10
     - ``fire[5]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 1412
   * - 11
     - ``fire[6]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 1523
   * - 12
     - ``fire[7]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 1635
   * - 13
     - ``fire[8]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 1746
   * - 14
     - ``fire[9]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 1858
   * - 15
     - ``fire[10]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 1970
   * - 16
     - ``fire[11]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 2081
   * - 17
     - ``fire[12]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 2193
   * - 18
     - ``fire[13]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 2304
   * - 19
     - ``fire[14]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 2416
   * - 20
     - ``fire[15]``
     - ``sg13g2_IOPadOut16mA``
     - 2799, 2528

South side, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

``host_d`` and ``out_d`` run from the highest index to the lowest. The supply pads face the keep-out
at the east end.

.. list-table::
   :header-rows: 1
   :widths: 8 24 34 34

   * - No.
     - Pad
     - I/O cell
     - Centre x, y (um)
   * - 1
     - ``host_clk``
     - ``sg13g2_IOPadIn``
     - 375, 105
   * - 2
     - ``host_valid``
     - ``sg13g2_IOPadIn``
     - 487, 105
   * - 3
     - ``host_d[3]``
     - ``sg13g2_IOPadIn``
     - 598, 105
   * - 4
     - ``host_d[2]``
     - ``sg13g2_IOPadIn``
     - 710, 105
   * - 5
     - ``host_d[1]``
     - ``sg13g2_IOPadIn``
     - 821, 105
   * - 6
     - ``host_d[0]``
     - ``sg13g2_IOPadIn``
     - 933, 105
   * - 7
     - ``out_valid``
     - ``sg13g2_IOPadOut16mA``
     - 1045, 105
   * - 8
     - ``out_d[7]``
     - ``sg13g2_IOPadOut16mA``
     - 1156, 105
   * - 9
     - ``out_d[6]``
     - ``sg13g2_IOPadOut16mA``
     - 1268, 105
   * - 10
     - ``out_d[5]``
     - ``sg13g2_IOPadOut16mA``
     - 1379, 105
   * - 11
     - ``out_d[4]``
     - ``sg13g2_IOPadOut16mA``
     - 1491, 105
   * - 12
     - ``out_d[3]``
     - ``sg13g2_IOPadOut16mA``
     - 1602, 105
   * - 13
     - ``out_d[2]``
     - ``sg13g2_IOPadOut16mA``
     - 1714, 105
   * - 14
     - ``out_d[1]``
     - ``sg13g2_IOPadOut16mA``
     - 1825, 105
   * - 15
     - ``out_d[0]``
     - ``sg13g2_IOPadOut16mA``
     - 1937, 105
   * - 16
     - ``out_clk``
     - ``sg13g2_IOPadOut16mA``
     - 2048, 105
   * - 17
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 2164, 105
   * - 18
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 2284, 105
   * - 19
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 2404, 105
   * - 20
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 2524, 105

Supplies
--------

The die has four core supply pairs (``VDD``, ``VSS`` at 1.2 V) and four I/O supply pairs
(``IOVDD``, ``IOVSS`` at 3.3 V), one pair of each on each side. Connect all of them. The static
IR-drop figures assume that current enters through all four ``VDD`` and all four ``VSS`` pads. The
timing corners cover ``VDD`` from 1.08 to 1.32 V and ``IOVDD`` from 3.0 to 3.6 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.0 (run r12)
     - Release 1.1 (run r27)
     - Release 1.3 (run r34)
   * - power on the workload
     -
     - 115.1 mW
     - 115.1 mW
     - 122.4 mW
   * - static IR drop on ``VDD``
     - at most 1.6% (19.2 mV)
     - 0.91% (10.9 mV)
     - 0.90% (10.8 mV)
     - 1.01% (12.1 mV)
   * - static IR drop on ``VSS``
     - at most 1.6% (19.2 mV)
     - 0.70% (8.4 mV)
     - 0.72% (8.7 mV)
     - 0.79% (9.5 mV)

The ``fire`` pads draw their pulse current from ``IOVDD``. One pulse into the 10 pF board load takes
90 pJ at the slow corner and 130 pJ at the fast corner, and the pad itself takes another 11.6 to
18.8 pJ (Armyworm-BF design plan, section Firing window).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 24 30

   * - Pad
     - SDC clock
     - Frequency
     - Edges used
     - Relation
   * - ``clk``
     - ``clk_core``
     - 118 MHz (8.474 ns)
     - rising, and falling in the output link
     - core, firing and output link
   * - ``adc_clk``
     - ``clk_adc``
     - 50 MHz (20 ns)
     - both
     - independent of the others
   * - ``host_clk``
     - ``clk_host``
     - 25 MHz (40 ns)
     - rising
     - independent of the others
   * - ``tck``
     - ``clk_tck``
     - up to 10 MHz (100 ns)
     - rising, and falling for ``tdo`` and the update stage
     - independent of the others
   * - ``out_clk`` (output)
     - ``clk_out``
     - 39.3 MHz (25.422 ns)
     - both
     - ``clk`` divided by 3, 50% duty

``clk``, ``adc_clk``, ``host_clk`` and ``tck`` are independent in operation. The chip crosses
between their domains itself, and you need not relate their phases. Drive ``clk`` with edges of
about 0.5 ns, because the setup of the output link depends on how much later the ``clk`` pad passes
a falling edge than a rising one. In scan shift and capture the tester drives ``clk``, ``adc_clk``
and ``host_clk`` in phase from one 50 ns clock (see `Scan test`_). ``tck`` keeps 100 ns in every
mode.

Output link
~~~~~~~~~~~

``out_clk`` is a forwarded clock. A divider in the core makes it from ``clk``. It rises with a
rising edge of ``clk`` and falls with the falling edge 1.5 core cycles later, which keeps a 50%
duty, and three delay cells (``u_core.u_out_link.u_out_clk_delay_*``) and a fourth that the layout
adds (``out_clk_trim``), with a buffer after them, pass it on to the pad.
``out_d`` and ``out_valid`` are double data rate against it. Take the high byte at the rising edge
of ``out_clk`` and the low byte at the falling edge. The data pads change
only while ``out_clk`` is steady, one core cycle after each of its edges, and the chip gives at
least 3.0 ns of setup and 3.0 ns of hold at the pads for each edge, with up to 10 pF on each pad.
Time the receiver from ``out_clk`` and not from ``clk``.

``out_valid`` tells samples (high at both edges) from tagged words (high at the rising edge only).
In an idle word ``out_valid`` and ``out_d`` are 0. The layout of run r05 missed the hold of
``out_valid`` by 0.162 ns at the slow corner; those of runs r08, r11 and r12 have no output-hold miss.

Port timing
-----------

The constraints time each port against a clock at its pad, with the board drivers and loads of
the last table below. Each mode of the chip has its own set, ``constraints/<mode>.sdc``, made up
of the files that the tables name.

.. list-table::
   :header-rows: 1

   * - Mode
     - Chip state
   * - ``func``
     - beamforming, with any instruction but SCAN, MBIST and EXTEST in the TAP
   * - ``shift``
     - SCAN loaded, ``trig`` (scan enable) high
   * - ``capture``
     - SCAN loaded, ``trig`` low
   * - ``bist``
     - MBIST running, all SRAMs on their BIST ports
   * - ``bscan``
     - EXTEST loaded, output pads driven from the boundary-scan register

In modes ``func``, ``bist`` and ``bscan`` the inputs and the TAP are timed as follows, and the
outputs too in ``func`` and ``bist``. An input delay is the time after the clock edge at which the
pad may change, and an output delay is what the next device needs at its clock edge.

.. list-table::
   :header-rows: 1
   :widths: 20 18 8 8 34 12

   * - Ports
     - Clock edge
     - Min (ns)
     - Max (ns)
     - Rule
     - File
   * - ``adc_d[31:0]``, ``adc_frame``
     - both edges of ``adc_clk``
     - 1.0
     - 3.0
     - input delay, taken on the next edge
     - ``adc.tcl``
   * - ``host_d[3:0]``, ``host_valid``
     - rising edge of ``host_clk``
     - 2.0
     - 14.0
     - input delay, taken on the next rising edge
     - ``host.tcl``
   * - ``out_d[7:0]``, ``out_valid``
     - both edges of ``out_clk``
     - -3.0
     - 3.0
     - output delay, 3.0 ns of setup and 3.0 ns of hold for the receiver at each edge
     - ``out_link.tcl``
   * - ``fire[15:0]``
     - rising edge of ``clk``
     - 0.0
     - 4.237
     - output delay with a setup multicycle of 2, which lets an edge reach its pad no sooner than
       the ``clk`` edge that launched it and within 1.5 core periods (12.711 ns) of it
     - ``fire.tcl``
   * - ``tms``, ``tdi``
     - falling edge of ``tck``
     - 0.0
     - 30.0
     - input delay, taken on the next rising edge
     - ``tap.tcl``
   * - ``tdo``
     - falling edge of ``tck``
     - 0.0
     - 60.0
     - output delay, which leaves the next device 10 ns of setup at its rising edge
     - ``tap.tcl``

The 16 ``fire`` pads must also switch within a window of 1.0 ns at each corner, for equal board
loads. The constraints do not state this window, and the project's firing-window check measures it
instead. The first rising edge of a ``fire`` pad follows the ``trig`` edge at the pad by at most
``tx_delay`` + 7 core cycles.

The asynchronous inputs have no clock edge:

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``rst_n``
     - low for at least 200 ns (see `Reset`_)
   * - ``trig``
     - high for at least 20 ns and low for at least 20 ns
   * - ``trst_n``
     - low for at least 200 ns, released with ``tms`` high

In ``shift`` and ``capture`` the period of ``clk``, ``adc_clk`` and ``host_clk`` is 50 ns, and the
ports follow the tester instead (``test_ports.tcl``). The TAP keeps the timing above.

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 10 28

   * - Ports
     - Clock edge
     - Min (ns)
     - Max (ns)
     - Rule
   * - ``adc_d[31:0]``, ``adc_frame``
     - rising edge of ``adc_clk``
     - 5.0
     - 10.0
     - input delay
   * - ``host_d[3:0]``, ``host_valid``
     - rising edge of ``host_clk``
     - 5.0
     - 10.0
     - input delay
   * - ``rst_n``, ``trig``
     - rising edge of ``clk``
     - 5.0
     - 10.0
     - input delay
   * - ``fire[15:0]``, ``out_d[7:0]``, ``out_valid``
     - rising edge of ``clk``
     - 0.0
     - 10.0
     - output delay, strobed in the last 10 ns before the next rising edge

In ``bscan`` the output pads change on the falling edge of ``tck``, and the next device captures
them on the rising edge 50 ns later (``extest.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 22 10 10 18

   * - Ports
     - Clock edge
     - Min (ns)
     - Max (ns)
     - Rule
   * - ``fire[15:0]``, ``out_d[7:0]``, ``out_valid``, ``out_clk``
     - rising edge of ``tck``
     - 0.0
     - 30.0
     - output delay, 20 ns left for setup and wiring

All modes assume the same board and margins (``board.tcl``, ``clocks.tcl``):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - driver of each input
     - ``sg13g2_buf_4``
   * - ``clk`` transition
     - 0.5 ns, rising and falling
   * - load on each output
     - 10 pF
   * - on-chip variation, cells and nets
     - derate 0.95 early, 1.05 late
   * - uncertainty of each clock
     - 0.25 ns for setup, 0.05 ns for hold

Reset
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Reset
     - Minimum length
     - Clears
     - Meanwhile
   * - ``rst_n`` low
     - 200 ns with ``clk``, ``adc_clk`` and ``host_clk`` running
     - the core, ADC and host domains (the registers of the functional logic, the BIST and the
       link FIFOs), but not the memories
     - ``fire`` and ``out_valid`` are 0, ``out_clk`` is stopped low and the TAP runs
   * - ``trst_n`` low
     - 200 ns (two ``tck`` periods), no clock needed
     - the TAP (Test-Logic-Reset, IDCODE selected), the boundary-scan update stage, test mode, the
       self-test arming and the BIST start
     - the core beamforms normally, and a running BIST stops

Bring the chip up in this order:

1. Keep ``trst_n`` low, as the board pull-down does when no tester drives it. The TAP is then in
   Test-Logic-Reset with test mode off, and ``rst_n`` is released through its synchronizers. In
   test mode ``rst_n`` would reach the registers directly.
2. Start ``clk``, ``adc_clk`` and ``host_clk``, and hold ``rst_n`` low for at least 200 ns.
3. Release ``rst_n``. Each domain leaves reset within three cycles of its own clock. Nibbles, ADC
   edges and triggers that arrive before their domain leaves reset are ignored. The later nibbles
   of a packet cut by the reset are taken as a packet of their own, usually a bad one, so start no
   packet until the host domain has left reset.
4. Send a frame edge on the ADC link, which the chip needs before the first sample. The chip loads
   law ``LAW_SEQ.first``, and ``STATUS.ready`` is 1 from the 19th core cycle after the core leaves
   reset.
5. Load the laws and zone rows over the host link and set ``CTRL.enable`` before the first
   trigger.

When a tester takes the TAP, it must release ``trst_n`` with ``tms`` high. The TAP then stays in
Test-Logic-Reset whatever ``tck`` edge it meets. A host write whose last nibble comes less than
160 ns (four ``host_clk`` cycles) before ``rst_n`` falls may or may not take effect. A reset
during a shot ends the shot without a shot-end word and empties the output FIFO (Armyworm-BF
interface, section Resets).

Board
-----

.. list-table::
   :header-rows: 1

   * - Pad
     - Requirement
   * - ``tms``, ``tdi``
     - pull-up resistor (about 10 kOhm)
   * - ``trst_n``
     - pull-down resistor (about 10 kOhm), so that the TAP stays in Test-Logic-Reset when no tester
       drives it
   * - ``fire[15:0]``
     - equal loads of at most 10 pF each, because the 1.0 ns firing window assumes equal loads
   * - ``out_clk``, ``out_d``, ``out_valid``
     - at most 10 pF each, routed as a source-synchronous bus with matched lengths
   * - ``tdo``
     - at most 10 pF
   * - ``clk``
     - 118 MHz with edges of about 0.5 ns

The kit's I/O cells have no pull resistors, so the resistors on ``tms``, ``tdi`` and ``trst_n`` must
be on the board. IEEE 1149.1 asks for them inside the chip. This is a deviation from the standard,
and the BSDL file states it too.

Scan test
---------

The 16 scan chains hold the flip-flops of the core, ADC and host domains. Chain k runs from
``adc_d[2k]`` to ``fire[k]``. The TAP and the boundary-scan register are in no chain.

Entering test mode
~~~~~~~~~~~~~~~~~~

1. Load the instruction SCAN (``0100``) through the TAP and leave the TAP in Run-Test/Idle. Test
   mode starts at the falling edge of ``tck`` in Update-IR, and ``tck`` can then stop.
2. Drive ``clk``, ``adc_clk`` and ``host_clk`` from one 20 MHz clock (50 ns period, 50% duty, rising
   edges in phase), both to shift and to capture.
3. Hold ``rst_n`` high, since it bypasses the reset synchronizers in test mode.
4. Set ``trig``, which is now the scan enable, high to shift and low to capture. A high scan enable
   also holds every clock gate open.
5. Change the scan-in pads 5 to 10 ns after a rising edge, and strobe the ``fire`` pads in the last
   10 ns before the next one.

Test mode lasts until another instruction is updated or the TAP is reset (``trst_n`` low, or ``tms``
high for five ``tck`` cycles).

Pulsers during scan
~~~~~~~~~~~~~~~~~~~

From this release a gate in the top level (``u_scan_out_gate``) passes the last flip-flop of each
chain to its ``fire`` pad only while SCAN is loaded and ``trig`` is high. In capture, and whenever
``trig`` is low in test mode, the ``fire`` pads are held low. While you shift, the ``fire`` pads
toggle with the chain data, which can be any pattern of pulses. Keep the pulsers disabled while
shifting.

In the layout of run r05, which has no such gate, the ``fire`` pads carry the chains for as long as
SCAN is loaded. The layouts of runs r08, r11 and r12 have the gate, and their reset runs pass on the final netlist.

Chains
~~~~~~

The chain file ``views/armyworm_chains.txt`` lists the chains cell by cell, with the clock pad and
edge of each cell and the lockup latches. Its header gives the clocking of shift and capture.
The stitching follows the global placement, so a new floorplan or netlist gives new chains. Use
the file that comes with the GDS you have. The file names each lockup latch and its clock but not
its position, which is in the layout (DEF and GDS); with positions, the file of runs r11 to r24
differed from r26's in nine latches that the detailed placement had moved a few microns, though the
chains were the same. The present file was generated from the layout of run r34: 16 chains of 342
or 343 cells (a spread of 0.29%), 5,480 scan cells and 13 lockup latches. Release 1.1 (run r27)
has chains of 338 or 339 cells, and its file is the one of commit 4c3d351.

In release 1.0 (run r12) the 16 chains hold 338 or 339 cells each (a spread of 0.30%) and 14
lockup latches.
Falling-edge cells come first in their chains. A chain that starts with falling-edge cells takes the
scan-in pad at the falling edge of the same cycle. Its latency is then one less than its length,
as long as the scan-in pad changes 5 to 10 ns after the rising edge. If the scan-in pad changes
after the falling edge instead, as in the scan shift test of the final netlist, the latency equals
the length for all chains. The file gives the length and latency of each chain.

Memory BIST
-----------

The memory BIST runs March C- on all 12 SRAMs at once, at the core clock.

1. Keep ``clk`` running and ``rst_n`` high, with no shot in progress. The beamforming engine stays
   stopped while MBIST runs.
2. Load MBIST (``0101``) through the TAP. The run starts when the instruction is updated.
3. Wait at least 15,000 core cycles with MBIST loaded. Loading another instruction stops a run, and
   ``done`` then stays 0.
4. Load MBIST_STATUS (``0110``) and shift out its 32 bits. Shift in zeros, because a 1 in bit 13
   arms the self-test of the BIST.
5. Reload the laws and zone rows, since the BIST overwrites every memory of the chip.

.. list-table::
   :header-rows: 1

   * - Bits of MBIST_STATUS
     - Field
   * - 11:0
     - ``fail``, one bit per memory: 0 to 7 the delay memories, 8 the output FIFO, 9 and 10 the zone
       memories, 11 the law memory
   * - 12
     - ``done``
   * - 13
     - ``inject``, the value to shift in to test the BIST itself
   * - 29:14
     - ``cycles``, core cycles of the last run
   * - 31:30
     - 0

A good run ends with ``done`` at 1 and ``fail`` at 0. It takes 5,124 core cycles (bench ``bist``,
run r05). A new run starts only when MBIST becomes the current instruction. To repeat a run, load
another instruction first. To test the BIST itself, shift MBIST_STATUS with bit 13 set and then run
MBIST. That run compares bit 0 of each read of delay memory 0 against the wrong value, and
``fail[0]`` must come back 1. The arming holds for every later run until MBIST_STATUS is shifted
with bit 13 at 0 or the TAP is reset.

Boundary scan
-------------

``views/armyworm.bsd`` describes the TAP, the instructions and the 69-cell boundary-scan register.
The instruction register has 4 bits and captures ``0001`` in Capture-IR. Test-Logic-Reset selects
IDCODE. ``tdo`` changes on the falling edge of ``tck`` and is high impedance except in Shift-IR and
Shift-DR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0000``
     - EXTEST
     - boundary scan (69 bits), output pads driven from its update stage
   * - ``0001``
     - IDCODE
     - device identification (32 bits), ``0x1A3B1001`` in revision 1 (release 1.1),
       ``0x2A3B1001`` in revision 2 (releases 1.2 and 1.3)
   * - ``0010``
     - SAMPLE/PRELOAD
     - boundary scan (69 bits)
   * - ``0100``
     - SCAN
     - bypass, sets test mode (private in the BSDL file)
   * - ``0101``
     - MBIST
     - bypass, starts the memory BIST
   * - ``0110``
     - MBIST_STATUS
     - BIST status (32 bits)
   * - ``1111`` and all others
     - BYPASS
     - bypass (1 bit, captures 0)

.. list-table::
   :header-rows: 1

   * - Bits
     - Pads
     - Cell
   * - 0 to 31
     - ``adc_d[0]`` to ``adc_d[31]``
     - input, observe-only
   * - 32, 33
     - ``adc_clk``, ``adc_frame``
     - input, observe-only
   * - 34, 35, 36
     - ``clk``, ``rst_n``, ``trig``
     - input, observe-only
   * - 37 to 52
     - ``fire[0]`` to ``fire[15]``
     - output, safe value 0
   * - 53, 54
     - ``host_clk``, ``host_valid``
     - input, observe-only
   * - 55 to 58
     - ``host_d[0]`` to ``host_d[3]``
     - input, observe-only
   * - 59
     - ``out_valid``
     - output
   * - 60 to 67
     - ``out_d[0]`` to ``out_d[7]``
     - output
   * - 68
     - ``out_clk``
     - output

Bit 0 is the cell nearest ``tdo``. Input cells capture the pad. Output cells capture the value that
the core drives to the pad, and in EXTEST the pad is driven from the update stage of the cell, which
is loaded on the falling edge of ``tck`` in Update-DR and cleared by Test-Logic-Reset. The
``fire`` pads follow their update stages in EXTEST. Unless the pulsers are disabled, preload 0 into
bits 37 to 52 with SAMPLE/PRELOAD before you load EXTEST. No pad has an output-enable cell, and
``tdo`` is the only three-state pad.

Hand-off views
--------------

The present views are release 1.3's: revision 2 of the part with its RTL mends, laid out by a
full run (run r34). They carry the names of release 1.1's views (``armyworm.gds``,
``armyworm.lef``, ``armyworm.v`` and so on). The die, pads, pins and macro placement are release
1.1's, so a board or package laid out for release 1.1 takes release 1.3 as it is. The chains are
342 or 343 cells long, so use release 1.3's chain file, and the IDCODE tells the two revisions
apart. Release 1.2's views, the ECO of release 1.1, carry the revision in their names
(``armyworm_rev2*``) and are built at commit 2d9bb0f.

The views are built from the final database and GDS of the flow and from the whole sign-off run on
that database:

.. code-block:: text

    make handoff

It writes them to ``build/handoff`` and lists them with their sizes. ``make signoff`` runs it at
its end. The parasitics are taken only if the sign-off run read the same final database, which
ties the views of one build to the layout that the whole sign-off run has seen.
``make handoff-fail-demo`` feeds each step a bad input and expects it to fail.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - View
     - File
     - Content
   * - layout
     - ``armyworm.gds``
     - final GDS with seal ring and fill
   * - abstract
     - ``armyworm.lef``
     - abstract of the die with all ports as pins
   * - netlist
     - ``armyworm.v``
     - flat final netlist without supply pins
   * - netlist with supplies
     - ``armyworm_pg.v``
     - the same with supply pins
   * - timing models
     - ``lib/armyworm_func_<corner>.lib``
     - Liberty model of mode ``func`` at each corner
   * - parasitics
     - ``spef/armyworm_<corner>.spef``
     - SPEF of the sign-off run at each corner
   * - constraints
     - ``sdc/armyworm_<mode>.sdc``
     - each mode with the files it sources inlined, read back on the final database without a
       message
   * - scan chains
     - ``armyworm_chains.txt``
     - the chains as laid out, each walked in the final netlist
   * - boundary scan
     - ``views/armyworm.bsd``
     - in the repository, generated from the RTL

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, with the I/O views
of the kit at 3.0, 3.3 and 3.6 V. The kit characterizes the SRAMs at -55 C for the fast corner, and
the models use that view. The modes are ``func``, ``shift``, ``capture``, ``bist`` and ``bscan``.
The netlists leave out the cells that only the layout needs (fillers, tap and antenna cells, bond
pads and pad spacers).

The views have these known limits:

* The timing models cover mode ``func`` only. For the test modes, time the netlist with the SPEF
  and the SDC of the mode.
* The models are written without the board drivers of the constraints, because the tool would add
  the driver of ``clk`` into each arc. Add your own drivers when you use them.
* The models do not carry the forwarded clock. The two arcs of ``out_clk`` name ``out_clk`` itself
  as their related pin, and the falling-edge one has negative delays, while the arcs of ``out_d``
  and ``out_valid`` start at ``clk``. Time the output link from the netlist with the SPEF and
  ``sdc/armyworm_func.sdc``, where ``clk_out`` is a generated clock on the ``out_clk`` port, or
  take the budgets of `Output link`_.
* The three SPEF files are one extraction. They differ only in the capacitance unit (``*C_UNIT``
  1.12 pF at slow, 1 pF at typical and 0.88 pF at fast). The capacitance is scaled by 12% either
  way, and the resistance is the same at all three corners.
* The chain file and the netlists belong to one layout and change with the next.

Keep-out
--------

The south-east corner of the core, a fifth of its width and height, holds no cells and no signal
wiring on Metal1 to Metal5. It is reserved for the process and temperature monitor of the next
revision. The TopMetal1 and TopMetal2 power grid crosses it, and no signal pad faces it.

Known limits
------------

The design is not signed off. Release 1.3 (run r34) gave SIGNOFF OPEN, with only three open
items, all ``tool:`` rows where the sign-off command cannot serve this chip (``doc/release.rst``,
section Release 1.3). Release 1.1 (run r27) gave SIGNOFF OPEN with the first two of them. The
views that ``make handoff`` builds from the present commit are of release 1.3's layout. Each open
item stands here with its figure.

.. list-table::
   :header-rows: 1
   :widths: 18 44 8 30

   * - Open item
     - Figure
     - Run
     - What it means for you
   * - ``armyworm:electrical:capacitance/*``
     - ``tdo`` at 10.25 pF against the pad's 10 pF, at every corner; no other pin over its slew
       or capacitance limit
     - r34
     - The 0.25 pF above your board load on ``tdo`` is the pad's own Liberty pin capacitance,
       which the timer counts on the pad's output, and not a bond wire. A board load of up to
       10 pF on ``tdo`` stays within the pad's tables.
   * - ``armyworm:routing``
     - the sign-off tool counts the bond pads and pad pins of the I/O cells, TopMetal2 shapes of
       the pad ring, as 74 signal nets above Metal5
     - r34
     - None. The project's floorplan check finds no routed signal or pad-net wire above Metal5.
   * - ``armyworm:rtl``
     - the sign-off tool calls 648 of 5,670 registers different between the RTL and the final
       netlist, on the revision 2 RTL against the flow's own synthesis
     - r34
     - None. The project's ``check-rtl`` proves every register of the RTL equal to the final
       netlist through a synthesis of its own.

Since release 1.0 the ``clk_adc`` port budget, the fire window, setup at the slow corner, the
SRAM clock leads and the slew and capacitance pins of the layout are met: setup +0.222 ns at the
slow corner, the fire window 0.689 and 0.296 ns at the slow and fast corners against 1.0 ns, every
SRAM lead 0.748 to 0.789 ns (run r34). The output link meets its 3.0 ns setup and hold at every
corner with at least +0.256 ns of setup and +0.233 ns of hold in hand (run r34; +0.778 and
+0.935 ns in release 1.1, run r27).

The layout of run r08 also had 78 open nets, which the ECO's repairs had created; the corrected ECO
left none in runs r11 to r27. The records in ``runs/`` give the output of each sign-off run.
