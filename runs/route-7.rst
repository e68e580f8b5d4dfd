Route 7: port buffers at their pins, one clean build
====================================================

Route 7 is route 6's RTL, bench and outline with one flow change (4b9938c):
every buffer that the port buffering adds is placed on the core site nearest
its pin before the placement's repair (flow/port_buffers.tcl), and each scan
chain's end now feeds a second buffer at its ``scan_out`` pin. In route 6 the
FF timing model's ``scan_out[0]`` arc was 10.3 ps early against the routed
block, whose port buffer stood 204 um from the pin; the wire after a port
buffer lies outside every arc of the model. The hand-off's model check now
samples ``fec_data[79]`` too, whose buffer stood 101 um from its pin in
route 6.

``make signoff FLOW_THREADS=14 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` ran
once from a clean clone of 4b9938c with ``build/`` empty, started at 17:04.
No stage was resumed or copied.

Placement, tree and routing
---------------------------

The new step placed 2,361 port buffers at their pins (FLW-0951); 60 of them
had stood more than 50 um away after global placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Route 7
     - Route 6
   * - synthesis, floorplan
     - 103 s, 111 s
     -
     - 106 s, 121 s
   * - placement (14 threads)
     - 534 s
     - legalization 434,743 to 454,817 um HPWL (+5%), 447,485 um after the
       detailed placement; 3,003 cells adopted into fences, 977 members
       moved inside
     - 457,471 um after legalization
   * - tree, with the shift and func sessions
     - 1,270 s
     - func setup +3.0 ps, hold +9.3 ps; shift setup +56.6 ps, hold
       -197.6 ps repaired to +26.0 ps
     - +34.5, +9.3, +26.0 ps
   * - global routing
     - 745 s
     - 663,857 um, 23.9% of the resources, overflow 0; 209 slew buffers in
       130 nets, 85 hold buffers; no setup miss
     - 663,289 um, 23.9%, overflow 0
   * - detailed routing
     - 2,741 s
     - 0 violations after 20,895, 1,779, 1,081, 24 and 0; 530,762 um,
       775,326 vias
     - 0 violations, 530,651 um

ECO stage and second round
--------------------------

The routed block measured as route 6 did: three slew pins and one shift hold
miss. The first round repaired both modes and routed its patch in one
attempt (1,502, 125, 105 and 0 violations), in 2,961 s in all. It left 2 slew
pins on a new wire, ``output2446/A`` at 404.2 ps against 320 ps, a port
buffer now at its pin, driven by the repair buffer ``wire12816`` over the
wire that the port buffer's move had probably made long (not traced). The second round
(flow/eco_round.sh) resized 1 cell and routed its patch in one attempt
(230, 59, 56, 5, 5 and 0 violations), 2,478 s.

.. list-table::
   :header-rows: 1

   * - Extracted, flow constraints
     - Routed
     - First round
     - Second round
   * - func setup / hold
     - +48.9 / +4.0 ps
     - +37.9 / +7.1 ps
     - +48.9 / +7.1 ps
   * - shift setup / hold
     - +115.1 / -30.1 ps
     - +114.5 / +5.5 ps
     - +115.1 / +5.5 ps
   * - slew pins over 320 ps
     - 3
     - 2
     - 0

As in route 6, a buffer that repair_design adds in a round gets estimated
wires for its new nets, and the patch route gives them their real wires, so
one round can leave new slew pins that the next one mends. The finishing
stage took 348 s.

Sign-off
--------

``signoff run --record`` inside ``make signoff`` (12 threads, 2,448 s):

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, bench, lvs,
         crossings, coverage, electrical, parasitics, slack, corners, macros,
         power, gatesim, rtl, drc, ir, mutants, routing, exceptions, clocks,
         constrained, sdc, goals
   figures: ... setup_slack_ns=0.05164 hold_slack_ns=0.007148 timed_endpoints=43789 exceptions=18 excepted_endpoints=13951 max_delays_ns=0.5
   SIGNOFF PASS spree_lhm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +51.6 / +170.8 / +233.6
     - +23.2 / +13.5 / +7.1
   * - shift
     - +93.1 / +205.4 / +261.1
     - +23.2 / +13.5 / +7.1
   * - route 6, func
     - +64.3 / +183.4 / +241.5
     - +21.2 / +13.4 / +5.9

The worst func setup at SS is now an output, ``fec_data[4]`` (+51.6 ps), and
the worst register endpoint is ``pass_in[465]`` into the north pass-through
stage (+55.6 ps). With the port buffers at their pins, the wire from the
crossbar's output registers to the south edge lies before the buffer and
counts in the port's budget. The worst hold at FF is a crossbar scan
connection (``fec_data[501]`` to ``fec_data[502]/SI``, +7.1 ps). Other
figures: 80,932 placed cells, 11,061.7 um2 of cells, 530,767 um of wire and
775,779 vias, 0 router violations, 0 DRC violations (31,692 markers in rules
that stock blocks break too, not judged), static IR drop 2.38% (16.6 mV,
ideal supply at the M9 pins), 114.0 mW for the sustained workload at TT (an
estimate, since the SRAMs have typical-only views). The sign-off's
``clock_skew_ns`` is 341 ps, the spread of ``scan_clk`` over all seven trees
in shift. The bench ran its 12 runs, and gate simulation ran them on the
synthesized and final netlists (24 of 24). ``test=restripe`` passed on the
RTL and on both netlists.

Own checks
----------

Our own checks and the hand-off were run beside the sign-off on the same
database (``REPORTS_DIR=build/reports_early``,
``HANDOFF_DIR=build/handoff_early``), so that their results were known before
the release run. ``make signoff`` ran them again after its sign-off
with the same lines, and ended ``make signoff: 16674 s, status 0`` (``make
handoff: 1655 s, status 0``). Its hand-off manifest names 4b9938c and lists
one local change, runs/signoff.csv, which the sign-off's ``--record`` had
just written. The lines below are those of the early run.

.. code-block:: text

   gray_bus_report slow: PASS: 17 Gray buses at slow, longest 163.8 ps (limit 500), widest spread 62.9 ps (limit 100)
   gray_bus_report fast: PASS: 17 Gray buses at fast, longest 84.7 ps (limit 500), widest spread 31.7 ps (limit 100)
   clock_tree_report slow: PASS: 7 clock trees at slow with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   clock_tree_report fast: PASS: 7 clock trees at fast with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   cell_report: PASS: SLVT 24.9% of 80271 logic cells (limit 35%)
   SCAN PASS 16 chains, 1374 shift cycles
   XCHECK failover request at 1700.000 ns: epoch 1, map 68c
   PASS pass-through: 520 of 520 bits, two core_clk stages
   abstract: PASS: spree_lhm.lef: outline, 2404 pins on their edges and layers, M1 to M7 blocked, supply on M8 and M9
   netlist and spree_lhm.spef: PASS: the SPEF annotates every loaded net of the netlist
   model SS: PASS: spree_lhm_func_SS.lib: 61 arcs of 41 ports agree with the routed block within 10.0 ps (worst 1.8 ps)
   model TT: PASS: spree_lhm_func_TT.lib: 61 arcs of 41 ports agree with the routed block within 10.0 ps (worst 1.7 ps)
   model FF: PASS: spree_lhm_func_FF.lib: 61 arcs of 41 ports agree with the routed block within 10.0 ps (worst 1.6 ps)
   make handoff: 1679 s, status 0
   damaged model: the check fails as it should (FAIL: spree_lhm_func_SS.lib: 1 of 61 arcs off or missing)
   damaged abstract: the read-back fails as it should (FAIL: spree_lhm.lef: 1 of its pins, outline or obstructions wrong)
   damaged SPEF: the netlist check fails as it should
   damaged SPEF: the timing session fails as it should

The damaged copies (``make handoff-check-damaged``, run once on the views
of ``make signoff`` after it ended) each fail on exactly their damage. The
timing models now agree with the routed block within 1.8 ps on every
compared arc (setup, hold and latest clock-to-output) at every corner; the
earliest clock-to-output is listed beside them and not compared, since the
model keeps one arc. Route 6's FF model had ``scan_out[0]`` 10.3 ps
early; route 7 gives 321.1 ps against 321.5 ps, and ``fec_data[79]``, newly
sampled, 301.1 ps against 301.3 ps. On route 6's database the same sample
had given ``fec_data[79]`` 3.4 ps early. The clock-to-output figures are
higher than route 6's (``scan_out[0]`` 321.5 ps at FF, was 296.3 ps),
because the wire from the last register to the pin now lies inside the arc,
where a top reads it, rather than in the port's load.

The ten worst func setup endpoints at SS (``make report-worst-setup``, with
the flow's constraints) are ``pass_in`` into the north pass-through stage
(+52.8 ps first), ``fec_data[4]`` (+54.5 ps) and the core register read mux
(+56.5 ps). Clock trees at SS: core 317.6 ps insertion and 41.6 ps skew
(205.0 ps and 34.4 ps at FF), lanes 143.1 to 160.4 ps and 19.2 to 20.8 ps,
apb 142.7 ps and 50.2 ps. The Gray buses at both corners are in
runs/gray-buses.rst.

Release run
-----------

runs/signoff.csv from this run was committed (fd5f6a6, with signoff/pending
less its ``handoff-model-FF`` row at 0bae9f5), and ``signoff run --release``
ran at fd5f6a6 on the same database, in a second clone whose ``build/``
pointed at the first (10 threads, beside the own checks, 2,134 s to its last
group):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spree_lhm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing failed in the sign-off, so route 7 is release 1.0. The one row left in
signoff/pending, ``formal-stop-seen``, is the project's own proof and cannot
pass (design review, finding 18). The design, bench, constraints and flow of fd5f6a6 are those of 4b9938c.

What stays open
---------------

- The stop-seen mutant's unbounded proof (``formal-stop-seen``), which cannot
  pass (design review, finding 18).
- flow/eco_round.sh still repeats the measure and patch-route steps of
  flow/eco.sh. Folding them into one loop of rounds changes an ECO-stage
  input, so it was left out of the release build, which had to be one clean
  run of an unchanged flow.
- Routes 6 and 7 each needed a second ECO round (about 40 minutes), because
  repair_design sizes a round's new buffers on estimated wires. Sizing them
  on routed wires within the first round was not tried.
- The buffers of the 34 APB read outputs stand 20 to 32 um from their pins in
  the final database, and that of ``irq`` 18 um, although the flow placed them
  at their pins. The cause is traced in the next section. Their model arcs
  agree within 1.8 ps.
- The placer's swing between routes 3 to 7 (457k, 516k, 516k, 457k and 455k
  um of HPWL after legalization) is not understood.

Port buffers after placement
----------------------------

After release 1.0 the port buffer positions were measured in every saved stage
database of route 7 with the hand-off's port buffer check
(``flow/handoff/check_port_buffers.tcl``). It takes the one cell on each port's
net and measures from the pin's centre to the nearest point of the cell.

.. list-table::
   :header-rows: 1

   * - Stage
     - Port cells
     - Beyond 6 um
     - Beyond 20 um
     - Worst (um)
   * - global placement (3_3)
     - 2,361
     - 1,275
     - 167
     - 117.4
   * - port buffers placed, repair (3_4)
     - 2,361
     - 0
     - 0
     - 2.0
   * - detailed placement (3_5)
     - 2,361
     - 119
     - 35
     - 30.3
   * - clock tree (4_cts)
     - 2,393
     - 194
     - 40
     - 31.0
   * - global route to final (5_1 to 6_final)
     - 2,393
     - 198
     - 41
     - 31.7

The step that moves them is the detailed placement of the placement stage. The
west column is an exclusive fence, 6 um wide over the whole core height, so
every west-edge port buffer that ``port_buffers.tcl`` places lies inside it.
fence_adopt.tcl skips fences narrower than 10 um (meant for the clock mux
fences), so these buffers joined no fence, and the legalizer moved all 119 of
them out of the exclusive column, along the full 0.54 um gap where it had no
room (``max displacement 28.6 u`` in the 3_5 log). Running detailed_placement
again on the 3_4 database gives the same positions. The clock tree and
global-route legalizations add 1 to 4 um.

Hold repair after the tree adds the rest. It put delay cells straight on 1,249
input port nets, between the pin and the port buffer. Those cells stand 5 to
12 um from the ``pass_in`` pins and 8 to 24 um from the west pins. At the final
database 64 of the 198 cells beyond 6 um are west-edge buffers, 87 west-edge
hold cells, 43 ``pass_in`` hold cells and 4 ``rx_data`` hold cells.

The flow now marks each pin's net don't-touch and lets a port buffer that lies
in a fence join it (2a02a0c). Replaying route 7's detailed placement on the 3_4
database with the join left every buffer within 5.45 um (``pass_in[372]``,
where the pins stand 0.128 um apart and the buffers stack a few rows deep).
The don't-touch part was tried on the ECO's repair only, where it gave the same
result as route 7. Both go into the compact outline's first layout; release
1.0 keeps its layout and fails the new check, which signoff/pending lists.


Release 1.0.1 views
-------------------

The views of release 1.0.1 were built from route 7's database at 1ca1355 with
the sign-off's SPEFs (``make handoff``, then ``make handoff-check-damaged``,
with ``HANDOFF_RESULTS`` and ``HANDOFF_PARASITICS`` naming route 7's folders).
``make handoff`` ended with status 0 after 1,088 s and wrote a manifest of 28
views, six of them timing models, naming the commit and the database's sha256.

.. code-block:: text

   model shift_SS: PASS: spree_lhm_shift_SS.lib: 66 arcs of 70 ports agree with the routed block within 10.0 ps (worst 1.8 ps), 40 absent from both
   model shift_TT: PASS: spree_lhm_shift_TT.lib: 66 arcs of 70 ports agree with the routed block within 10.0 ps (worst 1.6 ps), 40 absent from both
   model shift_FF: PASS: spree_lhm_shift_FF.lib: 66 arcs of 70 ports agree with the routed block within 10.0 ps (worst 1.6 ps), 40 absent from both
   port buffers: FAIL: 198 of 2393 port buffers beyond 6.00 um of their pins, 0 ports without a buffer, 0 other problems
   port buffers: open, listed in signoff/pending as handoff-port-buffers-frozen
   make handoff: 1088 s, status 0

The func models are byte for byte those of release 1.0. Every damaged input of
``make handoff-check-damaged`` failed on exactly its damage, the port buffer
moved 40 um included (41.92 um in the check). ``make scan-sim`` on route 7's
final netlist found all 13,231 scan flops on the 16 chains and every SE pin
driven from ``scan_en`` through 410 buffers, and ``make scan-sim-damaged-se``
stopped on the flop whose SE pin was tied low.
