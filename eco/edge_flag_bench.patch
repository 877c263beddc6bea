--- a/tb/tb_result_sink.sv
+++ b/tb/tb_result_sink.sv
@@ -11,6 +11,8 @@
 
   localparam logic [64:0] NOTICE = {1'b1, 64'hFFFF_FFFF_FFFF_FFFF};
   localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
+  localparam logic [31:0] EDGE_LOW = 32'h0000_0000;
+  localparam logic [31:0] EDGE_HIGH = 32'h4100_0000;
 
   int errors = 0;
 
@@ -160,10 +162,24 @@
     logic [7:0] status = header[39:32];
     logic [1:0] count = header[41:40];
     logic [3:0] code = status[3:0];
+    bit on_edge = 1'b0;
 
-    if (header[47:42] != 0 || header[63:56] != 0 || status[7] != 1'b0) begin
+    if (header[47:42] != 0 || header[63:56] != 0) begin
       fail($sformatf("header %h has bits set in zero fields", header));
     end
+
+    // edge flag from the result's own positions
+    for (int e = 0; e < count && 2 + 2 * e < packet.size(); e++) begin
+      if (packet[2 + 2 * e][31:0] inside {EDGE_LOW, EDGE_HIGH} || packet[2 + 2 * e][63:32] inside {EDGE_LOW, EDGE_HIGH}) begin
+        on_edge = 1'b1;
+      end
+    end
+    if (status[7] && code != 0) begin
+      fail($sformatf("header %h: edge flag with status code %0d", header, code));
+    end else if (status[7] != (code == 0 && on_edge)) begin
+      fail($sformatf("header %h: edge flag %0d, but the reported positions give %0d", header, status[7], code == 0 && on_edge));
+    end
+
     if (!(code inside {4'd0, 4'd1, 4'd2, 4'd8, 4'd9})) begin
       fail($sformatf("header %h carries status code %0d", header, code));
     end
