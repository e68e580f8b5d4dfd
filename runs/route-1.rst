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
