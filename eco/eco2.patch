--- a/rtl/dpd_ctrl.sv
+++ b/rtl/dpd_ctrl.sv
@@ -3,6 +3,8 @@
 // memories every cycle and sends flags down a pipeline that matches the read
 // registers, the register file and the lanes. Each dump of the lanes is
 // converted to binary32 and written to the matrix memory while the next pass runs.
+// In a build pass each sample memory is enabled only where a term of the pass
+// reads it (the build masks of dpd_build_mask).
 module dpd_ctrl #(
   parameter int LANES = 2
 ) (
@@ -33,7 +35,9 @@
   output logic                b1_en,
   output logic                b1_we,
   output logic [8:0]          b1_addr,
-  output logic                basis_en,
+  output logic                b3_en,
+  output logic                b5_en,
+  output logic                b7_en,
   output logic                basis_we,
   output logic [8:0]          basis_addr,
 
@@ -170,27 +174,16 @@
   logic [LANES*5-1:0] next_select_a;
   logic [LANES*5-1:0] next_select_b;
 
-  // Term t of the build: the row i of the upper triangle that holds it and the
-  // column j, or for the cross terms the function t - 136 against the target.
-  function automatic logic [9:0] term_select(input logic [7:0] term);
-    logic [4:0] row;
-    logic [7:0] row_start;
-    logic [4:0] column;
-    row       = 5'd0;
-    row_start = 8'd0;
-    for (int i = 1; i < 16; i++) begin
-      if (term >= 8'(16 * i - i * (i - 1) / 2)) begin
-        row       = 5'(i);
-        row_start = 8'(16 * i - i * (i - 1) / 2);
-      end
-    end
-    column = 5'(term - row_start + 8'(row));
-    if (term >= 8'd136) begin
-      term_select = {5'(term - 8'd136), 5'd16};
-    end else begin
-      term_select = {row, column};
-    end
-  endfunction
+  // sample memory enables before the build masks, and the masks
+  logic        basis_en;
+  logic        tx_mask;
+  logic        b1_mask;
+  logic        b3_mask;
+  logic        b5_mask;
+  logic        b7_mask;
+
+  // term selects, shared with the build masks
+  import dpd_terms::term_select;
 
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
@@ -213,6 +206,21 @@
     end
   end
 
+  // Build masks of the pass being issued, from the selects of its terms, the
+  // ones that the select registers take one cycle later. So the first issue
+  // cycle of a pass already has its own masks. 1 outside the build.
+  dpd_build_mask #(
+    .LANES (LANES)
+  ) u_build_mask (
+    .build    (state == BUILD),
+    .term     (base),
+    .tx_mask  (tx_mask),
+    .b1_mask  (b1_mask),
+    .b3_mask  (b3_mask),
+    .b5_mask  (b5_mask),
+    .b7_mask  (b7_mask)
+  );
+
   // issue
   assign issue     = (state == ALIGN) | (state == BUILD);
   assign last_pass = (state == ALIGN) ? (pass == 8'(ALIGN_PASSES - 1)) : (pass == 8'(BUILD_PASSES - 1));
@@ -236,13 +244,13 @@
   assign last0    = pass_done & last_pass;
   assign basis0   = (state == BASIS) & ~count[0];
 
-  // sample memory ports
+  // sample memory ports, each enable masked in the build
   always_comb begin
-    tx_en   = capture_tx_we | product0;
+    tx_en   = (capture_tx_we | product0) & tx_mask;
     tx_we   = capture_tx_we;
     tx_addr = capture_tx_we ? capture_tx_addr : tx_count[8:0];
 
-    b1_en   = capture_fb_we | (issue & ~b_addr[9]) | basis0;
+    b1_en   = (capture_fb_we | (issue & ~b_addr[9]) | basis0) & b1_mask;
     b1_we   = capture_fb_we;
     if (capture_fb_we) begin
       b1_addr = capture_fb_addr;
@@ -253,6 +261,9 @@
     end
 
     basis_en   = basis_out_valid | ((state == BUILD) & ~b_addr[9]);
+    b3_en      = basis_en & b3_mask;
+    b5_en      = basis_en & b5_mask;
+    b7_en      = basis_en & b7_mask;
     basis_we   = basis_out_valid;
     basis_addr = basis_out_valid ? basis_count[8:0] : b_addr[8:0];
   end
--- a/rtl/wheatear_dpd.sv
+++ b/rtl/wheatear_dpd.sv
@@ -57,7 +57,9 @@
   logic        b1_we;
   logic [8:0]  b1_addr;
   logic [31:0] b1_rdata;
-  logic        basis_en;
+  logic        b3_en;
+  logic        b5_en;
+  logic        b7_en;
   logic        basis_we;
   logic [8:0]  basis_addr;
   logic [31:0] b3_rdata;
@@ -202,7 +204,9 @@
     .b1_en               (b1_en),
     .b1_we               (b1_we),
     .b1_addr             (b1_addr),
-    .basis_en            (basis_en),
+    .b3_en               (b3_en),
+    .b5_en               (b5_en),
+    .b7_en               (b7_en),
     .basis_we            (basis_we),
     .basis_addr          (basis_addr),
     .basis_in_valid      (basis_in_valid),
@@ -266,7 +270,7 @@
     .clk     (clk),
     .rst_n   (core_rst_n),
     .scan_en (scan_en),
-    .en      (basis_en),
+    .en      (b3_en),
     .we      (basis_we),
     .addr    (basis_addr),
     .wdata   (basis_b3),
@@ -277,7 +281,7 @@
     .clk     (clk),
     .rst_n   (core_rst_n),
     .scan_en (scan_en),
-    .en      (basis_en),
+    .en      (b5_en),
     .we      (basis_we),
     .addr    (basis_addr),
     .wdata   (basis_b5),
@@ -288,7 +292,7 @@
     .clk     (clk),
     .rst_n   (core_rst_n),
     .scan_en (scan_en),
-    .en      (basis_en),
+    .en      (b7_en),
     .we      (basis_we),
     .addr    (basis_addr),
     .wdata   (basis_b7),
--- /dev/null
+++ b/rtl/dpd_terms.sv
@@ -0,0 +1,26 @@
+// Selects of a build term
+package dpd_terms;
+
+  // Term t of the build: the row i of the upper triangle that holds it and the
+  // column j, or for the cross terms the function t - 136 against the target.
+  function automatic logic [9:0] term_select(input logic [7:0] term);
+    logic [4:0] row;
+    logic [7:0] row_start;
+    logic [4:0] column;
+    row       = 5'd0;
+    row_start = 8'd0;
+    for (int i = 1; i < 16; i++) begin
+      if (term >= 8'(16 * i - i * (i - 1) / 2)) begin
+        row       = 5'(i);
+        row_start = 8'(16 * i - i * (i - 1) / 2);
+      end
+    end
+    column = 5'(term - row_start + 8'(row));
+    if (term >= 8'd136) begin
+      term_select = {5'(term - 8'd136), 5'd16};
+    end else begin
+      term_select = {row, column};
+    end
+  endfunction
+
+endpackage
--- /dev/null
+++ b/rtl/dpd_build_mask.sv
@@ -0,0 +1,40 @@
+// Sample memories read by the terms of a build pass
+module dpd_build_mask #(
+  parameter int LANES = 1
+) (
+  input  logic               build,
+  input  logic [7:0]         term,
+  output logic               tx_mask,
+  output logic               b1_mask,
+  output logic               b3_mask,
+  output logic               b5_mask,
+  output logic               b7_mask
+);
+
+  // Select 16 is the target (TX), and a select below 16 is window entry
+  // 4 x order + tap, of B1, B3, B5 or B7. Result {B7, B5, B3, B1, TX}.
+  function automatic logic [4:0] select_reads(input logic [4:0] select);
+    select_reads = '0;
+    if (select == 5'd16) begin
+      select_reads[0] = 1'b1;
+    end else if (select < 5'd16) begin
+      select_reads[1 + select[3:2]] = 1'b1;
+    end
+  endfunction
+
+  // Lane l of the pass computes term + l.
+  logic [4:0] reads;
+  logic [9:0] selects;
+
+  always_comb begin
+    reads = '0;
+    for (int l = 0; l < LANES; l++) begin
+      selects = dpd_terms::term_select(term + 8'(l));
+      reads   = reads | select_reads(selects[9:5]) | select_reads(selects[4:0]);
+    end
+  end
+
+  // 1 outside the build, so capture, alignment and basis work as before
+  assign {b7_mask, b5_mask, b3_mask, b1_mask, tx_mask} = reads | {5{~build}};
+
+endmodule
