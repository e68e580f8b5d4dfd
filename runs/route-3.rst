Route 3: closure with even fences
=================================

Route 3 is route 2's flow with one change: before each legalization, a fence
member that lies outside its fence moves to the nearest point inside it. The
legalizer had packed route 2's lane groups toward the fence edges (section
Ring placement in the fences of the route 2 record). The RTL and the frozen
outline are unchanged.

``make signoff FLOW_THREADS=14 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` from
a clean clone of 89563cd, with ``build/`` empty, started at 15:55.

Placement, tree and global routing
----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Route 3
     - Route 2 (bd681b9)
   * - synthesis, floorplan
     - 121 s, 147 s
     - as route 2
     - as route 1
   * - placement
     - 856 s
     - legalization 438,196 to 457,227 um HPWL (+4%), 0.3 um average move;
       2,585 cells adopted, 1,294 members moved inside
     - 438,676 to 584,665 um (+33%), 1.6 um
   * - tree, with the shift and func sessions
     - 1,613 s
     - func setup +74.1 ps, hold +4.5 ps; shift port paths +22.2 ps
     - +38.4, +1.2, +33.2 ps
   * - global routing
     - 760 s
     - 661,387 um, 23.8% of the resources, overflow 0; 175 slew buffers, 169
       hold buffers
     - 879,111 um, 32.3%, overflow 0
   * - legalizations after the tree and in global routing
     -
     - +2%, +1%, 0%, 0%
     - +3%, +3%

The tree stage's own report (``build/flow/reports/cts_modes.txt``), on
estimated wires:

.. code-block:: text

   before  shift  setup     32.5 ps  hold   -177.4 ps  tns hold   -1684.8 ps
   after   shift  setup     32.5 ps  hold     22.2 ps  tns hold       0.0 ps
   before  func   setup     74.1 ps  hold      4.5 ps  tns hold       0.0 ps

.. image:: route-3-grt.png

The placement after global routing (``5_1_grt.odb``, one colour per unit): the
lane tiles are now filled evenly, against the rings of route 2.

Detailed routing
----------------

Detailed routing took 3,632 s on 14 threads and ended with 0 violations after
four iterations (11,180, 1,120, 740 and 6 violations after the first four,
route 1: 11,753, 1,259, 721 and 4). The routed wire is 528,909 um with 773,913
vias (route 1: 557,086 um).

ECO stage
---------

The ECO stage extracts the routed block once and times both modes on it, each
in a session of its own (``build/flow/reports/eco.txt``):

.. code-block:: text

   measured func  setup     81.3 ps  tns       0.0 ps  hold     -0.0 ps  tns      -0.0 ps  slew misses 2
   measured shift setup     85.5 ps  tns       0.0 ps  hold      3.8 ps  tns       0.0 ps  slew misses 2

The func hold miss is one endpoint by 0.02 ps
(``u_crossbar/far_map_pin[11]``, a pin register of the failover inputs). The
slew misses are two pins of one crossbar net, 358.2 and 354.1 ps against the
320 ps limit (``u_crossbar/_06849_/Y`` driving
``u_crossbar/check_data[57]``). Route 1 measured 75.4 ps of hold miss and 273
slew misses at the same point, so the fixes before routing took out nearly
all of what the ECO had to mend.

The stage therefore repaired func: 2 buffers and 1 resized cell for the slew,
and 1 delay cell for the hold endpoint. Its detailed route of that patch again
worked over the whole block: pin access took 7 minutes, and each iteration
about 10 minutes on 14 threads (138 violations after the first, 81 after the
second), at 29 GB. Early in its third iteration the router stopped with
``DRT-1231`` (``Pin u_crossbar/check_data\[171\]$_DFF_P_/D does not have
access point``), a pin of a net that the patch had not touched, beside the
repaired crossbar net. The stage failed, and ``make signoff`` with it, 3 h 20
min after the start.

The ECO script now routes the nets of every cell within 2 um of a change
again as well (signal nets of up to 16 pins; clock trees keep their wires),
and should a pin still have no access point, it removes that net's wire and
runs the router again, up to three times (d52ca5e). The same clone was
brought to d52ca5e and ``make signoff`` started again at 19:49; every stage up
to routing was unchanged by content and was kept, and the ECO stage ran again
from the routed database. It measured the same figures, repaired the same 4
cells and routed 600 nets again (593 of them beside the changes). The router
ended its first iteration with 759 violations and stopped again early in its
third with ``DRT-1231`` on the same pin. The error ends the session from a
router thread, so the retry in the script never ran.

Since the pin stays without access however its neighbours' wires are
rerouted, the cause is most likely the placement of a patch cell beside that
flop, not a wire. The slew-repaired net runs about 80 um, from its inverter
at (62.7, 78.0) um to ``check_data[57]`` at (141.9, 78.3) um, and the flop
without access, ``check_data[171]``, sits at (136.5, 80.5) um, 5 um from
that sink, where a repair buffer would be placed. Where the patch cells were
legalized was not read, so this was not confirmed. The next step is placement padding
around the patch cells before legalization, or a pin access check on the
legalized patch before the router starts. The retry loop never ran and was
taken out again.
The ECO repair has still not been seen through routing, and route 3 has no
sign-off.

A later reading of the patch database (``eco_1_placed.odb``, written by the
split ECO script of 40b1724 from the same repair) does not support that
cause. The net of the pin without access, ``u_crossbar/capture_data[171]``
(an inverter at (136.6, 70.7) um to the flop), kept its wire in both
attempts, because no changed cell lies within 2 um of either of its cells.
The known way past this error on a routed block is to remove the wires of
the nets it names too and route again in a new session, and that is what the
ECO stage now does: the repair
writes the placed patch, each routing attempt runs in a session of its own,
and a pin named by ``DRT-1231`` has its net's wire removed in the next
attempt, up to three. A dry run of that step on route 3's patch found the pin
and removed the wire. The full ECO of route 3 was started again at 40b1724
and stopped by hand after pin access, to leave memory for route 4, so it was
not seen through routing here.
