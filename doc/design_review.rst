Spree-LHM design review
=======================

The plan of Spree-LHM was reviewed before design work began. We worked concrete
cases through it: ordinary operation, the limits of each unit, errors, mode
changes such as resets and failover, and the timing, area and throughput
budgets. Each failing case was fixed in the plan, and no requirement was relaxed
to make a case pass. The specification holds the rules that resulted.

The last column of each table names the bench run (``test=NAME``), the flow run
or the check that covers the case.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 36 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lane 3 overflows with its write pointer at 45 and the read pointer at
       109, and is realigned. The plan restarted the write side at address 0,
       so five bits of the Gray pointer changed at once and the core could
       sample a wrong value and read stale rows. The overflow flag and the
       realign command crossed the clock boundary with no synchronizer.
     - high
     - Pointers move one step at a time and are not set back. Realign became a
       stop request and acknowledge for each lane. The lane stops, read control
       drains it, and the lane writes again from its current address at its
       next marker. Overflow and lock cross through synchronizers.
     - ``test=skew``, in which skew beyond 40 ns overflows a lane and the block
       realigns with no stale or repeated row.
   * - 2
     - The core or the apb domain is reset alone. The configuration toggles
       were left unequal, so a write made during the reset ended with OKAY and
       was lost, or an old transfer was repeated after the release. The
       telemetry read pointer jumped while ``telem_tready`` stayed high.
     - high
     - Each domain sends an up flag to all of its partners. While a partner is
       down, a side clears its handshake and FIFO state and refuses transfers.
       The flag falls with the raw reset, and the pointers are reset later
       (see case 15).
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_all``
   * - 3
     - The core is reset after a failover to lane 4 at epoch 1, or powers up
       while the far end is already running. The crossbar restarted with the
       identity map at epoch 0, treated epoch 1 on the next marker as
       unexpected and kept its map, and from then on read logical lane 2 from
       the vacated lane. An epoch by itself does not identify a map.
     - high
     - The ``fov_far_epoch`` and ``fov_far_map`` inputs carry the epoch and map
       that the far end sends. After a core reset or an unexpected epoch the
       crossbar loads that pair at the next marker row that carries the epoch,
       counts a resync and raises ``irq``.
     - ``test=farend``, with a core reset after a failover.
   * - 4
     - The commit marker with epoch E+1 was matched on the mapped lanes, which
       include the lane being vacated. At a bit error ratio near 1e-4 a bit
       error lands in that lane's marker in about 1.3% of marker periods. The
       commit then slips by one marker period and a period of one logical lane
       is lost.
     - high
     - The commit row and epoch are decided by a majority of the lanes of the
       pending map. The vacated lane is not one of them.
     - ``test=restripe``, with a bit error in the commit marker of the vacated
       lane.
   * - 5
     - An unmapped lane goes dark but stays locked with an empty buffer. A read
       needed all group lanes to be not empty, so reads stopped, the earliest
       mapped lane overflowed 26 words later, and all four wavelengths
       realigned.
     - high
     - An unmapped lane leaves the group at once, with no realign, when it is
       empty while a mapped lane holds more than 48 words, or when it loses
       lock.
     - ``test=spare``, in which the spare stops delivering in mid-traffic and
       the output keeps its rate of 25 words in 32 cycles.
   * - 6
     - A lane outside the group locks again and restarts at address 0 while
       read control points at 29. No rule let it rejoin, and a later failover
       onto it read a logical lane from a buffer that was not aligned.
     - high
     - A join procedure was added. The lane is drained, writes from its next
       marker and is read from the next counted marker row of the group, and
       the read waits for a marker that arrives late. Failover moves a lane
       only to a spare that is locked, in the group and not flagged.
     - ``test=spare``, in which the spare rejoins during traffic and a failover
       then moves a lane onto it.
   * - 7
     - Lanes 1 and 2 are flagged at once. Lane 1 moved to spare lane 4, then
       lane 2 moved onto lane 1, which was still failing, and the pair swapped
       at each scoring pass. A far end that did not acknowledge held the
       controller indefinitely.
     - medium
     - No move goes to a flagged or unlocked spare, and one move is made at a
       time. An acknowledge timeout is reported and raises ``irq``, and the
       request then stays armed (case 11). The crossbar is armed when the
       request is sent, so a marker that arrives ahead of the acknowledge still
       commits.
     - ``test=restripe`` (two lanes flagged, marker before acknowledge) and
       ``test=farend`` (no acknowledge)
   * - 8
     - The west column (45 x 108 um) was to hold the correlator and the scoring
       engines. These need about 5,000 um2 of cells when ``NUM_ENGINES`` fills
       the block, far more than the column holds at 60% utilization.
     - high
     - The correlator, the engines, the failover controller and the ring RAMs
       move to the centre band north of the lanes. The west column keeps the
       register block and the telemetry FIFO. Regions are sized from the area
       of their units at first synthesis.
     - The first placement run, with the utilization of each region read from
       the placed database.
   * - 9
     - The lane channel (9.3 um high, 148 um2 of rows) was to hold 142
       registers and about 780 hold buffers, which fill 78% of it before scan
       and clock tree buffers are added. The read-data pins of the RAMs sat at
       their south end, so 128 nets per tile climbed 25 um past the write pins.
     - medium
     - The write-data registers move south with the front end, and the channel
       keeps only the read-address registers and the hold buffers. The RAM pair
       is flipped in y so that the read data faces north.
     - The placement run, with the channel density and the global-route
       overflow of each tile.
   * - 10
     - The rescore bound of 300 cycles is counted from the tick, but the plan
       counted from the last record write and spent 288 cycles on reads, which
       left no margin.
     - medium
     - The samples of a lane are split into chunks that are shared among the
       engines, and the partial sums are added. A pass takes 240 reads and
       ends about 265 cycles after ``telem_tlast`` (the specification, section
       Engines and rescore time).
     - ``test=scoring``, which measures the rescore time from ``telem_tlast``
       and asserts that it is 300 cycles or less.

Second round
------------

The second round was made by reading the revised plan. The fixes are the rules
now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 36 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A far-end commit that arrives after an acknowledge timeout loads the
       wrong map for good. The current epoch is 3, and a request goes out with
       epoch 4 and map A, which moves lane 1 to the spare. The far end accepts
       it, but the acknowledge is late, and the timeout withdrew the request
       and cleared the pending map. Lane 2 is flagged next, and the new request
       carries epoch 4 with map B. The markers of the first request then arrive
       with epoch 4 and match the pending epoch, so the crossbar commits B while
       the far end sends A. No resync follows, because the epoch is the
       expected one.
     - high
     - After a timeout the request stays armed and asserted, with the same
       epoch and map, until a commit, a resync or a cancel from software. If
       the far end later commits a cancelled map, the crossbar sees an unknown
       epoch and resyncs (the specification, section Failover controller).
     - ``test=farend``, with a late commit after a timeout and a cancel
       followed by a late commit.
   * - 12
     - A joining spare can be aligned to the wrong marker and then carry
       traffic. A join released just before a marker reaches the joining lane
       could arm the lane one marker late or one marker early. The plan also
       had no rule for an unmapped lane that overflows.
     - high
     - A joining lane is released only while the row count of the group lies
       in the safe window, 64 to 160 of 256. Joining lanes are checked for a
       marker on their join row. An unmapped lane that overflows, fails a
       marker check or gives up leaves the group and joins again.
     - ``test=spare``, with a release near the edge of the window.
   * - 13
     - Scoring on slopes alone passes a lane that is constantly bad. A dark
       mapped lane writes an error delta of 65535 at each tick, so all of its
       slopes are 0.
     - high
     - A lane is also flagged when it is not alive, or when the sum of its
       error deltas over the window exceeds ``ERR_SUM_LIMIT``.
     - ``test=scoring``, in the dark case of the reference vectors.
   * - 14
     - A mapped lane stops delivering words, because ``rx_valid_N`` is held low
       or its clock stops. Lock did not drop, so the failover meant to replace
       the lane was blocked. The other lanes overflowed and realigned around
       it, and the output stayed stopped.
     - high
     - A lane is alive only while its heartbeat changes within 128 core cycles.
       The heartbeat is a level that toggles once in 16 received words. A lane
       that is not alive is treated as unlocked, is not waited for in a
       realign, and writes a saturated error delta, so the failover can move it
       to the spare.
     - ``test=spare``, in which a mapped lane stops delivering and the output
       resumes on the spare.
   * - 15
     - The domain-up flags did not fall before the pointers and toggles that
       they protect were reset, because the reset asserts asynchronously
       through the synchronizer. A partner could take cleared held data for a
       new transfer, and ``telem_tready`` stayed high while the core was in
       reset.
     - high
     - The up flag falls at once with the pin. The functional reset of the
       domain follows D cycles of the domain clock later (32 core, 4 lane,
       4 apb), so the partners see the flag fall first. The minimum reset
       lengths include this delay.
     - ``test=reset_all``, ``test=reset_core``

First full pass
---------------

These findings came from reading the first routed pass (route 1) and its
sign-off. Each change to the frozen RTL answers one finding in this table.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 36 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The first failover request after power-up carries an unknown epoch in
       four-state simulation. The last requested epoch has no reset, so that a
       core reset keeps it (case 11), and nothing gives it a value before the
       first request. ``fov_req_epoch`` is then unknown after reset.
     - medium
     - A reset of the whole block, with the core in reset while the apb domain
       is in reset too, clears the last requested epoch to 0. The core takes
       the apb state from its existing synchronized copy of ``apb_up``, which
       no core reset clears. A core reset alone or an apb reset alone keeps
       the epoch. The next request carries epoch 1, or 2 when the current
       epoch is 1. The far end must not commit, after a reset of the whole
       block, a request that it received before it (the specification,
       sections Failover controller and Minimum reset length).
     - ``make xcheck``, in which the four-state simulation now runs to the
       first failover request, and ``test=reset_all``, with a reset of the
       whole block.
   * - 17
     - The pass-through must keep exactly two register stages pin to pin, but
       no check of our own reads that from the final netlist, which scan
       stitching, hold repair and the ECO stage all edit after synthesis.
     - medium
     - A check on the final netlist traces every one of the 520 bits from
       ``pass_out`` back to ``pass_in`` through buffers, inverters and delay
       cells, and requires exactly two flops, both clocked from ``core_clk``
       through the core clock mux, with the polarity restored.
     - ``make pass-check``, run by ``make signoff``; ``make
       pass-check-damaged`` shows it failing on a third register, a crossed
       bit, a skipped stage, a foreign clock and an inverted bit.
   * - 18
     - The lane 3 stop-seen mutant survives the bench. With the stop-seen
       term of the lane write side stuck at 1, a lane that stopped by itself
       (overflow, lock loss) arms again at its next marker before it has seen
       the stop request.
     - low
     - No design change for the mutant itself. At the unit's own ports it
       differs 7 cycles after reset, so an equivalence proof of the unit alone
       fails. A simulation of the block with the mutant in lane 3, made to
       overflow just before its marker, wrote 2 extra words and left every
       port and every ``LANE_STATUS`` read unchanged. A formal check of the
       read sub-assembly (the five lane write sides, their buffers and read
       control, with free relative timing between the clocks) then found
       that the mutant does differ there, and that the difference reaches the
       block's ports: it is finding 20, a fault of the RTL, which the mutant
       happens to mend. With finding 20 fixed in the RTL, the narrow
       environment finds no difference through step 83 (30-minute limit), and
       the unbounded proof on the full model (``make formal-stop-seen``) was
       still undecided after 90 minutes. Two fixed schedules of the same full
       model then showed that the proof cannot pass. On the release schedule
       the RTL fixed for finding 20 still left lane 3 stopped, which is
       finding 21, and the mutant mended it. On the overflow schedule a
       joining lane overflows because the reference stops delivering words.
       The mutant arms again before the stop request reaches it, acknowledges
       one lane cycle later, and the lane joins the group one core cycle
       later (``in_group`` at step 473). That difference needs no fault of
       the RTL, so the mutant is not equivalent. A simulation of the whole
       block on that schedule, with the mutant in lane 3 alone, showed the
       lane ready two core cycles later (2,868.2 ns against 2,866.4 ns), but
       both copies were released at the same edge and joined on the same
       marker row, and ``fec_valid``, ``LANE_STATUS``, ``EVENT_COUNTS`` and
       all 5,380 rows were the same. The difference reaches the ports only if
       the lane becomes ready within two core cycles of the end of the join
       window, and the specification fixes neither that latency nor the
       window's placement, so no bench case is written for it. The mutant
       draw of the current RTL does not hold it.
     - ``make formal-stop-seen-trace`` finds the difference against the
       frozen copy in 62 steps (about 60 s). ``make formal-stop-seen-overflow``
       finds the difference on the RTL fixed for finding 21 at step 473
       (1,994 s). ``make formal-stop-seen`` (the unbounded proof) stays in as
       a listed miss: it is undecided and fails, and the overflow trace shows
       that it cannot pass. ``make formal-stop-seen-damaged`` shows the check
       failing on a lane that never arms (step 62). ``test=skew`` lets the
       spare overflow alone and checks that it leaves and rejoins with no
       realign and no lost word.
   * - 19
     - The sign-off's ``clock_skew_ns`` reads 320 ps against the 80 ps skew
       target, while the clock tree report gives at most 49 ps a tree.
     - low
     - No design change. The sign-off figure is the spread of ``scan_clk`` in
       shift across all seven trees, which share no path in shift. The target
       applies to each tree, so the tree report is the figure held against it
       (floorplan note, section Sign-off's skew figure). The port paths that
       see the spread in shift are covered by shift-mode hold repair.
     - ``make report-clock-tree``; the sign-off's hold checks in shift.
   * - 20
     - A lane clock that pauses across the release of a core reset can leave
       its lane stopped for good. During the core reset the lane sees the stop
       request and acknowledges it while its synchronized ``core_up`` is still
       low, and the stop-seen flag is kept clear while ``core_up`` is low. If
       the lane clock pauses just before ``core_up`` rises, read control makes
       the lane ready and drops its stop request in the meantime, so at its
       next edge the lane sees ``core_up`` high and no stop request. It never
       sets stop-seen and never arms again. With that lane as the reference,
       no row is read, the row-count window never opens, no other lane joins,
       and ``fec_valid`` stays low until software writes the realign command.
     - high
     - Fixed in the lane write side after the freeze. A stop request seen
       while the core is down counts as seen, so the first ``core_up`` with
       the request released arms the lane. ``core_up_sync`` left the
       stop-seen term and stays in ``may_write``, so the lane never
       acknowledges a request that it does not count. A stale request from
       before a core reset still cannot arm the lane: it samples ``core_up``
       and the request on the same edge, and read control leaves its reset
       with the request high and drops it only after the acknowledge and the
       drain. The pause needs about 40 ns with no lane clock edge, inside the
       128-cycle heartbeat limit (case 14), so a lane clock that stalls
       briefly during a core reset was enough to show the fault.
     - ``test=reset_core``, which runs the lane clock pause case from
       power-up before its own core reset case (``make bench-clock-pause``
       runs it alone as ``test=clock_pause``). Only lane 3 locks,
       the core reset is released so that ``core_up`` reaches lane 3 0.6 ns
       after a heartbeat toggle, and ``rx_clk_3`` stops for 41.0 ns with no
       word lost. The case requires every lane in the group and
       ``fec_valid`` up within five marker periods (1,542 ns) of the other
       lanes starting, then 1,024 rows with no lost or repeated word. On the
       frozen RTL it failed (no lane joined, ``LANE_STATUS`` 0x23ff); on the
       fixed RTL every lane is in the group 760 ns after the start, with
       1,140 rows and no gap. Its window is about two core cycles wide, so a
       change in the reset pipeline can move the fault out of its reach.
       ``make formal-stop-seen-trace`` shows the formal check finding the
       fault in the frozen copy (step 62); on the fixed RTL the same narrow
       environment found no difference through step 83 before its 30-minute
       limit.
   * - 21
     - A lane that read control releases and sends back to out within two
       core cycles can stay stopped. Lane 3 is released as the reference and
       samples the low stop request at one edge only. A realign command raises
       the request again, the lane samples it high at its next edge, and its
       clock then pauses for 18 core cycles (about 17 ns). During the pause
       the lane's stop acknowledge is still high from before the release, so
       read control counts its 15 settle cycles on it, makes the lane ready
       and releases it again. The lane then sees low, high, low: it arms, is
       disarmed while armed (so stop-seen is not set, since the flag is kept
       only while stopped), and ends stopped with stop-seen clear and the
       request low. It never arms again, read control holds it as the
       reference, no row is read, and only a realign recovers.
     - high
     - Fixed in the lane write side, the third change after the freeze. The
       lane counts a stop request in every write state and clears the flag
       only when it arms (``stop_seen`` set from ``stop_sync`` whatever the
       write state). A request seen while the lane is armed or running also
       stops it in the same cycle, so the flag is never set outside the
       stopped state and a lane that stopped by itself (overflow, lock loss)
       still waits for a request. The lane in the schedule above now arms at
       the second release. Route 6 is built from the fixed RTL and ends
       SIGNOFF PASS, with the case passing in gate simulation on both
       netlists.
     - ``test=apb`` runs the schedule through the block's ports after its
       register checks (``make bench-release-pause`` runs it alone as
       ``test=release_pause``). Lanes 0 to 2 are dark, lane 3 is the
       reference and lane 4 joins. In 40 trials, two realign commands 50 ns
       apart meet a lane 3 clock stall that moves its release across the
       second command in steps of 0.12 ns, and its clock then pauses for
       24 ns. After each trial lane 3 must write again with no software
       action, so that lane 4 joins within three marker periods, and at the
       end every lane joins and 1,024 rows pass with no lost or repeated
       word. On the lane write side before the fix the case fails at trial 16
       (``LANE_STATUS`` 0x2318, lane 3 alone in the group), which ``make
       bench-release-pause-before`` shows. About 10 of the 40 trials meet the
       one-edge condition, so the case takes its aim from the RTL's command
       and release latencies, and a change of a few core cycles there can
       move every trial out of reach. ``make formal-stop-seen-release`` finds
       no difference on the fixed RTL through step 160 (648 s), and ``make
       formal-stop-seen-release-before`` finds the step-99 difference on the
       copy before the fix (``rdata``, ``row_valid`` and ``row_group``).

Lesser points
-------------

These points were corrected in the plan without a table entry:

- A lane without lock writes a saturated error delta at the tick.
- The pass-through latency of two core cycles holds in functional mode. In scan
  shift its registers are on the scan chains.
- The budgets were recomputed: 749 ps per core stage, 339 ps for ``pass_in``
  and the ``fov_`` inputs, and 23 words of deskew margin.
- The routed instance count will exceed the synthesized count by the hold
  buffers on about 1,100 RAM inputs.
- With the lanes at -100 ppm the output carries 781.17 words per 1000 core
  cycles against the goal of 781. The workload run therefore measures at the
  nominal lane rate with exact clock periods.

Compact outline derivative
--------------------------

The compact derivative changes the floorplan of the same frozen netlist, so its
plan had a review of its own against the budgets and limits, with release 1.0's
floorplan, flow and run records at hand. No requirement was relaxed, and release
1.0 keeps the requirements' outline.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 36 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Scaled to 65%, the floorplan has no legal place for the ring RAMs. With
       tiles of about 33 um the lane band ends about 69 um up, and the centre
       band above it is about 35 um high, while a ring with its halos needs
       44 um. Both rings at the west end of the band would cut the lane tiles
       to 24.4 um, less than the 27.7 um of a RAM pair with its halos. Turned
       by 90 degrees, a ring's M4 supply bars would run parallel to the M5
       straps.
     - high
     - The floorplan is laid out again from the data flow. The east column
       widens from 35.4 to 41.4 um and holds both rings side by side under the
       pass-through bus, in R0 with their pins facing west to the health logic.
       The macros block M1 to M4 only, so the bus passes over them. The lane
       tiles become 31.9 um wide and the centre band 33.7 um high.
     - The compact floorplan-only run: all 12 macros legal and fixed, and
       ``make check-floorplan OUTLINE=compact`` passes all 129 items.
   * - D2
     - The requirements fix a starting utilization of 50% and sign-off in the
       frozen outline, and the derivative starts at 65%.
     - high
     - Release 1.0 keeps the requirements' outline and still builds from main
       (``OUTLINE=frozen``, the default). The derivative's outline is its own
       specification, stated as a departure in the specification and in its
       limits file (die from 22,550 to 22,850 um2). Every other target stays.
     - ``signoff lock``, and each configuration signed off against its own
       outline goal: release 1.0 in route 7, and again with the scripts that
       both outlines share in route 8 (``make signoff`` at 960febe, die
       29,281 um2); the derivative in compact 3, SIGNOFF PASS with its record
       (die 22,703 um2).
   * - D3
     - CI took about 24 minutes, of which placement was 13 to 14. Placing a
       second outline on every landing would take it to about 45.
     - medium
     - CI places the derivative on every landing. It places the frozen outline
       too while CI stays near 25 minutes.
     - CI wall time with both outlines placed side by side: 980 s on
       7364b30 from a clean clone (1,314 s on 8552656 with a compact build
       running beside it).
   * - D4
     - 520 pass-through pins at two M7 tracks each need 66.6 um of M7 alone.
       The column holds them only with 260 pins on M5 and 260 on M7, and its
       M7 also carries strap pairs and must now serve the logic placed under
       the bus.
     - medium
     - The pins stay alternating on M5 and M7, as in release 1.0. What is left
       of M5 and M7 over the column is the routing budget of the logic and RAM
       pins placed under the bus.
     - Compact 1 and compact 3: global routing after the clock tree with no
       overflow on any layer, M5 19.8% and 18.9%, M7 11.8% and 11.3% used
       over the block.
   * - D5
     - The floorplan check accepted only 47 to 53% utilization, release 1.0's
       die and core and rings in MY, so it would fail the derivative on every
       landing.
     - medium
     - The check reads its utilization window, die, core, ring orientation and
       ring column from the selected outline's settings
       (``flow/outline_frozen.mk`` or ``flow/outline_compact.mk``). Release
       1.0's values stay as they were.
     - ``make check-floorplan`` on each placed database, and ``make
       check-floorplan-other``, which must fail on the die, the core, the
       utilization and the ring orientation when given the other outline's
       values.

Functional ECO 1: the flag cause register
-----------------------------------------

Release 1.2 adds ``FLAG_CAUSE`` to the signed-off block. It was planned as an
ECO on release 1.0's routed database, with the frozen RTL, bench and build
scripts left as they are. Its plan had a review of its own against the
requirements, the release as signed off (RTL, bench, ECO stage and run
records) and the budgets, worked through normal operation, mode changes and
resets. No requirement was relaxed. Release 1.2 has since been laid out
afresh with the mends of the next section (route 9), so E2 to E4 describe the
ECO stage of ECO 1 trial 3, which is no longer built.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 36 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The released ``apb`` run probes 0x02C as its first unmapped word and
       expects ``apb_pslverr`` with data 0. With the register in place that
       read returns the cause and the write ends without error, so a released
       case would fail on the patched RTL. A new run for the register would be
       the bench's thirteenth, one over the limit of twelve.
     - high
     - The bench patch moves the unmapped probe to another word and checks
       0x02C as read-only. The ``FLAG_CAUSE`` cases go into the existing
       ``scoring`` and ``apb`` runs.
     - The patched bench: all twelve runs pass on the patched RTL, and
       ``test=scoring`` and ``test=apb`` pass on both netlists of ECO 1
       trial 3 (sign-off bench and gatesim). ``make eco1-bench-released``
       fails both runs on a ``FLAG_CAUSE`` check on release 1.0's RTL, and
       ``make eco1-bench-mutant`` fails ``test=scoring`` on two mutants of
       the patch.
   * - E2
     - A bound on rerouted nets taken from the patch's size alone cannot hold.
       The ECO stage reroutes the signal nets of every cell within 2 um of a
       change, to keep the router from stopping on a pin without an access
       point (DRT-1231); route 8's repair touched 6 cells and rerouted 505
       nets, 493 of them neighbours. A patch of a few hundred cells therefore
       reroutes thousands, and rerouting only the patch's own nets brings the
       router stops back.
     - medium
     - The ECO routes the patch's nets and its neighbours' nets within 2 um.
       Its bound on rerouted nets is the placed patch's count plus a margin
       measured on one trial route.
     - ECO 1 trial 3: the placed patch took the wires of 3,629 nets (338 of
       its own, 3,291 beside it), and the sign-off counts 2,984 nets
       rerouted against the bound of 5,200, which adds one repair round of
       trial 2 (1,472 nets). No routing attempt of trial 2 or 3 stopped on
       DRT-1231.
   * - E3
     - The plan's single ``make signoff`` ran the ECO's round, finishing,
       sign-off, checks and hand-off after release 1.0's 10,564 s flow, one
       after another: 20,375 s with the machine to itself and up to 23,004 s
       beside release 1.0's sign-off and hand-off, more than the six hours of
       a session.
     - medium
     - Release 1.0's hand-off leaves ``make signoff``, since release 1.2's
       views replace it (``make handoff`` still builds it). The ECO's chain
       runs beside release 1.0's sign-off and checks. The budget, about 5.7
       to 6.3 hours from route 8's stage times, is stated, and the release
       build starts at the start of a session.
     - Superseded: ``make signoff`` on the frozen outline now builds and signs
       off release 1.2 alone, laid out afresh, and route 9's record gives its
       time by stage. ECO 1 trial 3 gave the ECO's own stages: 2,653 s for
       the stage, 370 s for finishing and 2,121 s for the sign-off on 14
       threads.
   * - E4
     - Hanging the 45 new flops on the nearest one or two leaf nets about
       doubles those leaves' load and clocks every old sink there later: the
       compare stage's flops, and perhaps a ring RAM or a gated engine leaf.
       Route 8's worst func hold at FF is +3.6 ps, and a repair confined to
       the new paths would leave those misses. A new tree buffer also fails
       ``keep = clock_tree`` unless it is excepted.
     - medium
     - The new flops get one leaf buffer of their own on an ungated branch of
       the core tree, listed under ``except`` with them. Hold repair covers
       every endpoint of the mode, not only the new paths.
     - ECO 1 trial 3: the hold report of the ECO stage before and after the
       patch (func +3.6 ps at FF both times, the crossbar path of route 8),
       ``make eco1-clock-moves`` on the sign-off's parasitics, and the clock
       tree report on the ECO's database. The sign-off's frozen check allows
       46 changes in the tree, the 45 flops and their leaf buffer.
   * - E5
     - A pass can end between a read of ``LANE_STATUS`` and a read of
       ``FLAG_CAUSE``, so software can see a flag without its cause or a cause
       without its flag. A single read in the cycle where a pass ends does not
       show this.
     - low
     - The interface note states that a lane is flagged exactly when one of
       its ``FLAG_CAUSE`` bits is set, so software reads both from
       ``FLAG_CAUSE`` in one access.
     - The interface note's register map, and ``test=scoring``, which reads
       ``FLAG_CAUSE`` and ``LANE_STATUS`` between checks of the pass count and
       compares each lane's flag with the OR of its bits.

Release 1.2: faults found after delivery
----------------------------------------

Three faults were found in the delivered block by working cases through the
specification: two in the RTL and one in the shift constraints and the check
that should have caught it. The RTL mends go into the patches that build
release 1.2, and the block is laid out again with them (route 9).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 36 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane at slip 0 is reset while the last word it took is a marker, or
       restarts after a reset on the word after a marker. The aligner's
       previous word has no reset, so the first word after the reset is
       paired with the word from before it, which at slip 0 is that old word.
       In the first case the hunt matches the old marker, the check 256 words
       later misses, and the lane hunts on through all 128 slips: locked after
       about 130 marker periods (40 us) instead of 2. In the second the old
       word counts as the first of the 256 at slip 0, so a marker that is the
       256th word delivered is missed, with the same result.
     - high
     - A flag that the lane reset clears and the first valid word sets keeps
       that word out of the aligned stream and out of the hunt count.
     - ``test=reset_lane``: the three cases at slip 0, each locked within
       two marker periods; they fail on the RTL before the mend.
   * - R2
     - After a core reset alone ``MAP_STATUS`` [20:17] reads 0, although the
       failover controller keeps the last requested epoch and the next
       request carries one more. The register read ``fov_req_epoch``, which
       every core reset clears.
     - medium
     - The field reads the controller's last requested epoch, which only a
       reset of the whole block clears.
     - ``test=reset_core``: a forced failover, committed and acknowledged,
       then a core reset alone and a read of ``MAP_STATUS``; it fails on the
       RTL before the mend.
   * - R3
     - In shift the constraints held ``scan_en`` at 1 at its port. The timer
       passes no clock through a clock gate whose test enable is held at 1,
       so the 1,000 registers behind the health engines' gate had no clock in
       shift, and the flow's constraint check listed them and let them pass.
       Their shift paths, the chain ends next to them and the shift models
       of the ports near them were not timed. A generated clock on the gate's
       output alone brings the checks back but starts at 0 ps source latency,
       so the gated registers read about 240 ps early at FF. Clocked through
       the gate on ``scan_clk`` itself, they move the register nearest the
       mean arrival of ``scan_clk``, which the port budgets count from, to
       the late gated tree, and the 500 ps reset bound then misses by 171 ps.
     - high
     - ``scan_en`` is held at the scan flops' SE pins, so the clock passes
       the gate with its true delay, and the gate's test enable is timed from
       ``scan_en`` as a data input. The gate's output carries the generated
       clock ``scan_clk_engines``, traced from ``scan_clk`` through the gate,
       so the port budgets keep their reference. The same holds in the shift
       SDC handed to the integrator. The constraint check fails on every
       unconstrained endpoint in either mode. The flow's ECO stage, which
       loads both corners in one session, deletes the generated clock after
       the SDC is read, because it would otherwise take the slow corner's
       latency at the fast one.
     - ``make flow-check-damaged`` (in CI) fails on a copy without the gated
       clock that holds ``scan_en`` at its port; ``make report-shift-gated``
       times shift setup and hold into and out of every gated register of
       route 9.
