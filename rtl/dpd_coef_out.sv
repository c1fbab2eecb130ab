// Coefficient output. Each binary32 pair from the solver is converted to Q2.14
// across the conversion register (alignment ahead of it, rounding and clamp
// behind it), then passes a skid stage into the output registers.
// coef_tready is the output registers' load enable, and the next beat waits in
// the skid register, so a beat is never dropped or sent twice whatever the
// receiver does. A 4-bit beat count marks beat 15 with coef_tlast.
module dpd_coef_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_re,
  input  logic [31:0] in_im,
  output logic [31:0] coef_tdata,
  output logic        coef_tvalid,
  output logic        coef_tlast,
  input  logic        coef_tready,
  output logic        packet_done
);

  // conversion stage
  logic [15:0] re_q214;
  logic [15:0] im_q214;
  logic        in_take;
  logic [3:0]  beat;
  logic        conv_clk;
  logic        conv_valid;
  logic [31:0] conv_data;
  logic        conv_last;

  assign in_take = in_valid && in_ready;

  dpd_clock_gate u_conv_gate (
    .clk     (clk),
    .en      (in_take),
    .scan_en (scan_en),
    .gclk    (conv_clk)
  );

  dpd_float_to_q214 u_re (
    .clk    (conv_clk),
    .rst_n  (rst_n),
    .value  (in_re),
    .result (re_q214)
  );

  dpd_float_to_q214 u_im (
    .clk    (conv_clk),
    .rst_n  (rst_n),
    .value  (in_im),
    .result (im_q214)
  );

  assign conv_data = {im_q214, re_q214};

  always_ff @(posedge conv_clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_last <= 1'b0;
    end else begin
      conv_last <= beat == 4'd15;
    end
  end

  // skid stage
  logic       skid_take;
  logic       out_load;
  logic       skid_clk;
  logic       skid_valid;
  logic [31:0] skid_data;
  logic       skid_last;

  assign skid_take = conv_valid && !skid_valid;
  assign out_load  = coef_tready || !coef_tvalid;
  assign in_ready  = !conv_valid || !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat       <= '0;
      conv_valid <= 1'b0;
    end else begin
      if (in_take) begin
        beat <= beat + 4'd1;
      end

      if (in_take) begin
        conv_valid <= 1'b1;
      end else if (skid_take) begin
        conv_valid <= 1'b0;
      end
    end
  end

  // The skid register loads on every move out of the conversion stage and is
  // only marked valid when the output registers could not take the beat.
  dpd_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_take),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= conv_data;
      skid_last <= conv_last;
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid  <= 1'b0;
      coef_tvalid <= 1'b0;
      coef_tdata  <= '0;
      coef_tlast  <= 1'b0;
      packet_done <= 1'b0;
    end else begin
      if (out_load) begin
        if (skid_valid) begin
          coef_tdata <= skid_data;
          coef_tlast <= skid_last;
        end else begin
          coef_tdata <= conv_data;
          coef_tlast <= conv_last;
        end
        coef_tvalid <= skid_valid || skid_take;
        skid_valid  <= 1'b0;
      end else if (skid_take) begin
        skid_valid <= 1'b1;
      end

      packet_done <= coef_tvalid && coef_tready && coef_tlast;
    end
  end

endmodule
