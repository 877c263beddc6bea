diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -25,6 +25,8 @@
   ``tb_ring_master``    ring frames and runs, the return of each frame exactly
                         24 cycles later, retries of refused requests
   ``tb_case_store``     case files, read with ``$readmemh``
+  ``tb_edge_seen``      the value that STATUS bit 2 (edge seen) must have in
+                        each core cycle, from the result port and ``rst_n``
   ====================  ======================================================
 
 For each group of a case the bench sets the hold bit, waits for STATUS to show
@@ -41,16 +43,22 @@
 
 Checks that hold in every run:
 
-* ``tvalid`` and the beat stay unchanged until taken, on both streams.
-* ``s_axis_tready`` and ``m_axis_tvalid`` are low from the fourth ``clk``
-  edge at which ``rst_n`` is low to the third edge after it rises, the
-  limits that its synchronizer allows. ``ring_out_valid`` is low from the
+* ``tvalid`` and the beat stay unchanged until taken, on both streams,
+  except from the first ``clk`` edge at which ``rst_n`` is low to the third
+  edge after it rises.
+* ``s_axis_tready`` and ``m_axis_tvalid`` are low at every ``clk`` edge from
+  the fourth after ``rst_n`` falls to the third after it rises, the limits
+  that its synchronizer allows. A core reset of one or two cycles therefore
+  has fewer such edges. ``ring_out_valid`` is low from the
   fourth ``ring_clk`` edge at which ``ring_rst_n`` is low to the second edge
   after it rises.
 * ``s_axis_tready`` stays high from a window's header to its ``tlast``
   outside a core reset, so only a header waits for a free bank.
 * The first beat after every core reset is the reset notice, and no other
-  all-ones beat is sent.
+  all-ones beat is sent. Beats taken up to the second ``clk`` edge after
+  ``rst_n`` rises belong to the reset.
+* Every check of STATUS expects bit 2 from ``tb_edge_seen``, and fails if
+  that value changed while the read was in flight.
 * A result has 2 + 2m beats for the m in its header, with ``tlast`` on the
   last, zero in its unused fields and a status code that agrees with m.
 * Every ring output run is exactly 12 bytes and belongs to a frame sent 24
@@ -125,14 +133,16 @@
                             other table words are unchanged, and the windows
                             are fitted in order
   ``+test=config``          registers outside the map refused, STATUS writes
-                            taken and ignored, unused fields read as zero, the
+                            taken with no effect but that of data bit 2,
+                            unused fields read as zero, the
                             table read back, table access refused while
                             a fit runs and taken under hold, settings written
                             during the last fit of a group applied from the
                             next window, windows waiting in the banks under
                             hold, and at the end, with the hold bit clear and
                             nothing to fit, a table write and a table read
-                            refused and the word unchanged
+                            refused and the word unchanged. The checks of the
+                            edge-seen bit follow (below)
   ``+test=malformed``       ring runs of 11 and 13 bytes that look like writes
                             have no effect, then the malformed case
   ``+test=backpressure``    seven windows spread over the workload, with the
@@ -169,6 +179,60 @@
 The ring_reset, config and malformed runs also send frames for later nodes,
 used frames, and runs of 1 to 25 bytes that are no frames.
 
+Edge-seen bit
+-------------
+
+``tb_edge_seen`` follows the rule of STATUS bit 2 at the ports. A header
+with status bit 7 set that is taken in ``clk`` cycle t makes the set term
+active in cycle t+1, and the bit reads 1 from cycle t+2. A STATUS write with
+data bit 2 set clears the bit at the end of the cycle in which the core
+performs it, unless the set term is active in that cycle. The model passes
+``rst_n`` through two flops, as the design does, and in a cycle in which that
+copy is low the bit is cleared and a take sets nothing. A clearing write
+whose cycle is not known is accepted only when no header was taken since the
+write was sent.
+
+The config run ends with these steps, each checked by a STATUS read:
+
+  ========================  ==================================================
+  step                      outcome
+  ========================  ==================================================
+  status codes 1, 2 and 8   one result of each (numeric, pivot and malformed
+                            group 0) leaves the bit clear
+  edge results              numeric group 5, whose edge results come after a
+                            single iteration. Headers taken at once and after
+                            one and two stalled cycles set the bit. A write
+                            with data bit 2 clear keeps it, and one with bit
+                            2 set clears it.
+  long stall                a header held for a STATUS read, with the next
+                            beat in the skid register behind it, reads 0, and
+                            1 once taken
+  ring reset                the bit stays set
+  perform cycle             found by reads, as below
+  write meets event         a clearing write in the cycle of the set term
+                            leaves the bit set, and one a cycle after it
+                            leaves it clear
+  core reset                clears the bit, and neither the reset notice nor
+                            a status 9 result sets it
+  one-cycle core reset      clears the bit, and an edge header taken at the
+                            last edge at which the reset lets a beat move
+                            (the second after ``rst_n`` rises) sets nothing
+  ========================  ==================================================
+
+The cycle in which the core performs a request cannot be seen at the ports,
+so it is measured. In the perform cycle and write meets event steps, each
+probing request is sent so that its frame starts on a ``ring_clk`` edge at
+least a tenth of a ``clk`` period away from every ``clk`` edge, and at such a
+phase a request is performed a fixed number of cycles after the first ``clk``
+edge of its frame. A stalled edge header is taken a chosen number of cycles
+after that edge while a STATUS read is in flight, and the read gives 1
+exactly when the take is two cycles or more before the read is performed. A
+request cannot be performed before its frame is complete, 12 ring cycles
+after its start, nor after its data bytes leave the node, 28 ring cycles
+after its start. Bisection between these limits gives the cycle of the read,
+and a write is performed in the same cycle of its frame. The model then
+applies the rule with each probing write in that cycle.
+
 Where requests meet
 -------------------
 
diff -ruN a/tb/fennel_lfe_tb.sv b/tb/fennel_lfe_tb.sv
--- a/tb/fennel_lfe_tb.sv
+++ b/tb/fennel_lfe_tb.sv
@@ -15,6 +15,7 @@
   localparam logic [63:0] FLOOR_RESET = 64'h3E80_0000_4120_0000;
   localparam logic [63:0] GAIN_RESET = 64'h0000_0000_3F80_0000;
   localparam logic [63:0] LIMITS_USED = 64'h0000_0000_03FF_FFFF;
+  localparam logic [63:0] EDGE_SEEN = 64'h0000_0000_0000_0004;
   localparam logic [63:0] GAIN_USED = 64'h0000_0000_FFFF_FFFF;
 
   localparam real RING_PERIOD = 10.0;
@@ -119,6 +120,15 @@
     .tready(m_axis_tready)
   );
 
+  tb_edge_seen u_edge (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .tdata (m_axis_tdata),
+    .tvalid(m_axis_tvalid),
+    .tlast (m_axis_tlast),
+    .tready(m_axis_tready)
+  );
+
   tb_ring_master u_ring (
     .ring_clk      (ring_clk),
     .ring_rst_n    (ring_rst_n),
@@ -381,6 +391,21 @@
     end
   endtask
 
+  // bit 2 is expected from what the result port and the reset showed, and only while it held still
+  task automatic check_status_now(logic [63:0] mask, logic [63:0] expected, string what);
+    logic [63:0] value;
+    longint changes = u_edge.changes;
+
+    expected = (expected & ~EDGE_SEEN) | (u_edge.value ? EDGE_SEEN : 64'd0);
+    mask |= EDGE_SEEN;
+    ring_read(STATUS, value);
+    if (u_edge.changes != changes) begin
+      fail($sformatf("%s: the edge-seen bit changed while STATUS was read", what));
+    end else if ((value & mask) != (expected & mask)) begin
+      fail($sformatf("%s: STATUS reads %h, expected %h in the bits %h", what, value, expected & mask, mask));
+    end
+  endtask
+
   task automatic check_settings_now(string what);
     check_register_now(LIMITS, 64'hFFFF_FFFF_FFFF_FFFF, u_case.settings[0] & LIMITS_USED, what);
     check_register_now(TOLERANCE, 64'hFFFF_FFFF_FFFF_FFFF, u_case.settings[1], what);
@@ -447,6 +472,7 @@
   localparam int DO_CHECK_SETTINGS = 7;
   localparam int DO_CHECK_RESET_VALUES = 8;
   localparam int DO_CHECK_TABLE = 9;
+  localparam int DO_CHECK_STATUS = 10;
 
   int agent_op = 0;
   longint agent_number = 0;
@@ -484,6 +510,7 @@
         DO_CHECK_SETTINGS: check_settings_now(agent_label);
         DO_CHECK_RESET_VALUES: check_reset_values_now(agent_label);
         DO_CHECK_TABLE: check_table_now(int'(agent_number), agent_label);
+        DO_CHECK_STATUS: check_status_now(agent_mask, agent_value, agent_label);
         default: fail("unknown helper");
       endcase
       agent_served = agent_calls;
@@ -518,6 +545,10 @@
     agent(DO_CHECK_REGISTER, 0, 0, address, mask, expected, what);
   endtask
 
+  task automatic check_status(logic [63:0] mask, logic [63:0] expected, string what);
+    agent(DO_CHECK_STATUS, 0, 0, STATUS, mask, expected, what);
+  endtask
+
   task automatic check_settings(string what);
     agent(DO_CHECK_SETTINGS, 0, 0, '0, '0, '0, what);
   endtask
@@ -1024,7 +1055,7 @@
     wait_notice();
     wait_accepted();
     check_reset_values("after a core reset in mid-window");
-    check_register(STATUS, 64'h1, 64'h1, "idle under the hold set by a core reset");
+    check_status(64'h1, 64'h1, "idle under the hold set by a core reset");
     write_settings(1'b0);
     release_engine();
     wait_results();
@@ -1063,7 +1094,7 @@
     end
     wait_accepted();
     check_reset_values("after a core reset in mid-result");
-    check_register(STATUS, 64'h3, 64'h3, "a window held under the hold set by a core reset");
+    check_status(64'h3, 64'h3, "a window held under the hold set by a core reset");
     check_table(51, "after two core resets");
     write_settings(1'b0);
     release_engine();
@@ -1169,7 +1200,7 @@
     check_register(TOLERANCE, 64'hFFFF_FFFF_FFFF_FFFF, TOLERANCE_RESET, "after a core reset in the solver phase");
     check_register(FLOOR, 64'hFFFF_FFFF_FFFF_FFFF, FLOOR_RESET, "after a core reset in the solver phase");
     check_register(GAIN, 64'hFFFF_FFFF_FFFF_FFFF, u_case.settings[3], "GAIN written in the first ring cycle after the reset");
-    check_register(STATUS, 64'h3, 64'h3, "a window held under the hold set by the reset");
+    check_status(64'h3, 64'h3, "a window held under the hold set by the reset");
     check_table(37, "after a core reset in the solver phase");
     write_settings(1'b0);
     release_engine();
@@ -1331,12 +1362,334 @@
     end
     check_table(9, "after table writes cut by ring resets");
     check_settings("after table writes cut by ring resets");
-    check_register(STATUS, 64'h3, 64'h3, "windows held through the ring resets");
+    check_status(64'h3, 64'h3, "windows held through the ring resets");
     release_engine();
     wait_results();
     finish_run();
   endtask
 
+  // the edge-seen bit of STATUS
+
+  // numeric group 5 allows one emitter and one iteration, so its edge results come after short fits
+  localparam int EDGE_GROUP = 5;
+
+  int edge_windows [$];
+  int edge_queued = 0;
+
+  // steps start a quarter period after a clk edge, clear of the negedge at which the sink drives ready
+  task automatic next_edge();
+    @(posedge clk);
+    #(period / 4.0);
+  endtask
+
+  task automatic until_edge(longint target);
+    while (u_edge.edge_count < target) begin
+      next_edge();
+    end
+  endtask
+
+  task automatic queue_edge_window();
+    u_sink.hold_low = 1'b1;
+    queue_window(edge_windows[edge_queued % edge_windows.size()]);
+    edge_queued++;
+  endtask
+
+  task automatic wait_edge_header(string what);
+    longint start = u_edge.edge_count;
+
+    u_sink.hold_low = 1'b1;
+    next_edge();
+    while (!u_edge.header_offered()) begin
+      if (u_edge.edge_count - start > fit_limit) begin
+        fail($sformatf("%s: no result header offered in %0d cycles", what, fit_limit));
+        return;
+      end
+      next_edge();
+    end
+    if (!m_axis_tdata[39]) begin
+      fail($sformatf("%s: header %h carries no edge flag", what, m_axis_tdata));
+    end
+  endtask
+
+  // the next edge header, taken after exactly stall cycles on offer
+  task automatic take_edge_header(int stall, string what);
+    wait_edge_header(what);
+    repeat (stall) begin
+      next_edge();
+    end
+    u_sink.hold_low = 1'b0;
+    next_edge();
+    if (u_edge.last_take_edge != u_edge.edge_count || u_edge.last_take_stall != stall) begin
+      fail($sformatf("%s: header taken at edge %0d after %0d stalled cycles, planned at edge %0d after %0d", what,
+                     u_edge.last_take_edge, u_edge.last_take_stall, u_edge.edge_count, stall));
+    end
+    wait_results();
+  endtask
+
+  task automatic clear_edge_seen(string what);
+    longint from = u_edge.edge_count;
+
+    ring_write(STATUS, EDGE_SEEN);
+    if (!u_edge.clear_after(from)) begin
+      fail($sformatf("%s: an edge header was taken during the clearing write", what));
+    end
+  endtask
+
+  // A STATUS read, or a clearing write, whose frame starts on a ring edge at least a tenth of a period from
+  // every clk edge, with a stalled edge header taken offset cycles after the first clk edge of the frame.
+  // At such a phase the core performs the request a fixed number of cycles after that edge, and a write
+  // is handed to the model as performed perform cycles after it.
+  task automatic edge_probe(bit write, int offset, int perform, string what, output bit seen);
+    realtime start = 0.0;
+    realtime rise;
+    longint reference = 0;
+    int tries = 0;
+    int result;
+    bit ack;
+    logic [63:0] value;
+
+    queue_edge_window();
+    if (u_edge.value) begin
+      clear_edge_seen(what);
+    end
+    wait_edge_header(what);
+
+    // a request queued now is driven from the next ring negedge and sampled at the posedge after it
+    forever begin
+      @(negedge ring_clk);
+      #(2.0);
+      start = $realtime + 1.5 * RING_PERIOD - 2.0;
+      rise = u_edge.next_rise(start);
+      if (rise - start > 0.1 * period && rise - start < 0.9 * period) begin
+        break;
+      end
+      if (++tries > 4000) begin
+        fail($sformatf("%s: no ring edge away from the clk edges", what));
+        return;
+      end
+    end
+    fork
+      ring_try(write, STATUS, write ? EDGE_SEEN : 64'h0, RETURNS, result, ack, value);
+      begin
+        @(posedge ring_clk);
+        while (!ring_in_valid) begin
+          @(posedge ring_clk);
+        end
+        if ($realtime > start + 0.001 || $realtime < start - 0.001) begin
+          fail($sformatf("%s: frame started at %0t, expected at %0t", what, $realtime, start));
+        end
+        next_edge();
+        reference = u_edge.edge_count;
+        if (write) begin
+          u_edge.clear_edge = reference + perform;
+        end
+        until_edge(reference + offset - 1);
+        u_sink.hold_low = 1'b0;
+        next_edge();
+        u_sink.hold_low = 1'b1;
+      end
+    join
+    u_sink.hold_low = 1'b0;
+
+    if (result != CAME_BACK || !ack) begin
+      fail($sformatf("%s: STATUS %s not taken", what, write ? "write" : "read"));
+    end
+    if (u_edge.last_take_edge != reference + offset) begin
+      fail($sformatf("%s: edge header taken at edge %0d, planned at %0d", what, u_edge.last_take_edge, reference + offset));
+    end
+    wait_results();
+    if (write) begin
+      u_edge.clear_edge = -1;
+      check_status(64'h0, 64'h0, what);
+      seen = u_edge.value;
+    end else begin
+      seen = value[2];
+      if (value[63:3] != 0) begin
+        fail($sformatf("%s: STATUS reads %h", what, value));
+      end
+    end
+  endtask
+
+  // The bit is set from the second cycle after the take, so a read gives 1 exactly when the take is at
+  // least two cycles before the read is performed. A request is performed after its frame is complete,
+  // 12 ring cycles from its start, and before its data bytes leave, 28 ring cycles from its start.
+  task automatic find_perform_cycle(output int perform);
+    int early = int'($floor(12.0 * RING_PERIOD / period)) - 3;
+    int late = int'($ceil(28.0 * RING_PERIOD / period));
+    int middle;
+    int reads = 2;
+    bit seen;
+
+    edge_probe(1'b0, early, 0, "a read performed after the take", seen);
+    if (!seen) begin
+      fail($sformatf("a read reported the bit clear with the header taken %0d cycles after its frame started", early));
+    end
+    edge_probe(1'b0, late, 0, "a read performed before the take", seen);
+    if (seen) begin
+      fail($sformatf("a read reported the bit set with the header taken %0d cycles after its frame started", late));
+    end
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      edge_probe(1'b0, middle, 0, $sformatf("a read with the header taken %0d cycles after its frame started", middle), seen);
+      reads++;
+      if (seen) begin
+        early = middle;
+      end else begin
+        late = middle;
+      end
+    end
+    perform = early + 2;
+    $display("config: STATUS requests are performed %0d core cycles after the first clk edge of their frame (%0d reads)",
+             perform, reads);
+  endtask
+
+  task automatic check_edge_seen();
+    string names [3] = '{"numeric", "pivot", "malformed"};
+    logic [3:0] codes [3] = '{4'd1, 4'd2, 4'd8};
+    logic [7:0] status;
+    int chosen;
+    int perform;
+    int long_stall = 0;
+    string meeting;
+    bit seen;
+
+    // results without the edge flag leave the bit clear
+    check_status(64'h0, 64'h0, "before the results without an edge flag");
+    foreach (names[i]) begin
+      open_case(names[i]);
+      if (case_ok) begin
+        load_group(0);
+      end
+      if (!case_ok) begin
+        return;
+      end
+      chosen = -1;
+      for (int w = 0; w < u_case.windows() && chosen < 0; w++) begin
+        status = u_case.result_status(w);
+        if (status[3:0] == codes[i]) begin
+          chosen = w;
+        end
+      end
+      if (chosen < 0) begin
+        fail($sformatf("%s group 0 has no result with status code %0d", names[i], codes[i]));
+        continue;
+      end
+      configure();
+      queue_window(chosen);
+      wait_results();
+      check_status(64'h0, 64'h0, $sformatf("after a result with status %h", u_case.result_status(chosen)));
+    end
+
+    open_case("numeric");
+    if (case_ok) begin
+      load_group(EDGE_GROUP);
+    end
+    if (!case_ok) begin
+      return;
+    end
+    edge_windows.delete();
+    for (int w = 0; w < u_case.windows(); w++) begin
+      status = u_case.result_status(w);
+      if (status[7] && status[3:0] == 0) begin
+        edge_windows.push_back(w);
+      end
+    end
+    if (edge_windows.size() == 0) begin
+      fail($sformatf("numeric group %0d has no edge result", EDGE_GROUP));
+      return;
+    end
+    configure();
+
+    // set by a header taken at once or after one or two stalled cycles, kept by a write with data bit 2
+    // clear, cleared by one with bit 2 set
+    for (int stall = 0; stall < 3; stall++) begin
+      queue_edge_window();
+      take_edge_header(stall, $sformatf("an edge header stalled %0d cycles", stall));
+      check_status(64'h0, 64'h0, $sformatf("after an edge header stalled %0d cycles", stall));
+      if (stall == 0) begin
+        ring_write(STATUS, ~EDGE_SEEN);
+        check_status(64'h0, 64'h0, "after a STATUS write with data bit 2 clear");
+      end
+      clear_edge_seen("a STATUS write with data bit 2 set");
+      check_status(64'h0, 64'h0, "after a STATUS write with data bit 2 set");
+    end
+
+    // a header that waits with the next beat in the skid register behind it, and STATUS read meanwhile
+    queue_edge_window();
+    wait_edge_header("a long stall");
+    repeat (4) begin
+      next_edge();
+    end
+    check_status(64'h0, 64'h0, "with an edge header stalled");
+    next_edge();
+    u_sink.hold_low = 1'b0;
+    next_edge();
+    long_stall = u_edge.last_take_stall;
+    if (u_edge.last_take_edge != u_edge.edge_count) begin
+      fail("the edge header was not taken after the long stall");
+    end
+    wait_results();
+    check_status(64'h0, 64'h0, $sformatf("after an edge header stalled %0d cycles", long_stall));
+
+    // kept over a ring reset
+    ring_reset_assert();
+    repeat (2) @(posedge ring_clk);
+    ring_reset_release();
+    check_status(64'h0, 64'h0, "after a ring reset");
+
+    // a clearing write meets the set term of a take, and a take one cycle earlier
+    find_perform_cycle(perform);
+    for (int side = 0; side < 2; side++) begin
+      if (side == 0) begin
+        meeting = "a clearing write in the cycle after the set term";
+      end else begin
+        meeting = "a clearing write in the cycle of the set term";
+      end
+      edge_probe(1'b1, perform - 2 + side, perform, meeting, seen);
+      $display("config: %s, the bit ends %0d", meeting, seen);
+    end
+
+    // a core reset clears the bit, and neither the notice nor a result with status 9 sets it
+    queue_edge_window();
+    take_edge_header(0, "an edge header before a core reset");
+    check_status(64'h0, 64'h0, "before a core reset");
+    core_reset_assert();
+    u_sink.drop_expected();
+    repeat (6) @(posedge clk);
+    core_reset_release();
+    wait_notice();
+    check_status(64'h3, 64'h1, "after a core reset and its notice");
+    release_engine();
+    for (int i = 0; i < 5; i++) begin
+      u_source.push({i == 4, 64'h0000_0000_C0DE_0000 | 64'(i)});
+    end
+    u_sink.expect_result('{{1'b0, 64'h0000_0009_0000_0000}, {1'b1, 64'h0}}, "short window after a core reset");
+    wait_results();
+    check_status(64'h0, 64'h0, "after a result with status 09");
+
+    // a core reset of one cycle, with the bit set and an edge header taken at the last edge that moves a beat
+    configure();
+    queue_edge_window();
+    take_edge_header(0, "an edge header before a one-cycle core reset");
+    queue_edge_window();
+    wait_edge_header("a one-cycle core reset");
+    core_reset_assert();
+    u_sink.drop_expected();
+    core_reset_release();
+    next_edge();
+    u_sink.hold_low = 1'b0;
+    next_edge();
+    u_sink.hold_low = 1'b1;
+    if (u_edge.last_take_edge != u_edge.edge_count || u_edge.last_low_edge + 2 != u_edge.edge_count) begin
+      fail($sformatf("edge header taken at edge %0d, rst_n low at edge %0d, the last moving edge is %0d",
+                     u_edge.last_take_edge, u_edge.last_low_edge, u_edge.last_low_edge + 2));
+    end
+    u_sink.hold_low = 1'b0;
+    wait_notice();
+    check_status(64'h3, 64'h1, "after a one-cycle core reset that took an edge header");
+    $display("config: %0d edge headers taken, one after a stall of %0d cycles", u_edge.takes, long_stall);
+  endtask
+
   // configuration changes while windows stream
   task automatic run_config();
     int result;
@@ -1352,10 +1705,12 @@
     int busy_refusals = 0;
     int previous_windows;
     longint results_before;
+    longint edge_from;
+    longint edge_changes;
 
     reset_all();
 
-    // addresses outside the map are refused, STATUS takes writes and ignores them
+    // addresses outside the map are refused, STATUS takes writes and acts only on data bit 2
     unmapped = '{16'h0006, 16'h0010, 16'h0100, 16'h0FFF, 16'h1100, 16'h8000, 16'hFFFF};
     foreach (unmapped[i]) begin
       ring_try(1'b1, unmapped[i], 64'h0BAD_0BAD_0BAD_0BAD, RETURNS, result, ack, value);
@@ -1367,11 +1722,15 @@
         fail($sformatf("read of unmapped address %h was taken", unmapped[i]));
       end
     end
+    edge_from = u_edge.edge_count;
     ring_try(1'b1, STATUS, 64'hFFFF_FFFF_FFFF_FFFE, RETURNS, result, ack, value);
     if (!ack) begin
       fail("write to STATUS was refused");
     end
-    check_register(STATUS, 64'hFFFF_FFFF_FFFF_FFFF, 64'h1, "STATUS after a write to it");
+    if (!u_edge.clear_after(edge_from)) begin
+      fail("an edge header was taken during a clearing STATUS write");
+    end
+    check_status(64'hFFFF_FFFF_FFFF_FFFF, 64'h1, "STATUS after a write to it");
     check_reset_values("after reset");
 
     open_case("config");
@@ -1414,7 +1773,7 @@
         if (ack) begin
           fail("table read taken while the hold bit was clear");
         end
-        check_register(STATUS, 64'h1, 64'h0, "STATUS with the hold bit clear");
+        check_status(64'h1, 64'h0, "STATUS with the hold bit clear");
         ring_traffic_mix();
 
       end else if (!table_differs()) begin
@@ -1444,6 +1803,7 @@
           u_sink.wait_results(previous_windows - 1, fit_limit, ok);
         end
         ring_write(CONTROL, 64'd1);
+        edge_changes = u_edge.changes;
         ring_try(1'b0, STATUS, 64'h0, RETURNS, result, ack, status);
         held_word = u_case.table_words[0] ^ 64'h0000_0001_0000_0001;
         ring_try(1'b1, TABLE, held_word, RETURNS, result, table_ack, value);
@@ -1453,6 +1813,9 @@
           if (status[0] || !ack) begin
             fail($sformatf("STATUS reads %h (taken %0d) while the last fit runs under hold", status, ack));
           end
+          if (u_edge.changes != edge_changes || status[2] != u_edge.value) begin
+            fail($sformatf("STATUS reads %h while the last fit runs, edge-seen bit expected %0d", status, u_edge.value));
+          end
           if (table_ack) begin
             fail("table write taken under hold while a fit runs");
           end else begin
@@ -1481,7 +1844,7 @@
           queue_window(w);
         end
         wait_accepted();
-        check_register(STATUS, 64'h3, 64'h3, "windows queued under hold");
+        check_status(64'h3, 64'h3, "windows queued under hold");
         load_table();
         check_table(17, $sformatf("after loading group %0d", k));
         check_settings($sformatf("group %0d", k));
@@ -1496,7 +1859,7 @@
     end
     wait_results();
     check_settings("at the end");
-    check_register(STATUS, 64'h3, 64'h0, "STATUS at the end");
+    check_status(64'h3, 64'h0, "STATUS at the end");
 
     // no fit runs and no window waits, but the hold bit is clear, so the table stays closed
     ring_try(1'b1, TABLE + 16'd3, ~loaded_table[3], RETURNS, result, ack, value);
@@ -1518,6 +1881,7 @@
     end
     $display("config: %0d live setting changes (%0d during a fit), %0d table changes, %0d refusals while busy, %0d refusals retried",
              live_switches, live_during_fit, table_changes, busy_refusals, u_ring.refusals);
+    check_edge_seen();
     finish_run();
   endtask
 
diff -ruN a/tb/tb_axis_checker.sv b/tb/tb_axis_checker.sv
--- a/tb/tb_axis_checker.sv
+++ b/tb/tb_axis_checker.sv
@@ -32,6 +32,7 @@
 
   always @(posedge clk) begin
     bit quiet;
+    bit settling;
 
     edge_count++;
 
@@ -48,8 +49,9 @@
       release_edge = edge_count;
     end
 
-    // the side driven by the design stays low in reset
-    quiet = (in_reset && edge_count >= reset_edge + ENTRY_GRACE) || (!in_reset && edge_count < release_edge + EXIT_QUIET);
+    // the side driven by the design stays low in reset, and a reset of one or two cycles has fewer such edges
+    settling = in_reset || edge_count < release_edge + EXIT_QUIET;
+    quiet = settling && edge_count >= reset_edge + ENTRY_GRACE;
     if (armed && quiet) begin
       if (DUT_SENDS && tvalid) begin
         fail("tvalid high while the core is in reset");
@@ -60,7 +62,7 @@
     end
 
     // a stalled beat must stay offered unchanged
-    if (armed && stalled && !in_reset) begin
+    if (armed && stalled && !settling) begin
       if (!tvalid) begin
         fail($sformatf("tvalid dropped before the beat %h was taken", stalled_beat));
       end else if ({tlast, tdata} != stalled_beat) begin
@@ -68,7 +70,7 @@
       end
     end
 
-    stalled = tvalid && !tready && !in_reset;
+    stalled = tvalid && !tready && !settling;
     stalled_beat = {tlast, tdata};
   end
 
diff -ruN a/tb/tb_edge_seen.sv b/tb/tb_edge_seen.sv
--- /dev/null
+++ b/tb/tb_edge_seen.sv
@@ -0,0 +1,106 @@
+`timescale 1ns / 1ps
+
+module tb_edge_seen (
+  input logic        clk,
+  input logic        rst_n,
+  input logic [63:0] tdata,
+  input logic        tvalid,
+  input logic        tlast,
+  input logic        tready
+);
+
+  localparam logic [63:0] NOTICE = 64'hFFFF_FFFF_FFFF_FFFF;
+
+  longint edge_count = 0;
+  realtime last_rise = 0.0;
+  realtime rise_period = 0.0;
+
+  // core reset after the design's two-flop synchronizer, which starts in reset
+  logic sync_first = 1'b0;
+  logic sync_core = 1'b0;
+  longint last_low_edge = -100;
+
+  // framing at the port
+  bit header_next = 1'b1;
+  int waited = 0;
+
+  // the bit in the cycle after the last edge, and the set term of that cycle
+  bit value = 1'b0;
+  bit set_next = 1'b0;
+  longint changes = 0;
+
+  // edge that ends the cycle of a clearing write, where the bench has placed one
+  longint clear_edge = -1;
+
+  longint takes = 0;
+  longint last_take_edge = -100;
+  int last_take_stall = 0;
+
+  function automatic bit header_offered();
+    return tvalid && header_next && tdata != NOTICE;
+  endfunction
+
+  function automatic realtime next_rise(realtime after);
+    realtime rise = last_rise;
+    while (rise <= after) begin
+      rise += rise_period;
+    end
+    return rise;
+  endfunction
+
+  // A clearing write performed at an unknown cycle after from_edge. It gives a known outcome only when no
+  // set term can have come since, so the caller fails otherwise.
+  function automatic bit clear_after(longint from_edge);
+    if (last_take_edge + 1 >= from_edge) begin
+      return 1'b0;
+    end
+    if (value) begin
+      value = 1'b0;
+      changes++;
+    end
+    return 1'b1;
+  endfunction
+
+  always @(posedge clk) begin
+    bit core_low;
+    bit next_value;
+
+    edge_count++;
+    if (last_rise > 0.0) begin
+      rise_period = $realtime - last_rise;
+    end
+    last_rise = $realtime;
+
+    // the cycle that ends here
+    core_low = !sync_core;
+    next_value = !core_low && (set_next || (value && edge_count != clear_edge));
+    if (next_value != value) begin
+      changes++;
+    end
+    value = next_value;
+    set_next = 1'b0;
+
+    // a header taken here sets the term of the next cycle, unless the synchronized reset is low now
+    if (tvalid && tready) begin
+      if (header_offered() && tdata[39]) begin
+        set_next = !core_low;
+        takes++;
+        last_take_edge = edge_count;
+        last_take_stall = waited;
+      end
+      header_next = tlast;
+      waited = 0;
+    end else if (header_offered()) begin
+      waited++;
+    end else begin
+      waited = 0;
+    end
+
+    if (!rst_n) begin
+      last_low_edge = edge_count;
+    end
+    sync_core = sync_first;
+    sync_first = rst_n;
+  end
+
+endmodule
diff -ruN a/tb/tb_result_sink.sv b/tb/tb_result_sink.sv
--- a/tb/tb_result_sink.sv
+++ b/tb/tb_result_sink.sv
@@ -314,14 +314,19 @@
     end
   endfunction
 
+  // A reset of one or two cycles lets beats move at the two edges after rst_n rises, because the
+  // synchronizer acts that late, so those beats count as taken in reset.
+  longint low_edge = -100;
+
   always @(posedge clk) begin
     edge_count++;
     if (!rst_n) begin
+      low_edge = edge_count;
       if (!in_reset) begin
         in_reset = 1'b1;
         notice_due = 1'b1;
       end
-    end else begin
+    end else if (edge_count > low_edge + 2) begin
       in_reset = 1'b0;
     end
     if (tvalid && tready) begin
