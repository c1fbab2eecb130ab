--- a/model/wheatear_model.py
+++ b/model/wheatear_model.py
@@ -389,6 +389,23 @@
     }
 
 
+# STATUS bits of the register ring (LAG_LIMIT is bit 4)
+STATUS_BUSY, STATUS_DONE, STATUS_SINGULAR, STATUS_IGNORED, STATUS_LAG_LIMIT = 0, 1, 2, 3, 4
+LAG_WINDOW = 32
+
+
+def lag_limit(done, singular, lag):
+    """LAG_LIMIT: DONE, not SINGULAR, and the LAG copy at the first or last lag of the window."""
+    return int(bool(done) and not singular and lag in (0, LAG_WINDOW - 1))
+
+
+def status_value(busy, done, singular, ignored, lag):
+    """The byte that a STATUS read returns from the flags and the LAG copy."""
+    return (int(bool(busy)) << STATUS_BUSY | int(bool(done)) << STATUS_DONE
+            | int(bool(singular)) << STATUS_SINGULAR | int(bool(ignored)) << STATUS_IGNORED
+            | lag_limit(done, singular, lag) << STATUS_LAG_LIMIT)
+
+
 def expected_words(result):
     """Lines 1024..1041 of a case file: LAG, SINGULAR, 16 coef_tdata beats."""
     coef = result["coef"] if not result["singular"] else [0] * NTERMS
--- a/rtl/dpd_ring_node.sv
+++ b/rtl/dpd_ring_node.sv
@@ -230,6 +230,15 @@
     end
   end
 
+  // LAG_LIMIT: an update found its lag at the first or the last lag of the
+  // search window. DONE qualifies it because the copy is 0 after ring_rst_n and
+  // keeps the last update's lag after an accepted START; SINGULAR because
+  // captures with no signal leave every lag metric at 0, so that the search
+  // keeps lag 0 and the solve is singular.
+  logic lag_limit;
+
+  assign lag_limit = status_done && !copy_singular && (copy_lag == 5'd0 || copy_lag == 5'd31);
+
   // register reads
   logic [7:0] read_value;
   logic [7:0] response;
@@ -237,7 +246,7 @@
   always_comb begin
     case (frame_address)
       ADDR_ID:      read_value = 8'hD5;
-      ADDR_STATUS:  read_value = {4'd0, start_ignored, copy_singular, status_done, busy};
+      ADDR_STATUS:  read_value = {3'd0, lag_limit, start_ignored, copy_singular, status_done, busy};
       ADDR_LAG:     read_value = {3'd0, copy_lag};
       ADDR_LANES:   read_value = 8'(LANES);
       ADDR_BUILD0:  read_value = copy_build_cycles[7:0];
