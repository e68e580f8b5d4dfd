Spree-LHM floorplan
===================

The block is one flat level in ASAP7. The floorplan follows the data flow: the
five lanes enter on the south edge and are buffered in their own RAM pairs,
the restriped FEC word leaves on the north edge, the APB and telemetry side sits
on the west edge, and the pass-through bus crosses the east end from north to
south without touching the lanes. Every figure below is derived by the flow
scripts from the synthesized netlist, so a change in the RTL moves the
boundaries without edits.

Sizes from synthesis
--------------------

Synthesis is hierarchical with every module kept, so each cell carries its
unit's name. The counts are from the first synthesis at the real clocks (slow
corner, LVT, RVT and SLVT).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``g_lane*.u_front`` (five lanes)
     - 25,145
     - 3,069
   * - ``g_lane*.u_write`` (five lanes)
     - 2,415
     - 360
   * - ``g_lane*.u_ram`` (ten ``fakeregfile_64x64``)
     - 15
     - 2,341
   * - ``u_health`` (two ``fakeram_256x64`` and two engines)
     - 25,197
     - 4,359
   * - ``u_crossbar``
     - 8,962
     - 1,275
   * - ``u_read_control``
     - 2,075
     - 270
   * - ``u_core_registers``
     - 2,063
     - 253
   * - ``u_pass_through``
     - 2,080
     - 349
   * - ``u_telemetry_fifo``
     - 1,376
     - 193
   * - ``u_failover``
     - 565
     - 65
   * - ``u_register_block``
     - 340
     - 47
   * - ``u_clock_reset`` and top
     - 206
     - 31
   * - Total
     - 70,439
     - 12,612

The scan swap replaces all 12,911 plain flops by SDFH flops before the core is
sized, which adds 0.073 um2 a flop (941 um2) and 404 shared tie cells. The core
was sized at 50% utilization of cells and macros with a 2:1 aspect ratio,
long edges north and south. The table gives that first sizing. The netlist of
the first routed pass, with 13,233 scan flops, came to a core of 235.926 x
117.720 um in a die of 240.006 x 122.003 um, and that outline was frozen with
the RTL. The flow now sets ``DIE_AREA`` and ``CORE_AREA`` to it, and the
floorplan check fails on any other outline, in the database or in the settings.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Cells and macros after the scan swap
     - 13,598 um2
   * - Core
     - 232.9 x 116.1 um
   * - Die (2 um margin)
     - 237.0 x 120.5 um
   * - Instances at floorplan, with 5,241 taps
     - 76,740

Regions
-------

Fences are filled to 60% of their area by the cells assigned to them, so repair
buffers and the clock tree still fit. A gap of 1.08 um is kept between
neighbouring fences for clock and repair buffers, which join no fence.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
     - Place and size
   * - West column
     - ``u_register_block``, ``u_telemetry_fifo``, the apb clock mux and reset
       synchronizer
     - full height along the west edge, 6.0 um wide (our minimum, while the units
       need only 3.5 um)
   * - Lane tile N (N = 0 to 4)
     - ``g_lane[N].u_front``, ``g_lane[N].u_write``, lane N's clock mux and
       reset synchronizer
     - 37.2 x 34.3 um along the south edge, in lane order west to east
   * - Capture strip N
     - the 128 bits of ``u_crossbar`` read data of lane N
     - 37.2 x 2.2 um right above the lane's RAM pair
   * - Pass north
     - ``u_pass_through`` first stage
     - 34.9 x 10.3 um in the north-east corner, under ``pass_in``
   * - Pass south
     - ``u_pass_through`` second stage
     - 34.9 x 10.3 um in the south-east corner, over ``pass_out``
   * - Core clock root
     - the core clock mux
     - 2.2 x 1.1 um right under ``core_clk``

The lane band is 38.3 um a tile, after the west column (6.0 um) and the east
column (35.4 um) are taken from the core width. The tile's front end sets its
height: 770 um2 of cells with scan flops at 60% over 37.2 um is 34.3 um. The RAM
pair (28 um) and the capture strip follow with 2 um halos, so the lane band ends
69 um above the core's south edge.

After placement and repair the fences hold the following share of their area,
taps included.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Filled
   * - West column
     - 706
     - 39%
   * - Lane tile, each of five
     - 1,277
     - 59%
   * - Capture strip, each of five
     - 82
     - 57%
   * - Pass north and pass south, each
     - 358
     - 53%

The centre band above the lane band is left to the placer. Read control sits
between the five pairs' read address inputs, the crossbar between the capture
strips and the ``fec_`` pins, and the health logic and failover controller by
the ring RAMs. We fence none of these, because their fan-in spans the whole band
and a fence would only add legalization distance.

Macros
------

The macros are placed by script from their instance names, and the macro placer
finds none left to place.

- Each lane's pair sits centred in its tile, 7 um apart. The low half
  (``u_low``, bits 63 to 0) is R180 and the high half (``u_high``) is MX, so both
  pin edges (left edge, M4) face the shared channel. Both are flipped in y, so
  their M4 supply bars line up.
- The channel holds the lane's read address and enable registers and, after the
  clock tree, the hold buffers of the RAM inputs. The write data registers stay
  in the tile below.
- The ring RAMs (``u_ring_even``, ``u_ring_odd``) sit side by side at the west
  end of the centre band, flush with the core's north edge and 6 um apart, both
  MY so their pins face east. The centre band (about 47 um) is too low to stack
  them.
- Every macro has a 2 um halo, and rows are cut 2 um around it. No row segment
  next to a macro is shorter than the tap distance, so every row keeps its end
  taps.

Pins
----

North and south pins alternate between M5 and M7, west pins between M4 and M6.
Pins on one layer stand at least two of its tracks apart and are centred on
them. The pass-through bus takes 0.128 um a pin (two M7 tracks), so its 520 bits
span 33.3 um, and ``pass_in`` and ``pass_out`` use the same x span so that the
bus runs straight down the east column.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east or south to north
   * - North
     - failover pins and the low half of ``fec_``, ``core_clk`` and
       ``core_rst_n`` at the middle, the high half of ``fec_``, ``pass_in``
   * - South
     - for each lane under its tile, ``rx_data_N`` and ``rx_valid_N`` with
       ``rx_clk_N`` at the middle and ``rx_rst_n_N``, then ``pass_out``
   * - West
     - scan pins, telemetry, APB with ``apb_clk`` at the middle of the edge, ``irq``

Clock roots
-----------

Each clock enters at the pin named above and passes its clock mux in
``u_clock_reset`` before the tree, so the mux output is the root of each tree.
We fence every mux next to its pin.

- The core clock mux sits right under ``core_clk`` at the middle of the north
  edge, above the crossbar and read control, which hold most core flops.
- Each lane's mux and reset synchronizer belong to its tile, whose clock pin is
  at the middle of the tile's pins, so the lane tree stays inside the tile and
  its channel.
- The apb mux and reset synchronizer belong to the west column, by ``apb_clk``.
- Clock gates exist only in the health engines.

Clock trees
-----------

The tree builder grows one tree from each mux output with BUFx12 (SLVT)
buffers, estimated on M5 wire resistance, which is where most of the tree
routes. Before the tree is built the flow does three things.

- The clock mux cells are swapped from NAND2x1 to NAND2x2. At x1 they took
  about 120 ps of the core tree's insertion delay, and the resizer never sizes
  cells on a clock net.
- The SRAM clock pins are taken off their nets. Left on, they get a macro tree
  of their own, clocked well ahead of the registers. Once the trees exist each
  pin joins the nearest leaf net of its own register tree.
- Fences stop excluding other cells. From here on, a new cell that lands inside
  a fence joins it, up to 85% of the fence's area, because the legalizer keeps
  cells of no fence out of every fence and the lane tiles have no room for them
  otherwise.

Hold repair after the tree may use the HB delay cells. Every ``pass_in`` and
``rx_data`` bit needs 40 to 60 ps of hold delay at FF, because its minimum input
delay is 0 against the mean clock arrival. In BUFx2 that took five cells a bit.

Shift mode
~~~~~~~~~~

In shift every tree hangs from ``scan_clk`` through its mux, so the seven trees
act as one clock. In route 1 its register arrivals spread from 179 ps (apb and
lane trees) to 499 ps (core tree) at SS. No chain crosses a tree and the
functional D inputs capture nothing in shift, so the spread shows only at the
ports, whose budgets count from the mean arrival over all registers. The scan
inputs of the core chains reach a late first flop and miss hold, and the
outputs of the apb and lane trees leave early and miss output hold.

We fix this with delay cells on those port paths, not in the trees. Right
after the tree the flow loads the shift constraints in a session of its own,
repairs hold and writes the database back, so that routing sees the new cells,
and a second session reports func setup and hold on the result. Balancing the
trees instead would hold the ``scan_clk`` side of six muxes back by 150 to 200
ps, tracking the core tree across corners, and would put those cells on the
clock path of every shift cycle. The repair adds a few dozen delay cells on
paths that have nanoseconds of setup in shift.

Sign-off's skew figure
~~~~~~~~~~~~~~~~~~~~~~

The sign-off's ``clock_skew_ns`` is the largest spread of register clock
arrivals of one clock in any mode and corner. In route 1 that is ``scan_clk``
in shift at SS, 320 ps across all seven trees, while the largest spread in func
is the core tree's 43 ps over its registers at SS. The specification's skew
target applies to each tree, between the registers and SRAM clock pins that it
clocks, so our clock tree report (``make report-clock-tree``) gives it per tree
with the SRAM pins counted, and that is the figure held against 80 ps. The
spread between trees in shift has no path of its own and is covered by the
shift-mode hold checks at the ports.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - M1, M2
     - rails on the cell rows
     - 0.018, 0.54
   * - M5
     - vertical straps, also over the SRAMs at 2.7 um
     - 0.12, 5.4
   * - M6
     - horizontal straps
     - 0.288, 5.4
   * - M7
     - vertical straps over everything
     - 0.544, 10.8
   * - M8
     - horizontal straps over everything
     - 1.6, 21.6
   * - M9
     - vertical straps, block pins
     - 1.6, 21.6

The supply is fed from above, so the block pins are on M9. The SRAMs carry their
supply on M4 bars across their full width, and the M5 straps of the SRAM grid
connect them to M6. The M6 to M7 vias use a cut pitch of 0.34 x 0.08 um and the
M8 to M9 vias 0.114 um, because the default arrays break the deck's via
spacing. Signal routing uses M2 to M7.

Compact outline
---------------

The compact derivative (``make OUTLINE=compact``) places the same netlist at 65%
starting utilization instead of 50%. Its core is release 1.0's 27,773 um2 times
50/65, at 2:1 on the same margins, and everything else is derived by the same
scripts from ``flow/outline_compact.mk``.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen outline
     - Compact outline
   * - Die
     - 240.006 x 122.003 um (29,281 um2)
     - 210.816 x 107.693 um (22,704 um2)
   * - Core
     - 235.926 x 117.720 um
     - 206.712 x 103.410 um
   * - Utilization at floorplan
     - 50.2%
     - 65.2%
   * - Fence fill, placement density
     - 60%, 0.62
     - 70%, 0.72
   * - East column
     - 35.4 um
     - 41.4 um
   * - Lane tile fence
     - 37.2 x 34.3 um
     - 30.8 x 35.4 um
   * - Pass-through fences
     - 34.9 x 10.3 um
     - 40.9 x 7.6 um
   * - Centre band
     - about 47 um
     - 33.7 um
   * - M5 and M6 strap pitch
     - 5.4 um
     - 4.32 um

A ring RAM is 42 um high, and with its halos it needs 46 um, so it no longer
fits in the centre band. Two rings side by side at the band's west end would
have to reach down into the lane band, which leaves about 24 um tiles, less
than a RAM pair with its halos. Both rings therefore stand side by side in the
east column, centred on the core's height, between the two pass-through
fences. The east ring is flush with the core's east edge and the two are three
halos apart, so the column widens to two rings and four halos (41.4 um). They
are in R0, with their pins facing west to the health logic in the centre band,
and the pass-through bus crosses them on M5 and M7, since the macros block M1
to M4 only. What M5 and M7 have left over the column is the routing budget of
the logic and RAM pins below the bus. In compact 1 global routing used 19.8% of
M5 and 11.8% of M7 with no overflow.

The pins keep their edges and order. Over the 29 um shorter edges the north
pins stand at least 0.25 um apart at the narrowest ``fec_`` span, and the
lane pins 0.19 um, still two tracks apart on M5 and M7.

The same power in 77% of the area raises the current density by about 29%, so
release 1.0's 2.38% static drop would scale to about 3.1%. The M5 and M6 straps
close up from 5.4 to 4.32 um, which shortens the rail runs between straps by a
fifth. Compact 1 read 2.45%, with the worst of it at the lane RAM pairs.

