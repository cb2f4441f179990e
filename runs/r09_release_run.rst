Run r09: release run
====================

The release run builds the pipelined RTL (commit bcc099a) with the floorplan and flow of run r08
from a clean clone with an empty build folder, on 8 threads. It went in three invocations of make
in the same clone, each at the commit then current:

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Result
   * - d19afda
     - ``make route NUM_CORES=8``
     - synthesis to detailed route in 2 h 2 min; route stage stamped
   * - 119398f
     - ``make signoff NUM_CORES=8``
     - stages through route found unchanged by their content hashes; the ECO stopped by hand after
       45 minutes, its router at iteration 9 of 25 with 39 violations
   * - 8f846ff
     - ``make signoff NUM_CORES=8``
     - stopped by hand in its ECO: its router limit of 6 still runs iteration 6, the slow one
   * - 0e56e3d
     - ``make signoff NUM_CORES=8``
     - the ECO stopped with an error (DRT-0352) after its first round of moves; make stopped

The commits after d19afda change only the ECO script, the chain definitions and documents, so the
stages from synthesis to route are the ones a single run at any of them would make. The run did
not reach the GDS, so release 1.0 was not made from it.

Flow figures
------------

Synthesis, placement and the tree reproduced run r08 exactly (same database checksums through
detailed placement, same logs through global route). The two runs part in detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - r08
     - r09
   * - after the tree: setup, hold (both corners)
     - +0.006, +0.050 ns
     - +0.006, +0.050 ns
   * - global route: setup, hold, overflow, cell area
     - -0.030, -0.416 ns, 0, 850,046 um2
     - -0.030, -0.416 ns, 0, 850,046 um2
   * - detailed route, router stopped after iteration 25
     - 11 violations (rerun with the limit)
     - 7 violations
   * - routed, extracted, before the ECO: setup WNS, TNS, hold
     - -2.415, -24.818, -0.145 ns
     - -2.428, -25.062, -0.148 ns

The route stage took 110 minutes, 97 of them in the detailed router.

The ECO
-------

Run r08's ECO (commit 119398f's script, on r08's route-stage database) moved the four cells under
its 11 router violations (a tie cell abutting a leaf clock buffer, the buffer, and two gates under
another clock buffer), rerouted 234 nets and reached 0 router violations in 13 iterations, then 0
after four antenna rounds. That session then stopped on a read error: the script had been edited
while OpenROAD was reading it, since OpenROAD reads a script as it runs it. Its database was not
written.

The first ECO of r09 moved four cells under seven violations and rerouted 237 nets, and its router
went from 1,485 violations to 92 after iteration 5, then spent 16.5, 4.4 and 12.8 minutes on
iterations 6 to 8 (92, 41, 39 violations), each guides-tiles iteration on a single worker::

    [INFO DRT-0195] Start 6th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 92.
    [INFO DRT-0267] cpu time = 00:16:43, elapsed time = 00:16:34, memory = 4359.70 (MB)

The ECO of commit 0e56e3d stopped each router run after iteration 4 (the router's end iteration
is inclusive: a limit of 6 runs iteration 6) and cleared what was left in rounds: the cells under
each violation moved with two free sites kept on either side, their nets and the nets named in the
violation were routed again, and the antenna repair followed. The first route left 118 violations
and 91 nets over the antenna rule; the round moved 49 cells and routed their nets again (2,242
violations at the router's first iteration, 416 after the fifth), and the router run after the
antenna repair stopped at once::

    [ERROR DRT-0352] Input route guides are congested.
    Error: eco.tcl, 230 DRT-0352

The moves reroute several hundred nets, and with the antenna diodes the incremental global route
had no room left. Commit 1a7f3c2 returns to the ECO of 119398f, which cleared run r08's database.
The sign-off figures of this session come from run r08's database finished with it (run r08's
record).
