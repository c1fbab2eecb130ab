// Core clock side: capture sources, capture and coefficient monitors, rst_n driver

  // capture sources, 0 transmit and 1 feedback
  int         source_slot  [2] = '{-1, -1};
  int         source_next  [2] = '{-1, -1};
  int         source_index [2] = '{0, 0};
  int         source_gap   [2] = '{0, 0};
  logic       source_gaps      = 1'b1;
  int         source_hold      = 0;

  logic [1:0] in_capture  = 2'b00;
  logic [1:0] ready_seen  = 2'b00;
  longint     capture_end [2];
  int         updates_started = 0;

  // coefficient receiver
  logic        coef_expect     = 1'b0;
  logic [31:0] coef_received [16];
  int          coef_received_count = 0;
  int          coef_slot       = 0;
  int          coef_beat       = 0;
  int          packets_done    = 0;
  int          packets_cut     = 0;
  int          last_cut_beats  = 0;
  longint      last_beat_cycle = 0;
  logic        coef_ready_random = 1'b0;
  int          coef_stall_at   = -1;
  int          coef_stall_len  = 0;
  int          coef_stall_left = 0;
  int          ready_gaps_seen = 0;
  logic        prev_valid      = 1'b0;
  logic        prev_ready      = 1'b0;
  logic        prev_last       = 1'b0;
  logic [31:0] prev_data       = '0;
  logic [1:0]  ready_history   = '0;
  longint      first_valid_cycle = 0;
  logic        first_valid_seen  = 1'b0;

  // After a stall of LONG_STALL edges or more with a beat on the port, the beats that wait
  // (three, or fewer at the end of the packet) must be taken on the next edges with coef_tready
  // high. The stall is far longer than the solver needs to fill the three places.
  localparam int LONG_STALL = 2000;
  logic        coef_hold_first  = 1'b0;
  int          coef_wait        = 0;
  int          burst_due        = 0;
  int          burst_edge       = 0;
  int          burst_stall      = 0;
  int          bursts_seen      = 0;

  // STATUS answers with DONE, as far as the clk side has taken them
  int          done_answers_seen = 0;

  // rst_n driver and its synchronizer as seen from outside
  longint rst_at_cycle    = -1;
  int     rst_at_length   = 0;
  int     rst_left        = 20;
  int     core_low_count  = 0;
  int     core_high_count = 0;
  int     core_last_low   = 0;
  longint release_cycle   = -1;
  real    clk_edge_time [4096];

  // power-up guard
  int     core_power_up_low = 0;
  logic   core_judged       = 1'b0;

  localparam int START_LATENCY_LIMIT = 40;

  // DONE rises in the clk domain on the 18th edge after the one that takes the last beat. The
  // driver's rst_n is low from the edge after the one it is set for, so an offset of 15 or less
  // cuts the update before DONE. An offset of 24 leaves DONE up for more than a ring_clk period.
  localparam int EARLY_RESET_LAST = 15;
  localparam int LATE_RESET       = 24;
  int            rst_after_last_beat = 0;

  function automatic void arm_sources(int slot);
    for (int p = 0; p < 2; p++) begin
      source_slot[p]  = slot;
      source_next[p]  = -1;
      source_index[p] = 0;
    end
  endfunction

  function automatic void queue_sources(int slot);
    for (int p = 0; p < 2; p++) source_next[p] = slot;
  endfunction

  function automatic logic [31:0] source_word(int p);
    return case_word(source_slot[p], p * WORD_FB + source_index[p]);
  endfunction

  function automatic void source_advance(int p);
    if (source_next[p] >= 0) begin
      source_slot[p] = source_next[p];
      source_next[p] = -1;
    end else begin
      source_slot[p] = -1;
    end
    source_index[p] = 0;
  endfunction

  function automatic void reset_abort();
    in_capture = 2'b00;
    source_index[0] = 0;
    source_index[1] = 0;
    if (coef_beat > 0) begin
      packets_cut++;
      last_cut_beats = coef_beat;
    end
    coef_beat   = 0;
    coef_expect = 1'b0;
    coef_wait   = 0;
    burst_due   = 0;
  endfunction

  function automatic void coef_arm(int slot);
    coef_slot   = slot;
    coef_beat   = 0;
    coef_expect = !case_singular(slot);
    first_valid_seen = 1'b0;
    coef_received_count = 0;
  endfunction

  // rst_n low for a number of cycles from a given clk cycle
  function automatic void core_reset_at(longint cycle, int length);
    rst_at_cycle  = cycle;
    rst_at_length = length;
  endfunction

  task automatic core_reset(input int length);
    core_reset_at(clk_cycle + 1, length);
    wait (rst_at_cycle < 0 && rst_left == 0);
  endtask

  always @(posedge clk) begin
    logic [1:0] ready, offered, taken;
    logic       zero_window, abort, valid, ready_out, beat_taken;
    int         beat_before;

    clk_cycle++;
    clk_edge_time[clk_cycle % 4096] = $realtime;
    ready   = {fb_tready === 1'b1, tx_tready === 1'b1};
    offered = {fb_tvalid, tx_tvalid};
    taken   = 2'b00;
    abort   = 1'b0;
    beat_taken  = 1'b0;
    beat_before = coef_beat;

    // reset window: outputs are low from the third edge of rst_n to the third edge after it
    if (!rst_n) begin
      core_low_count++;
      core_high_count = 0;
    end else begin
      if (core_high_count == 0) core_last_low = core_low_count;
      core_low_count = 0;
      core_high_count++;
    end
    zero_window = (!rst_n && core_low_count >= 3) || (rst_n && core_last_low >= 3 && core_high_count <= 3);

    // No sample can be in a lane, nor an operation in the FMA, from the end of a reset, or from the
    // end of the solve (seen as the first coefficient or a DONE), until both captures have ended.
    if (lanes_quiet && lane_gates > 0) quiet_cycles++;
    if (core_judged && rst_n && core_high_count == 1 && core_last_low >= 3) lanes_quiet = 1'b1;
    if (done_answers != done_answers_seen) begin
      done_answers_seen = done_answers;
      lanes_quiet = 1'b1;
    end

    // The flops start at any value, so nothing is judged before the power-up reset has been held
    // for its minimum length. Releasing it sooner leaves the outputs undefined, so the run stops.
    if (!core_judged) begin
      if (core_power_up_low >= POWER_UP_EDGES) core_judged = 1'b1;
      else if (rst_n !== 1'b0) fatal($sformatf("bench: rst_n released after %0d of %0d clk edges from power-up",
                                               core_power_up_low, POWER_UP_EDGES));
      else core_power_up_low++;
    end

    if (!core_judged || zero_window) begin
      if (core_judged && (tx_tready !== 1'b0 || fb_tready !== 1'b0 || coef_tvalid !== 1'b0))
        fail($sformatf("in rst_n: tx_tready %b, fb_tready %b, coef_tvalid %b, all must be low",
                       tx_tready, fb_tready, coef_tvalid));
      if (core_low_count == 3) begin
        reset_abort();
        abort = 1'b1;
      end
      prev_valid = 1'b0;
    end else begin
      // update start: both capture ports open together
      if (in_capture == 2'b00 && ready != 2'b00) begin
        if (ready != 2'b11)
          fail($sformatf("capture ports opened apart: tx_tready %b, fb_tready %b", ready[0], ready[1]));
        else if (ready_seen != 2'b00)
          fail("tready stayed high after the 512th beat");
        else begin
          if (!start_pending) fail("an update started without a START (tx_tready and fb_tready rose)");
          start_pending = 1'b0;
          updates_started++;
          in_capture = 2'b11;
          if (source_index[0] != 0 || source_index[1] != 0) fail("bench: capture source not at beat 0");
        end
      end else begin
        for (int p = 0; p < 2; p++)
          if (ready[p] && !in_capture[p])
            fail($sformatf("%s_tready high outside the capture (after beat 512 or before a START)",
                           p ? "fb" : "tx"));
      end

      // capture beats
      for (int p = 0; p < 2; p++)
        if (offered[p] && ready[p] && in_capture[p]) begin
          taken[p] = 1'b1;
          source_index[p]++;
          if (source_index[p] == 512) begin
            in_capture[p] = 1'b0;
            capture_end[p] = clk_cycle;
            source_advance(p);
            if (in_capture == 2'b00) lanes_quiet = 1'b0;
          end
        end

      // coefficient beats
      if (coef_tvalid === 1'b1) lanes_quiet = 1'b1;
      if (coef_tvalid === 1'b1 && !first_valid_seen) begin
        first_valid_seen  = 1'b1;
        first_valid_cycle = clk_cycle;
      end
      if (coef_tvalid === 1'b1 && coef_tready) begin
        if (!coef_expect)
          fail($sformatf("coefficient beat %0h with no packet due (beat %0d)", coef_tdata, coef_beat));
        else begin
          beat_taken = 1'b1;
          coef_received[coef_beat] = coef_tdata;
          coef_received_count = coef_beat + 1;
          if (coef_tdata !== case_word(coef_slot, WORD_COEF + coef_beat))
            fail($sformatf("%s coefficient %0d: coef_tdata %08h, model %08h", case_names[coef_slot],
                           coef_beat, coef_tdata, case_word(coef_slot, WORD_COEF + coef_beat)));
          if (coef_tlast !== (coef_beat == 15))
            fail($sformatf("%s coefficient %0d: coef_tlast %b", case_names[coef_slot], coef_beat, coef_tlast));
          coef_beat++;
          if (coef_beat == 16) begin
            packets_done++;
            last_beat_cycle = clk_cycle;
            if (rst_after_last_beat > 0) core_reset_at(clk_cycle + rst_after_last_beat, 5);
            rst_after_last_beat = 0;
            coef_beat   = 0;
            coef_expect = 1'b0;
          end
        end
      end

      // release after a long stall: one waiting beat on every edge with coef_tready high
      if (coef_tready) begin
        if (coef_wait >= LONG_STALL) begin
          burst_due   = (16 - beat_before < 3) ? 16 - beat_before : 3;
          burst_edge  = 0;
          burst_stall = coef_wait;
          bursts_seen++;
        end
        if (burst_due > 0) begin
          burst_edge++;
          if (beat_taken) burst_due--;
          else begin
            fail($sformatf("coefficient beat %0d not taken on edge %0d with coef_tready high after a stall of %0d cycles",
                           coef_beat, burst_edge, burst_stall));
            burst_due = 0;
          end
        end
        coef_wait = 0;
      end else if (coef_tvalid === 1'b1) coef_wait++;

      if (prev_valid && !prev_ready &&
          (coef_tvalid !== 1'b1 || coef_tdata !== prev_data || coef_tlast !== prev_last))
        fail($sformatf("coefficient beat %0d: valid, data or last changed before the handshake", coef_beat));
      if (coef_tvalid === 1'b1 && ready_history == 2'b10 && coef_tready) ready_gaps_seen++;
      prev_valid = (coef_tvalid === 1'b1);
      prev_ready = coef_tready;
      prev_data  = coef_tdata;
      prev_last  = coef_tlast;
    end
    ready_seen = ready;
    ready_history = {ready_history[0], coef_tready};

    // a START that opened nothing is a lost start
    if (start_pending && clk_cycle - start_pending_clk > START_LATENCY_LIMIT) start_pending = 1'b0;

    // capture sources: a beat stays offered until it is taken
    if (source_hold > 0) source_hold--;
    for (int p = 0; p < 2; p++) begin
      if (abort || !offered[p] || taken[p]) begin
        valid = 1'b0;
        if (source_slot[p] >= 0 && source_hold == 0) begin
          if (abort || !source_gaps) valid = 1'b1;
          else if (source_gap[p] > 0) source_gap[p]--;
          else if ($urandom % 64 == 0) source_gap[p] = 10 + $urandom % 40;
          else valid = ($urandom % 4 != 0);
        end
      end else valid = 1'b1;
      if (p == 0) begin
        tx_tvalid <= valid;
        tx_tdata  <= valid ? source_word(0) : $urandom;
      end else begin
        fb_tvalid <= valid;
        fb_tdata  <= valid ? source_word(1) : $urandom;
      end
    end

    // coefficient receiver
    if (coef_hold_first) begin
      ready_out = 1'b0;
      if (first_valid_seen && clk_cycle - first_valid_cycle >= LONG_STALL) coef_hold_first = 1'b0;
    end else if (coef_stall_left > 0) begin
      coef_stall_left--;
      ready_out = 1'b0;
    end else if (coef_stall_at >= 0 && coef_beat == coef_stall_at && coef_tvalid === 1'b1) begin
      coef_stall_left = coef_stall_len;
      coef_stall_at   = -1;
      ready_out       = 1'b0;
    end else begin
      ready_out = coef_ready_random ? 1'($urandom % 2) : 1'b1;
    end
    coef_tready <= ready_out;

    // rst_n
    if (rst_at_cycle >= 0 && clk_cycle >= rst_at_cycle) begin
      rst_n        <= 1'b0;
      rst_left      = rst_at_length;
      rst_at_cycle  = -1;
    end else if (rst_left > 0) begin
      rst_left--;
      if (rst_left == 0) begin
        rst_n <= 1'b1;
        release_cycle = clk_cycle;
        // A START whose request met the reset may not start an update afterwards.
        if (start_pending && start_pending_time < $realtime - clk_period) start_pending = 1'b0;
      end
    end
  end

  // wait for the capture ports to open after a START
  task automatic wait_update_start(input int opened, input string label);
    for (int i = 0; i < 100 && updates_started == opened; i++) @(posedge clk);
    if (updates_started == opened) fatal($sformatf("%s: START opened no capture", label));
  endtask
