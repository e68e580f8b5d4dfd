Placement 1: first placement on the designed floorplan
======================================================

Run by ``.ci/run`` (``make ci``) from a clean clone of commit ``0c3ead8``, with 8
threads and an empty HOME. It took 32 minutes in all: 8 for lock, design, bench
and mutants, 2 for synthesis, 4 for the floorplan, 14 for placement and 4 for the
checks and ``signoff run --early``.

What it decided
---------------

- ``NUM_ENGINES`` stays at 2. Synthesis gave 70,439 cells, far above the planned
  50,000, and one engine (about 66,000 cells) would miss the 300-cycle rescore
  bound. The specification records the corrected size.
- The outline: core 232.9 x 116.1 um, die 237.0 x 120.5 um, 50% utilization of
  cells and macros after the scan swap (13,598 um2). The placer reports 14,180
  um2 and 51% after repair.
- Every clock meets setup at SS after placement with ideal clocks, but one
  crossing bound does not. The telemetry FIFO's held data ran through the FIFO's
  read mux and five gates of the health correlator's tick logic before a core
  register.

Cells per unit at synthesis
---------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - Lane front end (five)
     - 25,145
     - 3,069
   * - Lane write side (five)
     - 2,415
     - 360
   * - Lane RAMs (ten macros)
     - 15
     - 2,341
   * - Health correlator with two engines and two ring RAMs
     - 25,197
     - 4,359
   * - Crossbar
     - 8,962
     - 1,275
   * - Read control
     - 2,075
     - 270
   * - Core register file
     - 2,063
     - 253
   * - Pass-through
     - 2,080
     - 349
   * - Telemetry FIFO
     - 1,376
     - 193
   * - Failover controller
     - 565
     - 65
   * - APB register block
     - 340
     - 47
   * - Clock and reset unit and top
     - 206
     - 31
   * - Total
     - 70,439
     - 12,612

Slack after detailed placement at SS
------------------------------------

Ideal clocks, placement parasitics, 5% derate, setup uncertainty in.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst (ps)
     - Total (ps)
     - Target (ps)
   * - core_clk
     - +81.6
     - 0
     - -47
   * - rx_clk_0 to rx_clk_4
     - +503.6 to +525.3
     - 0
     - -60
   * - apb_clk
     - +2,428.0
     - 0
     - -250
   * - crossing bounds (500 ps)
     - -2.3
     - -8.2
     - 0

From ``build/flow/checks/func.log``::

    u_health/read_age[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  463.51  465.81   -2.30 (VIOLATED)
    u_read_control/g_lane[2].not_empty_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  868.43  786.83   81.60 (MET)
    g_lane[0].u_front/pin_data[75]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1131.91  606.57  525.33 (MET)

The worst core path is the read decision loop in read control (not-empty of lane
1 to not-empty of lane 2 through the group AND and the pointer increment, 787
ps). The worst lane paths are the pin registers, since the 540 ps input budget
leaves them half a cycle. The crossing miss was fixed in the RTL after this run:
the health correlator now takes each popped beat into a register first.

Utilization per region after placement
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Filled
   * - West column
     - 704
     - 38.9%
   * - Lane tile, each of five
     - 1,274
     - 58.6 to 58.8%
   * - Capture strip, each of five
     - 82
     - 57.4 to 57.6%
   * - Pass north, pass south
     - 358 each
     - 53.4%

The centre band is not fenced. The picture (``placement-1.png``) shows the
health correlator spilling into the channels between the lane RAM pairs, which
were meant for read-address registers and hold buffers only. That is left for
the clock-tree and routing run to judge, since global routing was not run here.

Checks
------

- Flow checks: 920 passed, 0 failed (constraints read cleanly in both modes,
  check_setup, check_placement, macros inside the core, supply pins, power grid).
- Floorplan and scan check: 124 passed, 0 failed; on the damaged copy 3 failed,
  as it must.
- ``signoff run --early``: lock N/A in the clone (no lock folder beside it),
  placement, constrained, exceptions and sdc pass.
- Not run: clock trees, hold, global and detailed routing, IR drop, DRC, LVS.
