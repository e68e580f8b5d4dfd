Route 4: the finding 20 fix and one ECO patch for both modes
=============================================================

Route 4 is route 3's flow on the RTL with the fix for design review finding
20 (the lane write side counts a stop request seen while ``core_up`` is low).
The outline, constraints and flow settings are route 3's.

``make signoff FLOW_THREADS=9 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` from
a clean clone of f160a42, with ``build/`` empty, started at 21:45. It was
stopped at the ECO stage and resumed with 14 threads after the ECO change
below (252d369); every earlier stage was unchanged by content and was kept.

Placement, tree and routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Route 4
     - Route 3 (89563cd)
   * - synthesis, floorplan
     - 128 s, 143 s
     - 
     - 121 s, 147 s
   * - placement (9 threads)
     - 619 s
     - legalization 496,581 to 515,528 um HPWL (+4%); 2,706 cells adopted,
       1,417 members moved inside
     - 438,196 to 457,227 um (+4%)
   * - tree, with the shift and func sessions
     - 1,740 s
     - func setup +13.5 ps, hold +4.5 ps; shift port paths +28.9 ps
     - +74.1, +4.5, +22.2 ps
   * - global routing
     - 1,105 s
     - 733,082 um, 26.8% of the resources, overflow 0; 257 slew buffers,
       145 hold buffers; setup -5.4 ps before repair, +6.9 ps after
     - 661,387 um, 23.8%, overflow 0
   * - detailed routing
     - 5,059 s
     - 0 violations after 21,685, 2,238, 1,176, 36 and 3; 599,346 um, 803,382
       vias
     - 0 after 20,053, 1,957, 1,125 and 11; 528,909 um

The placer's result moved more between route 3 and route 4 than the RTL did:
the fix changes one term in each of the five lane write sides, yet the
global placement came out 13% longer in HPWL, and the tree stage's func
setup margin fell from 74.1 to 13.5 ps. The picture below shows where: the
health logic (green) spreads over the east column beside the pass-through
and the crossbar (blue) is spread thinly across the north half, where in
route 3 both sat in compact clusters west of an almost empty east column
(runs/route-3-grt.png). The cause in the global placer was not read in this
run.

.. image:: route-4-grt.png

The placement after global routing (``5_1_grt.odb``, one colour per unit).

ECO stage
---------

The routed block, extracted and timed in each mode
(``build/flow/reports/eco.txt``):

.. code-block:: text

   measured func  setup     19.0 ps  tns       0.0 ps  hold      2.4 ps  tns       0.0 ps  slew misses 6
   measured shift setup    109.9 ps  tns       0.0 ps  hold    -14.2 ps  tns     -14.2 ps  slew misses 6

The six slew pins lie on crossbar nets (worst ``u_crossbar/place9674/A``,
350.8 ps against 320). The shift hold miss is one register-to-register scan
path into ``u_core_registers/ack_rdata[18]`` SI, which the tree stage's
shift repair leaves alone because it repairs only port paths.

Both modes missed, and the stage as it stood would have routed a patch for
func, measured again, and then routed a second patch for shift, at about an
hour of whole-block routing each. The run was stopped in the func repair. The
ECO script now repairs every mode that misses on one patch (func, then shift,
each in its own session against the routed block's parasitics) and routes it
once (252d369):

.. code-block:: text

   repair   func  7 cells new, resized or moved; 769 nets routed again, 755 of them beside the changes
   repair   shift 1 cells new, resized or moved; 111 nets routed again, 109 of them beside the changes

The patch was routed in 28.9 minutes on 14 threads (1,244, 130, 102 and 0
violations), and no pin stopped the router. The session then failed
``check_placement`` after filling (``DPL-0008 Region placement check
failed``, ``DPL-0033``), before writing the database, so the routed patch was
lost. The cell named is ``u_health/_29615_``, a NOR2 that the ECO had not
changed, at (88.9, 38.6) um. Fence adoption, which runs before each
legalization, had taken it into ``lane_2`` by the vote of its nets (the
repair had changed a neighbouring net), while the ECO had locked it as an
unchanged cell, so it could not move inside that fence. The ECO script now
lets a locked cell leave a fence that adoption gave it, and checks the
placement of the patch before it is routed (ff367ca). The ECO stage was
started again from the routed database at 01:22.

The second ECO run repaired the same cells, kept that NOR2 out of the fence
(``1 kept out of fences`` in each session), passed the placement check, and
routed the patch in 27.6 minutes (1,244, 130, 102 and 0 violations, 28 GB
peak). Measured again on a fresh extraction, every miss of the routed block
is gone:

.. code-block:: text

   measured func  setup     19.1 ps  tns       0.0 ps  hold      2.5 ps  tns       0.0 ps  slew misses 0
   measured shift setup    109.6 ps  tns       0.0 ps  hold      6.2 ps  tns       0.0 ps  slew misses 0
   eco: eco_1.odb passed on as 5_route.odb

.. list-table::
   :header-rows: 1

   * - Extracted, flow constraints
     - Before the ECO
     - After the ECO
   * - func setup / hold
     - +19.0 / +2.4 ps
     - +19.1 / +2.5 ps
   * - shift setup / hold
     - +109.9 / -14.2 ps
     - +109.6 / +6.2 ps
   * - slew pins over 320 ps
     - 6
     - 0

The ECO stage took 4,297 s in all, two extractions and four timing sessions
included. This is the first run in which the ECO's repair is seen through
routing.

Ten worst func setup paths at SS on the final database (``make
report-worst-setup``, flow constraints, extracted). Route 1's ten worst were
all ``pass_in`` to the north pass-through stage (+6.9 to +16.1 ps); here the
register read mux of the core registers leads:

.. code-block:: text

   rank  slack ps  start unit               end unit                 endpoint
   1         19.1  u_core_registers         u_core_registers         u_core_registers/ack_rdata[10]$_SDFFCE_PN0P_/D
   2         24.3  port scan_in[0]          u_health                 u_health/telem_word[3]$_DFFE_PP_/SI
   3         24.3  u_core_registers         u_core_registers         u_core_registers/ack_rdata[1]$_SDFFCE_PN0P_/D
   4         48.6  port scan_in[6]          u_telemetry_fifo         u_telemetry_fifo/u_wptr_sync/meta[3]$_DFF_P_/SI
   5         49.1  u_core_registers         u_core_registers         u_core_registers/ack_rdata[6]$_SDFFCE_PN0P_/D
   6         59.6  u_core_registers         u_core_registers         u_core_registers/ack_rdata[12]$_SDFFCE_PN0P_/D
   7         61.6  u_core_registers         u_core_registers         u_core_registers/ack_rdata[15]$_SDFFCE_PN0P_/D
   8         64.8  u_read_control           u_read_control           u_read_control/g_lane[0].not_empty_q$_SDFF_PP0_/D
   9         66.0  u_core_registers         u_core_registers         u_core_registers/ack_rdata[2]$_SDFFCE_PN0P_/D
   10        68.4  port scan_in[3]          u_health                 u_health/telem_word[29]$_DFFE_PP_/SI

Clock trees at SS on the final database (``make report-clock-tree``, SRAM
clock pins counted): every tree passes the 350 ps and 80 ps limits.

.. code-block:: text

   tree      registers macros insertion    skew  result
   core_clk       7428     12     342.1    62.2  pass
   rx_clk_0       1088      2     147.4    19.3  pass
   rx_clk_1       1088      2     147.5    21.7  pass
   rx_clk_2       1088      2     152.2    22.5  pass
   rx_clk_3       1088      2     148.1    20.2  pass
   rx_clk_4       1088      2     166.8    22.9  pass
   apb_clk         377      0     142.8    20.5  pass

The core tree is 342.1 ps at SS (route 1: 339.6 ps), 7.9 ps under its limit,
and its skew rose from 49.4 to 62.2 ps. At FF the core tree is 223.0 ps with
54.9 ps of skew.

Sign-off
--------

After finishing (576 s), ``make signoff`` ran ``signoff run --record``. A
first run found nothing failing under route 1's four pending rows (hold at
the scan inputs, output hold in shift, slew, the scan ports' input buffers),
and slack and electrical failed only because the rows were still listed. The
rows were removed and ``make signoff`` was run again on the same database at
fd7cf5e (every flow stage "inputs unchanged", 8,016 s for the sign-off and our
own checks):

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, bench, macros,
         coverage, crossings, lvs, electrical, parasitics, slack, corners, rtl,
         power, gatesim, drc, mutants, ir, routing, exceptions, clocks,
         constrained, goals
   FAIL  sdc          28 of 29 items passed, 3828 s
         fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 7 more: [0, 0.0941] ns against the
         mean clock arrival at SS (min at most 0, max at least 0.3764); ...
   SIGNOFF FAIL spree_lhm (not signed off): 27 passed; failed: sdc

The locked limits give the scan ports 40% of their clock outside in every
mode, and the flow's func constraints give the scan inputs 10%, a choice made
in route 2 because the shift hold delay on them missed func setup at 40%.
Route 1 had passed this item with the older constraints, and routes 2 and 3
never reached sign-off, so the miss first showed here. Sign-off and hand-off
now read ``constraints/func_scan_inputs.sdc`` after the flow's constraints
(b37c346): 40% on every scan input, and no setup check from the scan inputs
in func, where ``scan_en`` is 0 and no scan input reaches a register. With
it, ``signoff run --only slack`` on this database passes (42 of 42 items),
and the early check on the placed database passes sdc, constrained and
exceptions.

The sign-off's own worst paths (``build/signoff/full/timing``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +18.3 / +185.0 / +239.8
     - +16.6 / +9.1 / +4.0
   * - shift
     - +104.8 / +214.1 / +268.6
     - +16.6 / +9.1 / +4.0

Other figures of the run: 81,669 placed cells, 599,396 um of wire, power
114.4 mW at TT (73.3 mW in the SRAMs, an estimate on their typical-only
views), static IR drop 2.35% (16.5 mV), DRC 0 violations with 30,846 markers
in the rules that stock blocks break too, core clock arrival 285.2 ps at SS.
``test=restripe`` passed on the RTL and, in gate simulation, on the
synthesized and the final netlists from three random starts and from all
ones, with no lost or repeated word.

Our own checks after it:

.. code-block:: text

   gray_bus_report slow: FAIL: 17 Gray buses at slow, longest 207.2 ps (limit 500), widest spread 100.1 ps (limit 100), 1 problems
   gray_bus_report fast: PASS: 17 Gray buses at fast, longest 104.4 ps (limit 500), widest spread 58.7 ps (limit 100)
   clock_tree_report slow: PASS: 7 clock trees at slow with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   cell_report: PASS: SLVT 24.8% of 81008 logic cells (limit 35%)
   SCAN FAIL chain 0 first instance u_health/telem_word[3]$_DFFE_PP_ SI comes from net13429, not scan_in[0]
   XCHECK failover request at 1700.000 ns: epoch 1, map 68c
   PASS pass-through: 520 of 520 bits, two core_clk stages
   func views SS / TT / FF: PASS;  shift views SS / TT / FF: PASS
   make handoff: 2557 s, status 2 (stopped at its Gray bus report)

- Gray buses: the lane 0 error counter spreads 100.1 ps at SS, 0.1 ps over the
  specification's 100 ps (bit 5 at 190.8 ps, the earliest at 90.7 ps). Lane
  3's error counter (93.6 ps) and lane 4's read pointer (93.0 ps) are close.
  Route 1 had 50.8 ps at most; route 4's health logic spreads over the east
  column (placement section above), which lengthens the error counter paths.
  No stage of the flow sees the spread. The ECO stage now bounds the late
  bits of any bus over 85 ps to its earliest bit plus 85 ps and lets setup
  repair speed them up (e511027); a trial repair session on this database,
  not routed, estimated 80.9, 71.2 and 58.1 ps for the three buses.
- Scan shift: the check stopped before simulating. It followed the scan input
  through buffers only, and shift-mode hold repair had put HB4 delay cells on
  ``scan_in[0]``'s path. The check now follows HB cells too (b7f0241); on this
  netlist all 16 chains then shift with no mismatch (1,374 cycles), and the
  damaged copy still fails chain 3 alone.
- The hand-off stopped at its Gray bus report, so its model checks and
  manifest did not run on route 4.

Route 4 is not signed off. Route 5 (runs/route-5.rst) carries the three fixes.
