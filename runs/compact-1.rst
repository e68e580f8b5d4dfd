Compact 1: the compact outline's first build
============================================

Compact 1 is the first build of the compact outline derivative, ``make signoff
OUTLINE=compact FLOW_THREADS=10 SIGNOFF_THREADS=10`` in a clean clone of
bd33107 with ``build/`` empty. It carries every flow change made for the
derivative at that commit: the outline settings, both ring RAMs in the east
column, the M5 and M6 straps at 4.32 um, one func SDC for the flow and
sign-off, port buffers kept at their pins and in the fence they land in, and
fence adoption of placed cells only. Two later changes are not in it: the
shared Gray bus discovery (377a59d, an ECO input whose discovery gives the same
buses) and the ECO's resizing on routed wires.

Before it, the floorplan was tried alone in the working tree at 6aef066, and
then placed with the fence adoption change of 2a02a0c but without its port
buffer part (compact placement 0 in the runs table).

Floorplan
---------

The floorplan check passed all 129 items on the floorplan-only run, with every
macro fixed and legal and 65.2% utilization at floorplan (window 62 to 68%).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (frozen outline)
     - Compact
   * - Core
     - 235.926 x 117.720 um
     - 206.712 x 103.410 um
   * - Lane tile fence
     - 37.2 x 34.3 um
     - 30.8 x 35.4 um
   * - East column
     - 35.4 um, pass-through only
     - 41.4 um, the two ring RAMs side by side at mid-height, R0
   * - Pass-through fences
     - 34.9 x 10.3 um
     - 40.9 x 7.6 um
   * - Centre band
     - about 47 um, ring RAMs at its west end
     - 33.7 um, no macros
   * - M5 and M6 strap pitch
     - 5.4 um
     - 4.32 um

``make check-floorplan-other`` fails the compact database on the frozen
outline's utilization window, die, core and ring orientation, and the frozen
one on the compact values, in CI on 8552656.

Placement, tree and global routing
----------------------------------

.. code-block:: text

   [INFO FLW-0951] Port buffers: 2361 placed at their pins, 11 of them had stood more than 50 um away, 1810 joined the fence they lie in.
   legalized HPWL         441994.2 u
   [INFO DPL-0022] HPWL after           433952.4 u
   before  func   setup     83.2 ps  hold      8.0 ps  tns hold       0.0 ps
   after   shift  setup     33.6 ps  hold     29.1 ps  tns hold       0.0 ps
   [INFO GRT-0018] Total wirelength: 674747 um

Global routing used 32.7% of the resources with no overflow on any layer. Over
the whole block M5 is 19.8% used and M7 11.8%, so the logic placed under the
pass-through bus routes without overflow there (design review, D4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 7 (frozen)
     - Compact 1
   * - Legalized HPWL
     - 454,817 um
     - 441,994 um
   * - Func setup after the tree (flow's estimate)
     - not comparable (route 7's flow gave the scan inputs 10%)
     - +83.2 ps
   * - Global route
     - 663,857 um, 23.9%, no overflow
     - 674,747 um, 32.7%, no overflow
   * - Stage times (threads)
     - place 534 s, tree 1,270 s, global route 745 s (14)
     - place 439 s, tree 957 s, global route 753 s (10)

The placement picture (compact-1-placed.png) shows the health logic spread over
the whole centre band and into the east column above and below the rings, and
some of it in the channels between the lane RAM pairs. The first stage of the
pass-through holds the north-east corner and the second the south-east corner.

.. image:: compact-1-placed.png

At the placement of compact placement 0, before the port buffer fix,
``flow/handoff/check_port_buffers.tcl`` found 823 of 2,361 port buffers beyond
6 um, the worst 11.0 um (``pass_in[42]``). Most are in the pass-through fences,
which are 2.7 um lower than release 1.0's and hold their 520 buffers beside 520
flops. That check was not run on compact 1's placement.

Detailed routing, ECO and sign-off
----------------------------------

The run had not reached detailed routing's end when this record was written.
