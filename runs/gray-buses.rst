Gray buses of route 7
=====================

An excerpt of ``make report-gray`` on route 7's final database (built from
4b9938c, runs/route-7.rst), both corners, extracted wires. Delay is the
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
     - 147.8 / 62.9
     - 74.4 / 31.7
   * - lane 0 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_0``
     - ``u_read_control``
     - ``g_lane[0].u_write/u_rptr_sync/meta``
     - 131.1 / 34.2
     - 69.1 / 20.6
   * - lane 0 write pointer
     - 7
     - ``rx_clk_0``
     - ``core_clk``
     - ``g_lane[0].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 98.2 / 11.6
     - 48.8 / 5.3
   * - lane 1 error counter
     - 16
     - ``rx_clk_1``
     - ``core_clk``
     - ``g_lane[1].u_front``
     - ``u_health/u_error_sync/meta``
     - 133.9 / 49.3
     - 64.3 / 21.8
   * - lane 1 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_1``
     - ``u_read_control``
     - ``g_lane[1].u_write/u_rptr_sync/meta``
     - 156.7 / 32.1
     - 81.7 / 20.3
   * - lane 1 write pointer
     - 7
     - ``rx_clk_1``
     - ``core_clk``
     - ``g_lane[1].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 107.6 / 23.2
     - 53.2 / 10.8
   * - lane 2 error counter
     - 16
     - ``rx_clk_2``
     - ``core_clk``
     - ``g_lane[2].u_front``
     - ``u_health/u_error_sync/meta``
     - 126.8 / 40.5
     - 64.3 / 20.9
   * - lane 2 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_2``
     - ``u_read_control``
     - ``g_lane[2].u_write/u_rptr_sync/meta``
     - 120.7 / 23.9
     - 60.6 / 12.2
   * - lane 2 write pointer
     - 7
     - ``rx_clk_2``
     - ``core_clk``
     - ``g_lane[2].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 96.0 / 5.9
     - 48.1 / 3.1
   * - lane 3 error counter
     - 16
     - ``rx_clk_3``
     - ``core_clk``
     - ``g_lane[3].u_front``
     - ``u_health/u_error_sync/meta``
     - 103.2 / 16.1
     - 51.3 / 7.5
   * - lane 3 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_3``
     - ``u_read_control``
     - ``g_lane[3].u_write/u_rptr_sync/meta``
     - 150.6 / 52.8
     - 74.2 / 25.2
   * - lane 3 write pointer
     - 7
     - ``rx_clk_3``
     - ``core_clk``
     - ``g_lane[3].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 100.9 / 8.4
     - 50.0 / 3.8
   * - lane 4 error counter
     - 16
     - ``rx_clk_4``
     - ``core_clk``
     - ``g_lane[4].u_front``
     - ``u_health/u_error_sync/meta``
     - 121.6 / 23.6
     - 59.9 / 11.3
   * - lane 4 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_4``
     - ``u_read_control``
     - ``g_lane[4].u_write/u_rptr_sync/meta``
     - 163.8 / 52.6
     - 84.7 / 29.3
   * - lane 4 write pointer
     - 7
     - ``rx_clk_4``
     - ``core_clk``
     - ``g_lane[4].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 118.2 / 16.8
     - 58.2 / 8.0
   * - telemetry read pointer
     - 4
     - ``core_clk``
     - ``apb_clk``
     - ``u_telemetry_fifo``
     - ``u_telemetry_fifo/u_rptr_sync/meta``
     - 123.9 / 17.3
     - 64.5 / 9.0
   * - telemetry write pointer
     - 4
     - ``apb_clk``
     - ``core_clk``
     - ``u_telemetry_fifo``
     - ``u_telemetry_fifo/u_wptr_sync/meta``
     - 121.9 / 34.2
     - 61.8 / 17.1

All 17 pass: longest 163.8 ps and widest spread 62.9 ps at SS, 84.7 ps and
31.7 ps at FF. No bus reached the ECO stage's 85 ps mark, so none was
bounded. Route 6 had 157.0 ps and 63.1 ps at SS.
