Run r14: whole runs of the ECO candidate, lost in detailed routing
===================================================================

Two whole runs of the candidate for the next release were started from empty builds at 4 threads
and were lost with their build machine while the detailed router ran. Neither reached the ECO, the
GDS or sign-off, so neither has a routed figure. What they did decide is below, from their stage
reports as read during the runs.

.. list-table::
   :header-rows: 1

   * - Build
     - Content
     - Clock trees and repair (flow timing)
     - Global route (flow timing)
   * - a
     - commit 18b5e1e (ECO on corner-scaled extraction), with the fire pads' select and pad
       buffers of commit fbe9689 added to its ECO before that stage ran
     - setup +0.009 ns, hold +0.047 ns, 908 hold buffers: the same figures as run r11's tree
       stage, on another machine
     - setup +0.022 ns, hold +0.046 ns, no overflow: the same as r11's
   * - b
     - the tree of commit 6abb568 (the ADC's falling-edge capture registers on a branch of their
       own)
     - setup +0.009 ns, hold +0.047 ns, 783 hold buffers, cell area 790,547 um2
     - setup +0.035 ns, hold +0.050 ns, 1,166 hold buffers, no overflow

What they decided
-----------------

- Build a repeated run r11's stages to the global route with the same figures on a different
  machine at the same thread count, so a stage repeats across machines as it does on one.
- The fire pads' select and pad buffers (``flow/fire_select_buffers.tcl``) were first judged on
  build a's tree database with placement estimates: the fire window fell from 1.569 to 0.762 ns at
  the slow corner and from 0.615 to 0.345 ns at the fast corner, the pads' input slews from 1.93 to
  0.09 ns. These are estimates before routing; the routed figures come from run r16.
- Build b's ADC branch took the spread of the 66 ADC port registers on the placed tree from
  -0.525/+0.540 ns to -0.297/+0.263 ns about their mean (budget 0.6 ns), and routed globally with
  no overflow and met setup and hold at global route.

Both were started again whole, from the commit that carries both changes, as run r16.
