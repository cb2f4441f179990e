Run r07: floorplan, repair and clock-tree trials on the r05 netlist, judged at the tree and global route
========================================================================================================

Trials on the RTL of run r05, each in a work tree of its own with ``NUM_CORES=4``, stopped at the tree
or at global route. They test the fixes that the extracted layout of r05 called for, before the new
RTL takes its full pass (run r08). A DRC run on the r05 layout with a new fill belongs here too.

Cause of the setup miss in r05
------------------------------

The worst paths of r05 were electrical as much as logical. The worst, ``u_sched.place[3]`` to
``u_sched.zone_advance[13]`` (-3.149 ns), ends in a NOR3 that drives 890 fF with a slew of 8.7 ns.
That net joins two pins 400 um apart, at (2026, 1047) and (2040, 650) um, across the law memory, and
its route is 3,760 um long::

    Metal5  (1310, 1044) to (2030, 1051)   west along the law memory's north edge
    Metal4  (1310, 626)  to (1317, 1051)   down through the gap between FIFO and law memory
    Metal5  (1324, 619)  to (2044, 655)    east again in the channel under it

The SRAMs block Metal1 to Metal4, and Metal2 and Metal4 are the vertical layers, so no vertical wire
crosses a macro. The channel between the south band's two macro rows opened only at the gap between
the FIFO and the law memory, 700 um west of where the trackers sit, since the law memory ended flush
with the keep-out. Every tracker cell that the placer put in that channel (256 of 928) reached the
scheduler and the shot control through that gap.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Trial
     - Change
     - Result
   * - a
     - Upper row of the south band packed to the west (law memory 20 um from the FIFO), leaving a
       132 um gap between the law memory and the keep-out
     - global route wire 4,403,260 um against 4,604,666 um in r05; the tracker cells south of the
       upper row now sit at its east end (x from 1988 um), beside the gap
   * - a, repair
     - Repair at global route with a maximum wire of 500 um and 20% slew and capacitance margins,
       then timing repair; a second round of the same after the incremental route
     - 2,820 buffers; setup at global route -0.591 ns on 6 endpoints after the timing repair (r05:
       -1.237 ns, 310 endpoints before it). Legalization moved some buffers up to 514 um from
       routes over the macros, the second round left global route congested (GRT-0115), and the
       antenna repair's incremental route then had not finished after 40 minutes. Stopped.
   * - b
     - Trial a with the shot control, scheduler and trackers in a placement region (the east strip
       above the keep-out, and the band between the delay memories and the south band)
     - global placement diverged (GPL-0307) with two boxes and with the east strip alone: the
       region's overflow stayed at 2.98 and then 1.51 from the first iteration. Dropped.
   * - d
     - Trial a with the scan-out gate of the fire pads, the stitching for it, and SRAM leads
       counted over every register that exchanges data with the SRAM, as the clock-tree check
       counts them (the tree stage had counted those within 300 um only)
     - tree stage: setup -0.006 ns, hold +0.041 ns; SRAM leads 0.724 to 0.785 ns, all 12 inside;
       ``out_d`` hold -0.245 ns at slow
   * - e
     - Trial d with far clock sinks behind their own buffers, clock nets split at fanout 8, a
       branch for the output link's falling-edge registers, and faster SRAM trims
     - tree stage: setup -0.015 ns, hold +0.050 ns, hold buffers 1.76%; no clock driver above
       fanout 8 (r05: 11 at 16); worst clock-pin slew 158 ps at slow; port registers within
       +0.102 ns of their mean (r05 at the tree: +0.682 ns); SRAM leads 0.715 to 0.777 ns;
       ``out_d`` hold -0.259 ns at slow
   * - e, link
     - Trial e with the out_clk OR gate moved back onto its registers' nets after each repair
     - ``out_d`` hold +0.914 ns at slow, +3.257 ns at fast; setup 1.767 and 0.972 ns

The hold miss of trials d and e was the placement repair's: it buffered the net of the link's
phase register for its other loads and left the OR gate that makes ``out_clk`` behind three
``buf_1`` stages, 1.16 ns late::

    u_core.u_out_link.phase[0]$_DFF_PN0_/Q   0.31
    fanout8468/X                             0.35
    fanout8467/X                             0.42
    fanout8466/X                             0.39
    u_core.u_out_link.u_out_clk_or/X         0.21

The same link's hold miss in r05 (-0.162 ns at ``out_valid``) had a different cause. There the
boundary-scan output cell of ``out_clk`` carried 2.18 ns of slew, which the timer takes from its
inputs held constant by case analysis, and ``extest`` drives those inputs of all 57 output cells
unbuffered, with 8.9 ns of slew. The flow's constraints hold ``extest`` off, so no repair had seen
the net. The repair at global route now frees it for that step.

DRC on the new fill
-------------------

The GDS stage's fill was run again on the r05 layout with the GatPoly bars 0.8 um apart, Metal2's
small squares at the rule's 0.42 um spacing, and Metal5 filled over the SRAMs, which use no Metal5
(their own layout is in the streamed GDS, with 38 to 40% Metal2). The fill's own estimate::

    seal_fill: Metal2    global  45.3% (limits 35 to 60%) ok; 800 um windows  27.2 to  60.2% (limits 25 to 75%) ok
    seal_fill: Metal5    global  55.3% (limits 35 to 60%) ok; 800 um windows  34.4 to  68.2% (limits 25 to 75%) ok

Then ``signoff run signoff/armyworm.toml --only drc -j 4`` on that GDS::

    FAIL  drc          3 of 4 items passed, 3180 s
            fail pending/*: nothing fails under the pending row armyworm:drc: remove the row

Every rule of the kit's deck passed; the only failing item is the open-item row that still named
DRC. With Metal5's small squares at 0.42 um as well, Metal5 had come to 59.5% over the die against
the rule's 60%, so they stay at 1 um.

Trial e routed
--------------

Trial e, with the gap between the zone memories closed to cells, went on through the route stage,
the ECO and the finish stage on the r05 netlist (one repair round at global route). Global route
left no overflow and the antenna repair converged (194, 44, 3, 1, 0); the detailed router reached
0 violations. The ECO trimmed the SRAM leads, repaired hold, rerouted 228 nets and left 0 router
violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
     - Notes
   * - global route, after the timing repair
     - +0.006, 0
     - 
     - 
   * - global route, after the reroute and the antenna repair
     - -2.744, -27.628
     - -0.517
     - ``clk_core`` skew 2.87 ns on global-route wires
   * - finish, extracted, both corners
     - -4.695, -33.416
     - +0.046
     - SRAM leads 0.655 to 0.754 ns (3 of 12 outside); ``out_d`` hold -0.013 ns at slow

Nearly all of the setup miss is one net. A single ``sg13g2_o21ai_1`` in the path from
``u_cfg_decode.zone_bank[1]`` to ``u_track[10].aperture`` drives a net that the incremental route
after the timing repair made long, 7.66 ns of delay on the extracted wires::

    u_core.u_cfg_decode.zone_bank[1]$_DFF_PN0_/Q   0.66
    fanout10103/X, fanout10098/X, fanout10096/X    1.04
    _60407_/Y (sg13g2_o21ai_1)                     7.66
    _63597_/Y (sg13g2_nand2_1)                     1.88

The net, ``_25530_``, joins the O21AI at (1864, 605) um in the channel under the law memory to two
gates at (1993, 839) and (1996, 850) um beside it, a span of about 370 um, with 3,301 um of wire.
Global route already took it that way. Its guides in the route stage's global-route database
(``5_1_grt.odb``, after the antenna repair's last incremental route) come to 3,334 um: west to
x = 1,290 um, down the dead-end gap between the zone memories, east along the core's south edge
outside the core, up beside the core's east edge to y = 850 um and back west along Metal5. The
detailed router followed that guide (3,301 um of wire). A first reading, made on the guides of an
earlier database, had put the detour on the detailed router; it was wrong. The same database holds
98 nets whose guides run more than three times their pins' half-perimeter and 400 um beyond it. The
twenty longest (3.3 to 4.1 mm) all join the channel under the law memory to logic north of it,
because no vertical layer
crosses the upper south-band row (the macros block Metal1 to Metal4, and Metal5 runs east-west) and
its two gaps are full.

The ECO was then given a repair of slew and capacitance on the extracted wires ahead of the hold
repair, and run again on the same routed database: it found 27 slew and 11 capacitance
violations, inserted 22 buffers, rerouted 308 nets and left 0 router violations, so it was
applied. Setup stayed at -4.694 ns (TNS -24.244 ns, from -33.416), hold came to -0.037 ns in the
flow's two-corner session, and ``_25530_`` kept its length.

What follows
------------

Run r08 takes the new RTL through the whole flow with trial e's tree, the link fix, the south band
of trial a, and one repair round at global route with a maximum wire of 800 um. Trial e routed
shows that the south band's east gap does not yet carry the channel's wires without detours. The ECO stage now
also trims the SRAM leads on the extracted wires (``flow/sram_lead_eco.tcl``): on the r05 routed
database it brought 9 of 12 leads inside 0.70 to 0.80 ns after a reroute and a new extraction, from
5 of 12 by the tree stage's count, and 0 router violations.
