Route 1: scan, clock trees and global routing
=============================================

First run past placement, on commit c7cf898 and then 6011fbe, flow threads 8.
It stitches the scan chains, builds the trees, repairs hold and routes
globally. All figures are from the flow's own logs and from the project's
report scripts on ``4_cts.odb``, with wires estimated from placement.

Scan
----

The stitch found 13,231 scan flops and made 16 chains, with the functional
clock of each flop traced back through buffers, clock gates and muxes to its
port.

.. code-block:: text

   [INFO FLW-0942] Scan chain 0 on core_clk: 742 flops.
   [INFO FLW-0942] Scan chain 10 on rx_clk_0: 1086 flops.
   [INFO FLW-0942] Scan chain 15 on apb_clk: 375 flops.
   [INFO FLW-0944] Scan stitch: 16 chains, 414 placeholder ties removed.

``make scan-sim`` on the stitched netlist measured every chain at its listed
length. With chain 3 broken in a copy, chain 3 fails and the others pass.

Clock tree legalization
-----------------------

The first three tree runs stopped in the legalizer.

- ``DPL-0036`` on 261 cells: tree buffers, tree dummy loads and rx input
  buffers in the dense south strip of the lane tiles. The legalizer keeps cells
  that belong to no fence out of every fence, and the 1.08 um channels between
  tiles were already full. New cells that land inside a fence now join it.
- ``EST-0104`` (inconsistent parasitics) in hold repair, after the SRAM clock
  pins had been joined to their leaves. The parasitics are now estimated again
  before repair.
- ``DPL-0016`` on ``u_pass_through/stage_north[242]``: 6,839 hold buffers had
  been taken into the fences, and the pass north strip was over full. A fence
  now takes new cells only up to 85% of its area.

Global routing
--------------

With 6,839 BUFx2 hold buffers, global routing gave up after 30 extra
iterations.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              635509        250078           39.35%             3 /  1 / 145
   M3              881544        380677           43.18%             0 /  8 / 454
   Total          3847025       1060317           27.56%            10 / 19 / 1471
   [ERROR GRT-0116] Global routing finished with congestion.

Every congested gcell lay in x 200 to 240 um, y 100 to 120 um, the north-east
corner where ``pass_in`` enters. 2,625 of the hold buffers sat there, five
BUFx2 a bit, because every ``pass_in`` bit needs 40 to 60 ps of hold delay at FF
(its minimum input delay is 0 against the mean clock arrival). Hold repair after
the tree now may use the HB delay cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers after the tree
     - In the north-east corner
     - Overflow
     - Global route time
   * - BUFx2 only (c7cf898)
     - 6,839
     - 2,625 BUFx2
     - 1,471
     - 23 min, failed
   * - HB delay cells free (6011fbe)
     - 3,197
     - 1,043 HB4xp67
     - 0
     - 16 min

Repair at global routing then added 40 buffers for slew and 131 hold buffers,
and left 5 setup endpoints at +0.07 ps (``u_pass_through/stage_north``).

Clock trees before routing
--------------------------

``make report-clock-tree`` on ``4_cts.odb`` of c7cf898, slow corner, wires
estimated with the platform's resistance:

.. code-block:: text

   tree      registers macros insertion    skew  result
   core_clk       7428     12     381.9    59.4  FAIL
   rx_clk_0       1088      2     165.9    19.7  pass
   rx_clk_4       1088      2     187.8    17.7  pass
   apb_clk         377      0     153.8    24.1  pass

The core tree misses 350 ps by 32 ps on estimated wires. The routed figure
decides.

Detailed routing and GDS
------------------------

Detailed routing on 12 threads took 67 minutes and ended clean.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21298.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 2015.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

The ECO stage extracted the routed database and found nothing to repair in the
flow's functional constraints (setup +7.3 ps, hold +5.3 ps, both corners). The
flow's final report gave 2.00% worst static drop on VDD.

Stage times on 8 to 12 threads: synthesis 150 s, floorplan 134 s, placement
704 s, clock tree 570 s, global routing 980 s, detailed routing 4,010 s, ECO
235 s, finishing and GDS 384 s, about 2 hours in all.

Sign-off, first attempt
-----------------------

The first full ``signoff run`` (40 minutes) failed routing and DRC by the
thousand: 22,235 M2 min-area and 4,769 M3 corner-spacing markers, and 8 M2
shapes of the database missing from the GDS. The checker's own note named the
cause:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage had extracted parasitics and then written the database. It now
passes an unchanged design on as routed. The same run also failed

- structure, on ``apb_paddr[1:0]`` unread (word addresses, now allowed with
  that reason);
- constrained, on the 32 scan ports with no budget in ``func`` (each chain's
  ports now get 40% of its own clock);
- hold in shift on 747 D pins (functional paths between trees and from data
  ports, which no shift cycle captures; ``shift.sdc`` now cuts the scan flops'
  D checks, since SE is held at 1).

Sign-off, second attempt
------------------------

The second full run (45 minutes, with ``--record`` into runs/signoff.csv) passed
26 checks and failed two, slack and electrical.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 615 s
   FAIL  electrical   6 of 13 items passed, 715 s
   FAIL  slack        33 of 42 items passed, 719 s
   PASS  ir           2 of 2 items passed, 1540 s
   PASS  drc          3 of 3 items passed, 1879 s
   PASS  routing      6 of 6 items passed, 1945 s
   PASS  clocks       28 of 28 items passed, 2676 s
   SIGNOFF FAIL spree_lhm (not signed off): 26 passed; failed: slack, electrical

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +2.4
     - -70.8 (14 scan inputs)
   * - func TT
     - +134.2
     - -52.1
   * - func FF
     - +204.0
     - -47.4
   * - shift SS
     - +42.3
     - -236.3 (13 SI), output -39.4
   * - shift TT
     - +162.8
     - -179.2, output -55.2
   * - shift FF
     - +221.7
     - -155.2, output -61.4

Every hold miss in ``func`` is a scan input into its chain's first SI, which
the flow never timed. Static drop 2.39% (16.7 mV), power 114.6 mW (73.3 mW of
it the SRAMs' stated figures, so an estimate), utilization 53.9%, 81,245 placed
cells. Electrical fails on 266 pins over the slew limit at SS, worst 1.137 ns
on ``scan_mode`` at the core clock mux, and on 17 scan ports without an input
buffer. The misses stand in signoff/pending, which was written after this run
started, so the run does not show them as pending.

Own checks on the routed database
---------------------------------

.. code-block:: text

   gray_bus_report slow: PASS: 17 Gray buses at slow, longest 145.9 ps (limit 500), widest spread 50.8 ps (limit 100)
   gray_bus_report fast: PASS: 17 Gray buses at fast, longest 75.1 ps (limit 500), widest spread 24.8 ps (limit 100)
   clock_tree_report slow: PASS: 7 clock trees at slow with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   clock_tree_report fast: PASS: 7 clock trees at fast with 22 SRAM clock pins, limits 350 ps insertion and 80 ps skew
   cell_report: PASS: SLVT 24.9% of 80584 logic cells (limit 35%)

   tree      registers macros insertion    skew  result latest and earliest sink
   core_clk       7428     12     339.6    49.4  pass   g_lane[2].u_ram/u_high/rclk
   rx_clk_0       1088      2     156.9    20.5  pass   g_lane[0].u_ram/u_low/wclk
   rx_clk_4       1088      2     174.7    19.0  pass   g_lane[4].u_ram/u_low/wclk
   apb_clk         377      0     141.7    16.2  pass   u_register_block/apb_prdata[8]$_SDFF_PN0_/CLK

``make scan-sim`` on the final netlist passed all 16 chains at their listed
lengths, and ``make xcheck`` passed. These ran on the database before the ECO
stage was mended, which differs from the signed one only in the router's
patches.

Not run: ``make signoff`` as one command from a clean checkout (its stages
were run one by one here), and the damaged-input runs of the report scripts on
the routed database (they were seen to fail on the tree-built database).
