Route 5: Gray bus spread in the ECO, sign-off constraints for the scan inputs
============================================================================

Route 5 is route 4's design and flow with three changes that route 4's
sign-off asked for: the ECO stage holds every Gray bus's spread (e511027),
sign-off and hand-off read the specification's 40% budget on the scan inputs
in func with no setup check there (b37c346), and the scan shift check follows
the hold delay cells on a scan input (b7f0241). Only the first is an input of
the flow, and only of its ECO stage.

``make signoff FLOW_THREADS=14 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` ran
from a clean clone of fd7cf5e with ``build/`` empty, at 03:57. After detailed
routing the run was stopped at the start of the ECO stage, the clone was
moved to b884dc8 and then b7f0241, and ``make signoff`` was started again;
synthesis to detailed routing reported "inputs unchanged", so the stages up
to routing are the clean run's, and the ECO stage and everything after it ran
on the final flow.

Placement, tree and routing
---------------------------

Every stage up to detailed routing gave route 4's result again, as the
content hashes of its inputs said it would: legalization 515,528 um HPWL
(507,899 um after the detailed placement), the same tree report, and
599,346 um of wire with 803,382 vias and 0 violations. The detailed router
gave the same wire on 14 threads as on 9.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Route 5
   * - synthesis, floorplan
     - 140 s, 173 s
     -
   * - placement
     - 772 s
     - HPWL +4% in legalization, as route 4
   * - tree, with the shift and func sessions
     - 1,310 s
     - func setup +13.5 ps, hold +4.5 ps; shift port paths +28.9 ps
   * - global routing
     - 946 s
     - as route 4, overflow 0
   * - detailed routing
     - 3,801 s
     - 0 violations, 599,346 um, 803,382 vias
