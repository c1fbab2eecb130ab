--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -352,6 +352,8 @@
                     1008, 1007, 7, PA_A, {}),
     "lag0": ("band-limited noise, PA B, lag 0",
              1000, 1000, 0, PA_B, {"cutoff": 0.3}),
+    "lag1": ("band-limited noise, PA A, lag 1",
+             1001, 1001, 1, PA_A, {}),
     "lag30": ("band-limited noise, PA C, lag 30",
               1032, 1030, 30, PA_C, {"cutoff": 0.4, "peak_dbfs": -2.5}),
     "lag31": ("band-limited noise, PA D, lag 31",
@@ -387,6 +389,7 @@
     return [
         _pa_entry("random_lag7"),
         _pa_entry("lag0"),
+        _pa_entry("lag1"),
         _pa_entry("lag30"),
         _pa_entry("lag31"),
         _pa_entry("peak_elsewhere"),
--- a/tb/tb_wheatear_dpd.sv
+++ b/tb/tb_wheatear_dpd.sv
@@ -29,6 +29,7 @@
   localparam int DONE     = 1;
   localparam int SINGULAR = 2;
   localparam int IGNORED  = 3;
+  localparam int LAG_LIMIT = 4;
 
   // case file layout
   localparam int CASE_WORDS = 1042;
@@ -45,7 +46,8 @@
   real   ring_phase;
   int    seed        = 1;
   string test        = "workload";
-  string case_dir    = "tests/cases";
+  // eco4's sources carry the released cases and the ones added with the ECO (make eco4-src)
+  string case_dir    = "build/eco4/src/tests/cases";
 
   // Outputs start at any value and are left unjudged until each reset has been low for this many
   // edges of its clock from power-up.
--- a/tb/tb_wheatear_ring.svh
+++ b/tb/tb_wheatear_ring.svh
@@ -119,8 +119,11 @@
         if (dec_known[j] && ring_out_data !== dec_resp[j])
           fail($sformatf("%s of register %02h answered %02h, expected %02h",
                          dec_write[j] ? "write" : "read", dec_addr[j], ring_out_data, dec_resp[j]));
-        if (!dec_write[j] && dec_addr[j] == ADDR_STATUS && ring_out_data[7:4] != 4'h0)
-          fail($sformatf("STATUS %02h has bits 7:4 set", ring_out_data));
+        if (!dec_write[j] && dec_addr[j] == ADDR_STATUS && ring_out_data[7:5] != 3'h0)
+          fail($sformatf("STATUS %02h has bits 7:5 set", ring_out_data));
+        if (!dec_write[j] && dec_addr[j] == ADDR_STATUS && ring_out_data[LAG_LIMIT] === 1'b1 &&
+            (ring_out_data[DONE] !== 1'b1 || ring_out_data[SINGULAR] !== 1'b0))
+          fail($sformatf("STATUS %02h: LAG_LIMIT without DONE, or with SINGULAR", ring_out_data));
         if (!dec_write[j] && dec_addr[j] == ADDR_STATUS && ring_out_data[DONE] === 1'b1) done_answers++;
         if (!dec_write[j] && dec_addr[j] == ADDR_LAG && ring_out_data[7:5] != 3'h0)
           fail($sformatf("LAG %02h has bits 7:5 set", ring_out_data));
--- a/tb/tb_wheatear_tests.svh
+++ b/tb/tb_wheatear_tests.svh
@@ -106,12 +106,19 @@
     $display("BENCH UPDATE %s CUT %s %s COEF%s", case_names[coef_slot], label, read_back, words);
   endfunction
 
+  function automatic logic case_lag_limit(input int slot);
+    return !case_singular(slot) && (case_lag(slot) == 8'd0 || case_lag(slot) == 8'd31);
+  endfunction
+
   // results after DONE
   task automatic check_done(input int slot, input string label, input logic [7:0] status, input int packets_before,
                             input logic ignored, output int build);
     logic [7:0] value, expected;
     if (status[SINGULAR] != case_singular(slot))
       fail($sformatf("%s: DONE with SINGULAR %b, model %b", label, status[SINGULAR], case_singular(slot)));
+    if (status[LAG_LIMIT] !== case_lag_limit(slot))
+      fail($sformatf("%s: DONE with LAG_LIMIT %b at LAG %0d, SINGULAR %b", label, status[LAG_LIMIT],
+                     case_lag(slot), case_singular(slot)));
     if (!case_singular(slot) && packets_done != packets_before + 1)
       fail($sformatf("%s: DONE before a whole coefficient packet", label));
     ring_read(ADDR_LAG, value);
@@ -122,7 +129,7 @@
     lag_copy   = case_lag(slot);
     build_copy = build;
     wait_not_busy(label, 2000, status);
-    expected = {4'h0, ignored, case_singular(slot), 1'b1, 1'b0};
+    expected = {3'h0, case_lag_limit(slot), ignored, case_singular(slot), 1'b1, 1'b0};
     if (status !== expected) fail($sformatf("%s: STATUS %02h after the update, expected %02h", label, status, expected));
   endtask
 
@@ -652,7 +659,8 @@
             end
           end else begin
             done_reads++;
-            if (record.value[3:1] != 3'b011) fail($sformatf("STATUS %02h after DONE, expected DONE and SINGULAR", record.value));
+            if (record.value[4:1] != 4'b0011)
+              fail($sformatf("STATUS %02h after DONE, expected DONE and SINGULAR without LAG_LIMIT", record.value));
             if (!record.value[BUSY] && lags_after_done >= 2) finished = 1'b1;
           end
         end else if (record.addr == ADDR_LAG) begin
@@ -777,6 +785,245 @@
     if (at_edge < 40) fail("bench: too few STATUS answers near the end of the handshake");
   endtask
 
+  // 10: LAG_LIMIT at the edges of the lag search and next to them
+  // DONE rises in the clk domain on the 18th edge after the one that takes the last beat. The ring
+  // side takes it through two flops and sets the flag and the copy on the next edge, so the first
+  // answer with DONE is registered on the third ring edge after the first one that follows the rise.
+  localparam int DONE_AFTER_BEAT   = 18;
+  localparam int DONE_ANSWER_EDGES = 3;
+  // rst_n length while STATUS is read across it, in clk cycles
+  localparam int POLLED_RESET      = 80;
+
+  logic [7:0] burst_values[$];
+  int         placed_checked = 0;
+  int         placed_dropped = 0;
+
+  // time of clk edge c, taken ahead of the simulation from the last period
+  function automatic real clk_edge_at(input longint c);
+    real step;
+    if (c <= clk_cycle) return clk_edge_time[c % 4096];
+    step = clk_edge_time[clk_cycle % 4096] - clk_edge_time[(clk_cycle - 1) % 4096];
+    return clk_edge_time[clk_cycle % 4096] + real'(c - clk_cycle) * step;
+  endfunction
+
+  // first ring edge after time t, which may lie ahead of the simulation
+  function automatic longint ring_edge_ahead(input real t, inout logic unclear);
+    longint m  = ring_cycle;
+    real    at = ring_edge_time[ring_cycle % TN];
+    if (t < at) return ring_edge_after(t, ring_cycle - 64, unclear);
+    while (at <= t) begin
+      m++;
+      at += ring_period;
+    end
+    if (at - t < 0.005 || t - (at - ring_period) < 0.005) unclear = 1'b1;
+    return m;
+  endfunction
+
+  // STATUS reads back to back, answered on ring edges first, first + 5 and so on. Call it after a
+  // falling ring_clk edge with no byte waiting, so that the next byte pushed goes out on the next edge.
+  task automatic status_burst(input longint first, input int count);
+    int           idles, tag3;
+    read_record_t record;
+    idles = int'(first - ring_cycle) - 6;
+    if (ring_queue.size() != 0 || idles < 0 || (idles == 0 && (ring_in_valid !== 1'b0 || !ring_tail_idle)))
+      fatal($sformatf("bench: no STATUS answer can be placed on ring edge %0d from edge %0d", first, ring_cycle));
+    for (int i = 0; i < idles; i++) void'(ring_push(1'b0, 8'h00));
+    read_log.delete();
+    read_log_on = 1'b1;
+    for (int i = 0; i < count; i++) ring_frame_push(NODE_ID, {1'b0, ADDR_STATUS}, 8'h00, tag3);
+    ring_wait_tag(tag3);
+    read_log_on = 1'b0;
+    burst_values.delete();
+    while (read_log.size() > 0) begin
+      record = read_log.pop_front();
+      if (record.addr == ADDR_STATUS && record.edge_index == first + 5 * burst_values.size())
+        burst_values.push_back(record.value);
+    end
+    if (burst_values.size() != count)
+      fatal($sformatf("bench: %0d of %0d STATUS answers came on their ring edges from %0d", burst_values.size(), count, first));
+  endtask
+
+  // An update with one STATUS answer placed in the first ring_clk cycle of DONE (offset 0), where
+  // LAG_LIMIT must already match the new copy, or in the cycle before (offset -1), where DONE and
+  // LAG_LIMIT must still be 0.
+  task automatic limit_update(input string name, input int offset);
+    int         slot, build, packets_before;
+    longint     t3, rise, answer, seen;
+    logic [7:0] status, expected;
+    logic       unclear = 1'b0, unclear_seen = 1'b0;
+    string      cycle = "DONE's first ring_clk cycle", note = "";
+    if (offset != 0) cycle = "the ring_clk cycle before DONE";
+    load_case(name, slot);
+    arm_sources(slot);
+    packets_before = packets_done;
+    start_update(slot, name, t3);
+    wait (packets_done > packets_before);
+    @(negedge ring_clk);
+    rise   = ring_edge_ahead(clk_edge_at(last_beat_cycle + DONE_AFTER_BEAT), unclear);
+    answer = rise + DONE_ANSWER_EDGES + offset;
+    status_burst(answer, 1);
+    status = burst_values[0];
+    expected = (offset == 0) ? {3'h0, case_lag_limit(slot), 1'b0, case_singular(slot), 1'b1, 1'b0} : 8'h00;
+    if (unclear) begin
+      placed_dropped++;
+      note = " (clock edges too close, not judged)";
+    end else begin
+      placed_checked++;
+      if (offset == 0 && status[7:1] !== expected[7:1])
+        fail($sformatf("%s: STATUS %02h in %s, expected %02h (BUSY aside)", name, status, cycle, expected));
+      if (offset != 0 && (status[DONE] !== 1'b0 || status[LAG_LIMIT] !== 1'b0))
+        fail($sformatf("%s: STATUS %02h in %s, expected neither DONE nor LAG_LIMIT", name, status, cycle));
+    end
+    poll_done(name, 1'b0, status);
+    seen = ring_edge_after(clk_edge_time[(last_beat_cycle + DONE_AFTER_BEAT) % 4096], rise - 16, unclear_seen);
+    if (!unclear && seen != rise) fail($sformatf("bench: %s: DONE's ring edge taken as %0d ahead, %0d after", name, rise, seen));
+    check_done(slot, name, status, packets_before, 1'b0, build);
+    $display("BENCH %s: LAG %0d, STATUS %02h on ring edge %0d, %s%s", name, case_lag(slot), burst_values[0], answer,
+             cycle, note);
+  endtask
+
+  // The copy replaced by each update reads the other way: lag1 follows the reset's 0, lag0 follows 1
+  // and lag31 follows 30. The answer placed before DONE checks the bench's own timing.
+  task automatic test_lag_limit();
+    bring_up();
+    limit_update("lag1", 0);
+    limit_update("lag0", 0);
+    limit_update("lag30", -1);
+    limit_update("lag31", 0);
+    $display("BENCH lag_limit: %0d STATUS answers placed at DONE's first ring_clk cycle or the one before, %0d dropped",
+             placed_checked, placed_dropped);
+    if (placed_checked < 3) fail("bench: too few STATUS answers placed at DONE's rise");
+  endtask
+
+  // 11: LAG_LIMIT through rst_n, ring_rst_n and an accepted START, then a singular solve at lag 0
+  // rst_n under back-to-back STATUS reads, one of them answered in the first ring_clk cycle after the
+  // release. Every answer must read expected, BUSY aside.
+  task automatic polled_core_reset(input string label, input logic [7:0] expected);
+    longint reset_at, release_at, answer, first;
+    int     after;
+    logic   unclear = 1'b0;
+    @(negedge ring_clk);
+    reset_at   = clk_cycle + 4;
+    release_at = reset_at + POLLED_RESET;
+    core_reset_at(reset_at, POLLED_RESET);
+    answer = ring_edge_ahead(clk_edge_at(release_at), unclear);
+    first  = answer - 5 * ((answer - ring_cycle - 6) / 5);
+    after  = int'(answer - first) / 5;
+    status_burst(first, after + 4);
+    foreach (burst_values[i])
+      if ((burst_values[i] & 8'hFE) !== expected)
+        fail($sformatf("%s: STATUS %02h on ring edge %0d, expected %02h with BUSY aside (first edge after rst_n %0d)",
+                       label, burst_values[i], first + 5 * i, expected, answer));
+    wait (rst_at_cycle < 0 && rst_left == 0);
+    if (release_cycle != release_at) fail($sformatf("bench: %s: rst_n released at clk %0d, not %0d", label, release_cycle, release_at));
+    if (unclear) placed_dropped++;
+    else placed_checked++;
+    $display("BENCH %s: %0d STATUS answers across rst_n, %02h in the first ring_clk cycle after it", label,
+             burst_values.size(), burst_values[after]);
+  endtask
+
+  // ring_rst_n, then STATUS from the first frame that the node must answer: three idles after the
+  // release, since the node's own reset synchronizer holds it for two more cycles and a frame counts
+  // only after an idle.
+  task automatic polled_ring_reset(input string label, input logic limit_with_done, output logic [7:0] status);
+    int         tags[3];
+    logic [7:0] value;
+    ring_reset_push(4);
+    repeat (3) void'(ring_push(1'b0, 8'h00));
+    for (int i = 0; i < 3; i++) ring_frame_push(NODE_ID, {1'b0, ADDR_STATUS}, 8'h00, tags[i], 8'hE0);
+    ring_wait_tag(tags[2]);
+    for (int i = 0; i < 3; i++) begin
+      value = out_data_by_tag[tags[i] % TN];
+      if (!out_valid_by_tag[tags[i] % TN] || value === 8'hE0)
+        fail($sformatf("%s: STATUS frame %0d after ring_rst_n not answered", label, i));
+      else if (value[7:5] != 3'h0 || value[IGNORED] || value[SINGULAR] ||
+               value[LAG_LIMIT] !== (value[DONE] && limit_with_done))
+        fail($sformatf("%s: STATUS %02h in frame %0d after ring_rst_n, expected LAG_LIMIT %0d without SINGULAR or START_IGNORED",
+                       label, value, i, value[DONE] && limit_with_done));
+    end
+    status = out_data_by_tag[tags[0] % TN];
+    $display("BENCH %s: STATUS %02h %02h %02h from the first frame answered after ring_rst_n", label,
+             out_data_by_tag[tags[0] % TN], out_data_by_tag[tags[1] % TN], out_data_by_tag[tags[2] % TN]);
+  endtask
+
+  // START accepted with the copy at 31, then STATUS and LAG on the next frames
+  task automatic limit_start(input int slot, input string label);
+    int         opened, tag3, tag_status, tag_lag;
+    logic [7:0] status, value;
+    opened = updates_started;
+    arm_sources(slot);
+    coef_arm(slot);
+    ring_frame_push(NODE_ID, {1'b1, ADDR_CONTROL}, 8'h01, tag3);
+    ring_frame_push(NODE_ID, {1'b0, ADDR_STATUS}, 8'h00, tag_status);
+    ring_frame_push(NODE_ID, {1'b0, ADDR_LAG}, 8'h00, tag_lag);
+    ring_wait_tag(tag_lag);
+    wait_update_start(opened, label);
+    status = out_data_by_tag[tag_status % TN];
+    value  = out_data_by_tag[tag_lag % TN];
+    if (status !== 8'h01 || value !== 8'd31)
+      fail($sformatf("%s: STATUS %02h and LAG %0d after an accepted START, expected 01 and the copy's 31",
+                     label, status, value));
+  endtask
+
+  task automatic test_lag_limit_reset();
+    int           z, build, tag3, packets_before, done_reads = 0;
+    longint       start;
+    logic [7:0]   status, value, first_done;
+    logic         done_seen = 1'b0;
+    read_record_t record;
+    load_case("zero", z);
+    bring_up();
+    read_status(status);
+    if (status !== 8'h12 || lag_copy != 8'd31) simple_update("lag31");
+
+    // ring_rst_n first: rst_n drops the core's DONE, which the copy is taken again from
+    polled_ring_reset("ring_rst_n after DONE", 1'b1, status);
+    ring_read(ADDR_LAG, value);
+    if (value !== 8'd31) fail($sformatf("LAG %0d after ring_rst_n after DONE, expected the copy taken again, 31", value));
+    polled_core_reset("rst_n after DONE", 8'h12);
+
+    // the update is cut in its capture and started again
+    limit_start(z, "zero, cut by rst_n");
+    wait (source_index[0] >= 200);
+    polled_core_reset("rst_n in the capture", 8'h00);
+    wait_not_busy("rst_n in the capture", 2000, status);
+    ring_read(ADDR_LAG, value);
+    if (status !== 8'h00 || value !== 8'd31)
+      fail($sformatf("STATUS %02h and LAG %0d after rst_n in the capture, expected 00 and 31", status, value));
+    limit_start(z, "zero");
+
+    wait (source_index[0] >= 200);
+    polled_ring_reset("ring_rst_n in the capture", 1'b0, status);
+    ring_read(ADDR_LAG, value);
+    if (value !== 8'd0) fail($sformatf("LAG %0d after ring_rst_n in an update, expected 0", value));
+
+    // every STATUS answer from DONE on must read 06, or 07 while BUSY falls
+    packets_before = packets_done;
+    start = clk_cycle;
+    read_log.delete();
+    read_log_on = 1'b1;
+    while (done_reads < 8) begin
+      while (ring_queue.size() < 12) ring_frame_push(NODE_ID, {1'b0, ADDR_STATUS}, 8'h00, tag3);
+      @(posedge ring_clk);
+      while (read_log.size() > 0) begin
+        record = read_log.pop_front();
+        if (record.addr != ADDR_STATUS || !record.value[DONE]) continue;
+        if (!done_seen) first_done = record.value;
+        done_seen = 1'b1;
+        done_reads++;
+        if ((record.value & 8'hFE) !== 8'h06)
+          fail($sformatf("zero: STATUS %02h on ring edge %0d after DONE, expected 06, BUSY aside", record.value,
+                         record.edge_index));
+      end
+      if (clk_cycle - start > 200000) fatal("zero: no DONE after 200000 cycles");
+    end
+    read_log_on = 1'b0;
+    ring_idle(20);
+    if (packets_done != packets_before) fail("a singular solve sent coefficients");
+    check_done(z, "zero", first_done, packets_before, 1'b0, build);
+    $display("BENCH lag_limit_reset: singular solve at LAG %0d, first STATUS with DONE %02h", case_lag(z), first_done);
+  endtask
+
   task automatic run_one(input string name);
     case (name)
       "workload":     test_workload();
@@ -788,6 +1035,8 @@
       "singular":     test_singular();
       "lags":         test_lags();
       "handshake":    test_handshake();
+      "lag_limit":    test_lag_limit();
+      "lag_limit_reset": test_lag_limit_reset();
       default:        fatal($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -809,6 +1058,7 @@
       "workload":   return 500000;
       "reset_core": return 1200000;
       "lags":       return 1200000;
+      "lag_limit":  return 600000;
       "ring":       return 100000;
       default:      return 400000;
     endcase
