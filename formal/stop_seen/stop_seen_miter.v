// Miter of the lane buffers and read control against a copy with the lane 3 stop-seen term stuck.
module stop_seen_miter (
  input        core_clk,
  input  [4:0] rx_clk,
  input        core_release,
  input  [4:0] rx_release,
  input  [4:0] word_bit,
  input  [4:0] word_valid,
  input  [4:0] word_marker,
  input  [4:0] locked,
  input  [4:0] heartbeat,
  input  [4:0] mapped,
  input  [4:0] marker_fail,
  input        realign_cmd
);

  // TIME STEP AND CLOCK EDGES
  (* gclk *) reg formal_timestep;

  reg       core_clk_last;
  reg [4:0] rx_clk_last;

  always @(posedge formal_timestep) begin
    core_clk_last <= core_clk;
    rx_clk_last <= rx_clk;
  end

  wire       core_edge = core_clk & ~core_clk_last;
  wire [4:0] lane_edge = rx_clk & ~rx_clk_last;

  // The lane clocks (830 MHz +100 ppm at most) are slower than core_clk
  // (1.0625 GHz), so a core edge lies between two edges of one lane clock.
  // Nothing else ties the clocks, and a lane clock may pause or stop. Edges
  // in the same step sample each other's old values. A synchronizer whose
  // first stage goes metastable settles to the old or the new value, which
  // is the same as its edge falling just before or just after the source
  // edge, and both orders are in the model.
  reg [4:0] core_seen;

  initial core_seen = 5'b11111;

  always @(posedge formal_timestep)
    core_seen <= (core_seen | {5{core_edge}}) & ~lane_edge;

  always @*
    assume (~|(lane_edge & ~core_seen & ~{5{core_edge}}));

`ifdef STOP_SEEN_NOMINAL
  // Lane clocks that run without pause at their specified rate: one or two
  // core edges between two edges of a lane clock.
  reg [1:0] core_count [0:4];
  integer   index;

  initial
    for (index = 0; index < 5; index = index + 1)
      core_count[index] = 2'd1;

  always @(posedge formal_timestep)
    for (index = 0; index < 5; index = index + 1)
      core_count[index] <= lane_edge[index] ? 2'd0 : core_count[index] + {1'b0, core_edge};

  always @*
    for (index = 0; index < 5; index = index + 1)
      if (`STOP_SEEN_NOMINAL & (1 << index))
        assume (core_count[index] + {1'b0, core_edge} <= 2'd2);
`endif

`ifdef STOP_SEEN_NARROW
  // A narrower run to reach a difference quickly: core_clk toggles at every
  // step and only lane 3 has a running clock.
  always @* begin
    assume (core_clk != core_clk_last);
    assume (rx_clk[2:0] == 3'd0 && rx_clk[4] == 1'b0);
  end
`endif

  // RESETS
  // Every domain starts in its functional reset and leaves it at an edge of
  // its own clock chosen freely, after at least one edge in reset. The
  // domain-up flags rise as the resets end, as in the reset synchronizer.
  reg       core_reset;
  reg [4:0] rx_reset;

  initial core_reset = 1'b1;
  initial rx_reset = 5'b11111;

  always @(posedge core_clk)
    core_reset <= core_reset & ~core_release;

  wire       core_up = ~core_reset;
  wire [4:0] lane_up = ~rx_reset;

  // LANE FRONT END OUTPUTS
  // The front end drives these from registers on its own clock. Only bit 0
  // of a word is carried, because no unit here looks at the data.
  wire [4:0] word_bit_q;
  wire [4:0] word_valid_q;
  wire [4:0] word_marker_q;
  wire [4:0] locked_q;
  wire [4:0] heartbeat_q;

  genvar lane;
  generate
    for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane
      reg word_bit_level;
      reg word_valid_level;
      reg word_marker_level;
      reg locked_level;
      reg heartbeat_level;

      always @(posedge rx_clk[lane]) begin
        rx_reset[lane] <= rx_reset[lane] & ~rx_release[lane];
        word_bit_level <= word_bit[lane];
        word_valid_level <= word_valid[lane];
        word_marker_level <= word_marker[lane];
        locked_level <= locked[lane];
        heartbeat_level <= heartbeat[lane];
      end

      // The front end marks a word only when it is valid and the lane is
      // locked. Lock, once lost, returns at the earliest after a hunt match
      // and a check one marker period later. The model allows it after 15
      // lane cycles, which is weaker.
      reg [3:0] unlocked_count;

      initial unlocked_count = 4'd15;

      always @(posedge rx_clk[lane]) begin
        if (locked_level)
          unlocked_count <= 4'd0;
        else if (unlocked_count != 4'd15)
          unlocked_count <= unlocked_count + 4'd1;
      end

      always @* begin
        assume (~word_marker[lane] | (word_valid[lane] & locked[lane]));
        assume (locked_level | ~locked[lane] | (unlocked_count == 4'd15));
      end

      assign word_bit_q[lane] = word_bit_level;
      assign word_valid_q[lane] = word_valid_level;
      assign word_marker_q[lane] = word_marker_level;
      assign locked_q[lane] = locked_level;
      assign heartbeat_q[lane] = heartbeat_level;
    end
  endgenerate

  // FIXED SCHEDULES
  // Each schedule pins the clocks and most inputs to one known case, which
  // keeps a run short. It only narrows the model, so a difference found on a
  // schedule is a difference of the full model.
`ifdef STOP_SEEN_RELEASE
  `define STOP_SEEN_SCHEDULE
`endif
`ifdef STOP_SEEN_OVERFLOW
  `define STOP_SEEN_SCHEDULE
`endif

`ifdef STOP_SEEN_SCHEDULE
  reg [9:0] schedule_step;

  initial schedule_step = 10'd0;

  always @(posedge formal_timestep)
    if (schedule_step != 10'h3ff)
      schedule_step <= schedule_step + 10'd1;

  wire       lane_step = ~schedule_step[0] && schedule_step >= 10'd2;
  wire [9:0] step_before = schedule_step - 10'd1;
`endif

`ifdef STOP_SEEN_RELEASE
  // Lane 3 alone. Read control releases it as the reference at step 43, it
  // samples the release at step 44 only, and the realign command sends it
  // back to out at step 45. Its clock then pauses from step 46 to step 82
  // (18 core cycles), so read control makes the lane ready on the
  // acknowledge it still holds from before the release and releases it again.
  wire lane_3_step = lane_step && (schedule_step <= 10'd46 || schedule_step >= 10'd82);

  always @* begin
    assume (core_clk == schedule_step[0]);
    assume (rx_clk == {1'b0, lane_3_step, 3'b000});
    assume (core_release && rx_release == 5'b11111);
    assume (realign_cmd == (schedule_step == 10'd44 || schedule_step == 10'd45));
    assume (mapped == 5'd0 && marker_fail == 5'd0);
    assume (locked[3] && word_valid[3]);
    assume (heartbeat[3] == ~heartbeat_q[3]);
  end
`endif

`ifdef STOP_SEEN_OVERFLOW
  // Lanes 2 and 3, with a marker every eight words. Lane 2 becomes the
  // reference and lane 3 joins in the window. Lane 2 stops delivering words
  // from step 191, so the group stops short of the marker row and the
  // joining lane 3 overflows. Lane 2 loses lock from step 325 and leaves, and
  // lane 3 forms the group alone once it has drained.
  always @* begin
    assume (core_clk == schedule_step[0]);
    assume (rx_clk == {1'b0, {2{lane_step}}, 2'b00});
    assume (core_release && rx_release == 5'b11111);
    assume (realign_cmd == 1'b0 && mapped == 5'd0 && marker_fail == 5'd0);
    assume (word_valid[3] && word_valid[2] == (schedule_step < 10'd191));
    assume (locked[3] && locked[2] == (schedule_step < 10'd325));
    assume (heartbeat[3:2] == ~heartbeat_q[3:2]);
    assume (word_marker[3:2] == ({2{step_before[3:0] < 4'd2 && schedule_step > 10'd2}} & word_valid[3:2] & locked[3:2]));
  end
`endif

  // BUFFER CONTENTS AT POWER-UP
  // Free, but the same in both copies.
  (* anyconst *) reg [319:0] initial_contents;

  // TWO COPIES
  wire [4:0] rdata_original,          rdata_mutated;
  wire       row_valid_original,      row_valid_mutated;
  wire [7:0] row_count_original,      row_count_mutated;
  wire [4:0] row_group_original,      row_group_mutated;
  wire [4:0] locked_sync_original,    locked_sync_mutated;
  wire [4:0] alive_original,          alive_mutated;
  wire [4:0] in_group_original,       in_group_mutated;
  wire       realign_event_original,  realign_event_mutated;
  wire       join_event_original,     join_event_mutated;
  wire       overflow_event_original, overflow_event_mutated;

  stop_seen_side #(
    .MUTATED (0)
  ) u_original (
    .core_clk         (core_clk),
    .rx_clk           (rx_clk),
    .core_reset       (core_reset),
    .rx_reset         (rx_reset),
    .core_up          (core_up),
    .lane_up          (lane_up),
    .word_bit         (word_bit_q),
    .word_valid       (word_valid_q),
    .word_marker      (word_marker_q),
    .locked           (locked_q),
    .heartbeat        (heartbeat_q),
    .mapped           (mapped),
    .marker_fail      (marker_fail),
    .realign_cmd      (realign_cmd),
    .initial_contents (initial_contents),
    .rdata            (rdata_original),
    .row_valid        (row_valid_original),
    .row_count        (row_count_original),
    .row_group        (row_group_original),
    .locked_sync      (locked_sync_original),
    .alive            (alive_original),
    .in_group         (in_group_original),
    .realign_event    (realign_event_original),
    .join_event       (join_event_original),
    .overflow_event   (overflow_event_original)
  );

  stop_seen_side #(
    .MUTATED (1)
  ) u_mutated (
    .core_clk         (core_clk),
    .rx_clk           (rx_clk),
    .core_reset       (core_reset),
    .rx_reset         (rx_reset),
    .core_up          (core_up),
    .lane_up          (lane_up),
    .word_bit         (word_bit_q),
    .word_valid       (word_valid_q),
    .word_marker      (word_marker_q),
    .locked           (locked_q),
    .heartbeat        (heartbeat_q),
    .mapped           (mapped),
    .marker_fail      (marker_fail),
    .realign_cmd      (realign_cmd),
    .initial_contents (initial_contents),
    .rdata            (rdata_mutated),
    .row_valid        (row_valid_mutated),
    .row_count        (row_count_mutated),
    .row_group        (row_group_mutated),
    .locked_sync      (locked_sync_mutated),
    .alive            (alive_mutated),
    .in_group         (in_group_mutated),
    .realign_event    (realign_event_mutated),
    .join_event       (join_event_mutated),
    .overflow_event   (overflow_event_mutated)
  );

  // OUTPUTS MATCH
  always @* begin
    assert (rdata_original == rdata_mutated);
    assert (row_valid_original == row_valid_mutated);
    assert (row_count_original == row_count_mutated);
    assert (row_group_original == row_group_mutated);
    assert (locked_sync_original == locked_sync_mutated);
    assert (alive_original == alive_mutated);
    assert (in_group_original == in_group_mutated);
    assert (realign_event_original == realign_event_mutated);
    assert (join_event_original == join_event_mutated);
    assert (overflow_event_original == overflow_event_mutated);
  end

endmodule

// One copy of the sub-assembly.
module stop_seen_side #(
  parameter MUTATED = 0
) (
  input          core_clk,
  input  [4:0]   rx_clk,
  input          core_reset,
  input  [4:0]   rx_reset,
  input          core_up,
  input  [4:0]   lane_up,
  input  [4:0]   word_bit,
  input  [4:0]   word_valid,
  input  [4:0]   word_marker,
  input  [4:0]   locked,
  input  [4:0]   heartbeat,
  input  [4:0]   mapped,
  input  [4:0]   marker_fail,
  input          realign_cmd,
  input  [319:0] initial_contents,
  output [4:0]   rdata,
  output         row_valid,
  output [7:0]   row_count,
  output [4:0]   row_group,
  output [4:0]   locked_sync,
  output [4:0]   alive,
  output [4:0]   in_group,
  output         realign_event,
  output         join_event,
  output         overflow_event
);

  wire [34:0] wptr_gray;
  wire [4:0]  overflow;
  wire [4:0]  stop_ack;
  wire [34:0] rptr_gray;
  wire [4:0]  stop_req;
  wire [4:0]  ram_ren;
  wire [29:0] ram_raddr;

  // LANES
  genvar lane;
  generate
    for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane
      wire         ram_wen;
      wire [5:0]   ram_waddr;
      wire [127:0] ram_wdata;

      if (MUTATED && lane == 3) begin : g_mutated
        lane_write_mutated u_write (
          .clk         (rx_clk[lane]),
          .reset       (rx_reset[lane]),
          .core_up     (core_up),
          .word        ({127'd0, word_bit[lane]}),
          .word_valid  (word_valid[lane]),
          .word_marker (word_marker[lane]),
          .locked      (locked[lane]),
          .rptr_gray   (rptr_gray[7*lane +: 7]),
          .stop_req    (stop_req[lane]),
          .ram_wen     (ram_wen),
          .ram_waddr   (ram_waddr),
          .ram_wdata   (ram_wdata),
          .wptr_gray   (wptr_gray[7*lane +: 7]),
          .overflow    (overflow[lane]),
          .stop_ack    (stop_ack[lane])
        );
      end else begin : g_original
        lane_write u_write (
          .clk         (rx_clk[lane]),
          .reset       (rx_reset[lane]),
          .core_up     (core_up),
          .word        ({127'd0, word_bit[lane]}),
          .word_valid  (word_valid[lane]),
          .word_marker (word_marker[lane]),
          .locked      (locked[lane]),
          .rptr_gray   (rptr_gray[7*lane +: 7]),
          .stop_req    (stop_req[lane]),
          .ram_wen     (ram_wen),
          .ram_waddr   (ram_waddr),
          .ram_wdata   (ram_wdata),
          .wptr_gray   (wptr_gray[7*lane +: 7]),
          .overflow    (overflow[lane]),
          .stop_ack    (stop_ack[lane])
        );
      end

      stop_seen_ram u_ram (
        .wclk             (rx_clk[lane]),
        .wen              (ram_wen),
        .waddr            (ram_waddr),
        .wdata            (ram_wdata[0]),
        .rclk             (core_clk),
        .ren              (ram_ren[lane]),
        .raddr            (ram_raddr[6*lane +: 6]),
        .initial_contents (initial_contents[64*lane +: 64]),
        .rdata            (rdata[lane])
      );
    end
  endgenerate

  // READ CONTROL
  read_control u_read_control (
    .clk            (core_clk),
    .reset          (core_reset),
    .lane_up        (lane_up),
    .wptr_gray      (wptr_gray),
    .locked         (locked),
    .overflow       (overflow),
    .stop_ack       (stop_ack),
    .heartbeat      (heartbeat),
    .mapped         (mapped),
    .marker_fail    (marker_fail),
    .realign_cmd    (realign_cmd),
    .rptr_gray      (rptr_gray),
    .stop_req       (stop_req),
    .ram_ren        (ram_ren),
    .ram_raddr      (ram_raddr),
    .row_valid      (row_valid),
    .row_count      (row_count),
    .row_group      (row_group),
    .locked_sync    (locked_sync),
    .alive          (alive),
    .in_group       (in_group),
    .realign_event  (realign_event),
    .join_event     (join_event),
    .overflow_event (overflow_event)
  );

endmodule

// One bit of a lane buffer. It writes and reads like the register file macro
// with a full mask, and it starts from the given contents.
module stop_seen_ram (
  input        wclk,
  input        wen,
  input  [5:0] waddr,
  input        wdata,
  input        rclk,
  input        ren,
  input  [5:0] raddr,
  input [63:0] initial_contents,
  output reg   rdata
);

  // Only the change from the power-up contents is stored, so the register
  // starts at zero like every other one in the model.
  reg [63:0] change;

  always @(posedge wclk) begin
    if (wen)
      change[waddr] <= wdata ^ initial_contents[waddr];
  end

  always @(posedge rclk) begin
    if (ren)
      rdata <= change[raddr] ^ initial_contents[raddr];
  end

endmodule
