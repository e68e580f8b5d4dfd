Route 5: Gray bus spread in the ECO, sign-off constraints for the scan inputs
============================================================================

Route 5 is route 4's design and flow with three changes that route 4's
sign-off asked for: the ECO stage holds every Gray bus's spread (e511027),
sign-off and hand-off read the specification's 40% budget on the scan inputs
in func with no setup check there (b37c346), and the scan shift check follows
the hold delay cells on a scan input (b7f0241). Only the first is an input of
the flow, and only of its ECO stage.

``make signoff FLOW_THREADS=14 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` ran
from a clean clone of fd7cf5e with ``build/`` empty, at 03:57. After detailed
routing the run was stopped at the start of the ECO stage, the clone was
moved to b884dc8 and then b7f0241, and ``make signoff`` was started again;
synthesis to detailed routing reported "inputs unchanged", so the stages up
to routing are the clean run's, and the ECO stage and everything after it ran
on the final flow.

Placement, tree and routing
---------------------------

Every stage up to detailed routing gave route 4's result again, as the
content hashes of its inputs said it would: legalization 515,528 um HPWL
(507,899 um after the detailed placement), the same tree report, and
599,346 um of wire with 803,382 vias and 0 violations. The detailed router
gave the same wire on 14 threads as on 9.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Route 5
   * - synthesis, floorplan
     - 140 s, 173 s
     -
   * - placement
     - 772 s
     - HPWL +4% in legalization, as route 4
   * - tree, with the shift and func sessions
     - 1,310 s
     - func setup +13.5 ps, hold +4.5 ps; shift port paths +28.9 ps
   * - global routing
     - 946 s
     - as route 4, overflow 0
   * - detailed routing
     - 3,801 s
     - 0 violations, 599,346 um, 803,382 vias

ECO stage
---------

The stage measured the routed block exactly as in route 4, and the new Gray
step found three buses over its 85 ps mark at SS, one late bit each:

.. code-block:: text

   gray     g_lane[4].u_write/u_rptr_sync 0   7 bits  spread   93.0 ps at SS, 1 late bits held to 184.8 ps
   gray     u_health/u_error_sync 0          16 bits  spread  100.1 ps at SS, 1 late bits held to 175.6 ps
   gray     u_health/u_error_sync 3          16 bits  spread   93.6 ps at SS, 1 late bits held to 195.9 ps
   measured func  setup     19.0 ps  tns       0.0 ps  hold      2.4 ps  tns       0.0 ps  slew misses 6
   measured shift setup    109.9 ps  tns       0.0 ps  hold    -14.2 ps  tns     -14.2 ps  slew misses 6
   repair   func  11 cells new, resized or moved; 1479 nets routed again, 1458 of them beside the changes; 1 kept out of fences
   repair   shift 1 cells new, resized or moved; 111 nets routed again, 109 of them beside the changes; 1 kept out of fences

Setup repair resized 12 cells on the paths of the three late bits (5 upsized, 7 Vt swaps)
and then reported ``RSZ-0062 Unable to repair all setup violations``, probably because the
bound also takes the first stage's setup time, so it asks for a little more
than the spread needs. The spreads still came out under 85 ps (table below).
repair_design added 7 buffers for the slew pins. The patch routed in one
attempt in 37 minutes (220 violations after the second iteration, 0 after the
sixth), and the block measured on a fresh extraction:

.. list-table::
   :header-rows: 1

   * - Extracted, flow constraints
     - Before the ECO
     - After the ECO
   * - func setup / hold
     - +19.0 / +2.4 ps
     - +19.0 / +2.5 ps
   * - shift setup / hold
     - +109.9 / -14.2 ps
     - +109.6 / +6.3 ps
   * - slew pins over 320 ps
     - 6
     - 0
   * - widest Gray spread at SS
     - 100.1 ps (lane 0 error counter)
     - 81.7 ps (the same bus)

Sign-off
--------

``signoff run --record`` (3,038 s on 12 threads):

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, equiv, macros, bench,
         coverage, lvs, crossings, parasitics, electrical, slack, corners, power,
         routing, rtl, drc, ir, gatesim, mutants, exceptions, clocks,
         constrained, sdc, goals
   figures: ... setup_slack_ns=0.019025 hold_slack_ns=0.003965 timed_endpoints=43789 exceptions=18 excepted_endpoints=13951 max_delays_ns=0.5
   SIGNOFF PASS spree_lhm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +19.0 / +184.3 / +239.2
     - +16.6 / +9.1 / +4.0
   * - shift
     - +104.7 / +214.0 / +268.6
     - +16.6 / +9.1 / +4.0

Other figures: 81,669 placed cells, 11,172 um2 of cells (54.3% of the core),
599,435 um of wire and 804,149 vias, 0 router violations, 0 DRC violations
(30,843 markers in rules that stock blocks break too, not judged), static IR
drop 2.35% (16.5 mV, ideal supply at the M9 pins), 114.4 mW for the
sustained workload at TT, of which 73.3 mW in the SRAMs (an estimate on their
typical-only views). The sign-off's ``clock_skew_ns`` is 368 ps, the spread of
``scan_clk`` over all seven trees in shift. ``test=restripe`` passed on the
RTL and, in gate simulation, on the synthesized and final netlists from three
random starts and from all ones, with no lost or repeated word.

Own checks
----------

``make signoff`` ran our own checks after the sign-off and ended with status 0
(11,230 s from the resumption). They were also run beside the sign-off on the
same database (``REPORTS_DIR=build/reports_early``,
``HANDOFF_DIR=build/handoff_early``) so that their results were known early,
and both gave these lines:

.. code-block:: text

   gray_bus_report slow: PASS: 17 Gray buses at slow, longest 207.4 ps (limit 500), widest spread 81.7 ps (limit 100)
   gray_bus_report fast: PASS: 17 Gray buses at fast, longest 104.5 ps (limit 500), widest spread 46.4 ps (limit 100)
   clock_tree_report slow: PASS: 7 clock trees at slow with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   clock_tree_report fast: PASS: 7 clock trees at fast with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   cell_report: PASS: SLVT 24.8% of 81008 logic cells (limit 35%)
   SCAN PASS 16 chains, 1374 shift cycles
   XCHECK failover request at 1700.000 ns: epoch 1, map 68c
   PASS pass-through: 520 of 520 bits, two core_clk stages
   abstract: PASS: spree_lhm.lef: outline, 2404 pins on their edges and layers, M1 to M7 blocked, supply on M8 and M9
   model SS: PASS: spree_lhm_func_SS.lib: 60 arcs of 40 ports agree with the routed block within 10.0 ps (worst 7.2 ps)
   model TT: PASS: spree_lhm_func_TT.lib: 60 arcs of 40 ports agree with the routed block within 10.0 ps (worst 8.8 ps)
   model FF: PASS: spree_lhm_func_FF.lib: 60 arcs of 40 ports agree with the routed block within 10.0 ps (worst 9.6 ps)
   make handoff: 2543 s, status 0

Clock trees at SS: core 342.0 ps insertion and 62.1 ps skew (222.9 ps and
54.9 ps at FF), lanes 147.4 to 166.8 ps and 19.3 to 22.9 ps, apb 142.8 ps and
20.5 ps. The ten worst func setup paths at SS are route 4's: the core
register read mux leads at +19.0 ps, then ``scan_in[0]`` (+24.3 ps, timed by
the flow's constraints, which keep the scan inputs' setup check in func).
The Gray buses at both corners are in runs/gray-buses.rst.

Release run
-----------

``signoff run --release`` on the same database (10 threads, 2,544 s) ended
``SIGNOFF PASS spree_lhm: 29 passed``, its record check 17 of 17 within 2% of
runs/signoff.csv. No release is made, because of finding 21 below.

What stays open
---------------

- Design review finding 21, a fault of the frozen RTL, and the stop-seen
  mutant's unbounded proof, both in signoff/pending as the project's own rows.
- The ECO's patch route still works over the whole block (37 minutes, 25 GB
  for 12 changed cells).
- The run was resumed at a new commit after detailed routing, so it is a
  clean run up to routing and a resumed one from the ECO stage on.
