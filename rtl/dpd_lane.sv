// One multiply-accumulate lane: conj(a) * b, rounded to 30 bits, summed in 40.
// The operands are registered from the register file read muxes, b already
// recoded as radix-4 Booth digits. Each 16x16 product is split into two 16x8
// partial products in the first stage, with the rounding half folded in, and
// added, combined and rounded in the second. The 40-bit accumulator loads on
// the first product of a pass and hands the finished sum to the dump register,
// and the sequencer flushes the last pass of a phase with an explicit dump.
module dpd_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] a_data,
  input  logic [31:0] b_data,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        sample_dump,
  input  logic        flush,
  output logic [39:0] dump_re,
  output logic [39:0] dump_im
);

  logic        valid_op;
  logic        first_op;
  logic        dump_op;
  logic        valid_pp;
  logic        first_pp;
  logic        dump_pp;
  logic        valid_prod;
  logic        first_prod;
  logic        dump_prod;
  logic        busy;
  logic        gclk;
  logic        dump_load;
  logic        dump_clk;

  // operands
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic [7:0][2:0]    b_re_booth;
  logic [7:0][2:0]    b_im_booth;

  // partial products, upper and lower four Booth digits of b
  logic signed [23:0] rr_high;
  logic signed [23:0] rr_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ri_high;
  logic signed [23:0] ri_low;
  logic signed [23:0] ir_high;
  logic signed [23:0] ir_low;

  // radix-4 Booth digit of three bits of b, as {negative, two, one}
  function automatic logic [2:0] booth_encode(input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: booth_encode = 3'b001;
      3'b011:         booth_encode = 3'b010;
      3'b100:         booth_encode = 3'b110;
      3'b101, 3'b110: booth_encode = 3'b101;
      default:        booth_encode = 3'b000;
    endcase
  endfunction

  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] value);
    for (int k = 0; k < 8; k++) begin
      booth_digits[k] = booth_encode({value[2*k+1], value[2*k], (k == 0) ? 1'b0 : value[2*k-1]});
    end
  endfunction

  // a times four Booth digits, the rows inverted for negative digits and
  // their ones added at the foot
  function automatic logic signed [23:0] booth_product(input logic signed [15:0] a,
                                                      input logic [3:0][2:0] digits);
    logic signed [23:0] row;
    logic        [23:0] ones;
    booth_product = '0;
    ones = '0;
    for (int k = 0; k < 4; k++) begin
      row = digits[k][1] ? 24'(a) <<< 1 : (digits[k][0] ? 24'(a) : 24'sd0);
      booth_product = booth_product + ((row ^ {24{digits[k][2]}}) <<< (2 * k));
      ones[2*k] = digits[k][2];
    end
    booth_product = booth_product + $signed(ones);
  endfunction

  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [29:0] prod_re;
  logic signed [29:0] prod_im;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;

  // flag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_op   <= 1'b0;
      first_op   <= 1'b0;
      dump_op    <= 1'b0;
      valid_pp   <= 1'b0;
      first_pp   <= 1'b0;
      dump_pp    <= 1'b0;
      valid_prod <= 1'b0;
      first_prod <= 1'b0;
      dump_prod  <= 1'b0;
    end else begin
      valid_op   <= sample_valid;
      first_op   <= sample_valid & sample_first;
      dump_op    <= sample_valid & sample_dump;
      valid_pp   <= valid_op;
      first_pp   <= first_op;
      dump_pp    <= dump_op;
      valid_prod <= valid_pp;
      first_prod <= first_pp;
      dump_prod  <= dump_pp;
    end
  end

  assign busy = sample_valid | valid_op | valid_pp | valid_prod;

  dpd_clock_gate u_gate (
    .clk     (clk),
    .en      (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // operand registers
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a_re <= '0;
      a_im <= '0;
      b_re_booth <= '0;
      b_im_booth <= '0;
    end else begin
      a_re <= a_data[15:0];
      a_im <= a_data[31:16];
      b_re_booth <= booth_digits(b_data[15:0]);
      b_im_booth <= booth_digits(b_data[31:16]);
    end
  end

  // partial products
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rr_high <= '0;
      rr_low  <= '0;
      ii_high <= '0;
      ii_low  <= '0;
      ri_high <= '0;
      ri_low  <= '0;
      ir_high <= '0;
      ir_low  <= '0;
    end else begin
      rr_high <= booth_product(a_re, b_re_booth[7:4]);
      rr_low  <= booth_product(a_re, b_re_booth[3:0]) + 24'sd4;
      ii_high <= booth_product(a_im, b_im_booth[7:4]);
      ii_low  <= booth_product(a_im, b_im_booth[3:0]);
      ri_high <= booth_product(a_re, b_im_booth[7:4]);
      ri_low  <= booth_product(a_re, b_im_booth[3:0]) + 24'sd4;
      ir_high <= booth_product(a_im, b_re_booth[7:4]);
      ir_low  <= booth_product(a_im, b_re_booth[3:0]);
    end
  end

  // final add, complex combine and rounding to 30 bits
  // The half for the rounding is already in rr_low and ri_low, so the
  // rounded product is the sum's top 30 bits.
  assign sum_re = (33'(rr_high) <<< 8) + 33'(rr_low) + (33'(ii_high) <<< 8) + 33'(ii_low);
  assign sum_im = (33'(ri_high) <<< 8) + 33'(ri_low) - (33'(ir_high) <<< 8) - 33'(ir_low);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      prod_re <= '0;
      prod_im <= '0;
    end else begin
      prod_re <= sum_re[32:3];
      prod_im <= sum_im[32:3];
    end
  end

  // accumulator
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (valid_prod) begin
      if (first_prod) begin
        acc_re <= 40'(prod_re);
        acc_im <= 40'(prod_im);
      end else begin
        acc_re <= acc_re + 40'(prod_re);
        acc_im <= acc_im + 40'(prod_im);
      end
    end
  end

  // The dump takes the sum of the pass before a first product, or the final
  // sum on an explicit flush one cycle after the last accumulate.
  assign dump_load = (valid_prod & dump_prod) | flush;

  dpd_clock_gate u_dump_gate (
    .clk     (clk),
    .en      (dump_load),
    .scan_en (scan_en),
    .gclk    (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_re <= '0;
      dump_im <= '0;
    end else begin
      dump_re <= acc_re;
      dump_im <= acc_im;
    end
  end

endmodule
