Placement 2: telemetry beat registered in the core
==================================================

Run by ``make flow-check`` with 8 threads on commit ``e18fc4c``, after the change
that placement 1 called for: the health correlator takes each popped telemetry
beat into a core register before any other logic, so the FIFO's held-data
crossing ends at that register. Synthesis 2 minutes, floorplan 4, placement 13.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement 1 (ps)
     - Placement 2 (ps)
     - Target (ps)
   * - core_clk
     - +81.6
     - +90.9
     - -47
   * - rx_clk_0 to rx_clk_4
     - +503.6 to +525.3
     - +500.9 to +525.8
     - -60
   * - apb_clk
     - +2,428.0
     - +2,394.6
     - -250
   * - crossing bounds (500 ps)
     - -2.3
     - +81.8
     - 0

Total negative slack is 0 in every group. From ``build/flow/checks/func.log``::

    u_register_block/u_sync/meta[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  448.39  366.58   81.82 (MET)
    u_core_registers/ack_rdata[10]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)  890.47  799.54   90.93 (MET)

The worst crossing is now the core's up flag into the apb side's synchronizer,
and the worst core path is the register file's read mux into the answer
register. The read decision loop, which was worst in placement 1, is no longer
the first path. The placer reports 14,235 um2 and 51% utilization. Region fill is
within 0.2 points of placement 1 (lane tiles 58.5 to 58.7%, west column 38.8%).

Not run: clock trees, hold, routing, IR drop, DRC and LVS.
