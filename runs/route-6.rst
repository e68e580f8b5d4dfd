Route 6: the finding 21 fix, and a second ECO round
===================================================

Route 6 is route 5's flow on the RTL with the fix for design review finding
21 (214a9d2): the lane write side counts a stop request in every write state.
The bench has the release and pause case of that finding (1954793). The
outline, constraints and flow settings are route 5's.

``make signoff FLOW_THREADS=12 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` ran
from a clean clone of 214a9d2 with ``build/`` empty, at 09:52. The clone was
moved to de70fec (bench, formal targets and documents, none of them a flow
input) before the ECO stage ended. That run reached sign-off, which failed on
slew alone (below). The flow then got a second ECO round (6db615b), and
``make signoff`` was started again in a second clone of 6db615b whose
``build/flow`` was a copy of the first clone's. Synthesis to the ECO stage
reported "inputs unchanged", so those stages are the clean run's, and the new
ECO round, the finishing stage and everything after them ran on the final
flow.

Placement, tree and routing
---------------------------

The placer's result swung back: legalization gave 457,471 um of HPWL, as in
route 3 (457,227 um), against route 4's and route 5's 515,528 um. The change
in the RTL is one term in each of the five lane write sides, so the swing
still has no known cause in the placer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Route 6
     - Route 5
   * - synthesis, floorplan
     - 106 s, 121 s
     -
     - 140 s, 173 s
   * - placement (12 threads)
     - 498 s
     - legalization 437,928 to 457,471 um HPWL (+4%), 450,092 um after the
       detailed placement; 2,592 cells adopted, 1,277 members moved inside
     - 515,528 um
   * - tree, with the shift and func sessions
     - 1,185 s
     - func setup +34.5 ps, hold +9.3 ps; shift port paths +26.0 ps
     - +13.5, +4.5, +28.9 ps
   * - global routing
     - 698 s
     - 663,289 um, 23.9% of the resources, overflow 0; 193 slew buffers,
       110 hold buffers; no setup miss
     - 733,082 um, 26.8%, overflow 0
   * - detailed routing
     - 3,385 s
     - 0 violations after 20,655, 1,909, 1,138, 18, 2 and 2; 530,651 um,
       771,962 vias
     - 0 violations, 599,346 um, 803,382 vias

ECO stage, first round
----------------------

The routed block measured well inside its limits, and every Gray bus was
under the ECO's 85 ps mark at SS (widest 63.1 ps, lane 0's error counter), so
no bus was bounded:

.. code-block:: text

   measured func  setup     54.0 ps  tns       0.0 ps  hold      5.9 ps  tns       0.0 ps  slew misses 3
   measured shift setup    114.1 ps  tns       0.0 ps  hold    -30.7 ps  tns     -30.7 ps  slew misses 3
   repair   func  6 cells new, resized or moved; 783 nets routed again, 771 of them beside the changes; 0 kept out of fences
   repair   shift 2 cells new, resized or moved; 113 nets routed again, 109 of them beside the changes; 0 kept out of fences
   eco: routing attempt 1 of eco_1 stopped with DRT-1231 on u_crossbar/capture_data\[99\]$_DFF_P_/SE
   measured func  setup     53.9 ps  tns       0.0 ps  hold      6.1 ps  tns       0.0 ps  slew misses 6
   measured shift setup    113.3 ps  tns       0.0 ps  hold      6.6 ps  tns       0.0 ps  slew misses 6

repair_design put 6 buffers on the 3 slew pins' nets, and the shift session
added 2 hold buffers for the one shift hold miss. The patch route stopped once
on a pin without an access point, and the second attempt routed clean
(1,159, 115, 106 and 0 violations). The shift hold miss was mended, but the
patch left 6 slew pins behind, worst ``place8127/A`` at 428.8 ps against
320 ps, driven by ``wire12856``. The shift session, which reads the routed
block's parasitics after the func repair, warned that ``place8127`` was no
longer on its old net, so the func repair had put a buffer in front of it. A
buffer that repair_design adds gets estimated wires for its new nets, since
the extraction has none for them, and the patch route then gave those nets
their real wires. The stage does one round, so it passed this database on.

The sign-off of that database (``signoff run --record``, beside the next
round on a lower priority) ended ``SIGNOFF FAIL spree_lhm (not signed off):
27 passed; failed: electrical``:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst place8127/A 0.4288 ns (at most 0.32), wire12856/Y 0.4273 ns (at most 0.32)
   fail slew/shift/SS: 6 pins over; worst place8127/A 0.4288 ns (at most 0.32), wire12856/Y 0.4273 ns (at most 0.32)

Every other group passed on it, setup +63.0 ps and hold +6.1 ps among them,
and the bench and gate simulation with the new release case.

Second round
------------

The flow now has a stage after the ECO stage (flow/eco_round.sh), which
starts from the last measured database and its own extraction and repairs
again while a mode misses, up to three rounds in all. Here repair_design saw
the routed wires of the new nets and resized 3 cells (RSZ-0039), with no new
buffer. The patch of 346 nets routed in one attempt (538, 65, 60, 3, 3 and 0
violations), and the stage took 4,749 s beside the first sign-off.

.. list-table::
   :header-rows: 1

   * - Extracted, flow constraints
     - Routed
     - First round
     - Second round
   * - func setup / hold
     - +54.0 / +5.9 ps
     - +53.9 / +6.1 ps
     - +54.3 / +5.9 ps
   * - shift setup / hold
     - +114.1 / -30.7 ps
     - +113.3 / +6.6 ps
     - +113.7 / +6.6 ps
   * - slew pins over 320 ps
     - 3
     - 6
     - 0

Sign-off
--------

``signoff run --record`` on the second round's database (12 threads,
2,528 s):

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, equiv, bench, coverage,
         lvs, crossings, macros, electrical, parasitics, slack, corners, power,
         rtl, ir, drc, gatesim, mutants, routing, exceptions, clocks,
         constrained, sdc, goals
   figures: ... setup_slack_ns=0.064269 hold_slack_ns=0.005871 timed_endpoints=43789 exceptions=18 excepted_endpoints=13951 max_delays_ns=0.5
   SIGNOFF PASS spree_lhm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +64.3 / +183.4 / +241.5
     - +21.2 / +13.4 / +5.9
   * - shift
     - +95.2 / +207.1 / +265.9
     - +21.2 / +13.5 / +6.6
   * - route 5, func
     - +19.0 / +184.3 / +239.2
     - +16.6 / +9.1 / +4.0

The worst func setup path at SS is in the core registers' read mux
(``access_word[1]`` to ``ack_rdata[6]``), the worst hold at FF is a crossbar
stage (``check_data[142]`` to ``decide_data[142]``). Other figures: 80,946
placed cells, 11,062 um2 of cells, 530,640 um of wire and 772,520 vias, 0
router violations, 0 DRC violations (31,777 markers in rules that stock blocks
break too, not judged), static IR drop 2.38% (16.6 mV, ideal supply at the M9
pins), 114.0 mW for the sustained workload at TT (an estimate, since the SRAMs
have typical-only views). The sign-off's ``clock_skew_ns`` is 335 ps, the
spread of ``scan_clk`` over all seven trees in shift. The bench ran its 12
runs with the release and pause case in ``test=apb``, and gate simulation ran
them on the synthesized and final netlists (24 of 24). ``test=restripe``
passed on the RTL and on both netlists.

Own checks
----------

Our own checks were run beside the sign-off on the same database
(``REPORTS_DIR=build/reports_early``, ``HANDOFF_DIR=build/handoff_early``) so
that their results were known early. ``make signoff`` started them again
after the sign-off, and its Gray bus, clock tree and cell reports gave the
same lines. It was stopped in its scan shift simulation, so that the release
run below had the machine, and so did not reach its own end or status. The
lines are those of the early run:

.. code-block:: text

   gray_bus_report slow: PASS: 17 Gray buses at slow, longest 157.0 ps (limit 500), widest spread 63.1 ps (limit 100)
   gray_bus_report fast: PASS: 17 Gray buses at fast, longest 82.1 ps (limit 500), widest spread 30.1 ps (limit 100)
   clock_tree_report slow: PASS: 7 clock trees at slow with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   clock_tree_report fast: PASS: 7 clock trees at fast with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   cell_report: PASS: SLVT 24.9% of 80285 logic cells (limit 35%)
   SCAN PASS 16 chains, 1374 shift cycles
   XCHECK failover request at 1700.000 ns: epoch 1, map 68c
   PASS pass-through: 520 of 520 bits, two core_clk stages
   abstract: PASS: spree_lhm.lef: outline, 2404 pins on their edges and layers, M1 to M7 blocked, supply on M8 and M9
   netlist and spree_lhm.spef: PASS: the SPEF annotates every loaded net of the netlist
   model SS: PASS: spree_lhm_func_SS.lib: 60 arcs of 40 ports agree with the routed block within 10.0 ps (worst 8.0 ps)
   model TT: PASS: spree_lhm_func_TT.lib: 60 arcs of 40 ports agree with the routed block within 10.0 ps (worst 9.4 ps)
   problem: scan_out[0] clk-q: model 286.0 ps, routed block 296.3 ps, -10.3 ps apart (tolerance 10.0)
   model FF: FAIL: spree_lhm_func_FF.lib: 1 of 60 arcs off or missing
   make handoff: 2351 s, status 2

The hand-off check of the FF model fails on one arc. The model gives
``scan_out[0]`` a clock-to-output of 286.0 ps, 10.3 ps below the routed
block, against the 10 ps tolerance that the integration notes state. Route 5
had 9.6 ps on the same arc, so the arc sat at the edge before. Every other
arc at FF agrees within 1.4 ps. The port's buffer (``scan_out_buffer_0``,
BUFx3) stands at (204.0, 6.8) um, about 200 um from the pin at the west
edge, and the model carries the net after it as 25.8 fF of pin capacitance,
which probably loses the wire's own delay (not tested). ``scan_out[12]``'s
buffer is 87 um from its pin, and some ``fec_data`` buffers have moved away from theirs in placement
(``fec_data[79]``: 101 um, 27.2 fF); the check samples neither, which is a
weakness of its port sample. The fix is to hold every port buffer at its pin
through placement, a flow change that needs a full run. The miss stands in
signoff/pending (``handoff-model-FF``), and the tolerance was left as it is.
The ten worst func setup paths at SS (``make report-worst-setup``) start with
the core register read mux (+64.3 ps) and ``scan_in[3]`` (+64.4 ps, timed by
the flow's constraints), then ``pass_in`` into the north pass-through stage.

Clock trees at SS: core 318.1 ps insertion and 41.5 ps skew (203.2 ps and
32.7 ps at FF), lanes 145.4 to 161.5 ps and 20.1 to 21.6 ps, apb 143.8 ps and
50.6 ps. The Gray buses at both corners are in runs/gray-buses.rst.

Release run
-----------

``signoff run --release`` on the same database (10 threads, beside the own
checks and a CI run, 2,808 s to its last group) ended ``SIGNOFF PASS
spree_lhm: 29 passed``, its record check 17 of 17 within 2% of
runs/signoff.csv. No release is made and nothing is tagged: the FF model's
check fails on one arc, and the run was resumed on a copied flow folder after
a flow change, so the block has not yet been built once from a clean checkout
with its final flow.

What stays open
---------------

- The FF model's ``scan_out[0]`` arc (``handoff-model-FF`` in
  signoff/pending). Port buffers must be held at their pins, which needs a
  full run.
- The stop-seen mutant's unbounded proof (``formal-stop-seen``), which cannot
  pass (design review, finding 18).
- flow/eco_round.sh repeats the measure and patch-route steps of flow/eco.sh.
  The ECO stage should become a loop of rounds at the next full run, when a
  change to eco.sh costs nothing extra.
- The placer's swing between routes 3, 4 and 6 (457k, 516k and 457k um of
  HPWL after legalization) is not understood.
