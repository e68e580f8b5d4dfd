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
   * - route 1, BUFx2 hold
     - c7cf898
     - global routing, failed
     - not judged
     - not judged
     - 6,839 hold buffers after the tree
     - 1,471
     - not run
     - not judged
     - route-1.rst
   * - route 1, HB hold cells
     - 6011fbe
     - global routing
     - +0.07 (pass_in to stage 1, estimated)
     - not judged
     - 3,197 + 131 hold buffers
     - 0
     - not run
     - not judged
     - route-1.rst
   * - route 1, to GDS
     - b1e571e
     - GDS and full sign-off, both modes
     - +2.4 (func, SS)
     - 0 (func); setup met in shift
     - func -70.8 at SS (14 scan inputs); shift -155 at FF (12 SI), -61 output
     - 0
     - 0 router markers (after the patch fix)
     - 11,061 cells, 27,773 core
     - route-1.rst
   * - route 2, trial
     - 6c03dcd, uncommitted fence fix
     - tree stage, failed
     - not judged
     - not judged
     - not reached (DPL-0036, lane 0 port buffers in a fence gap)
     - not run
     - not run
     - not judged
     - route-2.rst
   * - route 2, clean
     - 6c03dcd
     - placement, failed
     - not judged
     - not judged
     - not reached (DPL-0036, a scan_en buffer inside lane 4)
     - not run
     - not run
     - not judged
     - route-2.rst
   * - route 2, clean
     - b761ab8
     - tree stage, stopped
     - func -152.0 (scan inputs, estimated)
     - not judged
     - shift +8.7 after repair (estimated)
     - not run
     - not run
     - not judged
     - route-2.rst
   * - route 2, clean
     - 2b9314a
     - global routing (incremental pass not finished in this record)
     - +41.0 (func, estimated after the tree)
     - 0
     - func +3.5, shift +22.6 (estimated); 2,583 + 9,196 hold cells
     - 0 (first pass)
     - not run
     - not judged
     - route-2.rst
   * - route 2, clean clone, tree and global routing again
     - bd681b9
     - global routing
     - +38.4 (func, estimated after the tree)
     - 0
     - func +1.2, shift port paths +33.2 (estimated); 2,583 + 107 hold cells; +5.1 after global routing
     - 0
     - not run
     - not judged
     - route-2.rst
   * - route 2, detailed routing of the bd681b9 database
     - bd681b9 (f7c805e, same flow)
     - detailed routing, stopped
     - not judged
     - not judged
     - not judged
     - 0
     - 43,289 violations after the first iteration and 19,101 after the second (route 1: 11,753 and 1,259); lane tiles legalized as rings, +33% HPWL
     - not judged
     - route-2.rst
   * - route 3, clean clone
     - 89563cd
     - ECO stage failed twice (DRT-1231 in the patch route, at 89563cd and d52ca5e); no sign-off
     - +81.3 (func, extracted); shift +85.5
     - 0
     - func -0.02 (one endpoint), shift +3.8, on extracted wires before the ECO; 2 slew pins
     - 0
     - 0 after detailed routing
     - not judged
     - route-3.rst
   * - route 4, clean clone
     - f160a42, ECO from ff367ca; sign-off at fd7cf5e
     - full sign-off, SIGNOFF FAIL on sdc alone (scan inputs at 10% in func); own checks: Gray spread 100.1 ps at SS, scan check stopped on HB cells
     - +18.3 (sign-off, func SS); shift +104.8
     - 0
     - +16.6 SS, +4.0 FF (sign-off, func); shift alike
     - 0
     - 0 (sign-off drc; 30,846 markers in rules that stock blocks break too)
     - 11,172 cells, 54.3% of the core
     - route-4.rst
   * - route 5, clean clone
     - fd7cf5e to routing; ECO and sign-off at b7f0241
     - SIGNOFF PASS (28 passed); every own check and the hand-off pass
     - +19.0 (sign-off, func SS); shift +104.7
     - 0
     - +16.6 SS, +4.0 FF (sign-off, func); shift alike
     - 0
     - 0 (sign-off drc; 30,843 markers in rules that stock blocks break too)
     - 11,172 cells, 54.3% of the core
     - route-5.rst
   * - route 6, first ECO round
     - 214a9d2 clean clone; de70fec from the ECO stage
     - sign-off failed on electrical alone (6 slew pins, 428.8 ps)
     - +63.0 (sign-off, func SS)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 11,062 um2 of cells
     - route-6.rst
   * - route 6, second ECO round
     - 214a9d2 to the first ECO round; 6db615b from the second
     - SIGNOFF PASS (28 passed)
     - +64.3 (sign-off, func SS); shift +95.2
     - 0
     - +21.2 SS, +5.9 FF (sign-off, func); shift +6.6 FF
     - 0 (global routing 23.9% of the resources)
     - 0 (sign-off drc; 31,777 markers in rules that stock blocks break too)
     - 11,062 um2 of cells, 80,946 placed
     - route-6.rst
   * - route 7, port buffers at their pins
     - 4b9938c, one clean build
     - SIGNOFF PASS (28 passed)
     - +51.6 (sign-off, func SS); shift +93.1
     - 0
     - +23.2 SS, +7.1 FF (sign-off, func); shift +7.1 FF
     - 0 (global routing 23.9% of the resources)
     - 0 (sign-off drc; 31,692 markers in rules that stock blocks break too)
     - 11,062 um2 of cells, 80,932 placed
     - route-7.rst
   * - release 1.0.1 views
     - route 7's database, views at 1ca1355
     - make handoff status 0; port buffer check fails (open)
     - hand-off models: func and shift within 1.8 ps
     -
     -
     -
     -
     - route 7's layout
     - route-7.rst
   * - compact placement 0
     - 6aef066 with the fence adoption change of 2a02a0c (working tree)
     - detailed placement; global route of the placed block as a trial
     - not judged
     - not judged
     - not run
     - 0 (trial global route of the placed block, 30.5%)
     - not run
     - 65.2% at floorplan
     - compact-1.rst
   * - compact 1
     - bd33107, one clean build
     - sign-off failed on the record alone (no compact row yet); clock tree skew and port buffers missed
     - +47.8 (sign-off, shift SS); func SS +79.9
     - 0
     - +6.6 FF (sign-off)
     - 0 (global routing 32.7% of the resources)
     - 0 (sign-off drc; 32,404 markers in rules that stock blocks break too)
     - 11,004 um2 of cells in a 22,703 um2 die
     - compact-1.rst
   * - compact 2
     - 2a46bcb, one clean build
     - stopped in the tree stage's shift hold repair (RSZ-3009 at a held output buffer); 0 port buffers beyond 6 um at placement (worst 3.05 um)
     - not judged
     - not judged
     - shift -85.9 before the repair
     - not run
     - not run
     - not judged
     - compact-2.rst
   * - compact 3, the derivative's recording run
     - 577c102, one clean build; record ea6007b
     - SIGNOFF PASS (28 passed); release run 29 passed; every own check and hand-off view passes
     - +40.6 (sign-off, shift SS); func SS +74.8
     - 0
     - +23.0 SS, +5.1 FF (sign-off)
     - 0 (global routing 32.3% of the resources)
     - 0 (sign-off drc; 32,602 markers in rules that stock blocks break too)
     - 10,998 um2 of cells, 80,350 placed, in a 22,703 um2 die
     - compact-3.rst
   * - route 8, release 1.0's outline with the shared scripts
     - 960febe, one clean build; record 47b75f7
     - SIGNOFF PASS (28 passed); release run 29 passed; every own check and hand-off view passes
     - +51.9 (sign-off, func SS); shift +99.7
     - 0
     - +23.0 SS, +3.6 FF (sign-off, func); shift +6.9 FF
     - 0 (global routing 23.8% of the resources)
     - 0 (sign-off drc; 32,025 markers in rules that stock blocks break too)
     - 11,072 um2 of cells, 81,013 placed
     - route-8.rst
   * - ECO 1 trials 1 and 2, the flag cause patch on route 8's database
     - uncommitted; b627f75
     - measured after the patch's route; both stopped in their repair round
     - -3.8 (trial 1), +6.1 (trial 2), func SS after the patch
     - -3.8; 0
     - -1.6; -1.9 FF (func)
     - 
     - 0 router violations
     - 212 and 227 cells added
     - eco-1.rst
   * - ECO 1 trial 3, the flag cause patch on route 8's database
     - 72d0466; record 95439ff
     - SIGNOFF PASS (29 passed) for ``spree_lhm_eco1``
     - +5.7 (sign-off, func SS); shift +99.7
     - 0
     - +23.2 SS, +3.6 FF (sign-off, func); shift +6.9 FF
     - 
     - 0 (sign-off drc; 31,804 markers in rules that stock blocks break too)
     - 11,105 um2 of cells, 81,246 placed (233 added)
     - eco-1.rst
   * - route 9 tries 1 and 2, release 1.2 with the shift constraints' first two forms
     - uncommitted; c1d1c33
     - global routing, stopped (runs/route-9.rst, section Shift constraints)
     - func +3.7 after the tree (try 1); -76.6 at ``scan_out[10]`` (try 2)
     -
     - shift -274.9 false miss (try 1); reset bound -170.7 (try 2)
     -
     -
     -
     - route-9.rst
   * - route 9, release 1.2 laid out afresh
     - 59c5a10 (stages resumed, not one clean build)
     - SIGNOFF PASS (29 passed) for ``spree_lhm_eco1``; every own check and hand-off view passes
     - +10.3 (sign-off, func SS); shift +75.8
     - 0
     - +22.8 SS, +3.7 FF (sign-off, func and shift)
     - 0 (global routing 26.9% of the resources)
     - 0 (sign-off drc; 31,135 markers in rules that stock blocks break too)
     - 11,192 um2 of cells, 81,843 placed
     - route-9.rst
   * - compact 4, release 1.1's configuration with release 1.2's shift constraints
     - 9ead35b, one clean build; record 09968b7
     - SIGNOFF PASS (27 passed; lock not applicable in the clone, passed in the main checkout) for ``spree_lhm_compact``; release run 29 passed; every own check and hand-off view passes
     - +40.6 (sign-off, shift SS); func SS +74.8
     - 0
     - +23.0 SS, +5.1 FF (sign-off, func and shift); gated registers in shift +23.0 SS, +9.3 FF
     - 0 (global routing 32.3% of the resources)
     - 0 (sign-off drc; 32,602 markers in rules that stock blocks break too)
     - 10,998 um2 of cells, 80,350 placed, in a 22,703 um2 die
     - compact-4.rst
