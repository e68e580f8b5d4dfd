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

Detailed routing and ECO
------------------------

Detailed routing converged in nine passes (27,537, 3,913, 2,961, 149, 63, 3, 2,
2 and 0 violations) to 543,691 um of wire, against route 7's 530,762 um, in
4,889 s on 10 threads. The ECO stage then found nothing to repair:

.. code-block:: text

   measured func  setup     79.3 ps  tns       0.0 ps  hold      6.8 ps  tns       0.0 ps  slew misses 0
   measured shift setup     63.1 ps  tns       0.0 ps  hold      6.9 ps  tns       0.0 ps  slew misses 0
   eco: eco_0.odb passed on as 5_route.odb

So no repair round ran, and the resizing on routed wires (aa146f2, not in this
build) had nothing to show here. The widest Gray bus spread the ECO measured at
SS is 72.0 ps (lane 1 read pointer), under its 85 ps bound. The flow took 8,007 s
to the final GDS.

.. image:: compact-1-routed.png

Port buffers
------------

The port buffer check was run by hand on the ECO's database (5_route.odb). The
119 west-edge buffers of route 7 now stay in the west column, but the lane
tiles and pass-through fences are filled to 70% and their legalizations push
the buffers further from the pins than in release 1.0.

.. code-block:: text

   distance: worst 15.44 um (rx_data_4[93], input1894), 1350 beyond 6.00 um
   FAIL: 1350 of 2393 port buffers beyond 6.00 um of their pins, 0 ports without a buffer, 0 other problems

With a limit of 10 um 30 stay beyond, with 12 um 2, and all lie within 16 um.
At placement the worst was already 11.0 um (``pass_in[42]``), with 823 beyond 6
um. The cells of the 0.128 um pass-through pin pitch and of the 0.19 um lane
pin pitch need several rows each, and the legalizer gives them no priority
over the flops of the same fence. The 6 um target needs the port buffers
packed at their pins and held there before the fences are legalized, which is
the next flow change.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 399 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1304 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for spree_lhm_compact: run once with --record, and commit it
   SIGNOFF FAIL spree_lhm_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but the record passed. The record check compares a run with its
configuration's rows in runs/signoff.csv, and the compact outline has none yet,
because this run was made without ``--record``. The derivative's recording run
is the clean build that includes every change after bd33107.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Route 7 (frozen)
     - Compact 1
   * - Die
     - 29,281 um2
     - 22,703 um2
   * - Setup, func SS
     - +51.6 ps
     - +79.9 ps
   * - Setup, worst of both modes
     - +51.6 ps (func)
     - +47.8 ps (shift SS)
   * - Hold, worst (FF)
     - +7.1 ps
     - +6.6 ps
   * - Static IR drop
     - 2.38%
     - 2.45%
   * - Cell area
     - 11,061.7 um2
     - 11,004 um2
   * - Wire
     - 530,767 um
     - 543,690 um
   * - Power (sustained workload, TT)
     - 114.0 mW
     - 113.6 mW
   * - core_clk mean arrival, SS
     - 286.6 ps
     - 269.9 ps
   * - DRC markers in rules that stock blocks break too (not judged)
     - 31,692
     - 32,404

The static IR drop stayed under 3% with the closer M5 and M6 straps. Release
1.0's 2.38%, scaled by the 29% higher current density, would have been about
3.1% on release 1.0's grid. The drop map (the sign-off's
``ir/VDD.voltage.csv``, binned in 30 x 25 um tiles) puts the worst of it in the
lane RAM band, 13 to 17 mV between 25 and 75 um up, with the worst point at
``g_lane[1].u_ram/u_high`` (17.2 mV on VDD, 14.5 mV on VSS). Elsewhere the rows
drop 3 to 7 mV. The drop is set by the RAM pairs' own supply connection through
the SRAM grid's M5 straps rather than by the rows.

Own checks and hand-off
-----------------------

The own checks and ``make handoff`` ran after the sign-off inside the same
``make signoff``, which ended ``make signoff: 13274 s, status 1``.

.. list-table::
   :header-rows: 1

   * - Check
     - Compact 1
   * - Gray buses (``make report-gray``)
     - pass: 234.6 ps, 72.0 ps spread at SS; 122.9 ps, 44.2 ps at FF
   * - Clock trees (``make report-clock-tree``)
     - **fail**: core tree 334.2 ps insertion with 178.5 ps skew at SS; lanes
       148.4 to 163.7 ps, 18.9 to 28.7 ps skew; apb 144.5 ps, 9.9 ps
   * - SLVT share (``make report-cells``)
     - pass: 24.9% of 79,764 logic cells
   * - Scan shift, 16 chains (``make scan-sim``)
     - pass: 1,374 shift cycles; the netlist check finds every scan flop on a
       chain and every SE pin on ``scan_en``
   * - Four-state reset (``make xcheck``), pass-through (``make pass-check``)
     - pass, 520 of 520 bits
   * - Hand-off (bd33107's, func models only)
     - pass, status 0: func models within 0.5 ps at SS, TT and FF (route 7:
       1.8 ps), abstract and SPEF checks pass

.. code-block:: text

   core_clk       7428     12     334.2   178.5  FAIL   u_health/g_engine[1].u_engine/bias_1[14]$_DFFE_PP_/CLK
                                  155.7                 g_lane[4].u_ram/u_high/rclk

The core tree's skew miss comes from lane 4's two read clock pins. post_cts.tcl
hangs each SRAM clock pin on the nearest net of its tree that clocks registers,
and for lane 4, next to the east column, that was ``clknet_1_0__leaf_core_clk_m``,
two buffers from the root, which also clocks a few registers. The pins were
clocked 179 ps before the latest register. The core tree has one register net at
depth 2, one at 6 and 482 at 7, and post_cts.tcl now takes only the deepest
(2ddf0a2). A placement and tree of the compact outline with that change put
both pins on ``clknet_leaf_465_core_clk_m_regs``, 17.9 and 24.9 um from its
driver. The skew with the change has not been measured on a routed block.

What stays open
---------------

- The record check needs the derivative's recording run, with ``--record``.
- The core tree's skew, fixed in the flow and not yet shown on a routed block.
- The port buffers at the compact outline's 70% fences (signoff/pending,
  ``handoff-port-buffers-compact``).
- The changes after bd33107 (ECO resizing on routed wires, the shared Gray bus
  discovery, the shift models and the port buffer check in the hand-off, and
  the SRAM clock pins) have not run in a compact build.
- Release 1.0's outline has not signed off again with the scripts that both
  outlines share.

