Spree-LHM integration notes
===========================

Spree-LHM is the receive-side lane health and failover monitor of one 400G port
fiber, delivered as one flat hard block in ASAP7 (top ``spree_lhm``, 12 SRAM
macros, about 80,900 placed cells). These notes are for the team that places it
in the chip. They give what the top must know at the block's edge: the outline
and pins, the supply, the clocks and resets, the port budgets, the sideband
rules and the scan access. The behaviour behind the ports is in the Spree-LHM
specification and the Spree-LHM interface.

The figures are from route 7, the final routed block, unless they name
another run. Route 7 has route 6's RTL (with the fix for design review
finding 21), bench and outline, and one change in the flow: the port buffers
are placed at their pins (section Timing models). It was built once by
``make signoff`` in a clean clone of commit 4b9938c with an empty ``build/``,
with no stage resumed or copied, and our own reports and ``make handoff`` ran
on its database. The route 7 run record says how the run was made. A few
figures that route 7 did not measure are still from route 1 (commit b1e571e)
or from its hand-off trial (``make handoff`` on the route 1 database), and
they say so. The verdict and the open item are in section Status. Route 8,
main's rebuild of the same configuration with the scripts it shares with the
compact outline, signs off too; its figures are in its run record, and its
views have not been released. Release 1.2 (route 9) changes what section
Release 1.2 lists; its figures are in the route 9 run record.

Hand-off views
--------------

``make handoff`` builds every view from the flow's results into
``build/handoff`` and checks them. ``HANDOFF_RESULTS`` names another results
folder. Each timing session loads one corner only, so no view mixes corners.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - Layout
     - ``gds/spree_lhm.gds``
     - copy of the merged, signed-off GDS
   * - Abstract
     - ``lef/spree_lhm.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, M8 and M9 opened again
       (section Outline and layers)
   * - Timing models
     - ``lib/spree_lhm_func_SS.lib``, ``_TT``, ``_FF`` and
       ``lib/spree_lhm_shift_SS.lib``, ``_TT``, ``_FF``
     - ``write_timing_model``, one session for each mode and corner,
       sign-off SPEF, no driving cell
   * - Netlists
     - ``netlist/spree_lhm.v``, ``netlist/spree_lhm.pg.v`` (with supply pins)
     - ``write_verilog``, taps, fill and decaps left out
   * - Parasitics
     - ``spef/spree_lhm.spef``
     - the sign-off's extraction. ASAP7 has one set of extraction rules, so the
       sign-off's SS, TT and FF files are the same and one is handed over
   * - Constraints
     - ``sdc/spree_lhm_func_SS.sdc`` to ``sdc/spree_lhm_shift_FF.sdc``
     - one for each mode and corner (section Constraints)
   * - Reports
     - ``reports/``
     - the Gray bus report at both corners, the abstract read-back, the
       netlist and SPEF check, the port buffer check and the model checks
   * - Manifest
     - ``MANIFEST.txt``
     - size and sha256 of every view, the commit and any local changes

The flat netlist's names contain ``/``, so the SPEF is written with ``|`` as
divider. With the hand-off netlist linked in OpenSTA it reads as it is, and the
hand-off checks that it then annotates every net that drives a load. Read onto
the routed database in OpenROAD instead, it needs the path divider set to
``|`` while it is read (``sta::set_path_divider |``).

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (route 7)
   * - Outline (LEF ``SIZE``)
     - 240.006 x 122.003 um, origin at the lower left corner
   * - Core
     - 235.926 x 117.720 um from (2.052, 2.160)
   * - Orientation as built
     - R0, with the pin edges below
   * - Signal routing inside
     - M2 to M7
   * - Obstructions
     - M1 to M7 from x = 0 to 238.379 um over the full height, so the top
       routes nothing over the block on those layers. The last 1.627 um by
       the east edge is not covered, and we ask the top to leave it empty.
   * - M8 and M9
     - only the supply straps, which are pins. The rest of both layers is open
       to the top.

The block keeps a 2 um halo around its own SRAMs and cuts its rows there. We
ask the same of the top around the block: no cells within 2 um of the outline,
so that every pin can leave its edge straight on its own layer.

Pins
----

Pins sit on the outline, 0.4 um deep, centred on their layer's tracks and at
least two tracks apart on one layer. Layers alternate along an edge. The east
edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins, west to east or south to north (um along the edge, route 7)
   * - North (1,073 pins)
     - M5, M7
     - ``fov_req_*`` 8.2 to 14.4, ``fov_ack`` and ``fov_far_*`` 14.7 to 20.9,
       ``fec_data`` 21.2 to 199.8 with ``core_clk`` (120.0) and ``core_rst_n``
       (120.6) at the middle, ``fec_valid`` and ``fec_epoch`` 200.1 to 201.3,
       ``pass_in`` 203.7 to 236.9
   * - South (1,175 pins)
     - M5, M7
     - lane 0 to 4, each under its tile: lane 0 12.1 to 42.9, lane 1 50.9 to
       81.9, lane 2 89.9 to 120.7, lane 3 128.8 to 159.7, lane 4 167.7 to
       198.5, with ``rx_clk_N`` in the middle of its lane (M7); then
       ``pass_out`` 203.7 to 236.9
   * - West (154 pins)
     - M4, M6
     - ``scan_clk``, ``scan_mode``, ``scan_en`` 12.1 to 13.2, ``scan_in``
       13.8 to 22.3, ``scan_out`` 22.9 to 31.4, ``telem_*`` 32.0 to 51.2,
       ``apb_rst_n`` and APB inputs 51.8 to 84.4 with ``apb_clk`` at 61.0,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` 85.1 to 109.1, ``irq``
       109.9
   * - M8, M9
     - M8, M9
     - ``VDD`` and ``VSS`` (section Supply)

The positions are those of the route 7 abstract, and they are the same as in
route 6. ``pass_in`` and ``pass_out`` lie on the same x span, 520 bits in
33.2 um, so the pass-through bus enters at the north edge and leaves at the
south edge in line, and the top can continue it straight on both sides. The
hand-off reads the abstract back against the routed database and fails on any
pin whose edge or layer breaks these rules, on a missing or extra pin, and on
a supply pin off M8 and M9. On the route 7 hand-off all 2,404 pins passed.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, and its grid runs from the M1
rails up to M9. The block pins are the M9 straps, and the M8 straps under them
are pins too.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps a net
     - Width, pitch (um)
     - Position (um, route 7)
   * - M9, vertical
     - 11 ``VDD``, 11 ``VSS``
     - 1.6, 21.6
     - ``VDD`` at x = 8.452 + 21.6 k, ``VSS`` at x = 5.252 + 21.6 k, each
       from y = 2.151 to 119.889
   * - M8, horizontal
     - 6 ``VDD``, 6 ``VSS``
     - 1.6, 21.6
     - ``VDD`` at y = 8.56 + 21.6 k, ``VSS`` at y = 5.36 + 21.6 k

The straps are those of the route 7 abstract. The top must feed every M9
strap, along its length, with the chip's bumps or its own M9 grid over the
block. The block's static drop in the route 7 sign-off was 2.38% on ``VDD``
(16.6 mV at 0.7 V, typical corner, sustained workload) and 2.35% on ``VSS``
(16.5 mV), computed with every M9 strap held ideal over its full length. The
specification's limit of 3% covers the whole path from the chip's supply to
the cells, and the chip's own drop up to the M9 straps adds to the block's.
The block uses 79% of the limit and leaves 0.62% (4.4 mV) for the chip. M9 is
thin (0.4 ohm a square in sign-off), so feed points far apart along a strap
use that share quickly.

Clocks
------

All clocks are asynchronous to each other. Each enters at its pin, passes a
clock multiplexer that selects ``scan_clk`` in scan shift, and then its own
tree. Insertion is the latest arrival at a register or SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Insertion SS, skew SS (route 7)
     - Insertion FF (route 7)
     - Mean register arrival FF (sign-off, route 7)
   * - ``core_clk``
     - north, M7
     - 941 ps (1.0625 GHz)
     - 317.6 ps, 41.6 ps
     - 205.0 ps
     - 174 ps
   * - ``rx_clk_0`` to ``rx_clk_4``
     - south, M7, one a lane
     - 1204.5 ps (830.08 MHz +/-100 ppm)
     - 143.1 to 160.4 ps, 19.2 to 20.8 ps
     - 89.8 to 101.1 ps
     - 72 to 80 ps
   * - ``apb_clk``
     - west, M6
     - 5000 ps (200 MHz)
     - 142.7 ps, 50.2 ps
     - 93.8 ps
     - 73 ps
   * - ``scan_clk``
     - west, M4
     - 10000 ps (100 MHz)
     - drives every tree in shift
     -
     -

The insertion and skew are from the project's clock tree report, SRAM clock
pins counted, and the mean arrivals from the sign-off, which counts a BUFx4
driver at each clock pin. The core tree is 32 ps under the specification's
350 ps at SS. Each port budget counts from the mean arrival of its clock at
the block's registers (section Port budgets). A top register that exchanges
data with the block must therefore be clocked about as late as the block's
registers are: the top's tree should reach such a register later than it
reaches the block's clock pin by the block's mean arrival at that corner.
Each timing model carries the block's insertion on its clock pins
(``min_clock_tree_path`` and ``max_clock_tree_path``), which a top tree can
balance against.

Resets
------

Every reset pin is active low, asserted asynchronously into a two-flop
synchronizer of its own domain and released through it. The pins have no
timing against a clock. Each is bounded at 500 ps to its synchronizer, so the
top may drive them from any domain.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - A reset of this domain alone, as seen at the ports
   * - ``core_rst_n``
     - 40 ns (36 core cycles)
     - ``fec_valid`` and ``fov_req_valid`` are 0 while the core's functional
       reset is applied. APB accesses end with ``apb_pslverr`` = 1, ``telem_tready``
       is 0 and the telemetry FIFO is emptied. The configuration returns to its
       reset values, every lane realigns and the map is taken again from
       ``fov_far_epoch`` and ``fov_far_map``.
   * - ``rx_rst_n_N``
     - 10 ns (8 lane cycles)
     - A lock loss of lane N. A mapped lane stops ``fec_valid`` until every
       lane has realigned, and an unmapped lane only leaves the group.
   * - ``apb_rst_n``
     - 40 ns (8 apb cycles)
     - ``telem_tready`` and ``irq`` are 0 while the apb domain is in reset. The
       configuration is kept, and no access is taken twice.

A reset of the whole block, as at power-up, holds ``core_rst_n`` and
``apb_rst_n`` low together for at least 40 ns, released in either order. It
does what a core reset does and also clears the last requested failover epoch,
which the far end must know (section Failover sideband). An apb reset that is
low at any time from 2 ns before ``core_rst_n`` falls until 32 ns after it
rises may clear the epoch as well, so the top must report it to the far end as
a reset of the whole block. The details are in the Spree-LHM specification,
sections Resets and crossings and Minimum reset length.

Port budgets
------------

Every input is registered at its pin and every output comes from a register,
each in the clock domain below. A budget is the time the outside may use, after
the launching edge for an input and before the capturing edge for an output,
with each edge taken at the mean arrival of that clock at the block's
registers. The minimum delay outside is 0 against the same arrival, so data
must not change before the block's own registers are clocked.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside, max
   * - ``rx_data_N``, ``rx_valid_N`` (in)
     - south
     - ``rx_clk_N``
     - 540 ps
   * - ``fec_data``, ``fec_valid``, ``fec_epoch`` (out)
     - north
     - ``core_clk``
     - 470 ps
   * - ``fov_ack``, ``fov_far_*`` (in), ``fov_req_*`` (out)
     - north
     - ``core_clk``
     - 520 ps
   * - ``pass_in`` (in)
     - north
     - ``core_clk``
     - 520 ps
   * - ``pass_out`` (out)
     - south
     - ``core_clk``
     - 520 ps
   * - APB and telemetry, in and out, ``irq``
     - west
     - ``apb_clk``
     - 2000 ps
   * - ``scan_in[i]``, functional mode
     - west
     - chain i's clock (section Scan)
     - 40% of that clock's period, with no setup check, since ``scan_en``
       is 0 and no scan input reaches a register outside shift
   * - ``scan_out[i]``, functional mode
     - west
     - chain i's clock (section Scan)
     - 40% of that clock's period
   * - every data port, scan shift
     - all
     - ``scan_clk``
     - 4000 ps
   * - reset pins
     - all
     - none
     - 500 ps to the synchronizer

The timing models give the same boundary as arcs, against the clock edge at
the block's pin. In the route 7 model at FF, for example, ``pass_in`` must be
stable from 98 ps to 129 ps after the ``core_clk`` edge, and ``pass_out``
changes up to 251 ps after it. The model check reports list these figures for
a sample of every group. The scan group is sampled at its outputs, since the
scan inputs have no setup arc in functional mode.

Pass-through
------------

``pass_in`` is registered on ``core_clk`` by the north edge and again by the
south edge, and the second register drives ``pass_out``. The latency is exactly
two ``core_clk`` cycles pin to pin in functional mode, through every reset,
because the two registers have no reset. Both stages are on the scan chains, so
``pass_out`` carries shift data in scan mode. Each direction has 520 ps outside
(section Port budgets). Because the minimum delay outside is 0, every
``pass_in`` bit needs 40 to 60 ps of hold delay at FF, which the block holds
inside (Spree-LHM floorplan, section Clock trees).

Failover sideband
-----------------

The sideband runs on ``core_clk`` and is registered at the pins on the north
edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fov_req_valid``
     - out
     - 1
     - a failover request is outstanding
   * - ``fov_req_epoch``
     - out
     - 4
     - proposed epoch
   * - ``fov_req_map``
     - out
     - 12
     - proposed map, physical lane of logical lane ``k`` in bits ``3k+2:3k``
   * - ``fov_ack``
     - in
     - 1
     - one-cycle pulse: the far end accepted the request
   * - ``fov_far_epoch``
     - in
     - 4
     - epoch that the far end sends now
   * - ``fov_far_map``
     - in
     - 12
     - map that the far end sends now

The far end must follow these rules (Spree-LHM specification, section Failover
controller, and Spree-LHM interface, section Requests that meet):

- It takes a request while ``fov_req_valid`` is 1. Epoch and map stay
  unchanged until the block has seen both the commit and the acknowledge, in
  either order.
- It acknowledges a request with one ``fov_ack`` pulse. A second pulse for the
  same request, or one with no request outstanding, is ignored and reported.
- It changes its epoch and map only to commit a request of the block.
- It accepts any epoch other than its current one. The block counts epochs up
  from the last one it requested and skips the current one, so a request need
  not carry the current epoch plus one.
- It commits by sending markers with the new epoch on the lanes of the new
  map. The block commits on the marker row on which three of the four lanes
  show it, and the vacated lane never counts.
- ``fov_far_epoch`` and ``fov_far_map`` always give the epoch and map that the
  far end sends. The block takes its map from them after a core reset and
  whenever the markers show an epoch that is neither current nor pending.
- A request can be withdrawn (``fov_req_valid`` falls before the commit) by a
  cancel or a resync. If the far end commits it later, the block sees an
  unknown epoch and resyncs from ``fov_far_``.
- After a reset of the whole block (section Resets), the far end must not
  commit a request that it received before that reset. Such a reset clears
  the block's last requested epoch, so the block no longer knows which epochs
  it withdrew (Spree-LHM interface, section Failover sideband).

The frozen RTL has that clear, and route 7 is built from it. Route 1 predated
it and kept its last requested epoch through every reset, so its first request
after power-up showed an unknown epoch in simulation. On the route 7 RTL the
first request after the resets carries epoch 1.

Scan
----

Every functional register is a scan flop (``SDFH``, which inverts). The two
asynchronous flops of each reset synchronizer stay off the chains, and
``scan_mode`` holds the synchronizers' outputs inactive. The chains were
stitched by location, so both ends of every chain lie by the west pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``scan_clk``
     - Functional clock pins
   * - Functional
     - 0
     - 0
     - held 0
     - running
   * - Shift
     - 1
     - 1
     - 100 MHz
     - held 0

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock in functional mode
     - Length (route 7)
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 5, 7
     - ``core_clk``
     - 742
     - same polarity
   * - 1, 3, 4, 6, 8, 9
     - ``core_clk``
     - 743
     - inverted
   * - 10 to 14 (lane 0 to 4)
     - ``rx_clk_0`` to ``rx_clk_4``
     - 1,086
     - same polarity
   * - 15
     - ``apb_clk``
     - 375
     - inverted

Chain i gives ``scan_out[i]`` equal to ``scan_in[i]`` delayed by its length in
shift cycles. The chains stay wired in functional mode, so their ports are
timed against the chain's own clock there. Only functional mode and shift are
constrained. Capture with ``scan_mode`` = 1 and ``scan_en`` = 0 has no SDC and
was not timed, and no patterns were generated.

In shift the D pins of the scan flops have no setup or hold check, because
``scan_en`` holds every SE pin at 1 and the flop then loads the inverse of SI
whatever D is. The netlist check of ``make scan-sim`` holds this on the final
netlist. It walks each chain from ``scan_in[i]`` through its flops and the
buffers and hold cells between them to ``scan_out[i]``, and every chain must
have the chain list's length. All 13,231 scan flops of route 7 lie on exactly
one chain, and every SE pin traces back to ``scan_en`` through buffers only
(410 of them). The check also reads from the scan cell's model that with SE at
1 the next state does not depend on D. The shift simulation through every chain
then exercises the exception on every flop. ``make scan-sim-damaged-se`` ties
one SE pin low, and the check stops on that flop.

Constraints
-----------

The top gets one SDC for each mode and corner. Each is written from the
integration constraints of the project and the routed block, in a session with
that corner alone, and read back on the block before it is handed over. They
keep the block's clocks, case analysis, derates, port budgets and the bounds of
its crossings with their reasons. Two things differ from the block's own
sign-off constraints:

- No ``set_driving_cell``. A driver at a clock pin would be counted into every
  arc of the timing model.
- No sign-off helper. The budgets count from fixed arrivals, ``clock_arrival``
  at the head of each file, taken at the register that the sign-off's helper
  picks as the nearest to the mean of each tree. Inputs and outputs use its
  late arrival for ``-max`` and its early one for ``-min``.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS late, early (route 7)
     - TT late, early (route 7)
     - FF late, early (route 7)
   * - ``core_clk``
     - 286.6, 247.0 ps
     - 219.6, 190.7 ps
     - 183.4, 159.3 ps
   * - ``rx_clk_0`` to ``rx_clk_4``
     - 118.4 to 130.2, 94.6 to 104.7 ps
     - 90.5 to 99.6, 73.4 to 81.2 ps
     - 75.3 to 83.3, 61.8 to 67.9 ps
   * - ``apb_clk``
     - 120.8, 96.0 ps
     - 92.3, 74.5 ps
     - 77.3, 62.9 ps
   * - ``scan_clk`` (shift)
     - 362.2, 301.6 ps
     - 266.2, 223.3 ps
     - 214.7, 180.7 ps

These arrivals are from the route 7 hand-off. The comparison with the
sign-off's slack was made on the route 1 block only. There the SS file gave
exactly the sign-off's slack at every output, and the inputs read 14 to 85 ps
more setup slack and up to 40 ps less hold slack than in the sign-off, which
drives them through a BUFx2 where these files leave them ideal.

Timing models
-------------

Each model is one cell, ``spree_lhm``, with setup and hold arcs at the inputs,
clock-to-output arcs indexed by load at the outputs, and the insertion of each
tree on its clock pin. ``VDD`` and ``VSS`` appear as pins without arcs. Neither
mode's model has arcs on ``scan_mode`` or ``scan_en``, so the top applies each
mode's case analysis itself.

- The functional models hold the seven functional clocks. ``scan_clk`` is held
  at 0 there and has no arcs.
- The shift models are written with the shift constraints, ``scan_mode`` and
  ``scan_en`` at 1 and the functional clock pins at 0. They hold one clock,
  ``scan_clk``, whose pin carries the insertion of the whole shift tree, 168 to
  529 ps at SS (118 to 397 ps at TT, 91 to 327 ps at FF), since it reaches every
  chain's registers. The 1,106 outputs have clock-to-output arcs and the 16
  scan inputs setup and hold arcs. The reset pins carry the 500 ps bound as a
  setup arc. The shift constraints cut the scan flops' D pins, so no other
  data input has an arc.

The hand-off checks every model in OpenSTA against the routed block at its
corner, with the same SDC and SPEF. The functional check compares setup and hold
at 20 inputs and the latest clock-to-output at 21 outputs, covering every group
of ports. The shift check compares all 16 ``scan_in`` and all 16 ``scan_out``
ports and the 18 other outputs of the functional sample, and it requires the
20 other sampled inputs to have no arc in the model and no timed path in the
block. The tolerance is 10 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs within 10 ps (route 7)
     - Worst difference
     - Earliest clock-to-output below the model's
   * - SS
     - 61 of 61
     - 1.8 ps
     - up to 35.8 ps
   * - TT
     - 61 of 61
     - 1.7 ps
     - up to 24.0 ps
   * - FF
     - 61 of 61
     - 1.6 ps
     - up to 18.3 ps

.. list-table::
   :header-rows: 1

   * - Corner, shift
     - Arcs within 10 ps (route 7)
     - Worst difference
     - Earliest clock-to-output below the model's
   * - SS
     - 66 of 66
     - 1.8 ps
     - up to 42.0 ps
   * - TT
     - 66 of 66
     - 1.6 ps
     - up to 28.3 ps
   * - FF
     - 66 of 66
     - 1.6 ps
     - up to 21.6 ps

All six model checks passed. The worst difference at every corner is the
latest clock-to-output of ``apb_prdata[0]``, where the model is early by the
figure shown. In shift, ``scan_in[13]`` needs the most hold, 245.8 ps after the
``scan_clk`` edge at the pin at SS, and ``scan_in[3]`` the most setup, 171.1 ps.

The flow packs every port buffer onto the free legal sites nearest its pin
before the placement's repair and holds it there (FIRM) to the final database,
and the end of each scan chain feeds a second buffer at its ``scan_out`` pin,
held the same way. The pin's net is don't-touch, so hold repair puts its delay
cells behind an input's buffer and in front of an output's. An output's
clock-to-output arc therefore includes the wire from the logic to the pin, and
only the short stub from the buffer to the pin is left to the model as load.
The port buffer check of the hand-off holds the cell on every port's net within
6 um of its pin. In the compact outline's compact 3 all 2,393 stand within
3.05 um (``pass_out[516]`` the farthest); compact 1, built before the buffers
were held, had 1,350 beyond 6 um. Route 7, built before either fix, misses it
with 198 of its 2,393 port cells, the worst 31.7 um away (``apb_prdata[18]``).
There the legalizer moved the 119 west-edge buffers out of the exclusive west
column, and hold repair put delay cells on 1,249 input port nets between pin
and buffer. 1,071 of its 1,106 outputs are driven from within 9 um, and the APB
read outputs, five of which are in the model check's sample, agree within
1.8 ps. The miss stays open for release 1.0.1's views
(``handoff-port-buffers-frozen`` in signoff/pending). Route 8, main's rebuild
of the same outline, holds all 2,393 within 3.04 um (``pass_out[115]`` the
farthest). In route 6 some port buffers stood 100 um and more from their pins,
and the FF model was 10.3 ps early on ``scan_out[0]``. In route 7 that arc agrees within 0.4 ps at every corner, and
so does ``fec_data[79]``.

``make handoff-check-damaged`` gives each check a damaged input, and on route
7's views each fails on exactly its damage: a copy of the SS func model with one
setup arc 60 ps longer, a copy of the SS shift model with the ``scan_in[9]``
setup arc 60 ps longer and one without the ``scan_out[3]`` arc, a copy of the
abstract with one north pin on M6, a copy of the SPEF without the net at
``pass_in[259]`` (in the netlist check and in a timing session), a shift SDC
without the cut of the D pins, a hand-off folder without the SS shift model
(the manifest), and a copy of the database with the buffer of
``fec_data[100]`` moved 40 um from its pin.

Two things are left out of every model by ``write_timing_model``, and the top
must allow for them:

- The block's derates. The models hold nominal delays. With the derates of the
  SDC the block's own setup and hold margins at the sampled ports are up to
  27 ps larger at SS, 20 ps at TT and 17 ps at FF in functional mode, and up
  to 55.8 ps (setup) and 50.3 ps (hold) at SS in shift.
- The earliest clock-to-output. An arc holds one figure, the latest, which a
  top also uses for hold. The block's earliest arrival at its outputs lies up
  to 18.3 ps below it at FF, and up to 30.5 ps with the derates. In shift it
  lies up to 105.6 ps below it at SS with the derates (``scan_out[15]``) and
  43.4 ps at FF.

We therefore ask the top to close hold across the block's edge in flat timing
(the netlist, the SPEF and the SDC's exceptions) or with those margins added.

Power
-----

The route 7 sign-off gave 114.0 mW for the sustained workload at the typical
corner, 73.3 mW of it in the 12 SRAM macros. The SRAM views are typical only
and state their own figures, so the total is an estimate. The activity comes
from a simulation without cell delays, so glitch power is not counted either.
Leakage was 1.8 mW at that corner.

Release 1.2
-----------

Release 1.2 is release 1.0's RTL with three changes, laid out afresh in the
same outline (route 9). Nothing changes at the block's edge: the ports, pins,
pin order and outline are release 1.0's, which the sign-off's frozen check
holds against release 1.0's floorplan.

- ``FLAG_CAUSE`` at 0x02C (Spree-LHM interface, section Register map). A read
  of 0x02C, which ended with ``apb_pslverr`` in releases 1.0 and 1.1, now
  returns the cause. Software that needs a flag and its cause together reads
  both from ``FLAG_CAUSE`` in one access, since a pass can end between a read
  of ``LANE_STATUS`` and one of ``FLAG_CAUSE``.
- A lane at slip 0 locks within two marker periods after a lane reset in
  every phase of its stream. In releases 1.0 and 1.1 a reset next to a
  marker left it hunting for about 130 marker periods (40 us), with
  ``fec_valid`` low for a mapped lane.
- ``MAP_STATUS`` [20:17] keeps the epoch of the last request through a core
  reset alone, as the register map states. Releases 1.0 and 1.1 read 0 there
  after a core reset.

The shift SDC changes as well. ``scan_en`` is held at 1 at the scan flops'
SE pins rather than at its port, because the timer passes no clock through a
clock gate whose test enable is held at 1. The health engines' gate then
passes ``scan_clk``, and its output carries the generated clock
``scan_clk_engines``, so that the 1,000 registers behind it are timed in
shift without moving the mean arrival of ``scan_clk`` that the port budgets
count from. ``scan_en`` is timed as a data input at the gate's test enable.
The integrator's shift SDC in the hand-off carries the same lines. In
releases 1.0 and 1.1 those registers had no clock in shift in the flow's and
the hand-off's timing.

For the top the changes are these.

- The scan chains change length, and with it their polarity, since every scan
  flop inverts. In route 9 chains 0 to 8 hold 747 flops and invert, chain 9
  holds 748 and does not, the lane chains 10 to 14 hold 1,087 and invert, and
  chain 15 holds 375 and inverts. The lane chains set the shift length of
  1,375 cycles in ``make scan-sim``.
- The views are written from route 9's database by the same ``make handoff``
  and replace release 1.0.1's. The shift SDC carries the generated clock of
  the engines' gate, and the shift models keep ``scan_clk`` as their one
  clock.
- The worst func setup path at SS is inside the block, the ``FLAG_CAUSE`` read
  path into ``ack_rdata[13]`` (+10.3 ps in route 9). Func hold at FF is
  +3.7 ps.

Route 9 signs off (``SIGNOFF PASS spree_lhm_eco1: 29 passed``), and every own
check and hand-off view passes on it (runs/route-9.rst). It was not one clean
build, and release 1.2 has no release run yet. A rebuild from the tree stage
with the committed scripts gave the same databases, byte for byte.

Status
------

Route 7 is signed off. The sign-off's verdict reads ``SIGNOFF PASS spree_lhm:
28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
Setup and hold are met at SS, TT and FF in both modes. The worst paths are
+51.6 ps of setup at SS in functional mode (the output ``fec_data[4]``) and
+7.1 ps of hold at FF, in functional mode and in shift alike. Our own checks
on the same database passed too: Gray buses (widest spread 62.9 ps at SS
against the specification's 100 ps), clock trees at both corners, SLVT share
(24.9%), scan shift through all 16 chains (1,374 cycles, no mismatch), the
reset X check and the pass-through check. These and the hand-off were run on
the same database beside the sign-off, and the figures here are theirs.
``make signoff`` ran them again after the sign-off with the same results, and
it ended with status 0 after 16,674 s.

The hand-off wrote every view, and the abstract, netlist and SPEF checks and
all three model checks passed (section Timing models). ``make handoff`` ended
with status 0 after 1,679 s and wrote the manifest of 21 views at commit
4b9938c. The manifest also lists one local change, the figures that the
sign-off's ``--record`` had written to the project's record of runs.

The release run (``signoff run --release`` on the same database, at
fd5f6a6, whose design, bench, constraints and flow are those of 4b9938c) ended
``SIGNOFF PASS spree_lhm: 29 passed``, its record check 17 of 17 within 2% of
the recorded figures. This block is release 1.0.

.. list-table::
   :header-rows: 1

   * - Done on route 7
     - Not done
   * - one build from a clean clone of 4b9938c, no stage resumed or copied;
       full sign-off in both modes with the finding 21 case in ``test=apb``,
       Gray bus and clock tree reports, scan shift simulation through all 16
       chains, reset X and pass-through checks
     - scan capture timing, pattern generation
   * - hand-off: every view written, abstract read back, netlist and SPEF
       checked, three models checked and passing, manifest written (1,679 s);
       damaged copies of the model, abstract and SPEF each failing their check
     - flat timing of a top with the block
   * - static IR drop with ideal supply at the M9 straps
     - drop with the chip's bumps and grid

Design review finding 21 is fixed in the route 7 RTL, whose lane write side
now counts a stop request in every write state (Spree-LHM design review,
finding 21). A lane that read control releases and sends back to out within
two core cycles therefore arms again instead of staying stopped. The release
and pause case of ``test=apb`` covers it, and in the route 7 sign-off all 40
of its trials passed.

The block carries one open item, which the sign-off's pending list names as
the project's own. It does not enter the verdict.

- The unbounded formal proof that the lane 3 stop-seen mutant never differs
  at the read sub-assembly's outputs is a listed miss. It was undecided after
  90 minutes, and a fixed schedule shows that it cannot pass (the mutant's
  lane joins the group one core cycle later after an overflow). No bench case
  can kill the mutant, because its only difference reaches the ports at a
  join window boundary that the specification does not fix (Spree-LHM design
  review, finding 18).

The sign-off passed with these limits, which its notes state:

- DRC ran on 65 of the die's 325 windows, and 31,692 markers in 16 rules that
  stock blocks break too were not judged.
- LVS traced metal and vias to the cells' pins, since ASAP7 has no LVS deck,
  and took the SRAMs as their LEF pins.
- Equivalence with the RTL was checked with ``scan_en`` and ``scan_mode`` at
  0, and the scan outputs were not compared.
- In shift the D inputs of the scan flops are cut as false paths, since
  ``scan_en`` is 1 and they capture nothing. The sign-off does not prove this
  exception. ``make scan-sim`` proves it on the final netlist (section Scan).
- Power and IR drop are estimates, because the SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
     - Route 6
     - Route 7
   * - Sign-off verdict
     - FAIL (slack, electrical)
     - PASS (28 checks)
     - PASS (28 checks)
   * - Setup SS, hold FF, functional mode
     - +2.4 ps, -47.4 ps (scan inputs)
     - +64.3 ps, +5.9 ps
     - +51.6 ps, +7.1 ps
   * - Hold in shift, worst
     - -236.3 ps at SS
     - +6.6 ps at FF
     - +7.1 ps at FF
   * - Clock insertion core SS / FF
     - 339.6 / 218.1 ps
     - 318.1 / 203.2 ps
     - 317.6 / 205.0 ps
   * - Static IR drop
     - 2.39%
     - 2.38%
     - 2.38%
   * - Power, sustained workload
     - 114.6 mW
     - 114.0 mW
     - 114.0 mW
   * - Model check, worst arc SS / TT / FF
     - 4.4 / 4.7 / 5.4 ps
     - 8.0 / 9.4 / 10.3 ps
     - 1.8 / 1.7 / 1.6 ps
