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
