--- a/tb/spree_lhm_tb.sv
+++ b/tb/spree_lhm_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [11:0] REG_PENDING_MAP       = 12'h020;
   localparam logic [11:0] REG_EVENT_COUNTS      = 12'h024;
   localparam logic [11:0] REG_TICKS             = 12'h028;
+  localparam logic [11:0] REG_FLAG_CAUSE        = 12'h02C;
   localparam logic [11:0] REG_ERR_SLOPE_LIMIT   = 12'h030;
   localparam logic [11:0] REG_BIAS_SLOPE_LIMIT  = 12'h034;
   localparam logic [11:0] REG_POWER_SLOPE_LIMIT = 12'h038;
@@ -1598,6 +1599,7 @@
   logic [31:0] case_out [1024];
   logic [31:0] case_limits [4];
   logic [31:0] case_size [2];
+  logic [31:0] case_cause [1024];
   string       cases_dir = "tests/cases";
   real         worst_rescore = 0.0;
 
@@ -1617,11 +1619,13 @@
     logic [31:0] score;
     logic [31:0] status;
     logic [31:0] counts;
+    logic [31:0] cause;
     realtime     tlast;
 
     prefix = {cases_dir, "/score_", name};
     if (!file_exists({prefix, "_size.mem"}) || !file_exists({prefix, "_in.mem"}) ||
-        !file_exists({prefix, "_out.mem"}) || !file_exists({prefix, "_limits.mem"})) begin
+        !file_exists({prefix, "_out.mem"}) || !file_exists({prefix, "_limits.mem"}) ||
+        !file_exists({prefix, "_cause.mem"})) begin
       fail($sformatf("reference vectors %s_*.mem missing", prefix));
       return;
     end
@@ -1635,14 +1639,17 @@
     $readmemh({prefix, "_in.mem"}, case_in);
     $readmemh({prefix, "_out.mem"}, case_out);
     $readmemh({prefix, "_limits.mem"}, case_limits);
+    $readmemh({prefix, "_cause.mem"}, case_cause);
     check(passes == ticks - 95, $sformatf("case %s: %0d ticks give %0d passes", name, ticks, passes));
 
     // Fresh core
     sb_loss_ok = 1;
+    apb_read(REG_FLAG_CAUSE, cause);
     core_rst_n = 0;
     wait_ns(45.0);
     core_rst_n = 1;
     apb_wait_core({"core reset before case ", name});
+    apb_expect(REG_FLAG_CAUSE, 0, 32'hFFFF_FFFF, $sformatf("FLAG_CAUSE after the core reset before case %s, %h before it", name, cause));
     apb_write(REG_CTRL, 32'h2);
     apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_PASS);
     apb_write(REG_ERR_SLOPE_LIMIT, case_limits[0]);
@@ -1694,15 +1701,249 @@
         check(score == case_out[6*(t-95) + l],
               $sformatf("case %s pass %0d: LANE_SCORE_%0d %h, model %h", name, t - 95, l, score, case_out[6*(t-95) + l]));
       end
+      apb_read(REG_TICKS, counts);
       apb_read(REG_LANE_STATUS, status);
       check(status[19:15] == case_out[6*(t-95) + 5][4:0],
             $sformatf("case %s pass %0d: flagged %b, model %b", name, t - 95, status[19:15], case_out[6*(t-95) + 5][4:0]));
+      check_cause(status, counts, case_cause[t-95], $sformatf("case %s pass %0d", name, t - 95));
     end
     apb_read(REG_TICKS, counts);
     check(counts == {16'(passes), 16'(ticks)}, $sformatf("case %s: TICKS %h", name, counts));
   endtask
 
+  // FLAG CAUSES
+  function automatic logic [4:0] cause_flags(input logic [31:0] cause);
+    logic [4:0] flags;
+    for (int l = 0; l < 5; l++) flags[l] = |cause[5*l +: 5];
+    return flags;
+  endfunction
+
+  // The flags and the causes must come from one pass, so TICKS is read before the flags and
+  // after the causes.
+  task automatic check_cause(input logic [31:0] status, input logic [31:0] ticks, input logic [31:0] expected,
+                             input string what);
+    logic [31:0] cause;
+    logic [31:0] later;
+    apb_read(REG_FLAG_CAUSE, cause);
+    apb_read(REG_TICKS, later);
+    check(cause == expected, $sformatf("%s: FLAG_CAUSE %h, expected %h", what, cause, expected));
+    if (later != ticks)
+      fail($sformatf("%s: a pass ends between the reads of LANE_STATUS and FLAG_CAUSE, TICKS %h then %h", what, ticks, later));
+    else
+      check(cause_flags(cause) == status[19:15],
+            $sformatf("%s: FLAG_CAUSE %h flags lanes %b, LANE_STATUS %h flags %b", what, cause, cause_flags(cause),
+                      status, status[19:15]));
+  endtask
+
+  task automatic expect_cause(input logic [31:0] expected, input string what);
+    logic [31:0] ticks;
+    logic [31:0] status;
+    apb_read(REG_TICKS, ticks);
+    apb_read(REG_LANE_STATUS, status);
+    check_cause(status, ticks, expected, what);
+  endtask
+
+  // A square wave of amplitude a on odd ticks gives F = 2304a when the latest tick is odd and
+  // -2304a when it is even, so the same limits flag other causes at every other pass.
+  int          square_bias [5] = '{1, 2, -3, 0, 5};
+  int          square_power [5] = '{1, -2, -3, -4, 0};
+  int          square_ticks = 0;
+  logic [31:0] chain_values [$];
+
+  function automatic logic [31:0] square_beat(input int lane, input int tick);
+    int odd;
+    odd = tick % 2;
+    return beat_of(16'(32'sh5A00 + odd * square_bias[lane]), 16'(32'sh4800 + odd * square_power[lane]));
+  endfunction
+
+  // Lane 4 is dark, so it is not alive and each of its 96 error deltas is 65535. Limits are in
+  // the order of case_limits.
+  function automatic logic [31:0] square_cause(input int latest, input logic [31:0] limits [4]);
+    logic [31:0] cause;
+    longint      sign;
+    cause = 0;
+    sign = (latest % 2 == 1) ? 1 : -1;
+    for (int l = 0; l < 5; l++) begin
+      cause[5*l]     = (l == 4);
+      cause[5*l + 1] = (l == 4) && 64'd6291360 > {32'h0, limits[3]};
+      cause[5*l + 3] = sign * 2304 * square_bias[l] > 16 * longint'({32'h0, limits[1]});
+      cause[5*l + 4] = -sign * 2304 * square_power[l] > 16 * longint'({32'h0, limits[2]});
+    end
+    return cause;
+  endfunction
+
+  task automatic square_tick();
+    logic [31:0] beats [5];
+    for (int l = 0; l < 5; l++) beats[l] = square_beat(l, square_ticks);
+    telem_tick(beats);
+    square_ticks++;
+  endtask
+
+  task automatic square_limits(input logic [31:0] limits [4]);
+    apb_write(REG_ERR_SLOPE_LIMIT, limits[0]);
+    apb_write(REG_BIAS_SLOPE_LIMIT, limits[1]);
+    apb_write(REG_POWER_SLOPE_LIMIT, limits[2]);
+    apb_write(REG_ERR_SUM_LIMIT, limits[3]);
+  endtask
+
+  task automatic square_pass(input logic [31:0] limits [4], input string what);
+    realtime tlast;
+    square_limits(limits);
+    irq_clear(32'h1 << IRQ_PASS);
+    for (int i = 0; i < 10 && irq !== 1'b0; i++) @(posedge apb_clk);
+    square_tick();
+    tlast = telem_last_time;
+    while (irq !== 1'b1 && $realtime - tlast < 2000.0) @(posedge apb_clk);
+    check(irq === 1'b1, $sformatf("%s: no scoring pass", what));
+    expect_cause(square_cause(square_ticks - 1, limits), what);
+  endtask
+
+  // Queued passes end a fixed number of core cycles apart, and that is no whole number of apb
+  // cycles, so reads meet the ends of the passes at many offsets. The reads alternate between 8
+  // and 9 apb cycles apart, since at a constant spacing their offsets from the ends of the passes
+  // repeat in steps of 7 core cycles and never meet the end itself. Each chain starts on the same
+  // apb cycle of the 80 ns that the core and apb clocks take to come back in phase, so two chains
+  // that read different registers take their reads in the same core cycles.
+  task automatic square_chain(input logic [11:0] addr, input int passes);
+    realtime     start;
+    logic [31:0] value;
+    chain_values.delete();
+    @(posedge apb_clk);
+    while (longint'($floor($realtime / APB_PERIOD)) % 16 != 0) @(posedge apb_clk);
+    start = $realtime;
+    fork
+      repeat (passes) square_tick();
+      for (int i = 0; $realtime - start < real'(passes + 1) * 300.0 * CORE_PERIOD; i++) begin
+        if (i % 2 == 0 && i > 0) @(posedge apb_clk);
+        apb_read(addr, value);
+        chain_values.push_back(value);
+      end
+    join
+  endtask
+
+  // Each read must show the pass it follows or the next one, never a mix and never an older one.
+  task automatic follow_chain(input logic [31:0] values [$], input logic [31:0] results [$], input logic [31:0] mask,
+                              input string name, output int reached [$]);
+    int step;
+    step = 0;
+    reached.delete();
+    foreach (values[i]) begin
+      if ((values[i] & mask) != (results[step] & mask)) begin
+        if (step + 1 < results.size() && (values[i] & mask) == (results[step + 1] & mask)) begin
+          step++;
+        end else begin
+          fail($sformatf("queued passes, read %0d: %s %h is neither pass %0d (%h) nor the next",
+                         i, name, values[i] & mask, step, results[step] & mask));
+          return;
+        end
+      end
+      reached.push_back(step);
+    end
+    check(step == results.size() - 1,
+          $sformatf("queued passes: %s changes at %0d of %0d pass ends", name, step, results.size() - 1));
+  endtask
+
+  task automatic score_causes();
+    logic [31:0] settings [5][4];
+    string       names [5];
+    logic [31:0] earlier;
+    logic [31:0] ticks;
+    logic [31:0] held;
+    logic [31:0] expected [$];
+    logic [31:0] flags [$];
+    logic [31:0] results [$];
+    logic [31:0] causes [$];
+    logic [31:0] mask;
+    int          steps [$];
+    int          cause_steps [$];
+    int          flag_steps [$];
+    int          passes;
+
+    // Fresh core with lane 4 dark
+    apb_read(REG_FLAG_CAUSE, earlier);
+    check(earlier != 0, "FLAG_CAUSE is 0 before the core reset, so the reset shows nothing");
+    lane_dark[4] = 1;
+    core_rst_n = 0;
+    wait_ns(45.0);
+    core_rst_n = 1;
+    apb_wait_core("core reset before the flag causes");
+    apb_expect(REG_FLAG_CAUSE, 0, 32'hFFFF_FFFF, $sformatf("FLAG_CAUSE after a core reset, %h before it", earlier));
+    apb_write(REG_CTRL, 32'h2);
+    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_PASS);
+    wait_lane_status(32'h3E0, 32'h1E0, 4000.0, "lanes 0 to 3 alive and lane 4 dark");
+    square_ticks = 0;
+    repeat (95) square_tick();
+
+    // Single passes
+    // The limits are in the order of case_limits. 96 deltas of 65535 sum to 6291360 (0x5FFFA0)
+    // on lane 4, so the third and fourth passes put the bias, power and error sum limits at or
+    // just under the values of a lane.
+    settings = '{'{32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF},
+                 '{32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF},
+                 '{32'hFFFF_FFFF, 32'd143, 32'hFFFF_FFFF, 32'h005F_FF9F},
+                 '{32'hFFFF_FFFF, 32'd144, 32'd287, 32'h005F_FFA0},
+                 '{32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF}};
+    names = '{"square waves, odd pass", "square waves, even pass",
+              "bias limit just under lane 0, error sum limit just under lane 4",
+              "bias limit at lane 0, power limit just under lane 1, error sum limit at lane 4",
+              "square waves before queued passes"};
+    for (int p = 0; p < 5; p++) begin
+      square_pass(settings[p], names[p]);
+
+      // Held between passes, under new limits and with scoring off
+      if (p == 1) begin
+        held = square_cause(square_ticks - 1, settings[p]);
+        apb_read(REG_TICKS, ticks);
+        expect_held(REG_FLAG_CAUSE, held, "FLAG_CAUSE between passes");
+        apb_write(REG_BIAS_SLOPE_LIMIT, 32'hFFFF_FFFF);
+        apb_write(REG_POWER_SLOPE_LIMIT, 32'hFFFF_FFFF);
+        apb_write(REG_ERR_SUM_LIMIT, 32'h0);
+        apb_expect(REG_FLAG_CAUSE, held, 32'hFFFF_FFFF, "FLAG_CAUSE after new limits");
+        apb_write(REG_CTRL, 32'h0);
+        square_tick();
+        wait_ns(600.0);
+        apb_expect(REG_TICKS, ticks + 1, 32'hFFFF_FFFF, "TICKS after a tick with scoring off");
+        expect_cause(held, "tick with scoring off");
+        apb_write(REG_CTRL, 32'h2);
+      end
+    end
+
+    // Reads across the ends of queued passes
+    // The first chain reads FLAG_CAUSE and the second LANE_STATUS at the same offsets, so a read
+    // that meets the end of a pass must show the new causes exactly when it shows the new flags.
+    passes = 32;
+    for (int p = 0; p <= passes; p++) begin
+      expected.push_back(square_cause(square_ticks - 1 + p, settings[4]));
+      flags.push_back(32'(cause_flags(expected[p])) << 15);
+    end
+    for (int c = 0; c < 2; c++) begin
+      results = (c == 0) ? expected : flags;
+      mask = (c == 0) ? 32'hFFFF_FFFF : 32'h1F << 15;
+      square_chain((c == 0) ? REG_FLAG_CAUSE : REG_LANE_STATUS, passes);
+      follow_chain(chain_values, results, mask, (c == 0) ? "FLAG_CAUSE" : "LANE_STATUS", steps);
+      if (c == 0) begin
+        causes = chain_values;
+        cause_steps = steps;
+      end else begin
+        flag_steps = steps;
+      end
+    end
+    if (cause_steps.size() == causes.size() && flag_steps.size() == chain_values.size()) begin
+      check(cause_steps.size() == flag_steps.size(),
+            $sformatf("queued passes: %0d reads of FLAG_CAUSE, %0d of LANE_STATUS", cause_steps.size(), flag_steps.size()));
+      foreach (cause_steps[i]) begin
+        if (i < flag_steps.size() && cause_steps[i] != flag_steps[i]) begin
+          fail($sformatf("queued passes, read %0d: FLAG_CAUSE %h shows pass %0d, LANE_STATUS in the same core cycle shows pass %0d",
+                         i, causes[i], cause_steps[i], flag_steps[i]));
+          break;
+        end
+      end
+    end
+    note($sformatf("queued passes: %0d reads of FLAG_CAUSE and of LANE_STATUS across %0d pass ends", causes.size(), passes));
+  endtask
+
   task automatic run_scoring();
+    logic [31:0] cause;
     logic [31:0] earlier;
     logic [31:0] after;
     logic [31:0] beats [5];
@@ -1715,6 +1956,7 @@
     score_case("ramp");
     score_case("dark");
     note($sformatf("longest rescore %0.1f ns after tlast", worst_rescore));
+    score_causes();
 
     // Ticks during a pass
     apb_read(REG_TICKS, earlier);
@@ -1734,21 +1976,37 @@
     sb_loss_ok = 1;
     far_paused = 1;
     for (int l = 0; l < 5; l++) lane_clock_on[l] = 0;
+    apb_read(REG_FLAG_CAUSE, cause);
+    check(cause != 0, "FLAG_CAUSE is 0 before the core reset, so the reset shows nothing");
     core_rst_n = 0;
     wait_ns(45.0);
     core_rst_n = 1;
     apb_wait_core("core reset before 2048 passes");
+    apb_expect(REG_FLAG_CAUSE, 0, 32'hFFFF_FFFF, $sformatf("FLAG_CAUSE after a core reset, %h before it", cause));
     apb_write(REG_CTRL, 32'h2);
     for (int t = 0; t < 2143; t++) begin
       telem_tick(beats);
       if (t == 2141) begin
         wait_ns(1000.0);
         apb_expect(REG_TICKS, {16'd2047, 16'd2142}, 32'hFFFF_FFFF, "TICKS after 2142 ticks");
+
+        // Every lane dead, with its error sum over the reset limit
+        expect_cause(32'h0031_8C63, "stopped lanes");
+        apb_write(REG_ERR_SUM_LIMIT, 32'hFFFF_FFFF);
+        apb_expect(REG_FLAG_CAUSE, 32'h0031_8C63, 32'hFFFF_FFFF, "FLAG_CAUSE after a new error sum limit");
       end
     end
     wait_ns(1000.0);
     apb_expect(REG_TICKS, {16'd2048, 16'd2143}, 32'hFFFF_FFFF, "TICKS after 2143 ticks");
     apb_expect(REG_LANE_STATUS, 32'h1F << 15, 32'h1F << 15, "stopped lanes flagged");
+    expect_cause(32'h0010_8421, "stopped lanes under no error sum limit");
+
+    // Apb reset alone
+    apb_rst_n = 0;
+    wait_ns(45.0);
+    apb_rst_n = 1;
+    apb_expect(REG_FLAG_CAUSE, 32'h0010_8421, 32'hFFFF_FFFF, "FLAG_CAUSE after an apb reset");
+    apb_expect(REG_TICKS, {16'd2048, 16'd2143}, 32'hFFFF_FFFF, "TICKS after an apb reset");
   endtask
 
   // RUN: FAREND
@@ -2233,6 +2491,7 @@
       core_rst_n = 1;
       apb_wait_core("core reset with a request outstanding");
       apb_expect(REG_MAP_STATUS, 0, 32'h20_0000, "request after a core reset");
+      apb_expect(REG_MAP_STATUS, {11'h0, first_epoch, 17'h0}, 32'h1E_0000, "epoch of the last request after a core reset cut it");
       wait_lane_status(32'h1F << 10, 32'h1F << 10, 12.0 * MARKER_TIME, "group after a core reset with a request outstanding");
       wait_rows(512, 8000.0, "output after a core reset with a request outstanding");
       apb_expect(REG_MAP_STATUS, {15'h0, 1'b1, old_map, old_epoch}, 32'h1_FFFF, "map after a core reset with a request outstanding");
@@ -2268,6 +2527,89 @@
                  "map after the late commit of a request cut by a core reset");
       far_answers = 1;
     end
+
+    // Committed request, then a core reset alone
+    // The last requested epoch survives a core reset that leaves the apb domain up, and MAP_STATUS
+    // shows it once the map has been resynced from the far end.
+    begin
+      logic [3:0]  request_epoch;
+      logic [11:0] request_map;
+
+      forced_failover(map_lane(far_map_now, 2), "committed request before a core reset");
+      request_epoch = far_req_epoch;
+      request_map = far_req_map;
+      wait_request(0, 3000.0, "committed request before a core reset");
+      note($sformatf("request of epoch %0d with map %h committed and acknowledged", request_epoch, request_map));
+      apb_expect(REG_MAP_STATUS, {11'h0, request_epoch, 1'b1, request_map, request_epoch}, 32'h3F_FFFF,
+                 "map after a committed request");
+
+      sb_loss_ok = 1;
+      core_rst_n = 0;
+      wait_ns(60.0);
+      core_rst_n = 1;
+      apb_wait_core("core reset after a committed request");
+      wait_lane_status(32'h1F << 10, 32'h1F << 10, 12.0 * MARKER_TIME, "group after a core reset that follows a committed request");
+      wait_rows(512, 8000.0, "output after a core reset that follows a committed request");
+      apb_expect(REG_MAP_STATUS, {11'h0, request_epoch, 1'b1, request_map, request_epoch}, 32'h3F_FFFF,
+                 "epoch of the last request after a core reset alone");
+      sb_loss_ok = 0;
+      wait_rows(512, 2000.0, "traffic after a core reset that follows a committed request");
+    end
+  endtask
+
+  // LANE LOCK AFTER A LANE RESET
+  // The lock may be seen up to 80 ns past two marker periods: the lane's pipeline behind the second
+  // marker, the lock crossing and up to two 40 ns status reads.
+  localparam real LANE_RESET_TIME = 10.0;
+  localparam real LOCK_SLACK      = 80.0;
+
+  // Returns just after the lane edge at which the far end sends the word, before it reaches the pins.
+  task automatic wait_lane_word(input int l, input longint index);
+    while (tx_index[l] <= index) begin
+      @(posedge tx_tick[l]);
+      #0.1;
+    end
+    check(tx_index[l] == index + 1, $sformatf("lane %0d: far end sent word %0d unseen, now at %0d", l, index, tx_index[l]));
+  endtask
+
+  function automatic longint lane_marker_after(input int l, input int words);
+    return ((tx_index[l] + words) / 256 + 1) * 256;
+  endfunction
+
+  task automatic expect_unlocked(input int l, input string what);
+    logic [31:0] status;
+    apb_read(REG_LANE_STATUS, status);
+    check(!status[l], $sformatf("%s: LANE_STATUS %h, lane %0d still locked after its reset", what, status, l));
+  endtask
+
+  task automatic expect_lane_lock(input int l, input realtime from, input string since, input string what, output bit locked);
+    logic [31:0] status;
+    realtime     deadline;
+    string       state;
+    deadline = from + 2.0 * MARKER_TIME + LOCK_SLACK;
+    locked = 0;
+    forever begin
+      apb_read(REG_LANE_STATUS, status);
+      if ($realtime > deadline) begin
+        if (status[l]) state = "locked only";
+        else state = "not locked";
+        fail($sformatf("%s: lane %0d %s %0.1f ns after %s, the bound is two marker periods (%0.1f ns) and %0.0f ns for the status read: LANE_STATUS %h",
+                       what, l, state, $realtime - from, since, 2.0 * MARKER_TIME, LOCK_SLACK, status));
+        return;
+      end
+      if (status[l]) begin
+        note($sformatf("%s: lane %0d locked %0.1f ns after %s", what, l, $realtime - from, since));
+        locked = 1;
+        return;
+      end
+    end
+  endtask
+
+  // A lane that failed to lock is left hunting; the next case resets it again.
+  task automatic lane_relock(input int l, input realtime from, input string since, input string what);
+    bit locked;
+    expect_lane_lock(l, from, since, what, locked);
+    if (locked) wait_lane_status(32'h1 << (10 + l), 32'h1 << (10 + l), 4.0 * MARKER_TIME, $sformatf("%s, lane %0d rejoins", what, l));
   endtask
 
   task automatic run_reset_lane();
@@ -2275,6 +2617,7 @@
     logic [31:0] data;
     logic [31:0] counts;
     logic [31:0] later;
+    logic [31:0] lock_counts;
     bit          error;
 
     traffic_up("output before lane reset");
@@ -2295,6 +2638,72 @@
     apb_expect(REG_EVENT_COUNTS, counts, 32'hFF, "realign at a spare reset");
     check(sb_gaps == 0, "words lost at a spare reset");
 
+    // Spare lane lock after its reset
+    // Lane 4 carries the far end's words unshifted (slip 0). Each case holds rx_rst_n_4 low for the
+    // minimum 10 ns, and the word the aligner kept from before the reset must not enter the new
+    // stream: a marker there frames the hunt a marker early, and a data word fills the hunt window.
+    check(slip[4] == 0, $sformatf("lane 4 at slip %0d, the lock cases need slip 0", slip[4]));
+    apb_read(REG_EVENT_COUNTS, lock_counts);
+    begin
+      longint  marker;
+      realtime from;
+
+      // PHY stops after a marker
+      // The marker is the last word on the pins before the reset, and the far end's words return
+      // 12 lane cycles after the release, some 20 words past it.
+      marker = lane_marker_after(4, 8);
+      wait_lane_word(4, marker);
+      lane_dark[4] = 1;
+      @(posedge tx_tick[4]);
+      #(LANE_DRIVE);
+      rx_rst_n[4] = 0;
+      wait_ns(LANE_RESET_TIME);
+      rx_rst_n[4] = 1;
+      from = $realtime;
+      repeat (12) @(posedge tx_tick[4]);
+      #0.1;
+      lane_dark[4] = 0;
+      note($sformatf("lane 4 reset after marker %0d with its PHY stopped, words resume at %0d", marker, tx_index[4]));
+      expect_unlocked(4, "PHY stopped across a lane reset");
+      lane_relock(4, from, "rx_rst_n_4 rose", "PHY stopped across a lane reset");
+
+      // PHY runs through the reset
+      // rx_rst_n_4 falls with the third word before a marker on the pins, so the marker is the last
+      // word the lane takes before its functional reset acts, four lane cycles later.
+      marker = lane_marker_after(4, 8);
+      wait_lane_word(4, marker - 3);
+      rx_rst_n[4] = 0;
+      wait_ns(LANE_RESET_TIME);
+      rx_rst_n[4] = 1;
+      from = $realtime;
+      note($sformatf("lane 4 reset from word %0d with its PHY running", marker - 3));
+      expect_unlocked(4, "PHY running through a lane reset");
+      lane_relock(4, from, "rx_rst_n_4 rose", "PHY running through a lane reset");
+
+      // PHY restarts on the word after a marker
+      // The next marker is then the 256th word delivered, the last of the hunt window at slip 0.
+      wait_lane_word(4, lane_marker_after(4, 8) + 96);
+      lane_dark[4] = 1;
+      @(posedge tx_tick[4]);
+      #(LANE_DRIVE);
+      rx_rst_n[4] = 0;
+      wait_ns(15.0);
+      rx_rst_n[4] = 1;
+      expect_unlocked(4, "PHY restarting after a lane reset");
+      marker = lane_marker_after(4, 0);
+      wait_lane_word(4, marker);
+      lane_dark[4] = 0;
+      @(posedge tx_tick[4]);
+      from = $realtime + LANE_DRIVE;
+      note($sformatf("lane 4 reset with its PHY stopped, words resume at %0d", marker + 1));
+      lane_relock(4, from, "its first word", "PHY restarting on the word after a marker");
+    end
+    // A lane left hunting by a failed case locks again only after a search of every slip, some 130
+    // marker periods.
+    wait_lane_status(32'h4210, 32'h4210, 160.0 * MARKER_TIME, "lane 4 back in the group after the lock cases");
+    apb_expect(REG_EVENT_COUNTS, lock_counts, 32'hFF, "realign at a spare lane's lock cases");
+    check(sb_gaps == 0, "words lost at a spare lane's lock cases");
+
     // Mapped lane reset mid-transfer
     sb_loss_ok = 1;
     apb_read(REG_TICKS, data);
@@ -2562,7 +2971,7 @@
     logic [31:0] earlier;
     logic [31:0] beats [5];
     bit          error;
-    logic [11:0] unmapped [10] = '{12'h02C, 12'h054, 12'h058, 12'h05C, 12'h074, 12'h078,
+    logic [11:0] unmapped [10] = '{12'h12C, 12'h054, 12'h058, 12'h05C, 12'h074, 12'h078,
                                    12'h080, 12'h100, 12'h404, 12'hFFC};
 
     bring_up(4'd11, IDENTITY_MAP, 0);
@@ -2581,6 +2990,7 @@
       apb_expect(REG_LANE_ERRORS + 12'(4*l), 0, 32'hFFFF_FFFF, "LANE_ERRORS reset value");
       apb_expect(REG_LANE_SCORE + 12'(4*l), 0, 32'hFFFF_FFFF, "LANE_SCORE reset value");
     end
+    apb_expect(REG_FLAG_CAUSE, 0, 32'hFFFF_FFFF, "FLAG_CAUSE reset value");
 
     // Read-write fields
     apb_write(REG_CTRL, 32'hFFFF_FFFF);
@@ -2605,6 +3015,8 @@
     apb_expect(REG_ID, 32'h5350_4C48, 32'hFFFF_FFFF, "ID after a write");
     apb_write(REG_TICKS, 32'hFFFF_FFFF);
     apb_expect(REG_TICKS, 0, 32'hFFFF_FFFF, "TICKS after a write");
+    apb_write(REG_FLAG_CAUSE, 32'hFFFF_FFFF);
+    apb_expect(REG_FLAG_CAUSE, 0, 32'hFFFF_FFFF, "FLAG_CAUSE after a write");
     apb_expect(REG_CTRL | 12'h3, 32'h2, 32'hFFFF_FFFF, "address bits 1:0 ignored");
 
     // Unmapped addresses
@@ -2683,6 +3095,22 @@
     expect_irq_level("irq with a finished pass");
     irq_clear(32'h1 << IRQ_PASS);
     expect_irq_level("irq after clearing the pass");
+
+    // FLAG_CAUSE is read-only
+    // A step up in the bias of lane 1 and down in the power of lane 3 is over a limit of 0.
+    apb_write(REG_BIAS_SLOPE_LIMIT, 32'h0);
+    apb_write(REG_POWER_SLOPE_LIMIT, 32'h0);
+    beats[1] = beat_of(16'h5A11, 16'h4800);
+    beats[3] = beat_of(16'h5A03, 16'h47F0);
+    telem_tick(beats);
+    wait_ns(600.0);
+    apb_expect(REG_TICKS, 32'h0008_0067, 32'hFFFF_FFFF, "ticks and passes after the bias and power steps");
+    expect_cause(32'h0008_0100, "bias step on lane 1 and power step on lane 3");
+    apb_write(REG_FLAG_CAUSE, 32'h0);
+    apb_expect(REG_FLAG_CAUSE, 32'h0008_0100, 32'hFFFF_FFFF, "FLAG_CAUSE after a write of 0");
+    apb_write(REG_FLAG_CAUSE, 32'hFFFF_FFFF);
+    apb_expect(REG_FLAG_CAUSE, 32'h0008_0100, 32'hFFFF_FFFF, "FLAG_CAUSE after a write of all ones");
+    apb_expect(REG_FLAG_CAUSE | 12'h3, 32'h0008_0100, 32'hFFFF_FFFF, "FLAG_CAUSE with address bits 1:0 set");
   endtask
 
   // RUN: WORKLOAD
--- a/tb/reset_x_tb.v
+++ b/tb/reset_x_tb.v
@@ -347,7 +347,7 @@
     for (address = 12'h000; address < 12'h080; address = address + 12'h004) begin
       apb_access(1'b0, address, 32'd0);
       accesses = accesses + 1;
-      mapped = address <= 12'h028 || (address >= 12'h030 && address <= 12'h050) ||
+      mapped = address <= 12'h02C || (address >= 12'h030 && address <= 12'h050) ||
                (address >= 12'h060 && address <= 12'h070);
       if (^read_data === 1'bx)
         $display("XCHECK read of 0x%03h returned %h", address, read_data);
