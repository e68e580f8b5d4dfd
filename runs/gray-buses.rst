Gray buses of route 5
=====================

An excerpt of ``make report-gray`` on route 5's final database (flow inputs
at b7f0241, runs/route-5.rst), both corners, extracted wires. Delay is the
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
     - 172.3 / 81.7
     - 92.0 / 46.4
   * - lane 0 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_0``
     - ``u_read_control``
     - ``g_lane[0].u_write/u_rptr_sync/meta``
     - 148.1 / 39.6
     - 77.2 / 23.6
   * - lane 0 write pointer
     - 7
     - ``rx_clk_0``
     - ``core_clk``
     - ``g_lane[0].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 101.8 / 10.1
     - 50.6 / 4.8
   * - lane 1 error counter
     - 16
     - ``rx_clk_1``
     - ``core_clk``
     - ``g_lane[1].u_front``
     - ``u_health/u_error_sync/meta``
     - 122.0 / 39.9
     - 60.3 / 18.8
   * - lane 1 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_1``
     - ``u_read_control``
     - ``g_lane[1].u_write/u_rptr_sync/meta``
     - 141.0 / 42.9
     - 72.0 / 22.9
   * - lane 1 write pointer
     - 7
     - ``rx_clk_1``
     - ``core_clk``
     - ``g_lane[1].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 101.6 / 12.2
     - 50.7 / 5.9
   * - lane 2 error counter
     - 16
     - ``rx_clk_2``
     - ``core_clk``
     - ``g_lane[2].u_front``
     - ``u_health/u_error_sync/meta``
     - 157.1 / 35.8
     - 75.7 / 16.6
   * - lane 2 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_2``
     - ``u_read_control``
     - ``g_lane[2].u_write/u_rptr_sync/meta``
     - 155.5 / 13.6
     - 81.4 / 12.7
   * - lane 2 write pointer
     - 7
     - ``rx_clk_2``
     - ``core_clk``
     - ``g_lane[2].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 112.7 / 16.1
     - 55.6 / 7.4
   * - lane 3 error counter
     - 16
     - ``rx_clk_3``
     - ``core_clk``
     - ``g_lane[3].u_front``
     - ``u_health/u_error_sync/meta``
     - 182.1 / 71.2
     - 87.8 / 31.4
   * - lane 3 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_3``
     - ``u_read_control``
     - ``g_lane[3].u_write/u_rptr_sync/meta``
     - 207.4 / 58.1
     - 104.5 / 28.9
   * - lane 3 write pointer
     - 7
     - ``rx_clk_3``
     - ``core_clk``
     - ``g_lane[3].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 162.6 / 66.4
     - 77.7 / 29.6
   * - lane 4 error counter
     - 16
     - ``rx_clk_4``
     - ``core_clk``
     - ``g_lane[4].u_front``
     - ``u_health/u_error_sync/meta``
     - 99.2 / 15.9
     - 49.3 / 7.3
   * - lane 4 read pointer
     - 7
     - ``core_clk``
     - ``rx_clk_4``
     - ``u_read_control``
     - ``g_lane[4].u_write/u_rptr_sync/meta``
     - 153.7 / 54.0
     - 81.8 / 32.2
   * - lane 4 write pointer
     - 7
     - ``rx_clk_4``
     - ``core_clk``
     - ``g_lane[4].u_write``
     - ``u_read_control/u_wptr_sync/meta``
     - 132.3 / 50.0
     - 65.7 / 24.2
   * - telemetry read pointer
     - 4
     - ``core_clk``
     - ``apb_clk``
     - ``u_telemetry_fifo``
     - ``u_telemetry_fifo/u_rptr_sync/meta``
     - 141.2 / 34.5
     - 72.8 / 17.3
   * - telemetry write pointer
     - 4
     - ``apb_clk``
     - ``core_clk``
     - ``u_telemetry_fifo``
     - ``u_telemetry_fifo/u_wptr_sync/meta``
     - 111.4 / 26.0
     - 58.9 / 15.0

All 17 pass: longest 207.4 ps and widest spread 81.7 ps at SS, 104.5 ps and
46.4 ps at FF. Route 4 had 100.1 ps on the lane 0 error counter at SS; the
ECO stage brought it to 81.7 ps.
