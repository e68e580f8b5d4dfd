Route 9: release 1.2 laid out afresh
====================================

Route 9 is release 1.0's RTL with eco/rtl.patch (``FLAG_CAUSE``, the lane
front's first word after a lane reset, and ``MAP_STATUS`` [20:17] after a core
reset) through the whole flow in the frozen outline, under ``build/eco1``
(``make eco1-flow FLOW_THREADS=14``), followed by ``make eco1-signoff
FLOW_THREADS=14 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` on that build.

Why it was run
--------------

Two RTL faults and a shift constraint fault were found in release 1.2 as
planned (design review, R1 to R3). ECO 1's database could not serve: the
machine no longer held route 8, whose rebuild alone takes as long as a new
run, and the shift constraints change the tree stage's hold repair. So the
patched RTL was laid out again with the flow that built route 8.

How it was run
--------------

Synthesis, floorplan and placement ran once. The tree stage and everything
after it ran three times, because the shift constraints changed twice while
the first runs were under way, and the ECO stage ran again after a change to
its session. Each stage's inputs are hashed (flow/flow.mk), and the final
``make eco1-signoff`` reported every stage unchanged against the committed
files of 59c5a10. This was not one clean build. A later rebuild from the tree
stage at 9b74179 gave the same databases (section Rebuild from the tree
stage).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (14 threads)
     - Route 9
     - Route 8
   * - synthesis, floorplan
     - 61 s, 69 s
     - 13,283 flops swapped to scan flops
     - 113 s, 134 s
   * - placement
     - 272 s
     - legalized 516,821 um HPWL; 2,361 port buffers held within 3.04 um of
       their pins
     - 639 s; 451,834 um
   * - tree, with the shift and func sessions
     - 522 s
     - func setup +3.7 ps, hold +7.3 ps; shift hold -211.4 ps repaired to
       +28.6 ps; 2,723 hold buffers from the tree's func repair
     - 1,262 s; func +52.4 / +8.7 ps, shift -196.0 to +23.3 ps, 2,711
   * - global routing
     - 369 s
     - 735,419 um, 26.9% of the resources, overflow 0 on every layer; 236
       slew buffers in 140 nets, 125 hold buffers, no setup miss
     - 682 s; 660,936 um, 23.8%, overflow 0
   * - detailed routing
     - 1,572 s
     - 0 violations; 600,857 um, 808,674 vias
     - 2,983 s; 0 violations, 528,479 um
   * - ECO stage
     - 2,337 s
     - one func round (below)
     - 4,323 s
   * - finishing
     - 238 s
     -
     - 426 s

Placement came out 14% longer in wire than route 8's, and so did routing. The
scan chains hold 747 flops on the core clock (route 8: 742) after the 45
``FLAG_CAUSE`` flops. The func setup after the tree is the read path through
the new register into ``ack_rdata[14]``.

Shift constraints
-----------------

The released shift SDC held ``scan_en`` at 1 at its port. The timer passes no
clock through a clock gate whose test enable is held at 1, so the 1,000
registers behind the health engines' gate had no clock in shift, and the
flow's constraint check listed them as gated and let their unconstrained
endpoints pass. Three forms were tried on this netlist before the final one.

.. list-table::
   :header-rows: 1

   * - Form
     - What the timer showed
     - Outcome
   * - Generated clock on the gate's output from ``scan_clk``, ``scan_en``
       held at its port
     - the generated clock started at 0 ps source latency at the gate: the
       gated registers read 238 ps early at FF, and a -274.9 ps hold miss
       from a gated register into ``u_crossbar/map[4]`` showed on the tree
       stage's database, where the correct clock gives -8.1 ps
     - stopped during global routing
   * - ``scan_en`` held at the scan flops' SE pins, no generated clock
     - the clock passes the gate with its delay, but the 1,000 late
       registers moved the register nearest the mean arrival of ``scan_clk``
       from ``g_lane[4].u_front/word_data[15]`` to a gated one (late arrival
       591.6 ps at SS); the port budgets count from it, and the 500 ps bound
       from ``core_rst_n`` missed by 170.7 ps; func setup after the tree was
       -76.6 ps at ``scan_out[10]``, whose shift hold delay had grown
     - stopped during global routing
   * - SE pins held, and the generated clock ``scan_clk_engines`` from
       ``scan_clk``
     - the generated clock is traced through the open gate with its full
       latency, and ``scan_clk`` keeps its reference register (mean arrival
       446.2 ps at SS on the tree stage's database); the reset bound +23.9 ps
     - kept

With the kept form the first ECO stage measured shift hold at -184.3 ps (tns
-39,928 ps) on the routed wires, on paths into the gated registers. Its
session loads both corners, and there a generated clock takes the slow
corner's latency at the fast one: a session with the fast corner alone read
+9.1 ps on the same path (``u_health/lane_score[36]`` into
``u_health/g_engine[0].u_engine/power_1[4]``) and +3.2 ps worst in the mode.
The ECO stage was stopped in its shift repair, and its rerun started again
from the routed database. flow/eco.tcl now deletes the generated clocks after the SDC is read,
once the port budgets have taken their reference register, and the rerun
measured the same +3.7 ps of shift hold as func. The tree stage's shift
session keeps the generated clock. It repairs the paths from and to the ports
only, and no chain of route 9 starts or ends on a gated register.

ECO stage: one round
--------------------

.. code-block:: text

   measured func  setup    -12.6 ps  tns     -12.6 ps  hold      3.7 ps  tns       0.0 ps  slew misses 5
   measured shift setup     77.5 ps  tns       0.0 ps  hold      3.7 ps  tns       0.0 ps  slew misses 5
   repair   func  17 cells new, resized or moved; 1808 nets routed again, 1777 of them beside the changes; 0 kept out of fences
   repair   shift 0 cells new, resized or moved; 0 nets routed again, 0 of them beside the changes; 0 kept out of fences
   eco: routing attempt 1 of eco_1 stopped with DRT-1231 on u_crossbar/fec_data\[507\]$_DFF_P_/SE
   eco: routing attempt 2 of eco_1 stopped with DRT-1231 on u_crossbar/check_data\[287\]$_DFF_P_/SE
   measured func  setup     10.3 ps  tns       0.0 ps  hold      3.7 ps  tns       0.0 ps  slew misses 0
   measured shift setup     77.4 ps  tns       0.0 ps  hold      3.7 ps  tns       0.0 ps  slew misses 0
   eco: eco_1.odb passed on as 5_route.odb

The round's patch routed on the third attempt, after the two nets whose scan
enable pins had no access point were routed again from scratch. No further
round was needed.

.. image:: route-9-routed.png

Sign-off
--------

``make eco1-signoff FLOW_THREADS=14 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record``
at 59c5a10 found every stage unchanged and ran the sign-off (12 threads, 1,260
s), then our own checks beside ``make handoff``; it ended with status 0 after
2,459 s.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 164 s
   PASS  slack        42 of 42 items passed, 227 s
   PASS  bench        22 of 22 items passed, 396 s
   PASS  gatesim      24 of 24 items passed, 656 s
   PASS  ir           2 of 2 items passed, 669 s
   PASS  drc          3 of 3 items passed, 678 s
   PASS  mutants      2 of 2 items passed, 758 s
   PASS  clocks       28 of 28 items passed, 1243 s
   SIGNOFF PASS spree_lhm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +10.3 / +141.7 / +213.1
     - +22.8 / +13.5 / +3.7
   * - shift
     - +75.8 / +190.8 / +247.4
     - +22.8 / +13.5 / +3.7
   * - route 8, func
     - +51.9 / +166.0 / +228.3
     - +23.0 / +13.8 / +3.6
   * - route 8, shift
     - +99.7 / +208.4 / +262.1
     - +23.7 / +14.0 / +6.9

The worst func setup at SS is the ``FLAG_CAUSE`` read path, from
``u_core_registers/access_word[1]`` into ``ack_rdata[13]`` (+10.3 ps; ECO 1
trial 3 +5.7 ps on the same path into ``ack_rdata[4]``). The worst hold at FF
is ``u_read_control/ram_raddr[10]`` into lane 1's high RAM address (+3.7 ps),
and at SS a scan path into an engine register,
``u_health/pair_odd[33]`` to ``g_engine[1].u_engine/error_weighted[13]``
(+22.8 ps). The frozen check finds no change in the ports, pins, pin order and
outline against release 1.0's floorplan.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Route 8
     - Route 9
   * - Placed cells
     - 81,013
     - 81,843
   * - Cell area
     - 11,071.7 um2
     - 11,192.5 um2
   * - Wire, vias
     - 528,475 um, 775,164
     - 600,897 um, 809,427
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - DRC markers in rules that stock blocks break too (not judged)
     - 32,025
     - 31,135
   * - Static IR drop
     - 2.38% (16.6 mV)
     - 2.36% (16.5 mV)
   * - Power (sustained workload, TT)
     - 114.0 mW
     - 114.4 mW
   * - Coverage, lines and branches
     - pass (route 7: 100%, 100%)
     - 99.8%, 99.75%
   * - ``clock_skew_ns`` (scan_clk over all seven trees in shift)
     - 352 ps
     - 364 ps

Rebuild from the tree stage
---------------------------

Main's shift SDC (9b74179) creates the generated clock only once the chains
are stitched, because CI's ``signoff run --early`` on the placed block failed
its exceptions check while the clock had no timed path. The file is an input
of the tree stage, so ``make eco1-signoff FLOW_THREADS=12 SIGNOFF_THREADS=10``
at 9b74179, in a second clone whose ``build/`` held a copy of route 9's build,
ran the tree stage and every later one again (tree 542 s, global routing 370
s, detailed routing 1,685 s, ECO 2,462 s, finishing 220 s). Every database
came out byte for byte equal to route 9's: ``4_cts.odb``, ``5_1_grt.odb``,
``5_routed.odb``, ``5_route.odb`` and ``6_final.odb`` have the same MD5 sums.
The two GDS files differ in 1,182 bytes, all in the time stamps of the
library and structure headers. The ECO stage took the same course, three
routing attempts included. The rebuild was stopped once its sign-off had
started, since the database was route 9's.

Own checks and hand-off
-----------------------

.. code-block:: text

   gray_bus_report slow: PASS: 17 Gray buses at slow, longest 239.5 ps (limit 500), widest spread 84.5 ps (limit 100)
   gray_bus_report fast: PASS: 17 Gray buses at fast, longest 114.9 ps (limit 500), widest spread 50.4 ps (limit 100)
   clock_tree_report slow: PASS: 7 clock trees at slow with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   clock_tree_report fast: PASS: 7 clock trees at fast with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   shift_gated slow: PASS: 1000 gated registers timed in shift, into and out of each
   shift_gated fast: PASS: 1000 gated registers timed in shift, into and out of each
   cell_report: PASS: SLVT 23.4% of 81182 logic cells (limit 35%)
   SCAN 16 chains hold 13281 of 13281 scan flops; 13281 SE pins driven from scan_en
   SCAN PASS 16 chains, 1375 shift cycles
   XCHECK failover request at 1700.000 ns: epoch 1, map 68c
   XCHECK PASS
   PASS pass-through: 520 of 520 bits, two core_clk stages
   port buffers: PASS: all 2393 port buffers within 6.00 um of their pins, the worst at 3.04 um
   model func_SS: PASS: spree_lhm_func_SS.lib: 61 arcs of 41 ports agree with the routed block within 10.0 ps (worst 0.3 ps), 0 absent from both
   model shift_SS: PASS: spree_lhm_shift_SS.lib: 66 arcs of 70 ports agree with the routed block within 10.0 ps (worst 0.4 ps), 40 absent from both
   manifest: 28 views (6 timing models), commit 59c5a10a3cdd with local changes
   make handoff: 1199 s, status 0
   make eco1-signoff: 2459 s, status 0

``make report-shift-gated`` was run again after the sign-off with the report's
final form (9b74179), with the same figures:

.. code-block:: text

   slow  hold  into SI  1000 of  1000, worst     22.8 ps; out of  1000 of  1000, worst     33.2 ps
   fast  hold  into SI  1000 of  1000, worst      9.2 ps; out of  1000 of  1000, worst     10.0 ps

and ``make report-shift-gated-damaged`` fails, as it must, on the copy of the
shift SDC without the gated clock (``problem: 1000 scan inputs of gated
registers have no min path``). ``make handoff-check-damaged`` on route 9's
views fails each check on its damaged input:

.. code-block:: text

   damaged func model (model pass_in[259]): the check fails as it should (FAIL: spree_lhm_func_SS.lib: 1 of 61 compared arcs off; on one side only: 0 arc(s), 0 earliest row(s))
   damaged shift model (drop-arc scan_out[3]): the check fails as it should (FAIL: spree_lhm_shift_SS.lib: 0 of 65 compared arcs off; on one side only: 1 arc(s), 1 earliest row(s))
   damaged SDC: the shift session fails as it should (20 inputs sampled as untimed have a timed path)
   damaged port buffer: the check fails as it should (problem: fec_data[100] buffer output1984 (BUFx2_ASAP7_75t_L) stands 41.92 um from its pin, beyond 6.00 um)

The core tree's insertion at SS is 340.1 ps (route 8: 323.3 ps) and its skew
65.9 ps (46.1 ps), both within the specification's 350 ps and 80 ps. The scan
chains hold 747 flops on the core clock (chain 9: 748), 1,087 on each lane
and 375 on the apb clock; chains 0 to 8 and 10 to 15 invert and chain 9 does
not. The manifest's local change is runs/signoff.csv, which the sign-off's
``--record`` had just written.

Not done
--------

- No clean ``make signoff`` of release 1.2 from an empty ``build/``, and no
  release run.
- The LEF abstract was not compared with release 1.0's byte for byte; the
  sign-off's frozen check compares ports, pins, pin order and outline.

