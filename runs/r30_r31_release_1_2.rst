Runs r30 and r31: revision 2's route on guides past the start wires
===================================================================

Both runs worked in run r29's clone, whose release 1.1 layout is r27's to the digit
(``runs/r29_release_1_2.rst``). Each was ``make signoff-rev2 NUM_CORES=4 ECO1_THREADS=8
ECO1_SIGNOFF_ARGS=--record``: every release 1.1 stage reported its inputs unchanged and did not
run, and the revision's logic step, whose inputs did not change either, did not run again. Release
1.1's own sign-off was not run again; r29's stands for the same layout. Neither run reached the
revision's sign-off, and both were stopped by hand in their detailed route.

- **r30**, commit 4dadc5a, started at 03:43 (UTC, 2026-12-28): the cones' last gates held by the
  start registers that they drive (39b03bb), guides of a global route with each start wire
  segment that crosses a gcell boundary blocking its own track (cfed82e, ``route_wires.py``),
  half of Metal2 kept for those guides, and no new cell in a 50 um square that start cells cover
  over 60% (4dadc5a). It repeated trial ``t38`` to the digit: 1,572 new cells, 152 of 998
  squares blocked, 109,895 gcells of guide for 66,561 of half perimeter, and the router at
  16,754, 8,271, 7,818, 3,579, 2,561, 2,082, 1,623 and 1,216 violations after eight iterations
  of up to 10 minutes each. It was stopped at 04:50, since its route alone would have run past
  the session.
- **r31**, commit 20a5f58, started at 04:54: the guides with placement's layer adjustments, and
  the new nets repaired on the guides' parasitics before the detailed route
  (``route_grepair.tcl``). The repair took the revision from -8.37 ns to -0.01 ns at slow on the
  guides (hold -0.31 ns at slow on the same estimate, with the start nets on their release
  guides), adding 133 cells, resizing 49 and removing one; 590 nets changed. Those nets took
  guides of a global route that did not see the other listed nets, which had no wires in that
  session, and the router stood at 18,858, 9,183, 8,319 and 4,798 violations after four
  iterations (trial ``t39``, the same placement and guides with no repair: 13,624, 5,434, 5,117,
  1,349). It was stopped at 05:26.

The clock-tree, frozen, bench and sign-off items of the revision did not run in either.

What the runs found
-------------------

- The incremental global route of a routed database blocks the whole gcell edge beside each
  start wire, a pin's via and stub as well, so where the new cells sit among start pins it finds
  no room on Metal2 and Metal3 and sends nets round: 1,084 mm of guides for the 2,071 nets of
  r29's placement, where the same nets with the start wires' tracks blocked take 79,694 gcells
  of guide for 49,318 of half perimeter and none goes over four times.
- The short guides cost the detailed router: the new logic crowds one patch east of a delay
  memory (5,033 of 5,294 violations after four iterations, 77% on Metal2, 60 to 70% of each
  50 um square covered by start cells). Keeping the new cells out of such squares and half of
  Metal2 for the guides took the router from 4,026 to 2,561 violations after five iterations,
  still too slow for a session.
- Guides with placement's adjustments converge faster (499 after six iterations) but send 62
  nets over four times round: -16.44 ns at slow on the routed extraction. The repair on the
  routed extraction cannot mend such nets, since the X1 complex gates that drive them have no
  larger size and the repair does not buffer on read parasitics (trial ``t32``: -20.99 ns
  before it, -20.957 ns after it). A repair on the guides' parasitics does buffer them
  (-8.37 ns to -0.01 ns). Its nets must take their guides from one global route with the other
  listed nets: with guides of their own the router stood at 4,798 violations after four
  iterations (run r31), and with one route for all 2,223 nets it came down to 20 after fourteen
  (trial ``t42``). That route moves some repaired nets, and the guides then time at -0.826 ns at
  slow, so the repair has to run again on them.
- The ECO's cells-added goal is at most 1,691 (design plan, section Revision 2 ECO: 10% of the
  patch's cells and split buffers for the repair). The place step of runs r30 and r31 left
  1,572 new cells and the repair on the guides added 133 and removed one, 1,704 in all before
  the repair on the routed extraction, so a layout of the present scripts would miss that goal
  unless the bound's derivation takes in the repair on the guides.
- No layout of the present scripts exists, and none of them has run the clear, antenna, fill,
  GDS, timing, clock-tree or sign-off steps of the revision. The commits after run r31 are
  d4cae64 (one global route for every net after the repair) and 7d19460 and 3a4017d (shared
  procedures, the same results on trials ``t43`` and ``t44``).

Trials and probes
-----------------

Every trial below ran by hand on run r29's release 1.1 layout (the same as r27's to the digit)
and the revision's logic step; each used 4 or 8 threads (3 for ``t34``).

.. list-table::
   :header-rows: 1

   * - Trial
     - What it tried
     - Outcome
   * - ``t32``
     - r29's placement (54b73fa); the incremental global route of the route session with no layer
       adjustment
     - guides of 794 mm against 1,084 mm with the release's adjustments; router 11,562 to none
       in nine iterations (1,305 s), 4,141 mm of wire; routed extraction -20.99 ns at slow. The
       repair on that extraction resized 173 cells and added one buffer and left -20.957 ns (the
       X1 complex gates on the detoured nets have no larger size); its route of 598 nets (440 on
       whole-design guides) stood at 1,561 after seven iterations and was stopped
   * - ``t33``
     - the logic and place steps with a start load of a new cell's output pulling sixteen times
       (39b03bb), the same route
     - the readback cone's last gate 90 um from its register (325 um before); routed clean in
       nine iterations; routed extraction -16.81 ns (a new X1 gate at 11.7 ns of slew into a
       tracker's ``stale_read``); stopped in the repair's route
   * - ``t34``
     - ``t33``'s placement, every listed net on the whole-design guides
     - 17,946, 9,527, 9,030, 5,024 violations after four iterations; stopped
   * - ``t36``, ``t37``
     - ``t33``'s placement; guides of a global route with each start wire segment that crosses a
       gcell boundary blocking its track (cfed82e), the release's adjustments
     - 79,694 gcells of guide for 49,318 of half perimeter, none over four times; router 18,255,
       10,538, 9,854, 5,294, 4,026, 3,316, 3,023 after seven iterations. ``t37`` stopped after
       four iterations to read the markers: 5,033 of 5,294 in one 200 by 400 um patch east of a
       delay memory (x 2000 to 2200 um, y 1000 to 1400 um), 77% on Metal2, where start cells
       cover 60 to 70% of each 50 um square
   * - ``t38``
     - the same guides with half of Metal2 kept, and no new cell in a 50 um square that start
       cells cover over 60% (4dadc5a; run r30 repeated it to the digit)
     - 152 of 998 squares blocked, 1,572 new cells; 109,895 gcells of guide for 66,561;
       router 16,754, 8,271, 7,818, 3,579, 2,561, 2,082, 1,623, 1,216 after eight iterations,
       up to 10 minutes each; stopped
   * - ``t39``
     - ``t38``'s placement, the guides with placement's adjustments (0.65, 0.5, 0.15, 0.15), six
       iterations
     - 142,529 gcells of guide, 62 nets over four times their half perimeter; router 13,624,
       5,434, 5,117, 1,349, 763, 499, 325 left; routed extraction -16.44 ns at slow
   * - ``t40``
     - ``t38``'s placement: the session's incremental route with no adjustment, and the 434 nets
       that it sent over twice round on ``t38``'s guides
     - 14,644, 5,951, 5,551, 2,660, 1,994; stopped
   * - ``t41``
     - ``t39``'s guides, and the new nets repaired on their parasitics before the detailed route
       (20a5f58; run r31 repeats it)
     - -8.37 ns at slow on the guides before the repair, -0.01 ns after it, 133 cells added, 49
       resized, one removed; stopped when run r31 started
   * - ``t42``
     - run r31's repaired database, every listed net and the repair's nets (2,223) routed
       globally again together (d4cae64)
     - 140,247 gcells of guide for 77,049 of half perimeter; router 13,533, 5,235, 5,037, 1,034,
       811, 571, 514, 380, 210, 178, 127, 32, 20 and 20 after fourteen iterations (up to 4
       minutes each), stopped there. On these guides the revision times at -0.826 ns at slow
       (TNS -3.257 ns), against -0.01 ns on the guides that the repair saw
   * - ``t43``, ``t44``
     - the scripts with shared procedures (7d19460, 3a4017d): the repair on the guides on run
       r31's placement, the guide step on its result, and the repair on the routed extraction on
       ``t39``'s layout
     - the same cells, nets and guides as run r31 and ``t42`` (133 added, 49 resized, one
       removed, 2,223 nets, guide files equal byte for byte); 10 cells added and 201 resized on
       ``t39``'s layout

Probes of the global route on the same placements (one thread, no detailed route):

- The incremental route in the routed database, the release's adjustments: 1,084 mm of guides
  for the 2,071 nets of r29's placement, 176 nets over four times their half perimeter and 14
  over sixteen, 187 overflow; with no adjustment 794 mm, 82 and 1, 28 overflow.
- The same nets with every start wire taken out and nothing in their place: 69,972 gcells of
  guide for 49,318 of half perimeter (the length with no start net in the way).
- ``read_guides`` of the start nets' own guides into the global router after their wires were
  taken out, then the incremental route: the router stopped on a new net (GRT-0183, heap
  underflow in the 3D maze route) in three forms of the probe, so the start nets' use of the
  grid is given by their wire segments instead.
- ``estimate_parasitics -global_routing`` on a database with the guide step's guides put on the
  listed nets: -8.367 ns at slow, against -8.394 ns in the guide step's own session, so the
  repair can run on the placed database with its wires.
