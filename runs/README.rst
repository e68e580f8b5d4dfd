Runs
====

One row per flow run that decided something. Slack is setup at SS with ideal
clocks until the clock tree is built. Hold, overflow and DRC stay empty until the
run reaches the clock tree, global routing and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - placement 1
     - 0c3ead8
     - detailed placement
     - -2.3 (crossing bound); core_clk +81.6
     - -8.2
     - not run
     - not run
     - not run
     - 14,180 placed, 51%
     - placement-1.rst
   * - mutants 1
     - 0c3ead8
     - RTL and bench only
     -
     -
     -
     -
     -
     -
     - mutants-1.rst
   * - placement 2
     - e18fc4c
     - detailed placement
     - +81.8 (crossing bound); core_clk +90.9
     - 0
     - not run
     - not run
     - not run
     - 14,235 placed, 51%
     - placement-2.rst
