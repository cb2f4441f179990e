Run r08: second full pass, with the pipelined engine and the new south band
==========================================================================

The flow of commit fa8f207 from synthesis of the pipelined RTL (commit bcc099a) to a filled GDS,
``make gds NUM_CORES=8``, then ``signoff run signoff/armyworm.toml -j 11 --record`` on that GDS and
the project checks, the scan shift test, the final-netlist TAP tests and ``make handoff``.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r05
     - r08
   * - cells with scan, synthesis to placement
     - 5,255 scan flops, chains of 328 and 329
     - 5,412 scan flops, chains of 338 and 339 (spread 0.30%), 13 lockup latches
   * - after the tree: setup, hold (both corners, placement wires)
     - +0.025, +0.050 ns
     - +0.006, +0.050 ns; 870 hold buffers (1.77%)
   * - SRAM leads after the tree
     - 0.723 to 0.783 ns
     - 0.727 to 0.775 ns
   * - out link after the tree, slow corner
     - not reported
     - setup 1.837 ns, hold 1.314 ns
   * - global route wire
     - 4,604,666 um
     - 4,624,178 um (more cells; the tree adds sinks behind their own buffers)
   * - repair at global route
     - 474 buffers in 271 nets
     - 1,693 buffers in 846 nets (694 long wires, 327 slew, 181 capacitance)
   * - setup at global route before and after the timing repair
     - 310 endpoints, -1.237 ns after
     - 133 endpoints, -3.857 ns before, +0.002 ns after
   * - setup and hold at global route, after the antenna repair
     - -2.448 ns, -1.143 ns
     - -0.030 ns, -0.416 ns
   * - cell area at global route
     - 798,370 um2
     - 850,046 um2

Two attempts at global route did not finish and were stopped. Both added a second round of slew
and capacitance repair after the timing repair's reroute, because in run r07 (trial e) a single
round had read +0.006 ns after the timing repair and -2.744 ns once the nets were rerouted. The
first attempt's incremental route after that round took 21 nets through the keep-out, where global
route has no tracks (1,034 of its 1,544 overflowing tiles were there), and the antenna repair's
reroute then ran for 16 minutes with no end, disabling the non-default rules of clock nets one by
one. The second attempt routed the whole design again after that round, and stopped the same way.
The third attempt has the single round of run r07, and its antenna repair converged in three rounds
(252, 47, 6, 3, 0 violations).

Detailed route
--------------

The detailed router of the third attempt went from 30,931 violations to 1,334 after three
iterations (r05: 898), then slowly: 391 after six, 200 after ten, 61 after 20, 19 after 22, and 11
from iteration 25 on (two Metal2 spacing, six Metal2, two Metal3 and one Metal5 shorts). At
iteration 43 of 64 it still held those 11, each stubborn-tiles iteration taking up to 20 minutes
at eight threads, and the run had not reached the ECO when this record was written. Nothing after
global route has been measured on the new RTL: no extracted timing, no sign-off run, no DRC or LVS
of its GDS.

What the figures so far show
----------------------------

The pipelined RTL and the new south band meet setup at global route within 30 ps, with 133
endpoints over before the timing repair against 310 in r05. Trial e of run r07 routed the same
floorplan and flow with the r05 RTL to the end, and lost 4.7 ns of setup on one net rerouted 3.3 mm
by a global-route guide that runs round the outside of the core, since the gaps that cross the
upper south-band row were full. Run r08's global route has 105 such nets (guides over three times
their pins' half-perimeter, up to 4,241 um), the longest of them between the channel under the law
memory and the logic north of it; at global route their repeaters still left setup at -0.030 ns.

Completion
----------

The first detailed route was stopped at iteration 43. Its database was routed again from the same
global route with the router stopped at iteration 25 (commit d19afda's setting), which reproduced
the first run's counts exactly and left the same 11 violations. The ECO of commit 1a7f3c2 (the same
script as 119398f) then ran on it, followed by the finishing stage, the GDS with seal ring and fill,
``signoff run`` (all but DRC on 9 jobs with ``--record``, DRC on its own) and the project checks,
by hand with the flow's variables (``flow/backend_stage.py --checks-only``), since the route stage
of this build has no stamp.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - routed, extracted, before the ECO (flow timing, both corners)
     - setup -2.415 ns (TNS -24.818 ns), hold -0.145 ns
   * - ECO repair
     - 20 slew, 16 capacitance and 3 fanout misses found, 10 cells resized, 9 buffers; 62 hold
       endpoints, 69 hold buffers; 4 cells moved from under the route stage's 11 violations;
       234 nets rerouted
   * - ECO router
     - 1,169 violations at the first iteration, 0 at the 13th; four antenna rounds (88, 9, 1 and 1
       nets), then 0 router violations and 0 antenna violations
   * - after the finishing stage (flow timing, extracted)
     - setup -2.345 ns (TNS -22.155 ns), hold +0.030 ns, cell area 851,353 um2, 1,656 hold
       buffers (3.18%)
   * - clock figures after the finishing stage, slow corner
     - ``clk_core`` insertion 2.80 ns, skew 1.32 ns; SRAM leads 0.253 to 0.776 ns; fire-pad spread up
       to 0.219 ns; output link setup 1.316 ns, hold 0.591 ns

The worst path runs from ``u_cfg_decode.address[1]`` to ``u_cfg_decode.law_wdata[3]``. A NOR2 drives
0.66 pF with a 4.3 ns slew (2.85 ns of cell delay and 0.72 ns of wire to its first repeater)::

    2.85    6.88 ^ _53192_/Y (sg13g2_nor2_2)
    1.67    8.55 ^ wire12694/X (sg13g2_buf_8)

The ECO's repair of slew and capacitance left it. That repair judges its changes on the
parasitics that the resizer estimates, and in the ECO session none are estimated, so it falls back
to wire-load models::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The slews and loads that the repair works with are therefore not those of the extracted wires that
sign-off reads. Estimating parasitics from the routed guides ahead of the repair, or repairing from the
SPEF, is the next change to the ECO.

Sign-off found 78 open nets in this database, all of them nets that the ECO's repairs created (69
hold buffers and 9 repair buffers)::

    fail opens: 78 of 49750 signal nets open: net14233 (hold14234/X on Metal1 at 2036.135 673.808 um
    does not reach hold13756/A), ...

The ECO started its incremental global route after the repairs, so the new nets never got a guide
and the detailed router left them alone; its violation count could not show it. The ECO now starts
the incremental route ahead of every edit and stops (FLW-0253) on a signal net without a wire. That
check stops on this database (``78 signal nets have no wire after the ECO: net14200 ...``) and
passes on the route stage's. The corrected ECO has not run yet.

Sign-off and project checks
---------------------------

``signoff run signoff/armyworm.toml -j 9 --record`` on this database, all items but DRC, gave::

    SIGNOFF FAIL armyworm (not signed off): 20 passed; failed: gatesim, crossings, antenna, lvs,
    parasitics; open: routing, slack, clocks, electrical; not run: drc

Two of the failures are rows of ``signoff/pending`` under which nothing failed any more, and are
removed: the final netlist now passes the bench's reset run (the scan-out gate holds the fire pads
low in capture), and no net breaks the antenna rule. The crossing without an entry is the host
link's write pointer, whose top Gray bit synthesis merged with the binary count's, as it already
did for the read pointer; the entry is added. LVS, parasitics and routing fail on the 78 open nets
above.

.. list-table::
   :header-rows: 1

   * - Item
     - r05
     - r08
   * - setup, slow corner
     - -3.149 ns, 270 endpoints
     - -3.156 ns, 63 of 12,426 endpoints (typical +1.606, fast +3.000 ns)
   * - hold, recovery, output hold
     - ``out_valid`` -0.162 ns, recovery -0.019 ns
     - no miss; hold +0.084 ns slow, +0.044 ns fast
   * - slew, capacitance, fanout (slow)
     - 491, 124, 11 pins
     - 16, 13, 0 pins
   * - port skew, clock slew
     - ``clk_core`` link 0.780 ns; 1,372 ps on 144 pins
     - ``clk_adc`` 0.711 ns (limit 0.6, 3 of 66); 175.6 ps on one pin
   * - antenna
     - 1 net
     - 0
   * - power, IR drop
     - 119.8 mW; 0.97%, 0.76%
     - 122.5 mW; 0.97%, 0.77%
   * - firing window, slow (project check)
     - 1.789 ns
     - 1.195 ns (fast 0.470 ns)
   * - SRAM clock lead (project check)
     - 10 of 12 outside
     - 2 of 12 outside (law memory 0.227 ns, FIFO 0.690 ns)
   * - hold buffers (project check)
     - 2.25%
     - 3.08%

The scan shift test passed on all 16 chains, the boundary-scan test 11 of 11 checks and the BIST
test 12 of 12 macros in 5,124 core cycles, all on the final netlist. The reset test, the floorplan
check and the TopMetal2 spacing check passed. The chain definitions built from this database equal
the committed ``views/armyworm_chains.txt``.

``make handoff`` on this database wrote the GDS, the LEF abstract, both netlists, the SDC of every
mode, the SPEF of every corner and the chain file, and stopped at the Liberty models: its check
found the 78 open nets in the SPEF (``leaves 78 drivers without parasitics, such as
fanout14201/X``), so no timing model of this layout was written.

The DRC item, run on its own (``signoff run ... --only drc``, 88 minutes), passed every rule of the
kit's decks on this layout's filled GDS; it leaves out 1,001 markers inside black boxes where a bond
pad meets its I/O cell, as the tool notes.
