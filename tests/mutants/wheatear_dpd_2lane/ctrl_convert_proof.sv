// Two-lane sequencer and converter beside a patched copy, with the invariants that
// make the equality of their outputs inductive
module ctrl_convert_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         core_start,
  input logic         capture_done,
  input logic         capture_tx_we,
  input logic [8:0]   capture_tx_addr,
  input logic         capture_fb_we,
  input logic [8:0]   capture_fb_addr,
  input logic         basis_out_valid,
  input logic [79:0]  lane_dump_re,
  input logic [79:0]  lane_dump_im,
  input logic         solver_done,
  input logic [4:0]   solver_lag,
  input logic         solver_singular,
  input logic         solver_mem_en,
  input logic         solver_mem_we,
  input logic [7:0]   solver_mem_addr,
  input logic [63:0]  solver_mem_wdata,
  input logic         packet_done
);
  logic [244:0] out_ref;
  logic [244:0] out_mut;

`define PORTS(o) \
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .core_start(core_start), \
    .core_ready(o[0]), .core_done(o[1]), .result_singular(o[2]), .result_lag(o[7:3]), .result_build_cycles(o[31:8]), \
    .capture_open(o[32]), .capture_done(capture_done), .capture_tx_we(capture_tx_we), .capture_tx_addr(capture_tx_addr), \
    .capture_fb_we(capture_fb_we), .capture_fb_addr(capture_fb_addr), \
    .tx_en(o[33]), .tx_we(o[34]), .tx_addr(o[43:35]), .b1_en(o[44]), .b1_we(o[45]), .b1_addr(o[54:46]), \
    .basis_en(o[55]), .basis_we(o[56]), .basis_addr(o[65:57]), .basis_in_valid(o[66]), .basis_out_valid(basis_out_valid), \
    .window_advance(o[67]), .window_clear(o[68]), .window_zero(o[69]), .select_load(o[70]), .select_a(o[80:71]), .select_b(o[90:81]), \
    .lane_valid(o[91]), .lane_first(o[92]), .lane_dump(o[93]), .lane_flush(o[94]), .lane_dump_re(lane_dump_re), .lane_dump_im(lane_dump_im), \
    .convert_valid(o[95]), .convert_data(o[135:96]), .converted_valid(o[136]), .converted_data(o[168:137]), \
    .lag_start(o[169]), .solve_start(o[170]), .solver_done(solver_done), .solver_lag(solver_lag), .solver_singular(solver_singular), \
    .solver_mem_en(solver_mem_en), .solver_mem_we(solver_mem_we), .solver_mem_addr(solver_mem_addr), .solver_mem_wdata(solver_mem_wdata), \
    .mat_en(o[171]), .mat_we(o[172]), .mat_addr(o[180:173]), .mat_wdata(o[244:181]), .packet_done(packet_done)

  dpd_ctrl_convert #(.LANES(2)) u_ref (`PORTS(out_ref));
  mutant_dpd_ctrl_convert #(.LANES(2)) u_mut (`PORTS(out_mut));

  // reset
  logic [2:0] cycles = 3'd0;
  always_ff @(posedge clk) if (cycles != 3'd7) cycles <= cycles + 3'd1;
  always_comb if (cycles < 3'd4) assume (!rst_n);

  // result registers, which no reset sets, alike at power-up
  always_comb if (cycles == 3'd0) assume (out_ref[31:2] == out_mut[31:2]);

  // outputs
  always_comb assert (out_ref == out_mut);

  // sequencer of the reference
  // A dump issued at count 1 (alignment) or 3 (build) has its last word
  // written 14 cycles later, so a write is pending only in those windows and
  // in the tails.
  localparam logic [3:0] IDLE = 0, OPEN = 1, CAPTURE = 2, ALIGN = 3, ALIGN_TAIL = 4, SEARCH = 5,
    BASIS = 6, BASIS_TAIL = 7, BUILD = 8, BUILD_TAIL = 9, SOLVE = 10, OUTPUT = 11, FINISH = 12;
  wire [3:0] state      = u_ref.u_ctrl.state;
  wire [9:0] count      = u_ref.u_ctrl.count;
  wire [9:0] tx_count   = u_ref.u_ctrl.tx_count;
  wire [7:0] pass       = u_ref.u_ctrl.pass;
  wire [7:0] write_pass = u_ref.u_ctrl.write_pass;
  wire [7:0] write_base = u_ref.u_ctrl.write_base;
  wire       in_align   = u_ref.u_ctrl.in_align;
  wire       pending    = (|u_ref.u_ctrl.dump_pipe) | (|u_ref.u_ctrl.last_pipe) | u_ref.u_ctrl.feed_active
                        | u_ref.u_int2float.valid1 | u_ref.u_int2float.valid2 | u_ref.u_int2float.out_valid
                        | (u_ref.u_ctrl.result_index != 3'd0);

  always_comb begin
    assert (state <= FINISH);
    assert (in_align == ((state >= ALIGN) && (state <= BASIS_TAIL)));
    assert (write_base == (in_align ? 8'd152 : 8'd0) + 8'(2 * write_pass));
    if (state == ALIGN) begin
      assert (count <= 10'd512 && pass <= 8'd15 && tx_count == count - 10'd1);
      assert (u_ref.u_ctrl.first_pass == (pass == 8'd0));
      assert (pass == 8'd0 ? write_pass == 8'd0 : write_pass == pass - (count <= 10'd15 ? 8'd1 : 8'd0));
      assert (!pending || (pass != 8'd0 && count >= 10'd2 && count <= 10'd15));
    end
    if (state == BUILD) begin
      assert (count <= 10'd511 && pass <= 8'd75 && tx_count == count);
      assert (u_ref.u_ctrl.first_pass == (pass == 8'd0));
      assert (pass == 8'd0 ? write_pass == 8'd0 : write_pass == pass - (count <= 10'd17 ? 8'd1 : 8'd0));
      assert (!pending || (pass != 8'd0 && count >= 10'd4 && count <= 10'd17));
    end
    if (state == ALIGN_TAIL) assert (pending ? write_pass == 8'd15 : write_pass == 8'd16);
    if (state == BUILD_TAIL) assert (pending ? write_pass == 8'd75 : write_pass == 8'd76);
    if (state != ALIGN && state != BUILD && state != ALIGN_TAIL && state != BUILD_TAIL) assert (!pending);
    if (state >= SEARCH && state <= BASIS_TAIL) assert (write_pass == 8'd16);
    if (state >= SOLVE) assert (write_pass == 8'd76);
    if (u_ref.u_ctrl.feed_active || u_ref.u_int2float.valid1 || u_ref.u_int2float.valid2 || u_ref.u_int2float.out_valid
        || u_ref.u_ctrl.result_index != 3'd0) assert (u_ref.u_ctrl.slot_last == 3'd3);
    if (u_ref.u_ctrl.result_index != 3'd0) assert (u_ref.u_int2float.out_valid);
  end

  // The copies agree in every register but the build counter, which must
  // agree from the start of the build to the next alignment.
  always_comb begin
    assert (u_mut.u_ctrl.state == u_ref.u_ctrl.state);
    assert (u_mut.u_ctrl.count == u_ref.u_ctrl.count);
    assert (u_mut.u_ctrl.pass == u_ref.u_ctrl.pass);
    assert (u_mut.u_ctrl.base == u_ref.u_ctrl.base);
    assert (u_mut.u_ctrl.b_addr == u_ref.u_ctrl.b_addr);
    assert (u_mut.u_ctrl.tx_count == u_ref.u_ctrl.tx_count);
    assert (u_mut.u_ctrl.first_pass == u_ref.u_ctrl.first_pass);
    assert (u_mut.u_ctrl.lag == u_ref.u_ctrl.lag);
    assert (u_mut.u_ctrl.row_last == u_ref.u_ctrl.row_last);
    assert (u_mut.u_ctrl.in_align == u_ref.u_ctrl.in_align);
    assert (u_mut.u_ctrl.write_pass == u_ref.u_ctrl.write_pass);
    assert (u_mut.u_ctrl.write_base == u_ref.u_ctrl.write_base);
    assert (u_mut.u_ctrl.feed_active == u_ref.u_ctrl.feed_active);
    assert (u_mut.u_ctrl.feed_index == u_ref.u_ctrl.feed_index);
    assert (u_mut.u_ctrl.slot_last == u_ref.u_ctrl.slot_last);
    assert (u_mut.u_ctrl.result_index == u_ref.u_ctrl.result_index);
    assert (u_mut.u_ctrl.real_hold == u_ref.u_ctrl.real_hold);
    assert (u_mut.u_ctrl.finish_count == u_ref.u_ctrl.finish_count);
    assert (u_mut.u_ctrl.packet_seen == u_ref.u_ctrl.packet_seen);
    assert (u_mut.u_ctrl.basis_count == u_ref.u_ctrl.basis_count);
    assert (u_mut.u_ctrl.dump_pipe == u_ref.u_ctrl.dump_pipe);
    assert (u_mut.u_ctrl.last_pipe == u_ref.u_ctrl.last_pipe);
    assert (u_mut.u_int2float.valid1 == u_ref.u_int2float.valid1);
    assert (u_mut.u_int2float.valid2 == u_ref.u_int2float.valid2);
    assert (u_mut.u_int2float.out_valid == u_ref.u_int2float.out_valid);
    assert (u_mut.u_int2float.out_data == u_ref.u_int2float.out_data);
    assert (u_mut.u_int2float.sign2 == u_ref.u_int2float.sign2);
    assert (u_mut.u_int2float.zero2 == u_ref.u_int2float.zero2);
    assert (u_mut.u_int2float.exponent2 == u_ref.u_int2float.exponent2);
    assert (u_mut.u_int2float.normal2 == u_ref.u_int2float.normal2);
    assert (u_mut.u_int2float.sign1 == u_ref.u_int2float.sign1);
    assert (u_mut.u_int2float.magnitude1 == u_ref.u_int2float.magnitude1);
    assert (u_mut.u_ctrl.select_a == u_ref.u_ctrl.select_a);
    assert (u_mut.u_ctrl.select_b == u_ref.u_ctrl.select_b);
    assert (u_mut.u_ctrl.capture_open == u_ref.u_ctrl.capture_open);
    assert (u_mut.u_ctrl.lag_start == u_ref.u_ctrl.lag_start);
    assert (u_mut.u_ctrl.solve_start == u_ref.u_ctrl.solve_start);
    assert (u_mut.u_ctrl.core_ready == u_ref.u_ctrl.core_ready);
    assert (u_mut.u_ctrl.core_done == u_ref.u_ctrl.core_done);
    assert (u_mut.u_ctrl.advance_pipe == u_ref.u_ctrl.advance_pipe);
    assert (u_mut.u_ctrl.product_pipe == u_ref.u_ctrl.product_pipe);
    assert (u_mut.u_ctrl.first_pipe == u_ref.u_ctrl.first_pipe);
    assert (u_mut.u_ctrl.clear_pipe == u_ref.u_ctrl.clear_pipe);
    assert (u_mut.u_ctrl.zero_pipe == u_ref.u_ctrl.zero_pipe);
    assert (u_mut.u_ctrl.basis_pipe == u_ref.u_ctrl.basis_pipe);
    assert (u_mut.u_ctrl.result_singular == u_ref.u_ctrl.result_singular);
    assert (u_mut.u_ctrl.result_lag == u_ref.u_ctrl.result_lag);
    assert (u_mut.u_ctrl.result_build_cycles == u_ref.u_ctrl.result_build_cycles);
    if (state >= BUILD) assert (u_mut.u_ctrl.build_count == u_ref.u_ctrl.build_count);
  end
endmodule
