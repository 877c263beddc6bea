--- a/rtl/fit_seq.sv
+++ b/rtl/fit_seq.sv
@@ -65,6 +65,7 @@
 
   localparam logic [31:0] EIGHTY_ONE = 32'h42A2_0000;
   localparam logic [31:0] TWO = 32'h4000_0000;
+  localparam logic [31:0] EDGE_HIGH = 32'h4100_0000;
 
   // states, one flop each
   localparam int S_IDLE = 0;
@@ -116,6 +117,11 @@
     return position;
   endfunction
 
+  // a position that the clamp holds at the window's edge, +0 or 8.0
+  function automatic logic on_edge(input logic [31:0] value);
+    return value == FP_ZERO || value == EDGE_HIGH;
+  endfunction
+
   function automatic logic [31:0] raise(input logic [31:0] value, input logic [31:0] limit);
     return f_ge(value, limit) ? value : limit;
   endfunction
@@ -472,8 +478,19 @@
     end
   end
 
+  // edge flag over the kept emitters
+  logic on_window_edge;
+
+  always_comb begin
+    on_window_edge = 1'b0;
+    for (int e = 0; e < 3; e++) begin
+      if (e < kept_m && (on_edge(kept_par[1 + 3 * e]) || on_edge(kept_par[2 + 3 * e])))
+        on_window_edge = 1'b1;
+    end
+  end
+
   always_ff @(posedge status_clk) begin
-    status_q <= {1'b0, (code_q == CODE_FITTED) & ~kept_converged, trial_failed_q, trial_dropped_q, code_q};
+    status_q <= {(code_q == CODE_FITTED) & on_window_edge, (code_q == CODE_FITTED) & ~kept_converged, trial_failed_q, trial_dropped_q, code_q};
   end
 
   // last pass
