diff -ru a/rtl/core_registers.v b/rtl/core_registers.v
--- a/rtl/core_registers.v
+++ b/rtl/core_registers.v
@@ -34,6 +34,7 @@
   input      [4:0]   alive,
   input      [4:0]   in_group,
   input      [4:0]   flagged,
+  input      [24:0]  flag_cause,
   input              output_enabled,
   input      [3:0]   epoch,
   input      [11:0]  map,
@@ -121,6 +122,7 @@
   localparam [9:0] PENDING_MAP       = 10'h008;
   localparam [9:0] EVENT_COUNTS      = 10'h009;
   localparam [9:0] TICKS             = 10'h00A;
+  localparam [9:0] FLAG_CAUSE        = 10'h00B;
   localparam [9:0] ERR_SLOPE_LIMIT   = 10'h00C;
   localparam [9:0] BIAS_SLOPE_LIMIT  = 10'h00D;
   localparam [9:0] POWER_SLOPE_LIMIT = 10'h00E;
@@ -155,6 +157,7 @@
       PENDING_MAP:       read_value = {20'd0, pending_map};
       EVENT_COUNTS:      read_value = {commit_count, resync_count, join_count, realign_count};
       TICKS:             read_value = {pass_count, tick_count};
+      FLAG_CAUSE:        read_value = {7'd0, flag_cause};
       ERR_SLOPE_LIMIT:   read_value = err_slope_limit;
       BIAS_SLOPE_LIMIT:  read_value = bias_slope_limit;
       POWER_SLOPE_LIMIT: read_value = power_slope_limit;
diff -ru a/rtl/health.v b/rtl/health.v
--- a/rtl/health.v
+++ b/rtl/health.v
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
diff -ru a/rtl/spree_lhm.v b/rtl/spree_lhm.v
--- a/rtl/spree_lhm.v
+++ b/rtl/spree_lhm.v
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
@@ -417,6 +419,7 @@
     .alive                (alive),
     .in_group             (in_group),
     .flagged              (flagged),
+    .flag_cause           (flag_cause),
     .output_enabled       (output_enabled),
     .epoch                (epoch),
     .map                  (map),
