Spree-LHM specification
=======================

Spree-LHM is the receive-side lane health and wavelength failover monitor of one
400G port fiber. The fiber carries four 106.25 Gb/s wavelengths and one spare.
The optical engine's receive PHY delivers each wavelength as 128-bit words on
its own recovered clock. We lock each lane to its alignment markers, check
BIP-8, buffer and deskew the five lanes into the core clock, and restripe five
physical lanes onto four logical lanes into a 512-bit word for the FEC decoder.
Beside the datapath we keep a 96-sample health history per lane, fit error and
power trends, and ask the far end to move a failing wavelength to the spare.

The block is one flat level, ``spree_lhm``, in ASAP7 at 1.0625 GHz, with 12 SRAM
macros. The ports and registers are specified in the interface note. This note
gives the behaviour, the clocking, the floorplan and the derived sizes.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period in SDC
     - Logic
   * - ``core_clk``
     - 1.0625 GHz
     - 0.941 ns
     - read control, crossbar, health, scoring engines, failover, register file,
       pass-through
   * - ``rx_clk_N`` (N = 0..4)
     - 830.08 MHz +/-100 ppm
     - 1.2045 ns
     - lane N front end and write side
   * - ``apb_clk``
     - 200 MHz
     - 5.0 ns
     - APB3 slave, telemetry FIFO write side, interrupt output
   * - ``scan_clk``
     - 100 MHz
     - 10.0 ns
     - every register in scan shift

All clocks are asynchronous to each other. The five lanes come from one far-end
transmitter, so their long-term rates are equal and only their phase wanders
within the 40 ns skew window. The lanes as a group may lie anywhere in
+/-100 ppm of nominal against ``core_clk``.

In functional mode ``scan_mode`` and ``scan_en`` are 0. In scan shift both are 1,
every functional clock is replaced by ``scan_clk`` in a clock multiplexer, clock
gates are forced open by ``scan_en``, and the reset synchronizer outputs are
held inactive by ``scan_mode``.

Lane front end
--------------

The front end runs on ``rx_clk_N``. ``rx_data_N`` and ``rx_valid_N`` are
registered at the pins. Bit 0 of a word is the earliest bit on the fiber.

Marker word
~~~~~~~~~~~

Every lane carries one alignment marker every ``MARKER_PERIOD`` = 256 words:
one marker word followed by 255 data words. The marker word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:64
     - pattern ``64'h4D52_4B52_5350_4C48``
   * - 63:60
     - epoch of the far end's lane map
   * - 59:56
     - reserved, sent as 0, not checked
   * - 55:48
     - BIP-8 of the previous marker period
   * - 47:0
     - reserved, sent as 0, not checked

A word matches the marker when at least 6 of the 8 bytes of bits 127:64 equal
the pattern's bytes. One or two bit errors in a marker therefore never hide it,
and random data matches with a probability of about 2^-43 per word.

Bit slip and lock
~~~~~~~~~~~~~~~~~

The aligner keeps the previous word and takes 128 bits of the 256-bit pair at
the current slip ``s`` (0..127): ``aligned = ({current, previous} >> s)[127:0]``.
Only valid input words advance the pair.

Lock uses a word counter modulo 256 and three states:

- Hunt. The counter is not used. At slip ``s`` the lane waits up to 256 aligned
  words for a marker match. On a match the counter is set so that the marker is
  place 0, and the lane goes to check. With no match in 256 words the slip
  advances by one (127 wraps to 0).
- Check. When the counter reaches place 0 again the word must match. A match
  makes the lane locked. A miss returns the lane to hunt at the next slip.
- Locked. Every word at place 0 is compared. Four misses in a row drop lock and
  the lane hunts again at the next slip. A match clears the miss count.

In the locked state the word at place 0 is marked as a marker word whether or
not it matched, so the word count stays fixed. Lock takes (s + 2) marker periods
at most from a lane reset for a stream at slip ``s`` (about 0.6 us for s = 0).

BIP-8 and the error counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit ``b`` (0..7) of the BIP-8 is the XOR of bits ``b, b+8, ..., b+120`` of every
data word of one marker period, from the word after a marker up to the word
before the next marker. The next marker carries it in bits 55:48. When locked,
the lane compares its own parity with that field and adds the number of
differing bits (0..8) to a pending count. A period is compared only when the
lane was already locked before the marker that opened it. The marker that makes
the lane locked therefore opens no compared period, the next marker opens the
first one, and the marker after that is the first one compared. A marker that is
missed while locked still closes its period and its BIP field is compared.

The 16-bit error counter takes one count from the pending count each cycle, so
its Gray copy changes by one bit per ``rx_clk_N`` cycle. It wraps. It is reset
only by the lane's reset.

Lane buffer write side
----------------------

Each lane has a 64-word buffer of two ``fakeregfile_64x64`` macros (bits 63:0 in
the first, 127:64 in the second), written on ``rx_clk_N`` and read on
``core_clk``. The write side keeps a 7-bit binary write pointer (address and
wrap bit) and its Gray copy in a register. The read pointer arrives as 7-bit Gray
through a two-flop synchronizer. The occupancy seen by the write side is
``wptr - rptr`` modulo 128.

The write side has three states:

- Stopped. No word is written. The lane enters it on its reset, on lock loss, on
  an overflow, while ``core_up`` is low, and while the stop request from read
  control is high.
- Armed. The lane was stopped, has seen the stop request high, and now sees it
  low while locked and while ``core_up`` is high. A stop request seen while
  ``core_up`` is low counts as seen. It waits for the next marker word.
- Running. Every valid aligned word is written at the write pointer, starting
  with that marker word.

The stop acknowledge sent to read control is 1 exactly while the lane is
stopped and sees the stop request high. A write when the occupancy is 64 is an
overflow: the word is dropped, the overflow level rises, and the lane stops. The
overflow level falls when the lane sees the stop request high.

The write pointer is never reset by anything but the lane reset and never
jumps, so every Gray bus changes one bit per source cycle. A lane keeps its
write address across lock loss, overflow, realign and join.

A heartbeat level toggles every 16 valid input words, locked or not, so that the
core can tell a lane that delivers words from one that has stopped.

Read control and the read group
-------------------------------

Read control runs on ``core_clk``. It synchronizes each lane's write pointer
(Gray, two flops, then binary), lock, overflow, stop acknowledge, heartbeat and
``lane_up_N``.

Lane states in read control
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane is *alive* when ``lane_up_N`` and its lock level are 1 and its heartbeat
has changed within the last 128 core cycles (120 ns, six heartbeat half-periods
at the slow lane rate). A lane that is not alive is treated as unlocked
everywhere in the core.

Each lane is in one of four states:

.. list-table::
   :header-rows: 1

   * - State
     - Stop request
     - Meaning
   * - out
     - 1
     - not read; once the stop acknowledge is seen, the read pointer steps one
       word per cycle up to the write pointer (drain)
   * - ready
     - 1
     - drained, acknowledged and alive
   * - joining
     - 0
     - released; read from the group's next marker row
   * - in
     - 0
     - member of the read group, read in lockstep

The read pointer moves only by one per cycle, in reads or drain steps, so its
Gray copy changes one bit per ``core_clk`` cycle. Draining waits two cycles after
the acknowledge is seen, so that the write pointer synchronizer holds the final
value (the lane stopped at least one ``rx_clk_N`` cycle before it acknowledged).

The read decision
~~~~~~~~~~~~~~~~~

Each cycle read control reads one row when every lane in the group is not
empty; on the group's marker row (row count 0) every joining lane must be not
empty too. This is the single-cycle loop: five synchronized write pointers, five
read pointers and one AND. The read enables and addresses are registered once
per lane next to its RAM pair. The row count counts rows read modulo 256 and is
0 on a marker row.

Forming the group
~~~~~~~~~~~~~~~~~

When the group is empty, the lowest-numbered ready lane is released alone and
becomes the reference. Its first word is a marker, so its first row read has row
count 0. Every other ready lane joins:

- It is released only while the row count of the next row to read lies in the
  safe window, 64 to 160. A released lane writes from its next marker. That
  marker is the one that the group reads as its next marker row, because a lane
  is at most 33 words (40 ns) from any group lane, the group is read at most 41
  words behind its earliest lane, and the release takes at most 8 words to
  arm the lane. The window keeps 30 words of margin at each end.
- On the group's next marker row it is read with the group (the read waits for
  its marker if it is late), and it is in from that row on.
- A joining lane that is still empty while a group lane holds more than 48 words
  gives up, returns to out, and tries again.

Several lanes can join in one window. Every join is counted and raises the join
interrupt.

Leaving the group
~~~~~~~~~~~~~~~~~

- An unmapped lane leaves the group at once, with no realign, when it is not
  alive, when it overflows, when it fails a marker check, or when it is empty
  while a mapped lane holds more than 48 words. It returns to out and rejoins
  later.
- A mapped lane that leaves for any of these reasons stops the output, and every
  lane realigns: all return to out, drain, and the group forms again. A lane
  that is not alive is not waited for.
- Software can request a realign through the command register.

Each realign is counted and raises the realign interrupt. A mapped lane that
overflows also raises the overflow interrupt. Forming the group and taking the
first map after a core reset are neither counted nor reported.

Marker check
~~~~~~~~~~~~

On every row with row count 0 the crossbar checks each group lane's word
against the marker pattern. A lane that fails is reported to read control,
which removes it as above. Joining lanes are checked on their first row, so a
lane that was armed a marker late is caught before it carries traffic.

Deskew depth
~~~~~~~~~~~~

40 ns of skew is 33.2 words at the fast lane rate. The latest lane is about 4
words deep when read (write pointer register, two synchronizer cycles, the read
loop), and the read pointer's return for the overflow check costs about 3.5
more. That leaves 64 - 33.2 - 4 - 3.5 = 23 words (28 ns) of margin. The
give-up and leave rules use 48 words, above the 41 that deskew needs.

Restripe crossbar
-----------------

The crossbar runs on ``core_clk``. RAM read data (640 bits) is registered beside
the RAMs together with the row's valid bit, row count and group mask. The next
stage compares every lane's word with the marker pattern and takes its epoch
field. The stage after it decides the map of the row, and the last selects four
128-bit lanes into the ``fec_`` output register. Logical lane ``k`` takes
``fec_data[128k+127:128k]`` from the physical lane in map field ``k``.

The map
~~~~~~~

A map is four 3-bit physical lane numbers, field ``k`` in bits ``3k+2:3k`` for
logical lane ``k``. The unmapped lane is the spare. The crossbar holds the current
epoch and map, and at most one pending epoch and map, armed by the failover
controller when it sends a request.

On each marker row:

- Commit. If a map is pending and at least three of the four lanes of the
  pending map (the three lanes that both maps keep and the incoming spare) are
  in the group and show a marker with the pending epoch, the pending map and
  epoch become current from this row on. The marker row itself already uses the
  new map. The lane being vacated never counts, so a bit error in its marker
  cannot delay the commit.
- Keep. Otherwise, if at least three lanes of the current map show a marker with
  the current epoch, nothing changes.
- Resync. Otherwise, if at least three lanes of the current map show markers
  whose epoch is neither current nor pending, the map is unknown. The same holds
  after a core reset. The crossbar then waits for a marker row on which at least
  three lanes of the far end's map from ``fov_far_map`` show the epoch
  ``fov_far_epoch``, and takes that epoch and map from that row on. A resync is
  counted, raises the resync interrupt and withdraws any pending request. The
  resync completes on a later marker row, never on the row that found the map
  unknown, so the output stays invalid for at least one marker period.
- A marker row that decides none of these keeps the tables but holds the
  output invalid from that row on, until a marker row commits, keeps or
  completes a resync. Such a row only occurs while the far end's epoch is in
  doubt (for example a commit marker with an epoch error on a kept lane while
  the incoming spare is out of the group), and the old map may then be wrong.

Arm, disarm and resync can meet the decision of a marker row in one cycle. A
resync clears the pending map even when it is armed in the same cycle. A disarm
in the cycle of a commit does not undo the commit, because the far end has
already moved.

Output
~~~~~~

``fec_valid`` is 1 for a row when the map is known and all four lanes of the
row's map were in the group for that row. ``fec_epoch`` is the row's epoch.
Marker words are forwarded like data, so the output carries a word on 25 of 32
core cycles at the nominal lane rate.

Health correlator and scoring
-----------------------------

Telemetry
~~~~~~~~~

A telemetry packet is five beats on ``telem_``, beat ``l`` for lane ``l``, with
``telem_tlast`` on the fifth. A beat is ``{laser_bias[15:0], rx_power[15:0]}``,
bias in bits 31:16. Each packet is one tick. A packet whose ``tlast`` comes
early, or a fifth beat without ``tlast``, is a framing error: the beats up to and
including the next ``tlast`` are dropped, the error interrupt is raised and no
tick is taken.

The packet crosses to the core through an 8-entry FIFO of 33-bit words with
4-bit Gray pointers. The core reads it only while it is not writing records or
scoring, so a tick that arrives during a scoring pass waits in the FIFO and
``telem_tready`` falls once the FIFO is full.

Records and the ring
~~~~~~~~~~~~~~~~~~~~

On each tick the correlator writes one 64-bit record per lane:
``{timestamp[15:0], error_delta[15:0], laser_bias[15:0], rx_power[15:0]}``,
timestamp in bits 63:48. The timestamp is the tick number modulo 65536, counted
from 0 after a core reset. The error delta is the lane's synchronized error
counter minus its value at the previous tick, modulo 65536. A lane that is not
alive at the tick writes 65535, so it scores as failing. The first tick after a
core reset takes the counter value as its baseline and writes a delta of 0 for
alive lanes.

Tick ``t`` fills ring slot ``s = t mod 96``. Record (lane ``l``, slot ``s``) lives
in ring RAM ``s mod 2`` at address ``48 l + s / 2``, so 480 records fit in the two
256-word RAMs.

Scoring
~~~~~~~

Scoring starts on the 96th tick after a core reset and follows every tick from
then on, while enabled. A pass scores all five lanes over the last 96 samples.
The sample age ``x`` of slot ``s`` is ``(s - t - 1) mod 96`` for the latest tick
``t``, so the oldest sample has ``x = 0`` and the newest ``x = 95``.

For each lane and each series ``y`` (error delta, laser bias, receive power,
unsigned) the engines form ``Sy = sum(y)`` and ``Sxy = sum(x y)`` over the window.
The least-squares slope is ``(96 Sxy - 4560 Sy) / 7077120``, so the pass
compares the signed numerator ``F = 96 Sxy - 4560 Sy`` with limits instead of
dividing. A lane is flagged at the end of the pass when any of these holds:

- it is not alive;
- the sum of its error deltas exceeds ``ERR_SUM_LIMIT``;
- ``F`` of its error delta exceeds ``16 * ERR_SLOPE_LIMIT``;
- ``F`` of its laser bias exceeds ``16 * BIAS_SLOPE_LIMIT``;
- ``-F`` of its receive power exceeds ``16 * POWER_SLOPE_LIMIT``.

From release 1.2 the block also keeps which of these conditions held. Every
condition that holds for a lane at the end of the pass sets its bit in the
read-only register ``FLAG_CAUSE`` (offset 0x02C), lane ``N`` in bits
``[5N+4:5N]``: [0] not alive, [1] error sum over ``ERR_SUM_LIMIT``, [2] error
slope, [3] laser bias slope, [4] receive power drop, each over its limit, and
every condition that held is set, not only the first. Bits [31:25] read 0. All
25 bits are written in the same cycle as the flags (``LANE_STATUS`` [19:15]), so
a lane is flagged exactly when one of its five bits is set, and a read between
passes returns the last pass. A core reset clears the register; an apb reset
leaves it. A pass can end between two reads, so software that needs a flag
and its cause together reads both from ``FLAG_CAUSE`` in one access. Release
1.0 and 1.1 have no such register and end a read of 0x02C with
``apb_pslverr``.

A slope alone would pass a lane that is constantly bad, so the sum and the lock
rules come first. The limits are unsigned 32-bit registers, and every compare
is exact in 40-bit two's complement.

Engines and rescore time
~~~~~~~~~~~~~~~~~~~~~~~~

The window of each lane is two chunks of 48 samples, one in each ring RAM. Both
RAMs are read once per cycle, RAM 0 through chunks (lane 0, RAM 0) to (lane 4,
RAM 0) and RAM 1 alike, so a pass takes 240 reads. Chunk (lane ``l``, RAM ``r``)
goes to engine ``(2 l + r) mod NUM_ENGINES``. An engine adds one record per cycle
into its partial sums, and the two partial sums of a lane are added before the
compare. With one engine the two RAMs are read in turn, and a pass takes 480
reads.

Counted from ``telem_tlast`` at the pin, a pass with two or more engines ends
within 300 core cycles: 8 cycles for the FIFO pointer to cross and the last beat
to be read, 5 to write the records, 240 reads, and about 12 to finish the last
fit. More engines cannot beat the two RAM ports, so ``NUM_ENGINES`` sets the size,
not the time.

Failover controller
-------------------

The controller runs on ``core_clk`` and drives the ``fov_`` request.

- At the end of each scoring pass, when failover is enabled and no request is
  outstanding, it takes the lowest-numbered flagged lane of the current map. It
  moves it only to a spare that is alive, in the group and not flagged, and
  only while the map is known.
- A forced failover (command register) names the lane. It needs a known map, a
  mapped lane, no outstanding request and a spare that is alive and in the
  group, and ignores the flags. A force that cannot be carried out is ignored.
- The request carries a new epoch and the new map, in which the spare takes the
  vacated lane's logical field. The new epoch is one more than the last
  requested epoch (4 bits, wrapping), skipping the current epoch. The last
  requested epoch is kept in a register that a core reset alone does not
  clear, so an epoch that was withdrawn while the far end may still commit it
  is never used again with another map. A late commit of a withdrawn request
  then shows an unknown epoch, and the crossbar resyncs. The far end accepts
  any epoch other than its current one.
- A reset of the whole block (section Minimum reset length) clears the last
  requested epoch to 0, so the first request after power-up carries epoch 1,
  or 2 when the current epoch is 1. The block then no longer knows which
  epochs it withdrew. After such a reset the far end must not commit a request
  that it received before the reset. A core reset alone needs no such rule.
- The crossbar is armed with the same epoch and map in the same cycle, so a
  marker that overtakes the acknowledge still commits.
- ``fov_req_valid`` stays high, with epoch and map unchanged, until both the
  commit and the acknowledge have been seen, in either order, or until a
  timeout, cancel or resync ends it as below.
- The timeout ``FOV_TIMEOUT`` counts core cycles from the request. If it expires
  before the commit, the timeout interrupt is raised and the request stays
  armed and asserted, because the far end may still move the lane. Only a
  commit, a resync or a cancel from software ends it. A commit that then finds
  the acknowledge still missing ends the request and sets ``IRQ_STATUS`` bit 5.
  A later acknowledge is reported as bit 10. If it expires after the commit but
  before the acknowledge, the request ends and the missing acknowledge is
  reported.
- A cancel withdraws the request and disarms the crossbar. If the far end commits
  the cancelled map later, the crossbar sees an unknown epoch and resyncs from
  ``fov_far_``.
- An acknowledge while no request is outstanding, or a second acknowledge for
  one request, is ignored and reported.
- A commit that the controller sees with no request outstanding (decided in the
  cycle of a cancel) counts as a committed failover, and the cancel's withdrawal
  is reported as well.
- After the commit the vacated lane is the spare.

Only one request is outstanding at a time, and a lane never moves onto a flagged
spare. Two lanes flagged at once therefore move one after the other, the second
only once the lane vacated by the first (now the spare) is no longer flagged.

Register access and configuration
---------------------------------

The register file lives in the core domain, so the core applies configuration
as it is written and keeps it across an apb reset. The APB slave passes each
access to the core as held data (write, address, write data) qualified by a
request toggle. The core performs it and returns read data and an error bit
qualified by an acknowledge toggle. ``apb_pready`` is low until the acknowledge
arrives, so a second access waits for the first.

Pass-through
------------

``pass_in`` is registered on ``core_clk`` by the north edge and again by the
south edge, and the second register drives ``pass_out``. The latency is exactly
two core cycles in functional mode, through every reset, because the registers
have no reset. In scan shift they are on the chains.

Resets and crossings
--------------------

Reset structure
~~~~~~~~~~~~~~~

Each reset pin (``core_rst_n``, ``rx_rst_n_N``, ``apb_rst_n``) is active low and
asserted asynchronously into a two-flop synchronizer of its own domain. The
synchronizer output ``s`` falls at once and rises two clock edges after the pin
is released.

- The domain-up flag is ``s`` AND the functional reset released. It falls at
  once with the pin and rises only after the domain's logic has left reset.
- The functional reset is ``s`` delayed by ``D`` cycles of the domain's own clock
  in a shift register. It is synchronous, active high, and asserts ``D`` cycles
  after the pin falls. The delay lets every partner see the flag fall and stop
  before the domain's pointers and toggles are reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - D (own cycles)
     - Delay
     - Slowest partner and its time to see the flag
   * - core
     - 32
     - 30.1 ns
     - apb, three edges: 15 ns
   * - lane N
     - 4
     - 4.8 ns
     - core, three edges: 2.8 ns
   * - apb
     - 4
     - 20 ns
     - core, three edges: 2.8 ns

Functional registers use synchronous reset or none, since ASAP7 scan flops have
no asynchronous reset. Only the reset synchronizers use asynchronous flops, and
they stay off the scan chains.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low for ``D + 4`` cycles of its own clock: the delay line
must fill with zeros from any start state, and the functional reset must then
hold for at least two edges to clear every valid bit and handshake register.
Partners see the flag low for longer than that, which covers their three edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 36 core cycles, 34 ns (specified as 40 ns)
   * - ``rx_rst_n_N``
     - 8 lane cycles, 9.64 ns (specified as 10 ns)
   * - ``apb_rst_n``
     - 8 apb cycles, 40 ns

A reset of the whole block, as at power-up, holds ``core_rst_n`` and
``apb_rst_n`` low together for at least 40 ns and may release them in either
order. It clears the last requested failover epoch, which a core reset alone
keeps. The clear is made while the core functional reset is applied and the
core's synchronized copy of ``apb_up`` is low. That reset asserts 32 core
cycles (30.1 ns) after ``core_rst_n`` falls and ends 34 core cycles after it
rises. The copy falls 2 to 3 core cycles after ``apb_rst_n`` falls and rises 25
to 33 ns after ``apb_rst_n`` rises, so an overlap of 40 ns leaves margin in
both orders of release. An apb reset that is low at any time from 2 ns before
``core_rst_n`` falls until 32 ns after it rises may clear the epoch as well, and
the far end must treat it as a reset of the whole block.

What a reset of one domain does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``core_rst_n``: ``core_up`` falls. Each lane stops writing and ignores its read
  pointer synchronizer. The apb side ends an access in flight with
  ``apb_pslverr``, answers new accesses with ``apb_pslverr`` at once, drops
  ``telem_tready`` and empties the telemetry FIFO. After the reset every lane
  realigns, the crossbar resyncs its map from ``fov_``, the ring restarts empty,
  and the configuration returns to its reset values. ``fec_valid`` and
  ``fov_req_valid`` are 0 while the functional reset is applied. A telemetry
  packet cut by the reset is dropped as a framing error. The apb side keeps its
  request toggle, and the core takes the toggle's value as its own copy and as
  its acknowledge while its functional reset is applied. A clear on the apb side
  would look like a new request to a core that is still running in its delay
  window, and would repeat the last access (a forced failover, for example).
- ``rx_rst_n_N``: ``lane_up_N`` falls. For the core this is a lock loss of lane
  N: a mapped lane stops the output and every lane realigns, an unmapped lane
  leaves the group. Words of lane N are dropped until it has locked and joined
  again.
- ``apb_rst_n``: ``apb_up`` falls. The core clears its copy of the request
  toggle and ignores it while the flag is low, so no access is taken twice or
  taken from cleared data. The core keeps its configuration. The FIFO's write
  pointer returns to 0 and the core's read side empties itself to match. Every
  beat in the FIFO is dropped, whole packets too. The
  core drops a packet cut by the apb reset without a framing error, and the
  next beat starts a packet.
  ``telem_tready`` is 0 and ``irq`` is 0 while the apb domain is in reset.

Crossings
~~~~~~~~~

Every crossing goes through the two-flop synchronizer wrapper ``sync_cell``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Kind
   * - lane write pointer x5
     - 7
     - rx_clk_N
     - core_clk
     - Gray
   * - lane read pointer x5
     - 7
     - core_clk
     - rx_clk_N
     - Gray
   * - lane error counter x5
     - 16
     - rx_clk_N
     - core_clk
     - Gray
   * - telemetry write pointer
     - 4
     - apb_clk
     - core_clk
     - Gray
   * - telemetry read pointer
     - 4
     - core_clk
     - apb_clk
     - Gray
   * - lock, overflow, stop acknowledge, heartbeat, ``lane_up_N``
     - 1 each
     - rx_clk_N
     - core_clk
     - level
   * - stop request, ``core_up``
     - 1 each
     - core_clk
     - rx_clk_N
     - level
   * - register request toggle, ``apb_up``
     - 1 each
     - apb_clk
     - core_clk
     - toggle, level
   * - register acknowledge toggle, ``core_up``, interrupt
     - 1 each
     - core_clk
     - apb_clk
     - toggle, level
   * - register request data, telemetry FIFO words
     - 45, 33
     - apb_clk
     - core_clk
     - held data
   * - register read data and error bit
     - 33
     - core_clk
     - apb_clk
     - held data

Each Gray bus is bounded at 500 ps from source to first stage, with at most
100 ps spread between bits. Held data is stable for at least two destination
cycles before its qualifying toggle or pointer is seen.

Size and scoring engines
------------------------

The first synthesis at the real clocks (slow corner, LVT, RVT and SLVT, two
engines) gave 70,439 cells and 12,612 um2 of cell and macro area. The lane front
ends (25,145 cells for five) and the health correlator (25,197 with two engines)
dominate. Each engine adds about 4,400 cells.

``NUM_ENGINES`` is set to 2. One engine would come nearer the planned 50,000
instances (about 66,000), but it reads the ring in 480 cycles and misses the
300-cycle rescore bound from the tick, and every further engine only moves the
count away from the plan. The planned size is therefore corrected to about
70,000 cells at synthesis and 76,000 placed instances with taps. No logic was
added or removed to reach a size.

Floorplan
---------

The floorplan follows the data flow. It is given with its derived sizes in the
floorplan note, and summarized here.

- Outline 2:1 with the long edges north and south, fixed at RTL freeze: die
  240.006 x 122.003 um (29,281 um2), core 235.926 x 117.720 um (27,773 um2)
  from (2.052, 2.160). That is the outline that 50% utilization of cells and
  macros after the scan swap gave the frozen netlist in the first routed pass.
  The flow sets it explicitly and the floorplan check holds it.
- Lane band along the south edge: five tiles in lane order west to east, each
  with the lane's front end and write side under its pins, the RAM pair above
  (R180 and MX, pin edges facing a shared channel) and the read-data capture
  strip above the pair.
- Centre band: read control between the pairs' read inputs, the crossbar between
  the capture strips and the ``fec_`` pins, the ring RAMs at the west end with
  their pins facing east and the health and failover logic beside them.
- West column: register block and telemetry FIFO by the APB, telemetry and scan
  pins. East column: the pass-through, stage 1 under ``pass_in`` on the north
  edge and stage 2 over ``pass_out`` on the south edge, on the same x span.
- Power from M9 straps fed from above down to M1 rails. Signal routing on M1 to
  M7.

Compact outline
~~~~~~~~~~~~~~~

The compact derivative (release 1.1) builds the same frozen netlist in a smaller
outline, selected by ``make OUTLINE=compact``. It departs from the requirements'
floorplan on purpose and starts at 65% utilization instead of 50%. This outline
is its own specification. Every other target stays, and so do the synthesis
settings, both modes' constraints and the scan architecture.

- Outline 2:1 with the long edges north and south: die 210.816 x 107.693 um
  (22,704 um2), core 206.712 x 103.410 um (21,376 um2) from (2.052, 2.160).
  That is release 1.0's core times 50/65 on the same margins. The flow sets it
  explicitly and the floorplan check holds it.
- The ring RAMs stand side by side in the east column under the pass-through
  bus, with their pins facing west to the health logic. The centre band is too
  low for them.
- Fences are filled to 70% instead of 60%, and the M5 and M6 straps stand
  4.32 um apart instead of 5.4 um.
- Pins keep their edges and order.

Throughput
----------

1062.5 MHz x 25/32 = 830.08 MHz, so at nominal lane rate the output carries a word
on 25 of 32 core cycles. At -100 ppm the figure is 781.17 words per 1000 cycles
against a goal of 781, so the workload measures at the nominal rate with exact
clock periods.

Scan
----

Every functional register is a scan flop (``SDFH``, which has only ``QN``, so
each stage inverts). The flow stitches 16 chains by location after placement:
ten on ``core_clk`` in bands of equal count from south to north, one on each
``rx_clk_N`` and one on ``apb_clk``. No chain crosses a functional clock domain,
so each chain shifts on one tree behind its clock multiplexer. A chain runs east
through the upper half of its band and back west through the lower half, so
both ends lie by the scan pins on the west edge.

- The two asynchronous flops of each reset synchronizer have no scan twin and
  stay off the chains. The release delay line behind them is on the chains,
  because ``scan_mode`` holds the synchronizer's reset output inactive.
- No chain ends on a synchronizer's first stage, whose output would otherwise
  reach ``scan_out``.
- ``scan_out[i]`` is driven by a buffer beside the chain's last flop, and
  ``scan_in[i]`` enters through a buffer by its pin.
- In shift every port is timed against ``scan_clk`` at 40% of its period. In
  functional mode each chain's ports are timed to the chain's own clock at
  40%, and the scan inputs have no setup check there: ``scan_en`` is 0, so
  every scan flop takes D and no scan input reaches a register. The
  equivalence of the final netlist with the RTL, compared with ``scan_en``
  and ``scan_mode`` at 0, shows it. Hold from the scan inputs stays checked.
- The layout flow and sign-off read the same functional constraints
  (``constraints/func.sdc``), with the 40% budget and the exception. The hand-off
  constraints state the same budgets against the measured clock arrivals.
  Release 1.0 was laid out with the scan inputs at 10% and their setup check,
  and signed off with the 40% budget and the exception read on top.

Chain ``i`` of ``N`` flops gives ``scan_out[i]`` equal to ``scan_in[i]``
delayed by ``N`` shift cycles, inverted when ``N`` is odd.

Implementation targets
----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Setup and hold, SS 0.63 V 100 C with 5% OCV
     - met
   * - Hold, FF
     - met
   * - Clock uncertainty, setup
     - 30 ps core, 36 ps lanes, 150 ps apb and scan
   * - Clock uncertainty, hold
     - 8 ps
   * - Insertion delay of every clock tree, registers and SRAM clock pins
     - at most 350 ps
   * - Skew of every clock tree, registers and SRAM clock pins
     - at most 80 ps
   * - Every Gray bus, source to first synchronizer stage
     - at most 500 ps
   * - Every Gray bus, spread between bits
     - at most 100 ps
   * - SLVT share of standard cells
     - at most 35%
   * - Static IR drop per rail
     - at most 3%

RTL freeze
----------

The RTL is frozen from this version of the specification on. The first change
after the freeze answers the review finding that the first failover request
after power-up carries an unknown epoch (Spree-LHM design review, section After
the RTL freeze). A reset of the whole block now clears the last requested
epoch.

The second change answers the review finding that a lane clock pausing across
the release of a core reset can leave its lane stopped until software realigns
(Spree-LHM design review, finding 20). The lane write side now counts a stop
request that it sees while ``core_up`` is low, and still arms only while
``core_up`` is high.

The third change answers the review finding that a lane which read control
releases and sends back to out within two core cycles, while its clock pauses
for about 17 ns, can stay stopped until software realigns (Spree-LHM design
review, finding 21). The lane write side kept its stop-seen flag only while
the lane was stopped, so a request seen while armed was lost. It now counts a
stop request in every write state and clears the flag only when the lane arms.
A request seen while armed or running stops the lane in the same cycle, so
the flag is never kept outside the stopped state. The change has its own full
run.
