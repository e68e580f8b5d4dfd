Compact 2: port buffers held at their pins, stopped in the tree stage
=====================================================================

Compact 2 is ``make signoff OUTLINE=compact FLOW_THREADS=14 SIGNOFF_THREADS=12
SIGNOFF_ARGS=--record`` in a clean clone of 2a46bcb with ``build/`` empty, the
first build with the port buffers packed onto the legal sites nearest their pins
and held there (``flow/hold_port_buffers.tcl``). It stopped in the tree stage's
shift hold repair, 23 minutes in, and nothing after the tree was built.

Placement
---------

Synthesis took 88 s, the floorplan 103 s and placement 475 s.

.. code-block:: text

   [INFO FLW-0951] Port buffers: 2361 held at their pins, worst 3.046 um from the pin, 1809 joined the fence they lie in.
   legalized HPWL         437341.0 u
   [INFO DPL-0022] HPWL after           429224.8 u
   [INFO FLW-0012] Placement violations .

``flow/handoff/check_port_buffers.tcl`` on the placed database
(``3_place.odb``), with the 6 um limit:

.. code-block:: text

   distance: worst 3.05 um (pass_out[516], output2980), 0 beyond 6.00 um

Compact 1's placement had 823 beyond 6 um, worst 11.0 um. The legalized
wirelength is 1.1% below compact 1's 441,994 um. The 16 ports without a buffer
at this stage are the scan outputs, whose buffers come with the chains in the
tree stage. There the 32 scan port buffers were held as well:

.. code-block:: text

   [INFO FLW-0951] Port buffers: 32 held at their pins, worst 1.960 um from the pin, 32 joined the fence they lie in.

.. image:: compact-2-placed.png

The held buffers are the grey strips along the north and south edges of the
east column, above and below the two pass-through fences (orange).

The stop
--------

The tree stage's shift hold repair (``flow/shift_hold.tcl``) began at -85.9 ps
worst hold and -1,900 ps total, and stopped after ten iterations:

.. code-block:: text

   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_register_block/_318_/Y'.

``u_register_block/_318_`` is an INVx1 whose only load is ``output1961``, the
held buffer of an output port. The buffers were don't-touch along with their pin
nets, so the repair had no net left on which to delay that output, and stopped
instead of passing the endpoint by.

The fix (577c102) keeps a port buffer don't-touch only through the placement's
repair, so that no resizing widens a held buffer into its held neighbours, and
then releases it; its pin net stays don't-touch. With the 2,393 held buffers of
compact 2's tree database released, the same shift hold repair inserted 99
hold buffers and ended legal (max displacement 12.0 um, 101 s on 8 threads):

.. code-block:: text

   before  shift  setup     31.8 ps  hold    -85.9 ps  tns hold   -1900.0 ps
   after   shift  setup     31.8 ps  hold     30.4 ps  tns hold       0.0 ps

From the tree stage on a resizing of a held buffer could overlap a neighbour
and would then fail the legality check. Compact 1 and route 7 resized no port
buffer after placement; the run after this one is watched for it.
