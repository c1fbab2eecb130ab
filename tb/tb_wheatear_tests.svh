// Runs, selected by +test

  int         poll_gap   = 16;
  logic [7:0] lag_copy   = 8'h00;
  int         build_copy = 0;

  // bring-up
  logic brought_up = 1'b0;

  task automatic bring_up(input int core_length = 20, input int ring_length = 8);
    logic [7:0] status;
    if (brought_up) return;
    brought_up = 1'b1;
    rst_left = core_length;
    ring_reset_push(ring_length);
    ring_idle_rst_n = 1'b1;
    ring_idle(4);
    wait (rst_left == 0);
    wait_not_busy("bring-up", 2000, status);
    if (status != 8'h00) fail($sformatf("STATUS %02h after reset, expected 00", status));
    read_lanes();
  endtask

  task automatic wait_not_busy(input string label, input int limit, output logic [7:0] status);
    longint start = clk_cycle;
    do begin
      read_status(status);
      if (clk_cycle - start > limit) fatal($sformatf("%s: BUSY still 1 after %0d cycles", label, limit));
    end while (status[BUSY]);
  endtask

  // one lane clock gate a lane, as many as LANES reads over the ring
  function automatic void check_lane_gate_count();
    if (lanes_known && lane_gates != lanes)
      fail($sformatf("bench: %0d lane clock gates found, LANES reads %0d", lane_gates, lanes));
  endfunction

  // The build's tail after its back-to-back passes, as the specification gives it
  function automatic int build_tail(input int lane_count);
    case (lane_count)
      1:       return 13;
      2:       return 15;
      default: return -1;
    endcase
  endfunction

  // BUILD_CYCLES is exactly the passes of 512 cycles plus the tail, at the LANES read over the ring
  function automatic void check_build(input int build, input string label);
    int passes, tail;
    passes = (TERMS + lanes - 1) / lanes;
    tail   = build_tail(lanes);
    if (tail < 0)
      fail($sformatf("%s: bench: the specification gives no build tail at %0d lanes", label, lanes));
    else if (build != 512 * passes + tail)
      fail($sformatf("%s: BUILD_CYCLES %0d, expected %0d x 512 + %0d = %0d at %0d lanes", label, build, passes, tail,
                     512 * passes + tail, lanes));
    if (build * lanes > 520 * TERMS)
      fail($sformatf("%s: BUILD_CYCLES %0d at %0d lanes is over 520 cycles a term", label, build, lanes));
  endfunction

  // START write that must be accepted
  task automatic start_update(input int slot, input string label, output longint t3);
    logic [7:0] status;
    int         tag3, opened;
    opened = updates_started;
    coef_arm(slot);
    ring_frame_push(NODE_ID, {1'b1, ADDR_CONTROL}, 8'h01, tag3);
    ring_wait_tag(tag3);
    t3 = drive_clk_by_tag[tag3 % TN];
    wait_update_start(opened, label);
    read_status(status);
    if (!status[BUSY] || status[DONE] || status[IGNORED])
      fail($sformatf("%s: STATUS %02h after an accepted START, expected BUSY without DONE or START_IGNORED",
                     label, status));
  endtask

  // poll STATUS until DONE; BUSY may not fall first
  task automatic poll_done(input string label, input logic ignored, output logic [7:0] status);
    longint start = clk_cycle;
    do begin
      read_status(status);
      if (status[IGNORED] != ignored)
        fail($sformatf("%s: START_IGNORED %b during the update, expected %b", label, status[IGNORED], ignored));
      if (!status[DONE] && !status[BUSY]) fatal($sformatf("%s: BUSY fell without DONE", label));
      if (clk_cycle - start > 400000) fatal($sformatf("%s: no DONE after 400000 cycles", label));
      if (!status[DONE]) ring_idle(poll_gap);
    end while (!status[DONE]);
  endtask

  // One line a completed update, with the results as the ports gave them: the case, LAG and SINGULAR
  // read over the ring and the coefficient words taken. make lane-equality compares these lines
  // between the one-lane and the two-lane macro.
  function automatic void report_update(input int slot, input logic [7:0] lag_read, input logic singular_read);
    string words = "";
    for (int i = 0; i < coef_received_count; i++) words = {words, $sformatf(" %08h", coef_received[i])};
    if (coef_received_count == 0) words = " none";
    $display("BENCH UPDATE %s LAG %0d SINGULAR %0d COEF%s", case_names[slot], lag_read, singular_read, words);
  endfunction

  // The same for an update that a reset cut, with what the ring reads back after the cut. BUILD_CYCLES
  // is left out because its copy differs between the lane counts.
  function automatic void report_cut(input string label, input string read_back);
    string words = "";
    for (int i = 0; i < coef_received_count; i++) words = {words, $sformatf(" %08h", coef_received[i])};
    if (coef_received_count == 0) words = " none";
    $display("BENCH UPDATE %s CUT %s %s COEF%s", case_names[coef_slot], label, read_back, words);
  endfunction

  // results after DONE
  task automatic check_done(input int slot, input string label, input logic [7:0] status, input int packets_before,
                            input logic ignored, output int build);
    logic [7:0] value, expected;
    if (status[SINGULAR] != case_singular(slot))
      fail($sformatf("%s: DONE with SINGULAR %b, model %b", label, status[SINGULAR], case_singular(slot)));
    if (!case_singular(slot) && packets_done != packets_before + 1)
      fail($sformatf("%s: DONE before a whole coefficient packet", label));
    ring_read(ADDR_LAG, value);
    if (value !== case_lag(slot)) fail($sformatf("%s: LAG %0d, model %0d", label, value, case_lag(slot)));
    read_build(build);
    check_build(build, label);
    report_update(slot, value, status[SINGULAR]);
    lag_copy   = case_lag(slot);
    build_copy = build;
    wait_not_busy(label, 2000, status);
    expected = {4'h0, ignored, case_singular(slot), 1'b1, 1'b0};
    if (status !== expected) fail($sformatf("%s: STATUS %02h after the update, expected %02h", label, status, expected));
  endtask

  task automatic run_update(input int slot, input string label, output int build, output longint cycles);
    logic [7:0] status;
    longint     t3;
    int         packets_before;
    packets_before = packets_done;
    start_update(slot, label, t3);
    poll_done(label, 1'b0, status);
    check_done(slot, label, status, packets_before, 1'b0, build);
    cycles = case_singular(slot) ? 0 : last_beat_cycle - t3;
    $display("BENCH %s: %s, LAG %0d, BUILD_CYCLES %0d, %0d cycles from START to the last beat",
             label, case_names[slot], case_lag(slot), build, cycles);
  endtask

  task automatic simple_update(input string name);
    int     slot, build;
    longint cycles;
    load_case(name, slot);
    arm_sources(slot);
    run_update(slot, name, build, cycles);
  endtask

  // rst_n cut into an update, then the state it must leave
  task automatic cut_update(input string label, input int length = 5);
    logic [7:0] status, value;
    core_reset(length);
    read_status(status);
    wait_not_busy(label, 2000, status);
    if (status[DONE] || status[IGNORED])
      fail($sformatf("%s: STATUS %02h after an update cut by rst_n, expected neither DONE nor START_IGNORED",
                     label, status));
    ring_read(ADDR_LAG, value);
    if (value !== lag_copy) fail($sformatf("%s: LAG %0d after rst_n, copy was %0d", label, value, lag_copy));
    report_cut(label, $sformatf("STATUS %02h LAG %0d", status, value));
  endtask

  // 1: three back-to-back updates, capture ports kept busy
  task automatic test_workload();
    string  names[3] = '{"workload_a", "workload_b", "workload_c"};
    int     slots[3];
    int     build, build_max = 0;
    longint cycles, cycles_max = 0;
    for (int u = 0; u < 3; u++) load_case(names[u], slots[u]);
    source_gaps = 1'b0;
    bring_up();
    arm_sources(slots[0]);
    for (int u = 0; u < 3; u++) begin
      if (u < 2) queue_sources(slots[u + 1]);
      run_update(slots[u], names[u], build, cycles);
      if (build > build_max) build_max = build;
      if (cycles > cycles_max) cycles_max = cycles;
    end
    if (updates_started != 3) fail($sformatf("%0d updates started, expected 3", updates_started));
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE build_cycles %0d", build_max);
    $display("FIGURE update_cycles %0d", cycles_max);
  endtask

  // 2: saturating case under coefficient back-pressure with stalled source and receiver, and START while BUSY
  task automatic test_backpressure();
    int         s, a, build, packets_before;
    longint     t3;
    logic [7:0] status;
    load_case("saturate", s);
    load_case("random_lag7", a);
    bring_up();
    coef_ready_random = 1'b1;
    coef_stall_at   = 6;
    coef_stall_len  = 3000;
    arm_sources(s);
    packets_before = packets_done;
    start_update(s, "saturate", t3);

    wait (source_index[0] >= 200);
    source_hold = 1500;
    repeat (200) @(posedge clk);
    read_status(status);
    if (status != 8'h01) fail($sformatf("STATUS %02h with a stalled capture source, expected 01", status));

    wait (in_capture == 2'b00);
    repeat (1000) @(posedge clk);
    ring_start_may = 1'b0;
    ring_write(ADDR_CONTROL, 8'h01);
    ring_start_may = 1'b1;
    read_status(status);
    if (status != 8'h09) fail($sformatf("STATUS %02h after a START while BUSY, expected 09", status));

    wait (coef_stall_left > 0);
    repeat (1000) @(posedge clk);
    read_status(status);
    if (status != 8'h09) fail($sformatf("STATUS %02h with a stalled coefficient receiver, expected 09", status));
    poll_done("saturate", 1'b1, status);
    check_done(s, "saturate", status, packets_before, 1'b1, build);
    repeat (200) @(posedge clk);
    if (updates_started != 1) fail("the ignored START started an update");
    if (coef_stall_at >= 0) fail("bench: the long coefficient stall never happened");
    if (ready_gaps_seen == 0) fail("bench: no single-cycle gap in coef_tready met a valid beat");
    if (bursts_seen != 1) fail($sformatf("bench: %0d releases after a long coefficient stall, expected 1", bursts_seen));
    $display("BENCH backpressure: %0d single-cycle ready gaps met a valid beat, %0d releases after a long stall",
             ready_gaps_seen, bursts_seen);

    // the next accepted START clears START_IGNORED
    arm_sources(a);
    start_update(a, "after START_IGNORED", t3);
    wait (source_index[0] >= 100);
    cut_update("after START_IGNORED");
    repeat (100) @(posedge clk);
  endtask

  // 3: ring framing, forwarding and registers
  logic [7:0] run_bytes[$];

  task automatic push_run();
    if (!ring_tail_idle) void'(ring_push(1'b0, 8'h00));
    foreach (run_bytes[i]) void'(ring_push(1'b1, run_bytes[i]));
    void'(ring_push(1'b0, 8'h00));
  endtask

  task automatic read_all(output logic [7:0] values[8]);
    for (int a = 0; a < 8; a++) ring_read(7'(a), values[a]);
  endtask

  task automatic test_ring();
    logic [7:0] initial_values[8], after[8], value;
    int         tag, tag3;
    bring_up();
    read_all(initial_values);
    if (initial_values[ADDR_STATUS] !== 8'h00 || initial_values[ADDR_LAG] !== 8'h00 || initial_values[ADDR_BUILD0] !== 8'h00 ||
        initial_values[ADDR_BUILD1] !== 8'h00 || initial_values[ADDR_BUILD2] !== 8'h00)
      fail("registers after reset are not 0");
    for (int a = 8; a < 128; a++) ring_read(7'(a), value);

    // writes to read-only and unused registers, and to CONTROL without START
    foreach (initial_values[a]) if (a != ADDR_CONTROL) ring_write(7'(a), 8'($urandom) | 8'h01);
    for (int a = 8; a < 128; a += 7) ring_write(7'(a), 8'($urandom) | 8'h01);
    ring_write(ADDR_CONTROL, 8'hFE);
    read_all(after);
    foreach (after[a])
      if (after[a] !== initial_values[a]) fail($sformatf("register %02h changed from %02h to %02h", a, initial_values[a], after[a]));
    for (int a = 8; a < 128; a += 7) ring_read(7'(a), value);

    // frames for other nodes, some carrying this node's START frame as payload
    for (int n = 0; n < 256; n += 17) begin
      if (n == NODE_ID) continue;
      ring_frame_push(8'(n), NODE_ID, 8'h81, tag3, 8'h01);
      ring_frame_push(8'(n), {1'b1, ADDR_CONTROL}, 8'h01, tag3);
    end

    // runts
    run_bytes = '{NODE_ID};                           push_run();
    run_bytes = '{NODE_ID, 8'h81};                    push_run();
    run_bytes = '{NODE_ID, 8'h81, 8'h01};             push_run();
    // longer runs
    run_bytes = '{NODE_ID, 8'h81, 8'h01, 8'h00, 8'h00};                    push_run();
    run_bytes = '{NODE_ID, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};             push_run();
    run_bytes = '{8'h09, NODE_ID, 8'h81, 8'h01, 8'h00};                    push_run();
    run_bytes = '{NODE_ID, 8'h81, 8'h01, 8'h00, NODE_ID, 8'h81, 8'h01, 8'h00}; push_run();
    // A node whose byte count wraps past 4 instead of stopping would take the last four bytes
    // of these runs as a frame, a read of ID and a START.
    run_bytes = '{NODE_ID, 8'h00, 8'h00, 8'h00, 8'h00, NODE_ID, 8'h00, 8'h00, 8'h00}; push_run();
    run_bytes = '{NODE_ID, 8'h81, 8'h01, 8'h00, 8'h00, NODE_ID, 8'h81, 8'h01, 8'h00}; push_run();
    run_bytes = '{8'h09, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                  NODE_ID, 8'h81, 8'h01, 8'h00};                            push_run();
    // gaps in valid
    run_bytes = '{NODE_ID, 8'h81};  push_run();  run_bytes = '{8'h01, 8'h00};          push_run();
    run_bytes = '{NODE_ID};         push_run();  run_bytes = '{8'h81, 8'h01, 8'h00};   push_run();
    run_bytes = '{NODE_ID, 8'h81, 8'h01}; push_run(); run_bytes = '{8'h00};           push_run();
    ring_idle(3);

    // back-to-back frames sharing their idle cycles
    for (int i = 0; i < 24; i++) begin
      case (i % 4)
        0: ring_frame_push(NODE_ID, {1'b0, ADDR_ID}, 8'($urandom), tag3);
        1: ring_frame_push(8'h09, NODE_ID, 8'h81, tag3);
        2: ring_frame_push(NODE_ID, {1'b0, ADDR_LANES}, 8'($urandom), tag3);
        default: ring_frame_push(NODE_ID, {1'b1, 7'h20 + 7'(i)}, 8'($urandom), tag3);
      endcase
    end
    ring_wait_tag(tag3);

    // ring_rst_n released in each byte of a frame, in back-to-back bait traffic
    for (int position = 0; position < 5; position++) begin
      int first;
      first = ring_tag_next;
      for (int f = 0; f < 6; f++) begin
        // bait: a node counting bytes instead of idles would take 05 81 01 as a START
        if (f % 2 == 0) ring_frame_push(8'h09, NODE_ID, 8'h81, tag3, 8'h01);
        else ring_frame_push(NODE_ID, {1'b0, ADDR_ID}, 8'h01, tag3);
      end
      // frame f is tags first + 5f to first + 5f + 3, then its idle; release in byte 0 to 3 or the idle of frame 2
      for (int i = 0; i < ring_queue.size(); i++)
        if (ring_queue[i].tag >= first + 5 + position && ring_queue[i].tag < first + 10 + position)
          ring_queue[i].rst_n = 1'b0;
      for (int f = 0; f < 4; f++) ring_frame_push(NODE_ID, {1'b0, ADDR_ID}, 8'h00, tag3);
      ring_wait_tag(tag3);
    end

    // random traffic, START never written
    for (int i = 0; i < 400; i++) begin
      int choice;
      choice = $urandom % 8;
      if (choice == 0) ring_frame_push(NODE_ID, {1'b0, 7'($urandom % 10)}, 8'($urandom), tag3);
      else if (choice == 1) begin
        value = 8'($urandom);
        if (value[6:0] == ADDR_CONTROL) value[0] = 1'b0;
        ring_frame_push(NODE_ID, {1'b1, value[6:0]}, value[6:0] == ADDR_CONTROL ? 8'hFE : 8'($urandom), tag3);
      end else begin
        value = ($urandom % 4 == 0) ? NODE_ID : 8'($urandom);
        if (value == 8'h81) value = 8'h80;
        tag = ring_push(($urandom % 3) != 0, value);
      end
      while (ring_queue.size() > 40) @(posedge ring_clk);
    end
    ring_idle(8);

    read_all(after);
    foreach (after[a])
      if (after[a] !== initial_values[a]) fail($sformatf("register %02h changed from %02h to %02h", a, initial_values[a], after[a]));
    repeat (100) @(posedge clk);
    if (updates_started != 0) fail($sformatf("%0d updates started in the ring run", updates_started));
    if (starts_written != 0) fail("bench: the ring run wrote a START");
    $display("BENCH ring: %0d frames answered, %0d ring cycles", frames_answered, ring_cycle);
  endtask

  // 4: rst_n alone
  task automatic test_reset_core();
    int         a, b, build, tag3, cut_before, packets_before, offset, ignored_seen = 0, started_seen = 0;
    longint     t3, solve_start, first_valid_rel;
    string      label;
    logic [7:0] status, value;
    load_case("random_lag7", a);
    load_case("peak_elsewhere", b);
    bring_up();

    // rst_n in each clk cycle of the START handshake
    for (int m = 0; m <= 40; m++) begin
      int opened, length;
      opened = updates_started;
      arm_sources(a);
      coef_arm(a);
      ring_frame_push(NODE_ID, {1'b1, ADDR_CONTROL}, 8'h01, tag3);
      wait (last_driven_tag >= tag3);
      t3 = clk_cycle;
      // the release comes after the write has taken effect
      length = (m < 9) ? 13 - m : 4;
      core_reset_at(t3 + m, length);
      wait (rst_at_cycle < 0 && rst_left == 0);
      read_status(status);
      wait_not_busy($sformatf("START handshake, rst_n at +%0d", m), 2000, status);
      if (status[IGNORED]) begin
        ignored_seen++;
        if (m >= 4) fail($sformatf("rst_n at +%0d: a START written while idle was ignored", m));
      end
      if (status[DONE]) fail($sformatf("rst_n at +%0d: STATUS %02h shows DONE for a cut update", m, status));
      if (updates_started > opened) begin
        started_seen++;
        report_cut($sformatf("rst_n at +%0d of the START handshake", m), $sformatf("STATUS %02h", status));
      end
      repeat (60) @(posedge clk);
    end
    $display("BENCH START handshake: %0d of 41 cut updates had started, %0d STARTs ignored",
             started_seen, ignored_seen);

    // START written during rst_n
    core_reset_at(clk_cycle + 1, 500);
    ring_idle(10);
    read_status(status);
    if (!status[BUSY]) fail($sformatf("STATUS %02h during rst_n, expected BUSY", status));
    ring_start_may = 1'b0;
    ring_write(ADDR_CONTROL, 8'h01);
    ring_start_may = 1'b1;
    read_status(status);
    if (!status[BUSY] || !status[IGNORED]) fail($sformatf("STATUS %02h after a START in rst_n, expected BUSY and START_IGNORED", status));
    wait (rst_at_cycle < 0 && rst_left == 0);
    wait_not_busy("START in rst_n", 2000, status);
    if (status != 8'h08) fail($sformatf("STATUS %02h after a START in rst_n, expected 08", status));
    repeat (100) @(posedge clk);

    // rst_n in the middle of each phase; the next update uses the same case
    arm_sources(b);
    start_update(b, "mid-capture", t3);
    wait (source_index[0] >= 200);
    cut_update("mid-capture");

    start_update(b, "mid-alignment", t3);
    wait (in_capture == 2'b00);
    repeat (2000) @(posedge clk);
    cut_update("mid-alignment");
    arm_sources(b);

    start_update(b, "mid-build", t3);
    wait (in_capture == 2'b00);
    repeat (((32 + lanes - 1) / lanes) * 513 + 1100 + 256 * ((TERMS + lanes - 1) / lanes)) @(posedge clk);
    cut_update("mid-build");
    arm_sources(b);

    coef_stall_at  = 5;
    coef_stall_len = 1000000;
    cut_before = packets_cut;
    start_update(b, "mid-output", t3);
    wait (coef_stall_left > 0);
    repeat (50) @(posedge clk);
    cut_update("mid-output");
    coef_stall_left = 0;
    if (packets_cut != cut_before + 1 || last_cut_beats != 5)
      fail($sformatf("mid-output: the cut packet had %0d beats, expected 5", last_cut_beats));

    // whole packet after the cut, rst_n once DONE has been up for more than a ring_clk period,
    // then rst_n across LAG reads
    arm_sources(a);
    packets_before = packets_done;
    rst_after_last_beat = LATE_RESET;
    start_update(a, "after the cut", t3);
    poll_done("after the cut", 1'b0, status);
    check_done(a, "after the cut", status, packets_before, 1'b0, build);
    first_valid_rel = first_valid_cycle - ((capture_end[0] > capture_end[1]) ? capture_end[0] : capture_end[1]);
    for (int o = 0; o < 8; o++) begin
      ring_frame_push(NODE_ID, {1'b0, ADDR_LAG}, 8'h00, tag3);
      wait (last_driven_tag >= tag3 - 3);
      core_reset_at(clk_cycle + 4 * o, 4);
      ring_wait_tag(tag3);
      value = out_data_by_tag[tag3 % TN];
      if (value !== lag_copy) fail($sformatf("LAG read across rst_n (+%0d): %0d, expected %0d", 4 * o, value, lag_copy));
      wait (rst_at_cycle < 0 && rst_left == 0);
      read_status(status);
      if (!status[DONE] || status[SINGULAR]) fail($sformatf("STATUS %02h after rst_n, the ring's copy of DONE was lost", status));
    end
    wait_not_busy("LAG reads", 2000, status);
    read_build(build);
    if (build != build_copy) fail($sformatf("BUILD_CYCLES %0d after rst_n, copy was %0d", build, build_copy));

    // the solve lies between the build and the first coefficient of the update above
    solve_start = ((32 + lanes - 1) / lanes) * 513 + 1030 + build_copy + 200;
    if (first_valid_rel < solve_start + 400)
      fatal($sformatf("bench: first coefficient %0d cycles after the capture, no room for a cut in the solve",
                      first_valid_rel));
    arm_sources(b);
    start_update(b, "mid-solve", t3);
    wait (in_capture == 2'b00);
    repeat ((solve_start + first_valid_rel) / 2) @(posedge clk);
    if (first_valid_seen) fail("bench: the cut meant for the solve came after the first coefficient");
    cut_update("mid-solve");

    // rst_n before DONE rises in the clk domain, which leaves no DONE and the old copy
    offset = EARLY_RESET_LAST - seed % 8;
    label  = $sformatf("rst_n %0d cycles after the last beat", offset);
    arm_sources(b);
    packets_before = packets_done;
    start_update(b, label, t3);
    wait (packets_done > packets_before);
    core_reset_at(last_beat_cycle + offset, 5);
    wait (rst_at_cycle < 0 && rst_left == 0);
    wait_not_busy(label, 2000, status);
    ring_read(ADDR_LAG, value);
    read_build(build);
    if (status != 8'h00 || value !== lag_copy || build != build_copy)
      fail($sformatf("%s: STATUS %02h, LAG %0d, BUILD_CYCLES %0d, expected 00 and the old copy, LAG %0d, BUILD_CYCLES %0d",
                     label, status, value, build, lag_copy, build_copy));
    report_cut(label, $sformatf("STATUS %02h LAG %0d", status, value));
    repeat (100) @(posedge clk);
  endtask

  // 5: ring_rst_n alone
  task automatic test_reset_ring();
    int         a, b, build, tag3, packets_before, started_seen = 0;
    longint     t3;
    logic [7:0] status, value;
    load_case("random_lag7", a);
    load_case("peak_elsewhere", b);
    bring_up();

    // ring_rst_n in each ring cycle of the START handshake, from byte 3 on
    for (int position = 0; position < 10; position++) begin
      int opened, first;
      opened = updates_started;
      arm_sources(a);
      coef_arm(a);
      ring_frame_push(NODE_ID, {1'b1, ADDR_CONTROL}, 8'h01, tag3);
      for (int i = 0; i < position + 2; i++) void'(ring_push(1'b0, 8'h00));
      for (int i = 0; i < ring_queue.size(); i++)
        if (ring_queue[i].tag >= tag3 + position && ring_queue[i].tag < tag3 + position + 4)
          ring_queue[i].rst_n = 1'b0;
      // access from the first cycle after the reset, then one that must be answered
      void'(ring_push(1'b0, 8'h00));
      ring_frame_push(NODE_ID, {1'b0, ADDR_ID}, 8'h00, tag3);
      ring_read(ADDR_ID, value);
      repeat (100) @(posedge clk);
      if (updates_started > opened) begin
        started_seen++;
        read_status(status);
        if (!status[BUSY] || status[DONE])
          fail($sformatf("ring_rst_n at byte 3 + %0d: STATUS %02h while the update runs", position, status));
        core_reset(5);
      end
      wait_not_busy($sformatf("ring_rst_n at byte 3 + %0d", position), 2000, status);
      if (status != 8'h00) fail($sformatf("ring_rst_n at byte 3 + %0d: STATUS %02h, expected 00", position, status));
      if (updates_started > opened)
        report_cut($sformatf("ring_rst_n at byte 3 + %0d, then rst_n", position), $sformatf("STATUS %02h", status));
    end
    $display("BENCH START handshake: %0d of 10 STARTs cut by ring_rst_n had started an update", started_seen);

    // ring_rst_n during an update
    arm_sources(b);
    packets_before = packets_done;
    start_update(b, "ring_rst_n in an update", t3);
    wait (in_capture == 2'b00);
    repeat (10000) @(posedge clk);
    ring_start_may = 1'b0;
    ring_write(ADDR_CONTROL, 8'h01);
    ring_start_may = 1'b1;
    read_status(status);
    if (status != 8'h09) fail($sformatf("STATUS %02h after a START while BUSY, expected 09", status));
    ring_reset_push(5);
    void'(ring_push(1'b0, 8'h00));
    ring_frame_push(NODE_ID, {1'b0, ADDR_ID}, 8'h00, tag3);
    read_status(status);
    if (status != 8'h01) fail($sformatf("STATUS %02h after ring_rst_n in an update, expected 01", status));
    ring_read(ADDR_LAG, value);
    read_build(build);
    if (value != 0 || build != 0) fail($sformatf("LAG %0d, BUILD_CYCLES %0d after ring_rst_n, expected 0", value, build));
    poll_done("ring_rst_n in an update", 1'b0, status);
    check_done(b, "ring_rst_n in an update", status, packets_before, 1'b0, build);

    // ring_rst_n after DONE: the copy is taken again
    ring_reset_push(4);
    void'(ring_push(1'b0, 8'h00));
    ring_frame_push(NODE_ID, {1'b0, ADDR_ID}, 8'h00, tag3);
    wait_not_busy("ring_rst_n after DONE", 200, status);
    if (status != 8'h02) fail($sformatf("STATUS %02h after ring_rst_n after DONE, expected 02", status));
    ring_read(ADDR_LAG, value);
    read_build(build);
    if (value !== lag_copy || build != build_copy)
      fail($sformatf("after ring_rst_n: LAG %0d, BUILD_CYCLES %0d, expected %0d and %0d", value, build, lag_copy, build_copy));
  endtask

  // 6: both resets at their minimum length, alone, together and overlapping
  task automatic reset_settle(input string label);
    logic [7:0] status;
    for (int i = 0; i < 3; i++) ring_read(ADDR_ID, status);
    wait_not_busy(label, 2000, status);
    if (status != 8'h00) fail($sformatf("%s: STATUS %02h, expected 00", label, status));
  endtask

  task automatic test_reset_min();
    int tag;
    bring_up(4, 4);

    core_reset(4);
    reset_settle("rst_n alone");

    ring_reset_push(4);
    reset_settle("ring_rst_n alone");

    ring_idle(1);
    tag = ring_push(1'b0, 8'h00, 1'b0);
    ring_reset_push(3);
    wait (last_driven_tag >= tag);
    core_reset(4);
    reset_settle("both together");

    // rst_n first: it starts about 14 ns before ring_rst_n and ends about 21 ns into it
    ring_idle(1);
    tag = ring_push(1'b0, 8'h00);
    ring_reset_push(4);
    wait (last_driven_tag >= tag);
    repeat (2) @(posedge clk);
    core_reset(4);
    reset_settle("rst_n, then ring_rst_n");

    // ring_rst_n first: rst_n starts about 14 ns before its end and outlasts it
    ring_idle(1);
    ring_reset_push(3);
    tag = ring_push(1'b0, 8'h00, 1'b0);
    wait (last_driven_tag >= tag);
    repeat (2) @(posedge clk);
    core_reset(4);
    reset_settle("ring_rst_n, then rst_n");

    // coef_tready low from before the packet, then three beats back to back
    coef_hold_first = 1'b1;
    simple_update("random_lag7");
    if (bursts_seen != 1) fail($sformatf("bench: %0d releases after a long coefficient stall, expected 1", bursts_seen));
  endtask

  // 7: all-zero capture, STATUS and LAG polled back to back
  task automatic test_singular();
    int          z, build, tag3, reads = 0, done_reads = 0, lags_after_done = 0, packets_before;
    longint      t3, start;
    logic [7:0]  status, old_lag, new_lag;
    logic        done_seen = 1'b0, finished = 1'b0, new_lag_seen = 1'b0;
    read_record_t record;
    load_case("zero", z);
    bring_up();
    // the old copy must differ from the zero case's in LAG and SINGULAR
    if (updates_started == 0 || lag_copy == case_lag(z)) simple_update("random_lag7");
    old_lag = lag_copy;
    new_lag = case_lag(z);

    arm_sources(z);
    packets_before = packets_done;
    start_update(z, "zero", t3);
    read_log.delete();
    read_log_on = 1'b1;
    start = clk_cycle;
    while (!finished) begin
      while (ring_queue.size() < 12) begin
        ring_frame_push(NODE_ID, {1'b0, ADDR_STATUS}, 8'h00, tag3);
        ring_frame_push(NODE_ID, {1'b0, ADDR_STATUS}, 8'h00, tag3);
        ring_frame_push(NODE_ID, {1'b0, ADDR_LAG}, 8'h00, tag3);
      end
      @(posedge ring_clk);
      while (read_log.size() > 0) begin
        record = read_log.pop_front();
        if (record.addr == ADDR_STATUS) begin
          reads++;
          if (!done_seen) begin
            if (record.value[SINGULAR] && !record.value[DONE])
              fail($sformatf("STATUS %02h: SINGULAR without DONE", record.value));
            if (record.value[DONE]) begin
              done_seen = 1'b1;
              if (!record.value[SINGULAR]) fail($sformatf("STATUS %02h: DONE with a stale SINGULAR", record.value));
            end else begin
              if (!record.value[BUSY]) fatal($sformatf("STATUS %02h: BUSY fell without DONE", record.value));
              if (new_lag_seen) fail("LAG changed before DONE");
            end
          end else begin
            done_reads++;
            if (record.value[3:1] != 3'b011) fail($sformatf("STATUS %02h after DONE, expected DONE and SINGULAR", record.value));
            if (!record.value[BUSY] && lags_after_done >= 2) finished = 1'b1;
          end
        end else if (record.addr == ADDR_LAG) begin
          if (record.value !== old_lag && record.value !== new_lag)
            fail($sformatf("LAG %0d, neither the old %0d nor the new %0d", record.value, old_lag, new_lag));
          if (record.value === new_lag) new_lag_seen = 1'b1;
          else if (done_seen) fail($sformatf("LAG %0d after DONE is stale", record.value));
          if (done_seen) lags_after_done++;
        end
      end
      if (clk_cycle - start > 200000) fatal("zero: no DONE after 200000 cycles");
    end
    read_log_on = 1'b0;
    ring_idle(20);
    $display("BENCH singular: %0d STATUS reads, %0d after DONE", reads, done_reads);
    if (reads < 100) fail("bench: too few STATUS reads in the singular run");
    if (packets_done != packets_before) fail("a singular solve sent coefficients");
    check_done(z, "zero", 8'h06, packets_before, 1'b0, build);
  endtask

  // 8: lag search edges, back to back. near_tie comes last, so that the singular run that follows
  // finds a LAG copy (13) other than the zero case's and needs no update of its own first.
  task automatic test_lags();
    bring_up();
    simple_update("peak_elsewhere");
    simple_update("lag30");
    simple_update("lag31");
    simple_update("lag0");
    simple_update("tie");
    simple_update("close_lags");
    simple_update("cancel");
    simple_update("near_tie");
  endtask

  // 9: lost starts, BUSY held through the whole four-phase handshake
  // First edge after time t, searched from edge index first. An edge within 5 ps of t leaves the
  // order of the two clocks to the simulator, so the caller drops that case.
  function automatic longint ring_edge_after(real t, longint first, inout logic unclear);
    for (longint m = first; m <= ring_cycle; m++) begin
      if (ring_edge_time[m % TN] > t - 0.005 && ring_edge_time[m % TN] < t + 0.005) unclear = 1'b1;
      if (ring_edge_time[m % TN] > t) return m;
    end
    unclear = 1'b1;
    return ring_cycle;
  endfunction

  function automatic longint clk_edge_after(real t, longint first, inout logic unclear);
    for (longint c = first; c <= clk_cycle; c++) begin
      if (clk_edge_time[c % 4096] > t - 0.005 && clk_edge_time[c % 4096] < t + 0.005) unclear = 1'b1;
      if (clk_edge_time[c % 4096] > t) return c;
    end
    unclear = 1'b1;
    return clk_cycle;
  endfunction

  // Last ring edge whose STATUS answer must still show BUSY when rst_n ended at clk edge c0 with the
  // START request up. The clk domain leaves reset after c0 + 2, the request synchronizer and the
  // acknowledge register raise the acknowledge after c0 + 5, the ring side sees it two edges after
  // that and drops the request, and the fall takes the same path back. The answer at edge A reads
  // BUSY as it was after edge A - 1.
  function automatic longint busy_until(longint c0, longint ring_first, inout logic unclear);
    longint seen, fall, back;
    seen = ring_edge_after(clk_edge_time[(c0 + 5) % 4096], ring_first, unclear) + 1;
    fall = clk_edge_after(ring_edge_time[(seen + 1) % TN], c0, unclear) + 2;
    back = ring_edge_after(clk_edge_time[fall % 4096], seen, unclear) + 1;
    return back + 1;
  endfunction

  task automatic test_handshake();
    int          tag3, opened, checked = 0, at_edge = 0, skipped = 0;
    longint      ring_first, last_busy, limit;
    logic [7:0]  status;
    logic        unclear, falling;
    read_record_t record;
    bring_up();

    for (int i = 0; i < 185; i++) begin
      wait_not_busy("lost start", 2000, status);
      opened = updates_started;
      ring_first = ring_cycle;
      ring_frame_push(NODE_ID, {1'b1, ADDR_CONTROL}, 8'h01, tag3);
      wait (last_driven_tag >= tag3);
      // The request must already be up when the reset ends, so that the clk side never sees it low.
      core_reset_at(clk_cycle + 2, 14 + i % 37);
      for (int k = 0; k < (i / 37) % 5; k++) void'(ring_push(1'b0, 8'h00));

      // STATUS back to back until BUSY has been low for a while
      read_log.delete();
      read_log_on = 1'b1;
      falling = 1'b0;
      limit   = 0;
      while (limit == 0 || ring_cycle < limit) begin
        while (ring_queue.size() < 12) ring_frame_push(NODE_ID, {1'b0, ADDR_STATUS}, 8'h00, tag3);
        @(posedge ring_clk);
        if (limit == 0 && rst_at_cycle < 0 && rst_left == 0) limit = ring_cycle + 60;
      end
      ring_wait_tag(tag3);
      read_log_on = 1'b0;

      unclear   = 1'b0;
      last_busy = busy_until(release_cycle, ring_first, unclear);
      if (unclear) skipped++;
      while (read_log.size() > 0) begin
        record = read_log.pop_front();
        if (record.addr != ADDR_STATUS) continue;
        if (record.value[DONE] || record.value[IGNORED])
          fail($sformatf("lost start %0d: STATUS %02h, expected neither DONE nor START_IGNORED", i, record.value));
        if (!record.value[BUSY]) falling = 1'b1;
        else if (falling) fail($sformatf("lost start %0d: BUSY rose again after it fell", i));
        if (unclear || record.edge_index > last_busy) continue;
        checked++;
        if (record.edge_index >= last_busy - 1) at_edge++;
        if (!record.value[BUSY])
          fail($sformatf("lost start %0d: BUSY fell at ring edge %0d, %0d edges before the acknowledge can have fallen",
                         i, record.edge_index, last_busy + 1 - record.edge_index));
      end
      if (!falling) fail($sformatf("lost start %0d: BUSY never fell", i));
      if (updates_started != opened) fail($sformatf("lost start %0d: a request that met rst_n started an update", i));
    end
    $display("BENCH handshake: %0d STATUS answers checked, %0d in the last two edges of the handshake, %0d cases dropped",
             checked, at_edge, skipped);
    if (at_edge < 40) fail("bench: too few STATUS answers near the end of the handshake");
  endtask

  task automatic run_one(input string name);
    case (name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "ring":         test_ring();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_min":    test_reset_min();
      "singular":     test_singular();
      "lags":         test_lags();
      "handshake":    test_handshake();
      default:        fatal($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one name or several joined by commas, run in order in one simulation
  task automatic run_test();
    int first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        run_one(test.substr(first, i - 1));
        first = i + 1;
      end
    repeat (20) @(posedge clk);
  endtask

  // run time limits, in clk cycles; an update is about 106,000 at one lane
  function automatic longint watchdog_limit(input string name);
    case (name)
      "workload":   return 500000;
      "reset_core": return 1200000;
      "lags":       return 1200000;
      "ring":       return 100000;
      default:      return 400000;
    endcase
  endfunction

  task automatic watchdog();
    longint limit = 0;
    int     first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        limit += watchdog_limit(test.substr(first, i - 1));
        first = i + 1;
      end
    repeat (limit) @(posedge clk);
    fatal($sformatf("watchdog: %s still running after %0d cycles", test, limit));
  endtask
