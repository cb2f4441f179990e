Run r15: corner-scaled wire estimates before routing (trial d of run r13, whole)
================================================================================

Run r13 found that the flow's repairs before routing time both corners on the platform's nominal
wire capacitance, while sign-off extracts the slow corner with 12% more and the fast corner with
12% less. Its trial d, which scales the estimates per corner ahead of the placement repair, the
tree and global route, was lost with the build machine after the tree stage. Run r15 ran it again,
whole, from an empty build of commit 18b5e1e with the trial's hooks added (``set_layer_rc`` and
``set_wire_rc -corner`` from the platform's values, times 1.12 at slow and 0.88 at fast, sourced
at the end of the hooks before the placement repair, the tree and global route), at 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result (flow timing, slow setup and fast hold)
   * - clock trees and repair
     - setup -0.162 ns, hold -0.074 ns, 833 hold buffers (run r14 with nominal estimates: +0.009
       and +0.047 ns, 908); the same figures as trial d of run r13, so the stage repeated
   * - global route
     - the first global route had no overflow; the project's repair on the global routes
       (``grt_post.tcl``) buffered 227 nets, and the incremental route after it stopped the run:

       ``[ERROR GRT-0183] Net clknet_0_u_core.u_host_link.u_entry\[0\].entry_clk: heap
       underflow during 3D maze routing.``

The error is the global router's own: its 3D maze search ran out of candidates on one clock net
and aborted rather than keep that net's route. It is a known fault of the installed OpenROAD
(26Q2); the router was changed after that version to restore the affected edges and go on. The
run stopped there, so corner-scaled estimates before routing have no routed result. The repairs
before routing stay on nominal estimates; the ECO, which times on corner-scaled extractions, is
where the corners' capacitance now enters (runs r13, r16 and r17).

Run r18 ran the trial again on commit fc41003 with the tree's non-default rules taken off the clock
nets before that repair; the global router then went on without the fault
(``r18_corner_estimates_routed.rst``).
