Failover protocol models
========================

We check the failover and epoch protocol of Spree-LHM with two Murphi models,
run by Rumur. The message model follows the messages between the failover
controller, the crossbar and the far end, one marker row at a time. The
pipeline model follows the crossbar cycle by cycle through its four registers.
Both are built at the smallest size at which two requests can collide, and both
run under ``make model`` with two threads and a five-minute limit.

Message model
-------------

The model ``fov_messages`` has five physical lanes, four mapped and one spare,
which is the real size. Physical and logical lanes are scalarsets, so Rumur
reduces the states by lane symmetry. Epochs are 4 bits and wrap as in the
specification. Every epoch is held relative to the far end's, which is an exact
reduction because epochs are only compared and incremented.

The model contains:

- the far end, with its current epoch and map, at most one accepted request,
  and ``fov_far_epoch`` and ``fov_far_map``, which lag it by up to one commit;
- one marker row in flight on the lanes, on which any one lane (the vacated
  lane and the spare included) can show any wrong epoch;
- the acknowledge pulse, which can come late, twice or never, before or after
  the marker row that commits;
- the crossbar decision of the specification (commit, keep, resync, nothing)
  with its current, pending and resync state;
- the controller with request, acknowledge, commit, timeout, cancel and the
  crossbar's commit and resync events;
- group membership with any one lane out at a time, and core reset.

A scoring pass or a forced failover may pick any mapped lane, which covers two
lanes flagged at once. The spare must be in the group. A receive rule that
meets a message its state does not expect fails an assertion. The only
exceptions are the ones the specification names (an acknowledge with no request
outstanding, and a resync with none).

The model checks that every valid marker period uses exactly the far end's
epoch and map, that the first row of a new epoch commits the requested map,
that the armed crossbar always matches the outstanding request, that no map is
pending while the map is unknown, and that every map stays one to one.

Pipeline model
--------------

The model ``crossbar_pipeline`` has the read-data register, the marker compare
stage, the map decision stage and the ``fec_`` output register, with the current
map and epoch, the pending map and epoch, the resync state and the undecided
hold. Each core cycle may bring a row or a bubble. Arm and disarm are written
to the tables at the clock edge in any cycle, including the cycle in which a
marker row is decided. There are no stalls, and the only bypass is the one
stated, which gives the marker row its own decided map.

Lane words are tagged with the far end's map for the row and the row's
sequence number. The output check compares, for each logical lane, the
physical lane the crossbar selects with the lane the far end used, and checks
the epoch, the sequence order, and that no row is dropped across a commit.
Rumur's deadlock check covers the clock.

Four mapped lanes did not finish in five minutes, so the pipeline model has
three mapped lanes and one spare, with a quorum of two of three. This is the
smallest size at which one epoch error can neither cause nor block a decision.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - Lanes
     - States
     - Rules fired
     - Time (2 threads)
   * - ``fov_messages``
     - 4 + 1
     - 267,792
     - 12,376,520
     - 92 s
   * - ``crossbar_pipeline``
     - 3 + 1
     - 1,687,439
     - 20,753,308
     - 68 s

Both models pass with the specification changes proposed below, which are
constants at the top of each model. ``make model-findings`` turns each one off
in turn and checks that its counterexample comes back.

What the models leave out
-------------------------

- Data rows between markers in the message model. A marker period has one map,
  so the model checks it at the marker row.
- Lane front end, buffers, deskew and the join window. Group membership is
  reduced to one lane out at a time, since a mapped lane that leaves only stops
  the output.
- The flag values and the timeout count. Any mapped lane can be moved, and the
  timeout can expire in any step.
- More than one withdrawn request between commits. After one request has been
  withdrawn the controller may send one more, and then waits for a commit. The
  4-bit epoch wrap after many withdrawn requests is therefore not explored.
- In the pipeline model, a marker period of two rows, sequence numbers modulo
  4, epoch errors limited to the epoch before the sent one and the two after
  it, all lanes in the group, no core reset, and a controller reduced to arm and
  cancel.

Findings
--------

Each finding below is a counterexample from one of the models, with the
decision it needs and a bench case for the testbench.

Undecided marker row keeps a stale map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a hole in the specification (Restripe crossbar, The map). A request
moves logical lane ``k`` from lane ``a`` to spare ``s`` with epoch ``E + 1``. The
far end accepts and commits it. Spare ``s`` then leaves the group, which an
unmapped lane does at once. The first marker row of ``E + 1`` arrives with an
epoch error on one of the three kept lanes.

- Commit needs three lanes of the new map with ``E + 1``, but only two show it.
- Keep needs three lanes of the current map with ``E``, but none show it.
- Resync does not count lanes that show the pending epoch, so only the error
  lane counts.

The row decides nothing and the map does not change. All four lanes of the old
map are in the group, so ``fec_valid`` is 1 for the whole marker period and
logical lane ``k`` is taken from lane ``a``, which the far end now uses as its
spare.

We propose that a marker row that decides none of the cases holds ``fec_valid``
at 0 until a later marker row commits, keeps or matches a resync. Such a row
only occurs while the far end's epoch is in doubt, so no good traffic is lost.

Bench case: force a failover, let the far end commit, take the incoming spare
out of the group before the commit marker, corrupt the epoch of one kept lane
on that marker, and check that no valid row leaves with the old map.

Withdrawn epoch used again with another map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a hole in the specification (Failover controller). Request R1 moves
logical lane 0 to the spare with epoch ``E + 1``. The far end accepts it and
commits, and the marker rows of ``E + 1`` are on their way. Software cancels R1
and the crossbar is disarmed. The next scoring pass sends R2, which moves
logical lane 1 to the same spare, again with epoch ``E + 1``, and arms the
crossbar. The marker row of R1 shows ``E + 1`` on every lane, so it commits R2.
From then on logical lane 1 is taken from the spare, which carries logical lane
0, and logical lane 0 from the far end's new spare. A resync or a core reset
that ends a request leaves the same opening. The far end does not even need to
commit late, because its marker was sent before it saw the cancel. The Spree-LHM
design review (second round, case 11) closed this path for the timeout by
keeping the request armed, but a cancel, a resync and a core reset still end a
request that the far end can commit.

The epoch is the only name of a map on the lanes, so an epoch that the far end
may still commit must not be reused with another map. We propose that the
controller keep the last requested epoch in a register that a core reset does
not clear, and that a new request carry one more than that epoch, skipping the
current epoch. A late commit of a withdrawn request then shows an epoch that is
neither current nor pending, and the crossbar resyncs as the specification
intends. The interface description of ``fov_req_epoch`` would become one more
than the last proposed epoch, and the far end must accept any epoch other than
its current one.

Bench case: request, let the far end accept and commit, cancel before the
commit marker reaches the crossbar, let a second lane be flagged, and check
that the crossbar resyncs and never outputs the second map with the first
one's rows.

Commit seen after a cancel
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification does not say what the controller does with a commit that it
sees after a cancel. This happens when the commit is decided in the cycle of
the cancel, or a cycle before it, since the event reaches the controller one
cycle late. The map is right, because the crossbar and the far end agree.

We decided that a disarm in the cycle of a commit does not undo it, and that the
controller counts a commit with no request outstanding as a committed failover
(event 4). The withdrawal event (event 9) of the cancel stands.

Bench case: cancel in the cycle of the commit marker's decision and in the
cycle after it, and check the map, the committed failover count and both
interrupt bits.

Second acknowledge for one request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification does not cover a second acknowledge while a request is
outstanding. A far end that drops an accepted request and accepts it again
while it is still asserted sends two. The acknowledge of a cancelled request
can also arrive while the next request is outstanding, where it counts as that
request's acknowledge. That is harmless, because the request only ends once its
commit has been seen as well.

We decided that a second acknowledge is ignored and reported like one with no
request outstanding (event 10).

Bench case: send two acknowledge pulses for one request, before and after the
commit, and check the status bits and event 10.

Arm in the cycle of a resync
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is a gap in the specification (Restripe crossbar, The map), found by the
pipeline model. R1 is armed and cancelled, and the far end commits it anyway.
Its first marker row reaches the decision stage in the same cycle as the
controller arms R2, because the controller still sees the map as known. The
resync withdraws the pending map, but the arm written at the same clock edge
leaves R2 pending while the map is unknown. The controller drops R2 when it sees
the resync, so the crossbar holds a pending map that no request backs.

We propose that a resync clear the pending map even when it is armed in the
same cycle.

Bench case: arm a request in the cycle in which a resync is decided and check
that the pending epoch is cleared and the request withdrawn.

Marker row bypass
~~~~~~~~~~~~~~~~~

The specification is right here, but the pipeline model shows what goes wrong
without the bypass. If the marker row that commits takes the map from the table
rather than from the decision, it leaves with the old map and one logical lane
comes from the vacated lane.

Bench case: commit a failover with rows on every cycle around the marker row,
and check that the marker row and the rows on each side carry the right lanes.

Proposed specification changes
------------------------------

- Restripe crossbar, The map. A marker row that decides none of the cases holds
  the output invalid until a marker row decides. A resync clears the pending
  map even when it is armed in the same cycle, and a disarm in the cycle of a
  commit does not undo the commit.
- Failover controller. A new request carries one more than the last requested
  epoch, skipping the current epoch, and that register is kept across a core
  reset. A commit seen with no request outstanding is counted as a committed
  failover. A second acknowledge is ignored and reported.
- Interface, ``fov_req_epoch``. The description becomes one more than the last
  proposed epoch.
