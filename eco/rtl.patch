diff -ru a/rtl/core_registers.v b/rtl/core_registers.v
--- a/rtl/core_registers.v	2026-12-27 08:32:44.493517050 +0000
+++ b/rtl/core_registers.v	2026-12-27 08:32:48.859937826 +0000
@@ -34,11 +34,12 @@
   input      [4:0]   alive,
   input      [4:0]   in_group,
   input      [4:0]   flagged,
+  input      [24:0]  flag_cause,
   input              output_enabled,
   input      [3:0]   epoch,
   input      [11:0]  map,
   input              map_known,
-  input      [3:0]   pending_epoch,
+  input      [3:0]   last_request_epoch,
   input      [11:0]  pending_map,
   input              outstanding,
   input              ack_seen,
@@ -121,6 +122,7 @@
   localparam [9:0] PENDING_MAP       = 10'h008;
   localparam [9:0] EVENT_COUNTS      = 10'h009;
   localparam [9:0] TICKS             = 10'h00A;
+  localparam [9:0] FLAG_CAUSE        = 10'h00B;
   localparam [9:0] ERR_SLOPE_LIMIT   = 10'h00C;
   localparam [9:0] BIAS_SLOPE_LIMIT  = 10'h00D;
   localparam [9:0] POWER_SLOPE_LIMIT = 10'h00E;
@@ -151,10 +153,11 @@
       IRQ_STATUS:        read_value = {21'd0, irq_status};
       IRQ_ENABLE:        read_value = {21'd0, irq_enable};
       LANE_STATUS:       read_value = {11'd0, output_enabled, flagged, in_group, alive, locked};
-      MAP_STATUS:        read_value = {8'd0, timed_out, ack_seen, outstanding, pending_epoch, map_known, map, epoch};
+      MAP_STATUS:        read_value = {8'd0, timed_out, ack_seen, outstanding, last_request_epoch, map_known, map, epoch};
       PENDING_MAP:       read_value = {20'd0, pending_map};
       EVENT_COUNTS:      read_value = {commit_count, resync_count, join_count, realign_count};
       TICKS:             read_value = {pass_count, tick_count};
+      FLAG_CAUSE:        read_value = {7'd0, flag_cause};
       ERR_SLOPE_LIMIT:   read_value = err_slope_limit;
       BIAS_SLOPE_LIMIT:  read_value = bias_slope_limit;
       POWER_SLOPE_LIMIT: read_value = power_slope_limit;
diff -ru a/rtl/failover.v b/rtl/failover.v
--- a/rtl/failover.v	2026-12-27 08:32:44.493789867 +0000
+++ b/rtl/failover.v	2026-12-27 08:32:48.859812339 +0000
@@ -21,6 +21,7 @@
   output reg        fov_req_valid,
   output reg [3:0]  fov_req_epoch,
   output reg [11:0] fov_req_map,
+  output     [3:0]  last_request_epoch,
   output reg        arm,
   output     [3:0]  arm_epoch,
   output     [11:0] arm_map,
@@ -180,6 +181,7 @@
   end
 
   assign outstanding = fov_req_valid;
+  assign last_request_epoch = last_epoch;
   assign arm_epoch = fov_req_epoch;
   assign arm_map = fov_req_map;
 
diff -ru a/rtl/health.v b/rtl/health.v
--- a/rtl/health.v	2026-12-27 08:32:44.493870728 +0000
+++ b/rtl/health.v	2026-12-27 08:32:44.501850790 +0000
@@ -25,6 +25,7 @@
 
   // RESULTS
   output reg [4:0]   flagged,
+  output reg [24:0]  flag_cause,
   output reg         flags_update,
   output reg [79:0]  error_count,
   output reg [159:0] lane_score,
@@ -592,11 +593,19 @@
 
   wire lane_flag = !alive[compare_lane] || (|compare_over);
 
+  // The cause of a lane's flag, one bit per condition: [0] not alive, [1] error
+  // sum, [2] error slope, [3] laser bias slope, [4] receive power drop. The flag
+  // is the OR of these bits.
+  wire [4:0] lane_cause = {compare_over[0], compare_over[1], compare_over[2],
+                           compare_over[3], !alive[compare_lane]};
+  reg [19:0] pass_cause;         // lanes 0 to 3 until lane 4 closes the pass
+
   assign pass_done = compare_valid && (compare_lane == 3'd4);
 
   always @(posedge clk) begin
     if (reset) begin
       flagged      <= 5'd0;
+      flag_cause   <= 25'd0;
       flags_update <= 1'b0;
       pass_event   <= 1'b0;
       pass_count   <= 16'd0;
@@ -612,8 +621,14 @@
       if (compare_valid && !compare_lane[2]) begin
         pass_flags[compare_lane[1:0]] <= lane_flag;
       end
+      for (score_lane = 0; score_lane < 4; score_lane = score_lane + 1) begin
+        if (compare_valid && compare_lane == score_lane[2:0]) begin
+          pass_cause[5*score_lane +: 5] <= lane_cause;
+        end
+      end
       if (pass_done) begin
         flagged    <= {lane_flag, pass_flags[3:0]};
+        flag_cause <= {lane_cause, pass_cause};
         pass_count <= pass_count + 16'd1;
       end
     end
diff -ru a/rtl/lane_front.v b/rtl/lane_front.v
--- a/rtl/lane_front.v	2026-12-27 08:32:44.494201391 +0000
+++ b/rtl/lane_front.v	2026-12-27 08:32:48.859538811 +0000
@@ -15,6 +15,7 @@
   // PIN REGISTER
   reg [127:0] pin_data;
   reg         pin_valid;
+  reg         primed;                  // a word of this stream is in previous
 
   always @(posedge clk) begin
     pin_data <= rx_data;
@@ -27,6 +28,18 @@
       pin_valid <= rx_valid;
   end
 
+  // The aligner pairs each word with the one before it, and previous has no
+  // reset. The first word after a lane reset therefore only fills previous,
+  // and neither enters the aligned stream nor counts towards the hunt.
+  always @(posedge clk) begin
+    if (reset)
+      primed <= 1'b0;
+    else if (pin_valid)
+      primed <= 1'b1;
+  end
+
+  wire pin_take = pin_valid & primed;
+
   // HEARTBEAT
   reg [3:0] beat_count;
   reg       heartbeat_level;
@@ -73,7 +86,7 @@
     if (reset)
       coarse_valid <= 1'b0;
     else
-      coarse_valid <= pin_valid;
+      coarse_valid <= pin_take;
   end
 
   // ALIGNER FINE STAGE
@@ -135,7 +148,7 @@
   wire check_fail = at_marker & checking & ~framed_match;
   wire locked_miss = at_marker & locked_level & ~framed_match;
   wire lock_lost = locked_miss & (misses == 2'd3);
-  wire hunt_expired = pin_valid & hunting & (hunt_count == 8'd255);
+  wire hunt_expired = pin_take & hunting & (hunt_count == 8'd255);
   wire next_slip = check_fail | lock_lost | hunt_expired;
 
   always @(posedge clk) begin
@@ -165,7 +178,7 @@
     end else if (next_slip) begin
       slip <= slip + 7'd1;
       hunt_count <= 8'd0;
-    end else if (pin_valid & hunting) begin
+    end else if (pin_take & hunting) begin
       hunt_count <= hunt_count + 8'd1;
     end
   end
diff -ru a/rtl/spree_lhm.v b/rtl/spree_lhm.v
--- a/rtl/spree_lhm.v	2026-12-27 08:32:44.495726175 +0000
+++ b/rtl/spree_lhm.v	2026-12-27 08:32:52.074139035 +0000
@@ -254,6 +254,7 @@
   wire [31:0] power_slope_limit;
   wire [31:0] err_sum_limit;
   wire [4:0]  flagged;
+  wire [24:0] flag_cause;
   wire        flags_update;
   wire [79:0] error_count;
   wire [159:0] lane_score;
@@ -280,6 +281,7 @@
     .power_slope_limit   (power_slope_limit),
     .err_sum_limit       (err_sum_limit),
     .flagged             (flagged),
+    .flag_cause          (flag_cause),
     .flags_update        (flags_update),
     .error_count         (error_count),
     .lane_score          (lane_score),
@@ -294,6 +296,7 @@
   wire        cancel_cmd;
   wire        force_cmd;
   wire [2:0]  force_lane;
+  wire [3:0]  last_request_epoch;
   wire        outstanding;
   wire        ack_seen;
   wire        timed_out;
@@ -327,6 +330,7 @@
     .fov_req_valid        (fov_req_valid),
     .fov_req_epoch        (fov_req_epoch),
     .fov_req_map          (fov_req_map),
+    .last_request_epoch   (last_request_epoch),
     .arm                  (arm),
     .arm_epoch            (arm_epoch),
     .arm_map              (arm_map),
@@ -417,11 +421,12 @@
     .alive                (alive),
     .in_group             (in_group),
     .flagged              (flagged),
+    .flag_cause           (flag_cause),
     .output_enabled       (output_enabled),
     .epoch                (epoch),
     .map                  (map),
     .map_known            (map_known),
-    .pending_epoch        (fov_req_epoch),
+    .last_request_epoch   (last_request_epoch),
     .pending_map          (fov_req_map),
     .outstanding          (outstanding),
     .ack_seen             (ack_seen),
