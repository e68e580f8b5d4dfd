Compact 3: the derivative's recording run
=========================================

Compact 3 is ``make signoff OUTLINE=compact FLOW_THREADS=14 SIGNOFF_THREADS=12
SIGNOFF_ARGS=--record`` in a clean clone of 577c102 with ``build/`` empty and
an empty ``HOME``. It carries every change made for the derivative: the outline
settings, both ring RAMs in the east column, the M5 and M6 straps at 4.32 um, one
func SDC for the flow, sign-off and hand-off, port buffers packed at their pins
and held there (2a46bcb, 577c102), fence adoption of placed cells only, the
shared Gray bus discovery, the ECO's resizing on routed wires, the SRAM clock
pins on the deepest register nets of their tree, and the hand-off's shift
models and port buffer check. No stage was resumed or copied.

Shared scripts
--------------

Release 1.0's outline runs the same scripts, and the changes above are not
confined to the derivative's settings (flow/outline_compact.mk): the func SDC,
the port buffers, the fence adoption, the ECO and the tree's SRAM pins apply to
both outlines. The rule chosen is therefore the other one: release 1.0's
outline signs off again with them, in one ``make signoff``, before release 1.1
is tagged.

Placement and tree
------------------

Placement is the same as compact 2's, cell for cell (the same legalized
wirelength and picture, compact-2-placed.png): 2,361 port buffers held within
3.05 um of their pins. The buffers stay don't-touch through the placement's
repair and are then released:

.. code-block:: text

   [INFO FLW-0951] Port buffers: 2361 held at their pins, worst 3.046 um from the pin, 1809 joined the fence they lie in.
   [INFO FLW-0954] Port buffers: 2361 released for resizing and for hold repair in front of them.
   [INFO FLW-0951] Port buffers: 32 held at their pins, worst 1.960 um from the pin, 32 joined the fence they lie in.
   before  shift  setup     31.8 ps  hold    -85.9 ps  tns hold   -1900.0 ps
   after   shift  setup     31.8 ps  hold     30.4 ps  tns hold       0.0 ps
   before  func   setup     74.9 ps  hold      8.0 ps  tns hold       0.0 ps

The tree stage's func hold repair inserted 2,629 hold buffers. With the pin nets
don't-touch, they stand behind the input buffers, not between pin and buffer.
Global routing used 32.3% of the resources with no overflow on any layer (M5
18.9%, M7 11.3%; compact 1: 32.7%, 19.8%, 11.8%), 667,529 um.

Detailed routing and ECO
------------------------

Detailed routing converged in nine passes (27,339, 3,487, 2,837, 238, 32, 26,
26, 4 and 0 violations) to 536,146 um in 4,202 s on 14 threads. The ECO found
nothing to repair:

.. code-block:: text

   measured func  setup     74.1 ps  tns       0.0 ps  hold      5.1 ps  tns       0.0 ps  slew misses 0
   measured shift setup     59.7 ps  tns       0.0 ps  hold      5.1 ps  tns       0.0 ps  slew misses 0
   eco: eco_0.odb passed on as 5_route.odb

So no repair round ran, and the ECO's resizing on routed wires had nothing to
act on here; it has been shown only on a copy of route 7's first ECO database
(one swap cleared both slew misses). The widest Gray bus spread the ECO measured
at SS is 63.8 ps (lane 4 read pointer). Stage times: synthesis 87 s, floorplan
110 s, placement 502 s, tree 1,056 s, global route 747 s, detailed route
4,202 s, ECO 477 s, finishing 309 s; 7,491 s in all.

.. image:: compact-3-routed.png

Port buffers
------------

``flow/handoff/check_port_buffers.tcl`` on the ECO's database:

.. code-block:: text

   ports: 2404 in all, 2 supply, 9 exempt, 2393 to cover; 2393 port buffers found
   distance: worst 3.05 um (pass_out[516], output2980), 0 beyond 6.00 um
   PASS: all 2393 port buffers within 6.00 um of their pins, the worst at 3.05 um

Compact 1 had 1,350 beyond 6 um, the worst 15.4 um. No port buffer was resized
after placement: the same three buffers are wider than BUFx2 as at placement.

Sign-off
--------

The sign-off ran inside the same ``make signoff`` after the flow, on 12
threads, and wrote the record (1,910 s to its last group):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 355 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  drc          3 of 3 items passed, 937 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spree_lhm_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Route 7 (frozen)
     - Compact 1
     - Compact 3
   * - Die
     - 29,281 um2
     - 22,703 um2
     - 22,703 um2
   * - Setup, func SS
     - +51.6 ps
     - +79.9 ps
     - +74.8 ps
   * - Setup, worst of both modes
     - +51.6 ps (func)
     - +47.8 ps (shift SS)
     - +40.6 ps (shift SS)
   * - Hold, worst (FF)
     - +7.1 ps
     - +6.6 ps
     - +5.1 ps
   * - Static IR drop
     - 2.38%
     - 2.45%
     - 2.45% (17.2 mV)
   * - Cell area
     - 11,061.7 um2
     - 11,004 um2
     - 10,997.9 um2
   * - Placed cells
     - 80,932
     - not recorded here
     - 80,350
   * - Wire
     - 530,767 um
     - 543,690 um
     - 536,147 um
   * - Power (sustained workload, TT)
     - 114.0 mW
     - 113.6 mW
     - 113.6 mW
   * - core_clk mean arrival, SS
     - 286.6 ps
     - 269.9 ps
     - 265.3 ps
   * - DRC markers in rules that stock blocks break too (not judged)
     - 31,692
     - 32,404
     - 32,602

The worst setup figure, +40.6 ps in shift at SS, is the 500 ps bound from
``core_rst_n`` to the first stage of the core reset synchronizer (through its
held port buffer ``input724`` and one repair buffer), 7.2 ps less than compact
1's worst; the path was not compared with compact 1's. The static IR drop is
the same as compact 1's, with the worst point at the lane RAM band.

Own checks and hand-off
-----------------------

The own checks and ``make handoff`` ran after the sign-off inside the same
``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Compact 3
   * - Gray buses (``make report-gray``)
     - pass: 236.2 ps, 63.8 ps spread at SS; 123.9 ps, 39.7 ps at FF
   * - Clock trees (``make report-clock-tree``)
     - pass: core tree 315.7 ps insertion with 67.1 ps skew at SS (205.2 ps,
       50.0 ps at FF); lanes 148.2 to 165.8 ps, 19.5 to 26.7 ps skew; apb
       141.7 ps, 7.6 ps
   * - SLVT share (``make report-cells``)
     - pass: 25.0% of 79,689 logic cells
   * - Ten worst func setup endpoints (``make report-worst-setup``)
     - ``fov_far_map`` inputs into the crossbar, +83.8 ps first
   * - Scan shift, 16 chains (``make scan-sim``)
     - pass: 1,374 shift cycles; 13,231 of 13,231 scan flops on the chains,
       13,231 SE pins driven from ``scan_en``
   * - Four-state reset (``make xcheck``)
     - pass: failover request at 1,700 ns, epoch 1, map 68c; 1,817 core
       cycles, 0 errors
   * - Pass-through (``make pass-check``)
     - pass, 520 of 520 bits, two ``core_clk`` stages
   * - Hand-off (``make handoff``, 2,503 s, status 0)
     - pass: func models 61 of 61 arcs within 0.3 ps at SS, TT and FF; shift
       models 66 of 66 within 0.4 ps; abstract, netlist and SPEF pass; port
       buffers all 2,393 within 6 um, the worst at 3.05 um; manifest of 28
       views (commit 577c102, with the record's runs/signoff.csv as the
       local change)

``make signoff`` ended ``make signoff: 13541 s, status 0``.

.. code-block:: text

   core_clk       7428     12     315.7    67.1  pass   g_lane[0].u_ram/u_low/rclk
                                  248.6                 u_crossbar/capture_data[520]$_DFF_P_/CLK

Compact 1's core tree skew, 178.5 ps, came from lane 4's read clock pins on a
net two buffers from the root. With the SRAM pins on the deepest register nets
only (2ddf0a2), the latest sink of the core tree is now an SRAM read clock pin
and the skew is 67.1 ps at SS. Route 7's core tree had 41.6 ps.

Release run
-----------

runs/signoff.csv with compact 3's figures was committed (ea6007b), and
``signoff run signoff/spree_lhm_compact.toml --release`` ran at ea6007b on the
same database, in a second clone whose ``build/`` pointed at the first (8
threads, beside the own checks, 2,592 s to its last group):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spree_lhm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The design, bench, constraints and flow of ea6007b are those of 577c102.

What stays open
---------------

- Release 1.0's outline has not signed off with the scripts it now shares with
  the derivative (the func SDC, the held port buffers, the fence adoption, the
  ECO and the tree's SRAM clock pins). The issue's rule asks for one ``make
  signoff`` of that outline before release 1.1 is tagged, so v1.1 is not
  tagged (signoff/pending, ``frozen-outline-rebuild``).
- The ECO's resizing on routed wires had nothing to act on in any compact
  build: compact 1 and compact 3 both needed no repair.
- From the tree stage on, a resized held buffer could overlap its neighbour
  and would fail the legality check; no port buffer was resized after
  placement in compact 3.

After compact 3
---------------

CI on ea6007b stopped in release 1.0's placement: the placement's
``repair_design`` could not put a buffer in front of an output's held buffer,
which was don't-touch through that repair (``RSZ-3006`` on ``net2248``, whose
only load is ``output2249``). 63c4f43 makes no port buffer don't-touch, only
the pin nets, and packs all port buffers again at their final sizes after the
placement's repair. The tree stage and everything after it are unchanged.

The compact placement of 63c4f43, made by CI on 6 threads, is compact 3's
placed database cell for cell and net for net (every instance's master,
location, orientation, status and fence, and every net's pins, compared by a
dump of both databases; the only difference is the clone's path in one net
name that synthesis derives from a source file). The global placements of 6
and 14 threads are identical in the same way. Compact 3 therefore stands for
the flow of 63c4f43, whose later stages read the same database with the same
scripts. Release 1.0's outline places at 63c4f43 with all 2,361 port buffers
within 3.04 um of their pins (legalized 451,834 um; route 7 454,817 um).
