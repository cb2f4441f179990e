Run r18: corner-scaled estimates before routing, routed
=======================================================

Run r15 stopped in global route on the router's GRT-0183 (heap underflow on a root clock net),
after the project's repair at global route had buffered 227 nets. Run r18 is the same trial, whole,
on the candidate commit fc41003 (the commit of run r16), from an empty build at 4 threads:

- the wire estimates of the slow and fast corners scaled by 1.12 and 0.88 (the sign-off
  extraction's factors) before the placement repair, the clock trees and global route, as in
  run r15 (``corner_rc.tcl``, sourced from the placement, tree and global-route hooks);
- the tree's non-default rules taken off the clock nets before the repair at global route, since
  the global router's heap underflow on a clock net is reported to go away with them off. The
  hook took them off 137 nets.

It was a trial: neither change is committed. Sign-off ran with 4 jobs and ``--record`` in the
trial's clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r18 (flow timing, slow setup and fast hold)
     - Run r16, nominal estimates
   * - clock trees and repair
     - setup -0.162 ns, hold -0.073 ns, 726 hold buffers
     - +0.009, +0.047 ns, 783
   * - global route and its repair
     - no GRT-0183; no overflow; setup -0.608 ns, hold +0.024 ns, 1,128 hold buffers. The repair
       had reached +0.012 ns, and the hold repair and reroute after it left one path into the
       output FIFO's data pins (an ``sg13g2_o21ai_1`` and an ``sg13g2_a22oi_1`` driving long
       wires, 3.03 and 2.11 ns)
     - +0.035, +0.050 ns, 1,166
   * - detailed route
     - 0 violations
     - 0
   * - ECO
     - routed -3.150 ns before it, -0.521 ns after its setup repair; 279 nets rerouted, 0 router
       violations after three antenna rounds; final -0.081 ns (finishing report, nominal wires)
     - -2.430, 0.000; final +0.325 ns
   * - sign-off, slow setup
     - **-0.936 ns, 3 of 12,424 endpoints**, 1.357 ns in all (``u_out_fifo.lost_pending`` to the
       FIFO's ``A_DIN[3]``)
     - -0.228 ns, 1 endpoint
   * - sign-off, electrical at slow
     - 5 slew pins (worst 4.43 ns at ``_45067_/A2``), 3 capacitance pins (``tdo`` pad,
       ``fanout13378/X`` at 385 fF)
     - 9 and 3
   * - fire window (project check)
     - 0.738 ns at slow, 0.308 ns at fast: pass
     - see run r16
   * - SRAM clock lead (project check)
     - 3 of 12 outside at slow: ``u_delay[0]`` 0.605, output FIFO 0.804, ``u_zone[1]`` 0.821 ns
     - see run r16

The sign-off run did not finish: the machine ran out of memory while three sign-off runs and a DRC
ran side by side, and the kernel ended this one's process after its gate simulation (7.7 GB
resident). Its later items (DRC, mutants, clocks, record and the rest) have no result. The chain
definitions writer also stopped on the final database (``chain_defs.tcl`` line 97, a missing net
handle after chain 13), and so did the scan-shift test's chain check. That fault was not traced,
since the trial was rejected on setup.

What it decided
---------------

Corner-scaled estimates ahead of routing make the flow's figures honest earlier: global route read
-0.608 ns where the nominal estimates read +0.035 ns. They did not make the layout faster. Sign-off
setup came out 0.71 ns worse than run r16's, because the repairs at global route and in the ECO
could not close the one path into the FIFO that the estimates exposed. The repairs before routing
stay on nominal estimates, and the ECO, which times each corner on its scaled extraction, stays
where the corners' capacitance enters. The global router's fault no longer stands in the way of
the trial.
