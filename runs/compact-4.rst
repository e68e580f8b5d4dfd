Compact 4: the derivative on main's shift constraints
=====================================================

Compact 4 is ``make signoff OUTLINE=compact FLOW_THREADS=14 SIGNOFF_THREADS=12
SIGNOFF_ARGS=--record`` in a clean clone of 9ead35b with ``build/`` empty and
an empty ``HOME``. It builds release 1.1's configuration (release 1.0's RTL in
the compact outline, ``spree_lhm_compact``) with the shift constraints of
release 1.2: ``scan_en`` held at 1 at the scan flops' SE pins instead of its
port, and the generated clock ``scan_clk_engines`` on the output of the health
engines' clock gate (README, section Release 1.2). Those constraints are an
input of the tree stage, so every stage from the tree on ran on them. No stage
was resumed or copied.

Layout
------

The layout came out as compact 3's. The tree stage's repair of shift hold
reads the new constraints but repairs only paths from and to the ports; it
ends at +30.4 ps, as in compact 3, and the later stages below show that it
inserted what compact 3's did.
Global routing used 32.3% of the resources with no overflow (M5 18.87%, M7
11.27%, 667,529 um), detailed routing went through the same nine passes
(27,339, 3,487, ... 4 and 0 violations) to the same 536,146 um, the ECO
measured the same slack as compact 3's and passed the routed database on
unchanged, and the sign-off read the same cell area, placed cells, wire, power
and IR drop. The picture drawn from the final GDS is compact-3-routed.png, byte
for byte. The databases themselves were not compared, since compact 3's build
is gone.

.. image:: compact-3-routed.png

.. code-block:: text

   before  shift  setup     31.8 ps  hold   -177.8 ps  tns hold  -28358.9 ps
   after   shift  setup     31.8 ps  hold     30.4 ps  tns hold       0.0 ps
   before  func   setup     74.9 ps  hold      8.0 ps  tns hold       0.0 ps
   measured func  setup     74.1 ps  tns       0.0 ps  hold      5.1 ps  tns       0.0 ps  slew misses 0
   measured shift setup     59.7 ps  tns       0.0 ps  hold      5.1 ps  tns       0.0 ps  slew misses 0
   eco: eco_0.odb passed on as 5_route.odb

The first line differs from compact 3's (-85.9 ps, -1,900 ps in all). The
tree stage times shift with the slow and the fast corner in one session, and
there the generated clock of the engines' gate takes the slow corner's
latency at the fast one. The first part of the same script, run again on the
tree stage's final database with ``report_checks`` at each corner, gives the
worst hold endpoint as the scan input of an engine register (-177.8 ps at the
fast corner into ``u_health/g_engine[0].u_engine/bias_3[14]``), with a clock
network delay of 488.0 ps on the engines' clock at that register against
286.6 ps on ``scan_clk`` at the launching register. The repair leaves register
to register paths out, so these paths did not change the layout. Timed one
corner at a time on the routed block, the scan inputs of the engine registers
hold by +23.0 ps at SS and +9.3 ps at FF at worst (below).

Stage times on 14 threads: synthesis 54 s, floorplan 68, placement 298, tree
528, global route 378, detailed route 2,175, ECO 263, finishing 196; 3,960 s
in all.

Sign-off
--------

The sign-off ran inside the same ``make signoff`` after the flow, on 12
threads, and wrote the record (1,183 s to its last group):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 193 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  ir           2 of 2 items passed, 570 s
   PASS  constrained  19 of 19 items passed, 1181 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spree_lhm_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood where the locked limits are not beside it, so the lock check
had nothing to compare (its N/A line is left out of the excerpt above). ``signoff run signoff/spree_lhm_compact.toml --only
lock`` in the main checkout at the same commit passed it (3 of 3 items).
Compact 3 had 28 passed with the lock check among them.

Of the 15 figures in runs/signoff.csv only ``timed_endpoints`` changed, from
43,789 to 43,790: the engines' gate's test enable is now timed from
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Slack (sign-off)
     - SS
     - TT
     - FF
   * - func setup
     - +74.8 ps (``fov_far_map[7]``)
     - +183.7 ps
     - +242.2 ps
   * - func hold
     - +23.0 ps
     - +14.9 ps
     - +5.1 ps (ring RAM ``wd_in[23]``)
   * - shift setup and recovery
     - +40.6 ps (``core_rst_n`` to the core reset synchronizer)
     - +166.7 ps
     - +229.0 ps
   * - shift hold
     - +23.0 ps (into the scan input of an engine register)
     - +14.9 ps
     - +5.1 ps (ring RAM ``wd_in[23]``)
   * - shift setup, worst into a register
     - +3,128.4 ps (``scan_en`` to the gate's test enable)
     - +3,908.1 ps
     - +4,277.2 ps

Static IR drop 2.45% (17.2 mV), 80,350 placed cells, 10,998 um2 of cells, wire
536,147 um, 113.6 mW; DRC 0 violations, with 32,602 markers in rules that
stock blocks break too (not judged). Each is compact 3's figure.

Release 1.1's shift constraints against the sign-off
----------------------------------------------------

The sign-off's timing group ran once more on compact 4's database, in a
second clone whose ``constraints/shift.sdc`` was the one before the change
(da8c7b1's parent, the same as 577c102's), with ``scan_en`` held at its port:
``signoff run signoff/spree_lhm_compact.toml --only slack -j 3``, 268 s.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 268 s
   figures: period_ns=0.941 setup_slack_ns=0.040572 hold_slack_ns=0.005137

In the shift timing of each corner its per-endpoint table holds 2,000 setup
and hold rows on the 1,000 engine registers, as the run with main's SDC does,
with the same worst hold (+23.0 ps at SS, +14.9 at TT, +9.3 at FF); it has two
rows fewer in all (30,560 against 30,562), the test enable of the gate. Shift
hold at SS is +23.0 ps into ``u_health/g_engine[1].u_engine/bias_partial[1]``
with either SDC. So the sign-off timed the registers behind the gate with
release 1.1's shift SDC too, and compact 3's sign-off figures, read from the
same layout with that SDC, include them. What left them without a clock was
OpenSTA as the flow and the hand-off use it: the flow's shift repair and
constraint check, and the integrator's shift SDC with which the shift timing
models were written.

Own checks and hand-off
-----------------------

The own checks and ``make handoff`` ran after the sign-off inside the same
``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Compact 4
   * - Registers behind the engines' gate in shift (``make report-shift-gated``)
     - pass: all 1,000 timed into and out of; hold +23.0 ps into and +31.3 ps
       out of them at SS, +9.3 and +9.4 ps at FF
   * - Gray buses (``make report-gray``)
     - pass: 236.2 ps, 63.8 ps spread at SS; 123.9 ps, 39.7 ps at FF
   * - Clock trees (``make report-clock-tree``)
     - pass: core tree 315.7 ps insertion with 67.1 ps skew at SS (205.2 ps,
       50.0 ps at FF)
   * - SLVT share (``make report-cells``)
     - pass: 25.0% of 79,689 logic cells
   * - Scan shift, 16 chains (``make scan-sim``)
     - pass: 1,374 shift cycles; 13,231 of 13,231 scan flops on the chains,
       13,231 SE pins driven from ``scan_en``; no chain starts or ends on an
       engine register
   * - Four-state reset (``make xcheck``)
     - pass
   * - Pass-through (``make pass-check``)
     - pass, 520 of 520 bits, two ``core_clk`` stages
   * - Hand-off (``make handoff``)
     - pass (1,306 s): func models 61 of 61 arcs within 0.3 ps at SS, TT and
       FF; shift models 66 of 66 within 0.4 ps; abstract, netlist and SPEF
       pass; port buffers all 2,393 within 6 um, the worst at 3.05 um;
       manifest of 28 views (commit 9ead35b, with the record's
       runs/signoff.csv as the local change)

``make signoff`` ended ``make signoff: 7285 s, status 0``.

``make report-shift-gated-damaged OUTLINE=compact`` on compact 4's database
afterwards, with ``scan_en`` held at its port and no generated clock, fails as
it should:

.. code-block:: text

   problem: 1000 scan inputs of gated registers have no min path
   problem: 1000 gated registers launch no min path
   problem: 1000 scan inputs of gated registers have no max path
   problem: 1000 gated registers launch no max path
   FAIL: 4 problems in shift timing of the gated registers

Release run
-----------

runs/signoff.csv with compact 4's figures was committed (09968b7), and
``signoff run signoff/spree_lhm_compact.toml --release -j 8`` ran at 09968b7
on the same database, in a second clone beside the locked limits whose
``build/`` pointed at the first (1,484 s):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 271 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spree_lhm_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What stays open
---------------

- The tree stage's shift session still loads both corners with the generated
  clock, so its first line reads the phantom miss above. It repairs port paths
  only, and compact 4's layout did not change for it.
- Compact 4 is not tagged. The tagged release 1.1 keeps compact 3's views
  with the old shift SDC.
