// Register ring: byte driver, forwarding monitor and register accesses

  typedef struct packed {
    logic       rst_n;
    logic       valid;
    logic [7:0] data;
    int         tag;
  } ring_item_t;

  localparam int HN = 64;
  localparam int TN = 4096;

  // node state as the monitor sees it
  localparam logic [1:0] NO = 2'd0, MAYBE = 2'd1, YES = 2'd2;

  ring_item_t ring_queue[$];
  int         ring_tag_next   = 1;
  logic       ring_tail_idle  = 1'b1;
  logic       ring_idle_rst_n = 1'b0;
  logic       ring_start_may  = 1'b1;
  longint     ring_cycle      = 0;
  int         driven_tag      = 0;
  int         last_driven_tag = 0;

  // input history, by sample
  logic       hist_valid [HN];
  logic [7:0] hist_data  [HN];
  int         hist_tag   [HN];
  logic [1:0] hist_act   [HN];
  logic [1:0] hist_armed [HN];
  logic [1:0] dec_kind   [HN];
  logic       dec_known  [HN];
  logic [7:0] dec_resp   [HN];
  logic [6:0] dec_addr   [HN];
  logic       dec_write  [HN];

  int         ring_low_count  = 0;
  int         ring_high_count = 0;
  int         ring_last_low   = 0;
  logic [1:0] ring_armed      = NO;

  // power-up guard, as on the clk side
  int         ring_power_up_low = 0;
  logic       ring_judged       = 1'b0;

  // what left ring_out for each byte sent
  logic [7:0] out_data_by_tag  [TN];
  logic       out_valid_by_tag [TN];
  longint     drive_clk_by_tag [TN];
  real        ring_edge_time   [TN];
  int         out_done_tag = 0;

  // register reads seen on the ring
  typedef struct packed {
    logic [6:0] addr;
    logic [7:0] value;
    longint     cycle;
    longint     edge_index;
  } read_record_t;

  read_record_t read_log[$];
  logic         read_log_on = 1'b0;
  logic [7:0]   lanes       = 8'd0;
  logic         lanes_known = 1'b0;
  int           frames_answered = 0;
  int           done_answers    = 0;

  function automatic int ring_push(logic valid, logic [7:0] data, logic level = 1'b1);
    ring_item_t item;
    item.rst_n = level;
    item.valid = valid;
    item.data  = valid ? data : 8'($urandom);
    item.tag   = ring_tag_next++;
    ring_queue.push_back(item);
    ring_tail_idle = !valid;
    return item.tag;
  endfunction

  function automatic int hidx(int offset);
    return int'((ring_cycle + longint'(offset) + HN) % HN);
  endfunction

  function automatic void decode_frame(int j, logic [1:0] eligible, logic [7:0] control, logic [7:0] data);
    dec_kind[j]  = eligible;
    dec_write[j] = control[7];
    dec_addr[j]  = control[6:0];
    dec_known[j] = 1'b1;
    if (control[7]) begin
      dec_resp[j] = data;
      if (control[6:0] == ADDR_CONTROL && data[0])
        note_start_write(ring_start_may || eligible == MAYBE);
    end else begin
      case (control[6:0])
        ADDR_ID:      dec_resp[j] = ID_VALUE;
        ADDR_CONTROL: dec_resp[j] = 8'h00;
        ADDR_STATUS, ADDR_LAG, ADDR_BUILD0, ADDR_BUILD1, ADDR_BUILD2: dec_known[j] = 1'b0;
        ADDR_LANES: begin
          dec_resp[j]  = lanes;
          dec_known[j] = lanes_known;
        end
        default: dec_resp[j] = 8'h00;
      endcase
    end
  endfunction

  function automatic void check_forward(int j);
    if (ring_out_valid !== hist_valid[j]) begin
      fail($sformatf("ring_out_valid %b, expected %b (ring_in_valid two ring cycles before)",
                     ring_out_valid, hist_valid[j]));
      return;
    end
    if (!hist_valid[j]) return;
    case (dec_kind[j])
      NO:
        if (ring_out_data !== hist_data[j])
          fail($sformatf("ring byte changed in forwarding: in %02h, out %02h", hist_data[j], ring_out_data));
      YES: begin
        frames_answered++;
        if (dec_known[j] && ring_out_data !== dec_resp[j])
          fail($sformatf("%s of register %02h answered %02h, expected %02h",
                         dec_write[j] ? "write" : "read", dec_addr[j], ring_out_data, dec_resp[j]));
        if (!dec_write[j] && dec_addr[j] == ADDR_STATUS && ring_out_data[7:4] != 4'h0)
          fail($sformatf("STATUS %02h has bits 7:4 set", ring_out_data));
        if (!dec_write[j] && dec_addr[j] == ADDR_STATUS && ring_out_data[DONE] === 1'b1) done_answers++;
        if (!dec_write[j] && dec_addr[j] == ADDR_LAG && ring_out_data[7:5] != 3'h0)
          fail($sformatf("LAG %02h has bits 7:5 set", ring_out_data));
        if (!dec_write[j] && read_log_on) begin
          read_record_t record;
          record.addr  = dec_addr[j];
          record.value = ring_out_data;
          record.cycle = clk_cycle;
          record.edge_index = ring_cycle - 1;
          read_log.push_back(record);
        end
      end
      default:
        if (ring_out_data !== hist_data[j] && dec_known[j] && ring_out_data !== dec_resp[j])
          fail($sformatf("byte 3 of a frame at a reset edge: out %02h, neither %02h forwarded nor %02h answered",
                         ring_out_data, hist_data[j], dec_resp[j]));
    endcase
  endfunction

  always @(posedge ring_clk) begin
    int         k, j;
    logic [1:0] act, eligible, mode;
    ring_item_t item;

    ring_cycle++;
    ring_edge_time[ring_cycle % TN] = $realtime;
    k = hidx(0);

    // sample ring_in
    hist_valid[k] = ring_in_valid;
    hist_data[k]  = ring_in_data;
    hist_tag[k]   = driven_tag;
    dec_kind[k]   = NO;

    // node reset, through its two-flop synchronizer
    if (!ring_rst_n) begin
      ring_low_count++;
      ring_high_count = 0;
      act = (ring_low_count <= 2) ? MAYBE : NO;
    end else begin
      if (ring_high_count == 0) ring_last_low = ring_low_count;
      ring_low_count = 0;
      ring_high_count++;
      act = (ring_high_count <= 2 && ring_last_low > 0) ? MAYBE : YES;
    end
    hist_act[k] = act;
    if (act == NO) ring_armed = NO;
    else if (!ring_in_valid) begin
      if (act == YES) ring_armed = YES;
      else if (ring_armed == NO) ring_armed = MAYBE;
    end
    hist_armed[k] = ring_armed;

    // frame whose closing idle is this sample
    if (ring_cycle > 6 && !hist_valid[hidx(-5)] && hist_valid[hidx(-4)] && hist_valid[hidx(-3)] &&
        hist_valid[hidx(-2)] && hist_valid[hidx(-1)] && !hist_valid[k] && hist_data[hidx(-4)] == NODE_ID) begin
      eligible = hist_armed[hidx(-5)];
      for (int d = -5; d <= 0; d++)
        if (hist_act[hidx(d)] < eligible) eligible = hist_act[hidx(d)];
      if (eligible != NO) decode_frame(hidx(-1), eligible, hist_data[hidx(-3)], hist_data[hidx(-2)]);
    end

    // power-up reset
    if (!ring_judged) begin
      if (ring_power_up_low >= POWER_UP_EDGES) ring_judged = 1'b1;
      else if (ring_rst_n !== 1'b0) fatal($sformatf("bench: ring_rst_n released after %0d of %0d ring_clk edges from power-up",
                                                    ring_power_up_low, POWER_UP_EDGES));
      else ring_power_up_low++;
    end

    // ring_out carries the byte sampled two cycles ago
    if (ring_cycle > 3) begin
      j = hidx(-2);
      if (!ring_rst_n) mode = (ring_low_count <= 3) ? MAYBE : NO;
      else if (ring_last_low >= 3 && ring_high_count <= 2) mode = NO;
      else if (ring_last_low > 0 && ring_high_count <= 4) mode = MAYBE;
      else mode = YES;
      if (ring_judged) begin
        if (mode == NO) begin
          if (ring_out_valid !== 1'b0) fail("ring_out_valid high while the ring is in reset");
        end else if (!(mode == MAYBE && ring_out_valid !== 1'b1)) begin
          check_forward(j);
        end
      end
      if (hist_tag[j] > 0) begin
        out_data_by_tag[hist_tag[j] % TN]  = ring_out_data;
        out_valid_by_tag[hist_tag[j] % TN] = (ring_out_valid === 1'b1);
        out_done_tag = hist_tag[j];
      end
    end

    // next byte
    if (ring_queue.size() > 0) begin
      item = ring_queue.pop_front();
      ring_in_valid <= item.valid;
      ring_in_data  <= item.data;
      ring_rst_n    <= item.rst_n;
      driven_tag     = item.tag;
      last_driven_tag = item.tag;
      drive_clk_by_tag[item.tag % TN] = clk_cycle;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 8'($urandom);
      ring_rst_n    <= ring_idle_rst_n;
      driven_tag     = 0;
      ring_tail_idle = 1'b1;
    end
  end

  // frames
  task automatic ring_frame_push(input logic [7:0] node, input logic [7:0] control, input logic [7:0] data,
                                 output int tag3, input logic [7:0] byte3 = 8'h00);
    if (!ring_tail_idle) void'(ring_push(1'b0, 8'h00));
    void'(ring_push(1'b1, node));
    void'(ring_push(1'b1, control));
    void'(ring_push(1'b1, data));
    tag3 = ring_push(1'b1, byte3);
    void'(ring_push(1'b0, 8'h00));
  endtask

  task automatic ring_wait_tag(input int tag);
    wait (out_done_tag >= tag);
  endtask

  task automatic ring_access(input logic write, input logic [6:0] addr, input logic [7:0] data,
                             output logic [7:0] response);
    int tag3;
    ring_frame_push(NODE_ID, {write, addr}, data, tag3);
    ring_wait_tag(tag3);
    response = out_data_by_tag[tag3 % TN];
    if (!out_valid_by_tag[tag3 % TN])
      fail($sformatf("no response on ring_out to the %s of register %02h", write ? "write" : "read", addr));
  endtask

  task automatic ring_read(input logic [6:0] addr, output logic [7:0] value);
    ring_access(1'b0, addr, 8'($urandom), value);
  endtask

  task automatic ring_write(input logic [6:0] addr, input logic [7:0] value);
    logic [7:0] response;
    ring_access(1'b1, addr, value, response);
  endtask

  task automatic ring_idle(input int cycles);
    int tag;
    for (int i = 0; i < cycles; i++) tag = ring_push(1'b0, 8'h00);
    ring_wait_tag(tag);
  endtask

  // ring_rst_n for a number of ring cycles, in the byte stream
  task automatic ring_reset_push(input int cycles);
    for (int i = 0; i < cycles; i++) void'(ring_push(1'b0, 8'h00, 1'b0));
  endtask

  task automatic read_status(output logic [7:0] status);
    ring_read(ADDR_STATUS, status);
  endtask

  task automatic read_build(output int build);
    logic [7:0] b0, b1, b2;
    ring_read(ADDR_BUILD0, b0);
    ring_read(ADDR_BUILD1, b1);
    ring_read(ADDR_BUILD2, b2);
    build = {8'h00, b2, b1, b0};
  endtask

  task automatic read_lanes();
    logic [7:0] value;
    ring_read(ADDR_LANES, value);
    if (value < 1 || value > 3) fail($sformatf("LANES reads %0d, outside 1 to 3", value));
    lanes = value;
    lanes_known = 1'b1;
  endtask
