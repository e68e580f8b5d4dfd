Spree-LHM interface
===================

This note gives what is seen at the ports and registers of ``spree_lhm``. The
behaviour behind them is in the specification.

Ports
-----

Resets are active low. Every input is registered at its pin in its own clock
domain unless the table says otherwise, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, at least 40 ns low
   * - ``rx_clk_N``
     - in
     - 1
     -
     - recovered clock of lane N (N = 0..4), 830.08 MHz +/-100 ppm
   * - ``rx_rst_n_N``
     - in
     - 1
     - async
     - lane N reset, at least 10 ns low
   * - ``rx_data_N``
     - in
     - 128
     - rx_clk_N
     - received word, bit 0 earliest on the fiber
   * - ``rx_valid_N``
     - in
     - 1
     - rx_clk_N
     - ``rx_data_N`` holds a word
   * - ``fec_data``
     - out
     - 512
     - core_clk
     - logical lane ``k`` in bits ``128k+127:128k``
   * - ``fec_valid``
     - out
     - 1
     - core_clk
     - ``fec_data`` holds a word
   * - ``fec_epoch``
     - out
     - 4
     - core_clk
     - epoch of the map that produced ``fec_data``
   * - ``fov_req_valid``
     - out
     - 1
     - core_clk
     - failover request to the far end
   * - ``fov_req_epoch``
     - out
     - 4
     - core_clk
     - proposed epoch, one more than the last proposed epoch, skipping the
       current epoch. The last proposed epoch is kept through a core reset and
       is 0 after a reset of the whole block.
   * - ``fov_req_map``
     - out
     - 12
     - core_clk
     - proposed map, field ``k`` in bits ``3k+2:3k``
   * - ``fov_ack``
     - in
     - 1
     - core_clk
     - one-cycle pulse: the far end accepted the request
   * - ``fov_far_epoch``
     - in
     - 4
     - core_clk
     - epoch that the far end sends now
   * - ``fov_far_map``
     - in
     - 12
     - core_clk
     - map that the far end sends now
   * - ``pass_in``
     - in
     - 520
     - core_clk
     - transmit bus from the switch core
   * - ``pass_out``
     - out
     - 520
     - core_clk
     - ``pass_in`` two core cycles later
   * - ``apb_clk``
     - in
     - 1
     -
     - APB and telemetry clock, 200 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - apb domain reset, at least 40 ns low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - apb_clk
     - access ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - access failed, valid with ``apb_pready``
   * - ``telem_tdata``
     - in
     - 32
     - apb_clk
     - ``{laser_bias[15:0], rx_power[15:0]}`` of one lane
   * - ``telem_tvalid``, ``telem_tlast``
     - in
     - 1
     - apb_clk
     - AXI4-Stream slave; ``tlast`` on the fifth beat of a packet
   * - ``telem_tready``
     - out
     - 1
     - apb_clk
     - beat accepted when ``tvalid`` and ``tready`` are both 1
   * - ``irq``
     - out
     - 1
     - apb_clk
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - chain outputs, 0 in the RTL before stitching

Failover sideband
-----------------

The far end must accept a request whose epoch is any epoch other than its
current one. It changes its epoch and map only to commit a request of the
block. After a reset of the whole block it must not commit a request that
it received before that reset. The block no longer knows which epochs it
withdrew, so its next request can carry one of them with another map. The
specification defines a reset of the whole block in section Minimum reset
length. A core reset alone needs no such rule, because the block keeps the last
proposed epoch through it.

APB access
----------

Every access takes at least five ``apb_clk`` cycles, because it is carried out
in the core domain. ``apb_pready`` stays low until the core has answered. An
access ends with ``apb_pslverr`` = 1 and read data 0 when the address is not in
the map below, when the core is in reset as it starts, or when the core enters
reset before it answers. A write that ends with an error changes nothing,
except a write in flight when ``core_rst_n`` falls, which may have been
performed (a forced failover may then have sent a request).

The core counts as in reset from the fall of ``core_rst_n`` until its
functional reset ends, 34 core cycles after the pin rises. An access whose
access phase starts within three ``apb_clk`` cycles of either end may end
either way. An access that starts while ``apb_rst_n`` is low waits, with
``apb_pready`` low, and is carried out after the apb reset ends.

Register map
------------

All registers are 32 bits at word addresses. Fields not listed read 0 and
ignore writes. A write to a read-only register is ignored and ends without
error. "W1C" bits are cleared by writing 1. Reset values apply after a
core reset; an apb reset changes no register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53504C48
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - [0] failover enable, [1] scoring enable, sampled when a tick's records
       are written, so a pass under way completes
   * - 0x008
     - ``COMMAND``
     - WO
     - 0
     - writes of 1 start an action, reads return 0: [0] cancel the outstanding
       failover request, [1] realign every lane, [2] force a failover of the lane
       in [6:4]. Bits written together act in the same core cycle. A force is
       ignored when a request is outstanding, even if the same write cancels
       it. A realign and a force both act
   * - 0x00C
     - ``FOV_TIMEOUT``
     - RW
     - 0x10000
     - [23:0] request timeout in core cycles
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - events, see below
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable bit per ``IRQ_STATUS`` bit
   * - 0x018
     - ``LANE_STATUS``
     - RO
     -
     - [4:0] locked, [9:5] alive, [14:10] in the group, [19:15] flagged,
       [20] output enabled (``fec_valid`` of the last row read, held while no
       row is read)
   * - 0x01C
     - ``MAP_STATUS``
     - RO
     -
     - [3:0] current epoch, [15:4] current map, [16] map known, [20:17] epoch
       of the last request, [21] request outstanding, [22] acknowledge seen and
       [23] timed out for the last request (both clear when a request is
       raised)
   * - 0x020
     - ``PENDING_MAP``
     - RO
     -
     - [11:0] map of the last request, 0 after a core reset
   * - 0x024
     - ``EVENT_COUNTS``
     - RO
     - 0
     - [7:0] realigns, [15:8] joins, [23:16] resyncs, [31:24] committed
       failovers, each wrapping
   * - 0x028
     - ``TICKS``
     - RO
     - 0
     - [15:0] ticks taken, [31:16] scoring passes, each wrapping
   * - 0x02C
     - ``FLAG_CAUSE``
     - RO
     - 0
     - from release 1.2: lane N in [5N+4:5N], the conditions that held at the
       end of the last scoring pass: [0] not alive, [1] error sum over
       ``ERR_SUM_LIMIT``, [2] error slope, [3] laser bias slope, [4] receive
       power drop, each over its limit; [31:25] read 0. Written in the same
       cycle as ``LANE_STATUS`` [19:15], so lane N is flagged exactly when one
       of its bits is set: read a flag and its cause together from this
       register in one access, since a pass can end between a read of
       ``LANE_STATUS`` and one of ``FLAG_CAUSE``. Releases 1.0 and 1.1 leave
       0x02C unmapped
   * - 0x030
     - ``ERR_SLOPE_LIMIT``
     - RW
     - 0xFFFFFFFF
     - error-delta slope limit
   * - 0x034
     - ``BIAS_SLOPE_LIMIT``
     - RW
     - 0xFFFFFFFF
     - laser bias slope limit
   * - 0x038
     - ``POWER_SLOPE_LIMIT``
     - RW
     - 0xFFFFFFFF
     - receive power slope limit (falling)
   * - 0x03C
     - ``ERR_SUM_LIMIT``
     - RW
     - 0x00060000
     - limit on the sum of error deltas over the window
   * - 0x040 + 4N
     - ``LANE_ERRORS_N``
     - RO
     -
     - [15:0] lane N's error counter as seen by the core; only a lane reset
       clears it
   * - 0x060 + 4N
     - ``LANE_SCORE_N``
     - RO
     - 0
     - error-delta slope numerator ``F`` of lane N from the last pass, shifted
       right by 4 and saturated to 32-bit signed

Interrupt events
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - realign started
   * - 1
     - lane joined the group
   * - 2
     - map resync
   * - 3
     - failover request timed out before the commit
   * - 4
     - failover committed
   * - 5
     - failover ended without an acknowledge
   * - 6
     - mapped lane overflowed
   * - 7
     - telemetry framing error
   * - 8
     - scoring pass finished
   * - 9
     - failover request withdrawn (cancel or resync)
   * - 10
     - acknowledge with no request outstanding, or a second one for a request

Requests that meet
------------------

Two requests can reach the block in the same cycle, or one can arrive while
another is still being carried out. The table gives the outcome seen at the
ports and registers in each case, or states that the order is free. The rules
behind the failover cases are in the specification, section Failover
controller.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - An APB write to a configuration register while the core applies an
       earlier access
     - The core applies accesses one at a time. ``apb_pready`` stays low for
       the second access until the first has been answered. A write takes
       effect in the core in the core cycle in which it is answered, so a read
       that follows it returns the new value.
   * - A W1C write to ``IRQ_STATUS`` in the same core cycle as a new event on
       the same bit
     - The event wins and the bit stays set. Other bits written with 1 are
       cleared as usual.
   * - Telemetry back-pressure
     - ``telem_tready`` is 0 while the telemetry FIFO is full, while
       ``core_up`` is low and while the apb domain is in reset. A beat is taken
       only in a cycle in which ``telem_tvalid`` and ``telem_tready`` are both
       1. Beats held in the FIFO when the core is reset are discarded.
   * - A tick arrives while a scoring pass runs
     - The packet waits in the telemetry FIFO, and ``telem_tready`` falls once
       the FIFO is full. The core reads the packet after the pass ends, so no
       tick is lost.
   * - A lane is flagged while a failover request is outstanding
     - No second request is made. The lane is moved at the first pass that
       ends after the outstanding request has ended, if a spare is alive, in
       the group and not flagged at that pass.
   * - Two lanes are flagged at the same pass
     - The flagged mapped lane with the lowest physical lane number is moved
       first. The other waits as in the case above. Note that the vacated lane
       becomes the spare, so the second lane can move only after the vacated
       lane is no longer flagged.
   * - A scoring pass ends in the same core cycle as a failover commit
     - The flags are taken at the end of the pass. The controller decides in
       the next cycle with the map after the commit, in which the vacated lane
       is the spare. A new request follows from this pass only if the
       acknowledge had already been seen, so that the commit ended the
       outstanding request.
   * - A ``COMMAND`` cancel while a failover request is outstanding
     - The request ends. ``fov_req_valid`` falls, the crossbar is disarmed,
       ``MAP_STATUS`` bit 21 clears and ``IRQ_STATUS`` bit 9 is set. A cancel
       with no request outstanding changes nothing.
   * - A ``COMMAND`` forced failover while a request is outstanding
     - The force is ignored and no event is raised. The outstanding request is
       not changed.
   * - A forced failover of an unmapped lane
     - The force is ignored and no event is raised. The same holds for a lane
       number above 4 and for a spare that is not alive or not in the group.
   * - The commit marker arrives before the acknowledge
     - The commit takes place on the marker row. ``fec_epoch`` and
       ``MAP_STATUS`` show the new epoch and map from that row, and
       ``IRQ_STATUS`` bit 4 is set. ``fov_req_valid`` and ``MAP_STATUS`` bit 21
       stay high until the acknowledge arrives, which ends the request, and
       ``MAP_STATUS`` bit 22 then reads 1. If ``FOV_TIMEOUT`` expires first,
       the request ends and ``IRQ_STATUS`` bit 5 is set.
   * - An acknowledge in the cycle in which ``FOV_TIMEOUT`` expires after the
       commit
     - The request ends as acknowledged, with no ``IRQ_STATUS`` bit 5 or 10,
       and ``MAP_STATUS`` bits 22 and 23 both read 1.
   * - The acknowledge arrives before the commit marker
     - ``MAP_STATUS`` bit 22 reads 1 while bit 21 stays high. The commit ends
       the request.
   * - An acknowledge with no request outstanding
     - The acknowledge is ignored and ``IRQ_STATUS`` bit 10 is set. This
       includes an acknowledge that arrives after a cancel, or after a request
       that ended at a timeout following its commit.
   * - A realign command while a realign is in progress
     - The realign restarts. All lanes return to out and drain again. The
       restart is counted in ``EVENT_COUNTS`` and sets ``IRQ_STATUS`` bit 0.
   * - An APB access while the core is in reset
     - The access ends at once with ``apb_pslverr`` = 1 and read data 0, and
       has no effect. An access while a lane is in reset completes normally,
       because the registers are in the core.
   * - An APB access in flight when ``core_rst_n`` falls
     - The access ends with ``apb_pslverr`` = 1 and read data 0. A write may
       or may not have been performed in the core before the reset, and the
       order is free. The core reset then returns all registers to their reset
       values.
   * - An APB access in flight when ``apb_rst_n`` falls
     - A write may or may not have been performed in the core, and the order
       is free. If it was performed, it stays in effect, because an apb reset
       changes no register. The core does not take the access a second time
       after the release.
