// Register ring node and its crossings to the core. Every byte is registered at
// ring_in and again at ring_out, and byte 3 of a well-formed frame for NODE_ID is
// swapped for the response on its way to the output register. The ring side keeps
// the registers, the START request and the copy of the results taken on DONE; the
// clk side turns the synchronized request into core_start and an acknowledge.
module dpd_ring_node #(
  parameter logic [7:0] NODE_ID = 8'd5,
  parameter int         LANES   = 2
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        core_done,
  input  logic        core_singular,
  input  logic [4:0]  core_lag,
  input  logic [23:0] core_build_cycles,
  output logic        core_start
);

  localparam logic [6:0] ADDR_ID      = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS  = 7'h02;
  localparam logic [6:0] ADDR_LAG     = 7'h03;
  localparam logic [6:0] ADDR_LANES   = 7'h04;
  localparam logic [6:0] ADDR_BUILD0  = 7'h05;
  localparam logic [6:0] ADDR_BUILD1  = 7'h06;
  localparam logic [6:0] ADDR_BUILD2  = 7'h07;

  // pin registers
  logic [7:0] in_data;
  logic       in_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_data  <= '0;
      in_valid <= 1'b0;
    end else begin
      in_data  <= ring_in_data;
      in_valid <= ring_in_valid;
    end
  end

  // framing
  // Position counts the valid bytes ahead of in_data in its run and stops at 4.
  // A run is clean when an idle cycle was sampled at the pin just before it,
  // which after a reset excludes the run that was already under way.
  logic       idle_seen;
  logic [2:0] position;
  logic       clean;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      idle_seen <= 1'b0;
      position  <= '0;
      clean     <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        idle_seen <= 1'b1;
      end

      if (ring_in_valid && !in_valid) begin
        position <= '0;
        clean    <= idle_seen;
      end else if (ring_in_valid && position != 3'd4) begin
        position <= position + 3'd1;
      end
    end
  end

  // frame bytes 0 to 2
  logic        frame_clk;
  logic [23:0] frame_bytes;

  dpd_clock_gate u_frame_gate (
    .clk     (ring_clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_bytes <= '0;
    end else begin
      frame_bytes <= {frame_bytes[15:0], in_data};
    end
  end

  logic [7:0] frame_node;
  logic [7:0] frame_command;
  logic [7:0] frame_data;
  logic       frame_write;
  logic [6:0] frame_address;

  assign frame_node    = frame_bytes[23:16];
  assign frame_command = frame_bytes[15:8];
  assign frame_data    = frame_bytes[7:0];
  assign frame_write   = frame_command[7];
  assign frame_address = frame_command[6:0];

  // The closing idle is only visible at the pin while byte 3 sits in in_data,
  // so the answer decision takes ring_in_valid unregistered. The ring input
  // budget leaves room for it.
  logic answer;
  logic start_write;

  assign answer      = in_valid && clean && position == 3'd3 && frame_node == NODE_ID && !ring_in_valid;
  assign start_write = answer && frame_write && frame_address == ADDR_CONTROL && frame_data[0];

  // READY and DONE from the core
  logic ready_seen;
  logic done_seen;
  logic done_last;
  logic done_rise;

  dpd_sync u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  dpd_sync u_done_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_done),
    .q     (done_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      done_last <= 1'b0;
    end else begin
      done_last <= done_seen;
    end
  end

  assign done_rise = done_seen && !done_last;

  // START handshake, ring side
  // The request leaves straight from its own flop, since it crosses to clk.
  logic request;
  logic releasing;
  logic ack_clk;
  logic ack_seen;
  logic busy;
  logic start_accepted;

  assign busy           = request || releasing || !ready_seen;
  assign start_accepted = start_write && !busy;

  dpd_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_clk),
    .q     (ack_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request   <= 1'b0;
      releasing <= 1'b0;
    end else begin
      if (start_accepted) begin
        request <= 1'b1;
      end else if (request && ack_seen) begin
        request   <= 1'b0;
        releasing <= 1'b1;
      end else if (releasing && !ack_seen) begin
        releasing <= 1'b0;
      end
    end
  end

  // status flags
  logic status_done;
  logic start_ignored;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_done   <= 1'b0;
      start_ignored <= 1'b0;
    end else begin
      if (start_accepted) begin
        status_done <= 1'b0;
      end else if (done_rise) begin
        status_done <= 1'b1;
      end

      if (start_accepted) begin
        start_ignored <= 1'b0;
      end else if (start_write) begin
        start_ignored <= 1'b1;
      end
    end
  end

  // copy of the results
  // The core holds these steady from 16 clk cycles before DONE rises until the
  // next update, and rst_n leaves them alone, so they are sampled straight from
  // the clk domain on the synchronized DONE edge.
  logic        copy_clk;
  logic        copy_singular;
  logic [4:0]  copy_lag;
  logic [23:0] copy_build_cycles;

  dpd_clock_gate u_copy_gate (
    .clk     (ring_clk),
    .en      (done_rise),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      copy_singular     <= 1'b0;
      copy_lag          <= '0;
      copy_build_cycles <= '0;
    end else begin
      copy_singular     <= core_singular;
      copy_lag          <= core_lag;
      copy_build_cycles <= core_build_cycles;
    end
  end

  // register reads
  logic [7:0] read_value;
  logic [7:0] response;

  always_comb begin
    case (frame_address)
      ADDR_ID:      read_value = 8'hD5;
      ADDR_STATUS:  read_value = {4'd0, start_ignored, copy_singular, status_done, busy};
      ADDR_LAG:     read_value = {3'd0, copy_lag};
      ADDR_LANES:   read_value = 8'(LANES);
      ADDR_BUILD0:  read_value = copy_build_cycles[7:0];
      ADDR_BUILD1:  read_value = copy_build_cycles[15:8];
      ADDR_BUILD2:  read_value = copy_build_cycles[23:16];
      default:      read_value = 8'd0;
    endcase
  end

  assign response = frame_write ? frame_data : read_value;

  // output pins
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data  <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data  <= answer ? response : in_data;
      ring_out_valid <= in_valid;
    end
  end

  // START handshake, clk side
  // The acknowledge is the synchronized request one register later. An update
  // starts only once the request was seen low after rst_n, and each start
  // disarms until the request is seen low again, so a request left over from
  // before a reset never starts one and no request starts two.
  logic       request_seen;
  logic [1:0] settle;
  logic       armed;
  logic       launch;

  dpd_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign launch = armed && request_seen && core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_clk    <= 1'b0;
      settle     <= '0;
      armed      <= 1'b0;
      core_start <= 1'b0;
    end else begin
      ack_clk    <= request_seen;
      settle     <= {settle[0], 1'b1};
      core_start <= launch;

      // request_seen carries a real sample from the second edge after reset
      if (launch) begin
        armed <= 1'b0;
      end else if (settle[1] && !request_seen) begin
        armed <= 1'b1;
      end
    end
  end

endmodule
