Route 8: release 1.0's outline with the shared scripts
=====================================================

Route 8 is ``make signoff FLOW_THREADS=14 SIGNOFF_THREADS=12
SIGNOFF_ARGS=--record`` in a clean clone of 960febe with ``build/`` empty and an
empty ``HOME``, for release 1.0's configuration (``signoff/spree_lhm.toml``,
the frozen outline, no ``OUTLINE`` given). It started at 12:28:50 and no stage
was resumed or copied.

Why it was run
--------------

The compact outline derivative changed scripts that release 1.0's outline runs
too: one func SDC for the flow, the sign-off and the hand-off, the port buffers
held at their pins, fence adoption of placed cells only, the shared Gray bus
discovery, the ECO's resizing on routed wires and the tree's SRAM clock pins.
Such a change needs one ``make signoff`` of release 1.0's outline before
release 1.1 is tagged, unless it is confined to the derivative's settings.
Route 8 is that run. The
design, bench and constraints of 960febe are those of compact 3 (577c102); its
flow is that of 63c4f43, the last flow change.

Release 1.0 itself (tags v1.0 and v1.0.1) keeps route 7's layout and views.
Route 8 is what ``make signoff`` on main builds for that configuration, and
runs/signoff.csv now carries its figures for ``spree_lhm``.

Placement, tree and routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Route 8
     - Route 7
   * - synthesis, floorplan
     - 113 s, 134 s
     - 73,047 cells from synthesis, as route 7
     - 103 s, 111 s
   * - placement (14 threads)
     - 639 s
     - legalization 435,437 to 451,834 um HPWL (+4%), 444,709 um after the
       detailed placement; 2,361 port buffers held within 3.04 um of their
       pins; the same legalized wirelength as CI's placement at 63c4f43
     - 534 s; 454,817 um after legalization, 447,485 um after the detailed
       placement
   * - tree, with the shift and func sessions
     - 1,262 s
     - func setup +52.4 ps, hold +8.7 ps; shift setup +62.8 ps, hold
       -196.0 ps repaired to +23.3 ps; 32 scan port buffers held within
       1.96 um; the tree's func hold repair inserted 2,711 hold buffers
     - 1,270 s; func +3.0 / +9.3 ps, shift hold -197.6 to +26.0 ps
   * - global routing
     - 682 s
     - 660,936 um, 23.8% of the resources, overflow 0 on every layer (M5
       11.7%, M7 1.5%); 223 slew buffers in 138 nets, 104 hold buffers; no
       setup miss
     - 745 s; 663,857 um, 23.9%, overflow 0
   * - detailed routing
     - 2,983 s
     - 0 violations after 20,767, 1,814, 938, 9, 1, 1 and 0; 528,479 um,
       774,892 vias
     - 2,741 s; 0 violations, 530,762 um

ECO stage: one round and a resize
---------------------------------

The routed block measured one slew pin in each mode, ``place8130/A`` at
327.5 ps against the flow's 320 ps. The first round repaired func (6 cells
new, resized or moved; 505 nets routed again) and routed its patch in one
attempt (732, 120, 109 and 0 violations). It left 2 slew pins on a new wire,
as in routes 6 and 7, where each needed a second round of about 40 minutes.
Here the ECO's resizing on routed wires acted for the first time in a flow run:
it swapped the round's new buffer in place to a faster flavour, measured
again, and passed that database on without a second round.

.. code-block:: text

   measured func  setup     47.5 ps  tns       0.0 ps  hold      3.7 ps  tns       0.0 ps  slew misses 1
   measured shift setup    120.7 ps  tns       0.0 ps  hold      5.2 ps  tns       0.0 ps  slew misses 1
   repair   func  6 cells new, resized or moved; 505 nets routed again, 493 of them beside the changes; 0 kept out of fences
   repair   shift 0 cells new, resized or moved; 0 nets routed again, 0 of them beside the changes; 0 kept out of fences
   measured func  setup     48.0 ps  tns       0.0 ps  hold      3.6 ps  tns       0.0 ps  slew misses 2
   measured shift setup    120.3 ps  tns       0.0 ps  hold      5.3 ps  tns       0.0 ps  slew misses 2
   resize   func  wire12910                HB1xp67_ASAP7_75t_R -> HB1xp67_ASAP7_75t_SL  place8136/A slew 400.8 ps before (limit 320.0), worst on its net slew 284.8 ps after
   resize   func  1 cells swapped in place; SLVT 19967 -> 19968 of 80352 logic cells (24.9%, limit 35%)
   resize   shift 0 cells swapped in place; SLVT 19968 -> 19968 of 80352 logic cells (24.9%, limit 35%)
   measured func  setup     48.0 ps  tns       0.0 ps  hold      3.6 ps  tns       0.0 ps  slew misses 0
   measured shift setup    120.3 ps  tns       0.0 ps  hold      5.3 ps  tns       0.0 ps  slew misses 0
   eco: eco_1_resized.odb passed on as 5_route.odb

The ECO took 4,323 s (route 7: 2,961 s and 2,478 s for its two rounds). The
widest Gray bus spread it measured at SS is 66.4 ps (lane 0 error counter).
The finishing stage took 426 s; the flow 10,564 s in all.

.. image:: route-8-routed.png

Sign-off
--------

``signoff run --record`` inside ``make signoff`` (12 threads, 2,471 s to its
last group):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 475 s
   PASS  drc          3 of 3 items passed, 1518 s
   PASS  ir           2 of 2 items passed, 1567 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spree_lhm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +51.9 / +166.0 / +228.3
     - +23.0 / +13.8 / +3.6
   * - shift
     - +99.7 / +208.4 / +262.1
     - +23.7 / +14.0 / +6.9
   * - route 7, func
     - +51.6 / +170.8 / +233.6
     - +23.2 / +13.5 / +7.1
   * - route 7, shift
     - +93.1 / +205.4 / +261.1
     - +23.2 / +13.5 / +7.1

The worst func setup at SS is an output again, ``fec_data[52]`` from its
crossbar register (+51.9 ps; route 7 ``fec_data[4]``, +51.6 ps), then
``fov_far_map[9]`` into the crossbar (+53.6 ps). The worst hold at FF is a
register path inside the crossbar, ``check_data[218]`` to ``decide_data[218]``
(+3.6 ps), 3.5 ps less than route 7's worst. The worst shift setup is the
500 ps bound from ``core_rst_n`` to the core reset synchronizer (+99.7 ps).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Route 7
     - Route 8
   * - Placed cells
     - 80,932
     - 81,013
   * - Cell area
     - 11,061.7 um2
     - 11,071.7 um2
   * - Wire, vias
     - 530,767 um, 775,779
     - 528,475 um, 775,164
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - DRC markers in rules that stock blocks break too (not judged)
     - 31,692
     - 32,025
   * - Static IR drop
     - 2.38% (16.6 mV)
     - 2.38% (16.6 mV)
   * - Power (sustained workload, TT)
     - 114.0 mW
     - 114.0 mW
   * - core_clk mean arrival, SS
     - 286.6 ps
     - 273.5 ps
   * - ``clock_skew_ns`` (scan_clk over all seven trees in shift)
     - 341 ps
     - 352 ps

The bench ran its 12 runs, and gate simulation ran them on the synthesized and
final netlists (24 of 24 items); coverage, mutants, equivalence and crossings
passed, as in route 7.

Own checks and hand-off
-----------------------

The own checks and ``make handoff`` ran after the sign-off inside the same
``make signoff``.

.. code-block:: text

   gray_bus_report slow: PASS: 17 Gray buses at slow, longest 163.8 ps (limit 500), widest spread 66.4 ps (limit 100)
   gray_bus_report fast: PASS: 17 Gray buses at fast, longest 84.8 ps (limit 500), widest spread 32.8 ps (limit 100)
   clock_tree_report slow: PASS: 7 clock trees at slow with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   clock_tree_report fast: PASS: 7 clock trees at fast with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   cell_report: PASS: SLVT 24.9% of 80352 logic cells (limit 35%)
   SCAN 16 chains hold 13231 of 13231 scan flops; 13231 SE pins driven from scan_en
   SCAN PASS 16 chains, 1374 shift cycles
   XCHECK failover request at 1700.000 ns: epoch 1, map 68c
   XCHECK PASS
   PASS pass-through: 520 of 520 bits, two core_clk stages
   abstract: PASS: spree_lhm.lef: outline, 2404 pins on their edges and layers, M1 to M7 blocked, supply on M8 and M9
   netlist and spree_lhm.spef: PASS: the SPEF annotates every loaded net of the netlist
   port buffers: PASS: all 2393 port buffers within 6.00 um of their pins, the worst at 3.04 um
   model func_SS: PASS: spree_lhm_func_SS.lib: 61 arcs of 41 ports agree with the routed block within 10.0 ps (worst 0.4 ps), 0 absent from both
   model func_TT: PASS: spree_lhm_func_TT.lib: 61 arcs of 41 ports agree with the routed block within 10.0 ps (worst 0.3 ps), 0 absent from both
   model func_FF: PASS: spree_lhm_func_FF.lib: 61 arcs of 41 ports agree with the routed block within 10.0 ps (worst 0.3 ps), 0 absent from both
   model shift_SS: PASS: spree_lhm_shift_SS.lib: 66 arcs of 70 ports agree with the routed block within 10.0 ps (worst 0.4 ps), 40 absent from both
   model shift_TT: PASS: spree_lhm_shift_TT.lib: 66 arcs of 70 ports agree with the routed block within 10.0 ps (worst 0.3 ps), 40 absent from both
   model shift_FF: PASS: spree_lhm_shift_FF.lib: 66 arcs of 70 ports agree with the routed block within 10.0 ps (worst 0.3 ps), 40 absent from both
   manifest: 28 views (6 timing models), commit 960febed9130 with local changes
   make handoff: 2722 s, status 0
   make signoff: 17471 s, status 0

Clock trees at SS: core 323.3 ps insertion and 46.1 ps skew (206.9 ps and
36.0 ps at FF; route 7 317.6 ps and 41.6 ps), lanes 143.8 to 158.0 ps and
18.3 to 22.5 ps, apb 143.3 ps and 50.8 ps. The latest core sink is an SRAM
read clock pin (lane 2's high RAM), as in compact 3. The ten worst func setup
endpoints at SS with the flow's constraints (``make report-worst-setup``) are
``fov_far_map`` inputs into the crossbar (+47.7 ps first), ``fec_data[52]``
(+57.9 ps), ``pass_in`` into the north pass-through stage (+60.1 ps) and the
core register read data (+68.5 ps).

The port buffer check (``flow/handoff/check_port_buffers.tcl`` on the final
database) passes where route 7's failed:

.. code-block:: text

   ports: 2404 in all, 2 supply, 9 exempt, 2393 to cover; 2393 port buffers found
   distance: worst 3.04 um (pass_out[115], output2535), 0 beyond 6.00 um
   PASS: all 2393 port buffers within 6.00 um of their pins, the worst at 3.04 um

Route 7 had 198 port cells beyond 6 um, the worst 31.7 um. The timing models
agree with the routed block within 0.4 ps on every compared arc at every
corner (route 7: 1.8 ps). The manifest's local change is runs/signoff.csv,
which the sign-off's ``--record`` had just written. ``make
handoff-check-damaged`` is not part of ``make signoff``; it was run on route
8's views afterwards (section Damaged inputs).

Release run
-----------

runs/signoff.csv with route 8's figures was committed (47b75f7), and
``signoff run signoff/spree_lhm.toml --release`` ran at 47b75f7 on the same
database, in a second clone whose ``build/`` pointed at the first (8 threads,
beside the own checks, 2,599 s to its last group):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spree_lhm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The design, bench, constraints and flow of 47b75f7 are those of 960febe; it
adds the hand-off model check's FAIL line counts (85966b5), which no passing
check prints, and the record. The derivative's release run was made again at
85966b5 on compact 3's database (4 threads, 4,234 s to its last group) and
ends ``SIGNOFF PASS spree_lhm_compact: 29 passed``, its record check 17 of 17;
47b75f7 changes only the ``spree_lhm`` rows of runs/signoff.csv from there.

e75021f then fixed the damaged-input test of the port buffer check (below), so
both release runs were made again at 06b6f32, which follows it with documents
only, side by side on 6 threads each, on the same two databases:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spree_lhm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spree_lhm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(3,255 s and 2,643 s to their last groups.) 06b6f32 is tagged v1.1.

What stays open
---------------

- Release 1.0.1's views are route 7's and keep its port buffer miss
  (signoff/pending, ``handoff-port-buffers-frozen``); no release of route 8's
  views has been made.
- The func hold at FF is +3.6 ps, 3.5 ps less than route 7's, on a register
  path inside the crossbar. The flow's hold margin is 10 ps at global routing,
  but the ECO counts a hold miss only below 0 ps, so the +3.6 ps it measured
  with the flow's constraints stands.
- The ECO's resizing acted on the frozen outline here; in the derivative's
  builds (compact 1 and 3) the ECO had nothing to repair, so it has not acted
  on the compact outline.

Damaged inputs
--------------

``make handoff-check-damaged`` on route 8's views, run after ``make signoff``
at 47b75f7, failed every damaged model, abstract, SPEF, SDC and manifest as it
should, with the new FAIL line counts (``FAIL: spree_lhm_shift_SS.lib: 0 of 65
compared arcs off; on one side only: 1 arc(s), 1 earliest row(s)`` for the
dropped ``scan_out[3]`` arc), and then stopped: the damage script could not
move ``fec_data[100]``'s buffer (``ODB-0359``), since the flow now holds port
buffers FIRM and route 7's were not. e75021f places the copy's buffer before
moving it. Run again at e75021f, the target went through every damage, the
port buffer's last:

.. code-block:: text

   damaged hand-off: the manifest fails as it should
   damaged port buffer: the check fails as it should (problem: fec_data[100] buffer output1984 (BUFx2_ASAP7_75t_L) stands 41.92 um from its pin, beyond 6.00 um)
