Gray buses of route 6
=====================

An excerpt of ``make report-gray`` on route 6's final database (flow inputs
at 6db615b, runs/route-6.rst), both corners, extracted wires. Delay is the
latest arrival at the first synchronizer stage from the source register's
clock pin, clock latency excluded; spread is the latest less the earliest bit.
The specification allows 500 ps and 100 ps.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - From
     - To
     - Source unit
     - First stage
     - SS delay / spread (ps)
     - FF delay / spread (ps)
   * - lane 0 error counter
     - 16
     - ``rx_clk_0``
     - ``core_clk``
     - ``g_lane[0].u_front``
     - ``u_health/u_error_sync/meta``
     - 147.8 / 63.1
     - 72.8 / 30.1
   * - lane 0 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_0``
     - ``u_read_control``
     - ``g_lane[0].u_write/u_rptr_sync/meta``
     - 129.8 / 32.6
     - 68.2 / 19.6
   * - lane 0 write pointer
     - 7
     - ``rx_clk_0``
     - ``core_clk``
     - ``g_lane[0].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 98.0 / 10.6
     - 48.8 / 4.9
   * - lane 1 error counter
     - 16
     - ``rx_clk_1``
     - ``core_clk``
     - ``g_lane[1].u_front``
     - ``u_health/u_error_sync/meta``
     - 125.1 / 40.5
     - 60.8 / 18.3
   * - lane 1 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_1``
     - ``u_read_control``
     - ``g_lane[1].u_write/u_rptr_sync/meta``
     - 157.0 / 28.8
     - 82.1 / 19.0
   * - lane 1 write pointer
     - 7
     - ``rx_clk_1``
     - ``core_clk``
     - ``g_lane[1].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 106.0 / 21.0
     - 52.4 / 9.7
   * - lane 2 error counter
     - 16
     - ``rx_clk_2``
     - ``core_clk``
     - ``g_lane[2].u_front``
     - ``u_health/u_error_sync/meta``
     - 118.8 / 32.4
     - 58.9 / 15.4
   * - lane 2 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_2``
     - ``u_read_control``
     - ``g_lane[2].u_write/u_rptr_sync/meta``
     - 118.8 / 22.2
     - 60.6 / 12.3
   * - lane 2 write pointer
     - 7
     - ``rx_clk_2``
     - ``core_clk``
     - ``g_lane[2].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 98.0 / 8.1
     - 49.0 / 4.1
   * - lane 3 error counter
     - 16
     - ``rx_clk_3``
     - ``core_clk``
     - ``g_lane[3].u_front``
     - ``u_health/u_error_sync/meta``
     - 108.9 / 22.0
     - 53.8 / 10.3
   * - lane 3 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_3``
     - ``u_read_control``
     - ``g_lane[3].u_write/u_rptr_sync/meta``
     - 134.8 / 37.6
     - 68.5 / 19.9
   * - lane 3 write pointer
     - 7
     - ``rx_clk_3``
     - ``core_clk``
     - ``g_lane[3].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 98.0 / 5.6
     - 48.6 / 2.5
   * - lane 4 error counter
     - 16
     - ``rx_clk_4``
     - ``core_clk``
     - ``g_lane[4].u_front``
     - ``u_health/u_error_sync/meta``
     - 119.7 / 19.6
     - 59.0 / 9.5
   * - lane 4 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_4``
     - ``u_read_control``
     - ``g_lane[4].u_write/u_rptr_sync/meta``
     - 155.7 / 47.9
     - 80.7 / 27.1
   * - lane 4 write pointer
     - 7
     - ``rx_clk_4``
     - ``core_clk``
     - ``g_lane[4].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 115.7 / 15.7
     - 57.1 / 7.6
   * - telemetry read pointer
     - 4
     - ``core_clk``
     - ``apb_clk``
     - ``u_telemetry_fifo``
     - ``u_telemetry_fifo/u_rptr_sync/meta``
     - 124.1 / 17.1
     - 64.7 / 9.1
   * - telemetry write pointer
     - 4
     - ``apb_clk``
     - ``core_clk``
     - ``u_telemetry_fifo``
     - ``u_telemetry_fifo/u_wptr_sync/meta``
     - 131.9 / 41.5
     - 66.7 / 20.2

All 17 pass: longest 157.0 ps and widest spread 63.1 ps at SS, 82.1 ps and
30.1 ps at FF. No bus reached the ECO stage's 85 ps mark, so none was
bounded. Route 5 had 207.4 ps and 81.7 ps at SS, after the ECO stage had
brought route 4's 100.1 ps on the lane 0 error counter down.
