diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -16,6 +16,7 @@
 
   input  logic            engine_idle,
   input  logic            win_held,
+  input  logic            edge_taken,
   output logic            tbl_en,
   output logic            tbl_we,
   output logic [7:0]      tbl_addr,
@@ -272,13 +273,25 @@
     end
   end
 
+  // edge seen, write one to clear
+  // The set wins over a clear in the same cycle. The reset is in the D logic because the flop has no
+  // reset pin, and it also drops a take at the reset's own edge.
+  logic edge_seen_q;
+  logic edge_clear;
+
+  assign edge_clear = state_q == EXEC && write_q && addr_q == STATUS && wdata_q[2];
+
+  always_ff @(posedge clk) begin
+    edge_seen_q <= rst_n & (edge_taken | (edge_seen_q & ~edge_clear));
+  end
+
   // answer
   always_comb begin
     case (addr_q)
       CONTROL:
         read_value = {63'd0, cfg_hold};
       STATUS:
-        read_value = {62'd0, win_held, engine_idle};
+        read_value = {61'd0, edge_seen_q, win_held, engine_idle};
       LIMITS:
         read_value = {38'd0, cfg_max_em, cfg_limit[2], cfg_limit[1], cfg_limit[0]};
       TOLERANCE:
diff -ru a/rtl/fennel_lfe.sv b/rtl/fennel_lfe.sv
--- a/rtl/fennel_lfe.sv
+++ b/rtl/fennel_lfe.sv
@@ -133,6 +133,7 @@
   logic [2:0][31:0] res_x;
   logic [2:0][31:0] res_y;
   logic [2:0][31:0] res_i;
+  logic            edge_taken;
 
   // ring requests
   logic        rq_valid;
@@ -339,7 +340,8 @@
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tvalid (m_axis_tvalid),
     .m_axis_tlast  (m_axis_tlast),
-    .m_axis_tready (m_axis_tready)
+    .m_axis_tready (m_axis_tready),
+    .edge_taken    (edge_taken)
   );
 
   ring_node u_ring_node (
@@ -384,6 +386,7 @@
     .cfg_gain      (cfg_gain),
     .engine_idle   (engine_idle),
     .win_held      (win_held),
+    .edge_taken    (edge_taken),
     .tbl_en        (tbl_en),
     .tbl_we        (tbl_we),
     .tbl_addr      (tbl_addr),
diff -ru a/rtl/res_out.sv b/rtl/res_out.sv
--- a/rtl/res_out.sv
+++ b/rtl/res_out.sv
@@ -19,7 +19,9 @@
   output logic [63:0]      m_axis_tdata,
   output logic             m_axis_tvalid,
   output logic             m_axis_tlast,
-  input  logic             m_axis_tready
+  input  logic             m_axis_tready,
+
+  output logic             edge_taken
 );
 
   // result clock, open from the cycle before a record is offered until the last beat has left
@@ -201,6 +203,20 @@
     end
   end
 
+  // edge header offered
+  // The beat count runs one beat ahead of the output register, two with the skid register full, and
+  // m_axis_tready reaches no register here: a take shows as the mark falling the cycle after.
+  logic edge_mark;
+  logic edge_offered_q;
+
+  assign edge_mark = out_valid_q & status_q[7] & (skid_valid_q ? beat_q == 3'd2 : beat_q == 3'd1);
+
+  always_ff @(posedge clk) begin
+    edge_offered_q <= rst_n & edge_mark;
+  end
+
+  assign edge_taken = edge_offered_q & ~edge_mark;
+
   assign m_axis_tdata = out_data_q;
   assign m_axis_tvalid = out_valid_q;
   assign m_axis_tlast = out_last_q;
