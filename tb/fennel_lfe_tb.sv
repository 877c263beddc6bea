`timescale 1ns / 1ps

module fennel_lfe_tb;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] LIMITS = 16'h0002;
  localparam logic [15:0] TOLERANCE = 16'h0003;
  localparam logic [15:0] FLOOR = 16'h0004;
  localparam logic [15:0] GAIN = 16'h0005;
  localparam logic [15:0] TABLE = 16'h1000;

  localparam logic [63:0] LIMITS_RESET = 64'h0000_0000_030A_0A0A;
  localparam logic [63:0] TOLERANCE_RESET = 64'h41A0_0000_3C23_D70A;
  localparam logic [63:0] FLOOR_RESET = 64'h3E80_0000_4120_0000;
  localparam logic [63:0] GAIN_RESET = 64'h0000_0000_3F80_0000;
  localparam logic [63:0] LIMITS_USED = 64'h0000_0000_03FF_FFFF;
  localparam logic [63:0] GAIN_USED = 64'h0000_0000_FFFF_FFFF;

  localparam real RING_PERIOD = 10.0;
  localparam int MACROS = 8;

  // frame kinds and outcomes, as the ring master counts them
  localparam int RETURNS = 0;
  localparam int ABSENT = 1;
  localparam int MAY_BE_LOST = 2;
  localparam int CAME_BACK = 1;
  localparam int MAX_ERRORS = 20;

  real period = 1.111;
  string test = "";
  int seed = 1;
  longint watchdog_us = 2000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  fennel_lfe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tb_stream_source u_source (
    .clk   (clk),
    .rst_n (rst_n),
    .tdata (s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tlast (s_axis_tlast),
    .tready(s_axis_tready)
  );

  tb_axis_checker #(
    .NAME     ("s_axis"),
    .DUT_SENDS(1'b0)
  ) u_input_check (
    .clk   (clk),
    .rst_n (rst_n),
    .tdata (s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tlast (s_axis_tlast),
    .tready(s_axis_tready)
  );

  tb_result_sink u_sink (
    .clk   (clk),
    .rst_n (rst_n),
    .tdata (m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tlast (m_axis_tlast),
    .tready(m_axis_tready)
  );

  tb_axis_checker #(
    .NAME     ("m_axis"),
    .DUT_SENDS(1'b1)
  ) u_output_check (
    .clk   (clk),
    .rst_n (rst_n),
    .tdata (m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tlast (m_axis_tlast),
    .tready(m_axis_tready)
  );

  tb_ring_master u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid)
  );

  tb_case_store u_case ();

  logic stall_reached = 1'b0;

  // clocks
  initial begin
    real high;

    $timeformat(-9, 1, " ns", 0);
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period <= 0.0) begin
        $display("BENCH FAIL: bad +period_ns");
        $finish;
      end
    end
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  longint cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // errors and the end of a run

  int errors = 0;
  bit finishing = 1'b0;

  function automatic int total_errors();
    return errors + u_sink.errors + u_ring.errors + u_case.errors + u_input_check.errors + u_output_check.errors;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0t: %s", test, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("note %s at %0t: %s", test, $realtime, message);
  endfunction

  function automatic void conclude();
    int count = total_errors();
    $display("%0d results, %0d reset notices, %0d cut results, %0d ring frames sent, %0d back, %0d refusals retried",
             u_sink.results, u_sink.notices, u_sink.cut_results, u_ring.frames_sent, u_ring.frames_back, u_ring.refusals);
    $display("FIGURE cycles %0d", cycle);
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, count);
    end
    $finish;
  endfunction

  task automatic finish_run();
    bit ok;

    finishing = 1'b1;
    u_sink.wait_drained(200000, ok);
    ring_idle(2 * 40);
    if (u_sink.outstanding() != 0) begin
      fail($sformatf("%0d expected results never came", u_sink.outstanding()));
    end
    if (u_sink.notice_due) begin
      fail("no reset notice after the last core reset");
    end
    if (u_source.pending() != 0) begin
      fail($sformatf("%0d window beats were never taken", u_source.pending()));
    end
    if (u_ring.in_flight() != 0) begin
      fail($sformatf("%0d ring frames unresolved", u_ring.in_flight()));
    end
    conclude();
  endtask

  always @(posedge ring_clk) begin
    if (!finishing && total_errors() >= MAX_ERRORS) begin
      finishing = 1'b1;
      $display("stopping after %0d errors", total_errors());
      conclude();
    end
  end

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL %s: watchdog expired after %0d us", test, watchdog_us);
    $finish;
  end

  // a started window is taken up to its tlast without a pause, so only a header waits for a bank
  bit window_open = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      window_open = 1'b0;
    end else if (s_axis_tvalid && !s_axis_tready) begin
      if (window_open) begin
        fail("s_axis_tready low inside a window");
      end
    end else if (s_axis_tvalid) begin
      window_open = !s_axis_tlast;
    end
  end

  // resets

  task automatic core_reset_assert();
    @(posedge clk);
    #(period / 4.0) rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period / 4.0) rst_n = 1'b1;
  endtask

  // a frame posted right after this release starts on the first ring edge after it
  task automatic core_reset_release_on_ring();
    @(posedge ring_clk);
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0) ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0) ring_rst_n = 1'b1;
  endtask

  task automatic wait_notice();
    bit ok;
    u_sink.wait_notice(2000, ok);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (30) @(posedge ring_clk);
    ring_reset_release();
    core_reset_release();
    table_known = 1'b0;
    wait_notice();
  endtask

  // the engine's configuration

  logic [63:0] loaded_table [256];
  bit table_known = 1'b0;

  // no single result may take longer than this, from the limits in force
  longint fit_limit = 100000;

  function automatic void update_fit_limit();
    logic [63:0] limits = u_case.group >= 0 ? u_case.settings[0] : LIMITS_RESET;
    int emitters = limits[25:24] == 0 ? 1 : int'(limits[25:24]);
    int limit;
    fit_limit = 40000;
    for (int m = 0; m < emitters; m++) begin
      limit = limits[8 * m +: 8] == 0 ? 1 : int'(limits[8 * m +: 8]);
      fit_limit += (limit + 2) * 6000;
    end
  endfunction

  task automatic wait_idle_now();
    logic [63:0] status;
    longint start = cycle;

    forever begin
      ring_read(STATUS, status);
      if (status[0]) begin
        return;
      end
      if (cycle - start > 3 * fit_limit) begin
        fail("the engine did not become idle under hold");
        return;
      end
      ring_idle(20);
    end
  endtask

  task automatic hold_engine_now();
    ring_write(CONTROL, 64'd1);
    wait_idle_now();
  endtask

  task automatic release_engine();
    ring_write(CONTROL, 64'd0);
  endtask

  function automatic bit table_differs();
    if (!table_known) begin
      return 1'b1;
    end
    foreach (loaded_table[i]) begin
      if (loaded_table[i] != u_case.table_words[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic load_table_now();
    logic [15:0] addresses [$];
    logic [63:0] values [$];

    // only the words that differ from a table known to be loaded
    for (int i = 0; i < 256; i++) begin
      if (!table_known || loaded_table[i] != u_case.table_words[i]) begin
        addresses.push_back(TABLE + 16'(i));
        values.push_back(u_case.table_words[i]);
        loaded_table[i] = u_case.table_words[i];
      end
    end
    ring_write_burst(addresses, values);
    table_known = 1'b1;
  endtask

  // unused fields get set bits when junk is asked for, and must read back as zero
  task automatic write_settings_now(bit junk);
    logic [15:0] addresses [$];
    logic [63:0] values [$];

    addresses = '{LIMITS, TOLERANCE, FLOOR, GAIN};
    values = '{u_case.settings[0], u_case.settings[1], u_case.settings[2], u_case.settings[3]};
    if (junk) begin
      values[0] |= ~LIMITS_USED & 64'hA5F0_3C96_FC00_0000;
      values[3] |= ~GAIN_USED & 64'h5A0F_C369_0000_0000;
    end
    ring_write_burst(addresses, values);
  endtask

  task automatic check_register_now(logic [15:0] address, logic [63:0] mask, logic [63:0] expected, string what);
    logic [63:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h in the bits %h", what, address, value, expected & mask, mask));
    end
  endtask

  task automatic check_settings_now(string what);
    check_register_now(LIMITS, 64'hFFFF_FFFF_FFFF_FFFF, u_case.settings[0] & LIMITS_USED, what);
    check_register_now(TOLERANCE, 64'hFFFF_FFFF_FFFF_FFFF, u_case.settings[1], what);
    check_register_now(FLOOR, 64'hFFFF_FFFF_FFFF_FFFF, u_case.settings[2], what);
    check_register_now(GAIN, 64'hFFFF_FFFF_FFFF_FFFF, u_case.settings[3] & GAIN_USED, what);
  endtask

  task automatic check_reset_values_now(string what);
    check_register_now(CONTROL, 64'hFFFF_FFFF_FFFF_FFFF, 64'd1, what);
    check_register_now(LIMITS, 64'hFFFF_FFFF_FFFF_FFFF, LIMITS_RESET, what);
    check_register_now(TOLERANCE, 64'hFFFF_FFFF_FFFF_FFFF, TOLERANCE_RESET, what);
    check_register_now(FLOOR, 64'hFFFF_FFFF_FFFF_FFFF, FLOOR_RESET, what);
    check_register_now(GAIN, 64'hFFFF_FFFF_FFFF_FFFF, GAIN_RESET, what);
  endtask

  task automatic check_table_now(int step, string what);
    logic [15:0] addresses [$];
    logic [63:0] values [$];

    for (int i = 0; i < 256; i += step) begin
      addresses.push_back(TABLE + 16'(i));
    end
    if (addresses[addresses.size() - 1] != TABLE + 16'd255) begin
      addresses.push_back(TABLE + 16'd255);
    end
    ring_read_burst(addresses, values);
    foreach (addresses[i]) begin
      if (values[i] != loaded_table[addresses[i] - TABLE]) begin
        fail($sformatf("%s: table word %0d reads %h, expected %h", what, addresses[i] - TABLE, values[i], loaded_table[addresses[i] - TABLE]));
      end
    end
  endtask

  task automatic configure_now();
    hold_engine_now();
    if (table_differs()) begin
      load_table_now();
    end
    write_settings_now(1'b0);
    release_engine();
  endtask

  // windows and their results

  function automatic void queue_window_now(int w, longint start_edge = 0);
    logic [64:0] beats [$];
    u_case.result(w, beats);
    u_sink.expect_result(beats, $sformatf("%s g%0d w%0d tag %h", u_case.name, u_case.group, w, u_case.window_tag(w)));
    u_case.window(w, beats);
    foreach (beats[i]) begin
      u_source.push(beats[i], i == 0 ? start_edge : 0);
    end
  endfunction

  // every task call is inlined when built, so the helpers above run in this one
  // process and their callers only hand over a request
  localparam int DO_QUEUE_WINDOW = 0;
  localparam int DO_CONFIGURE = 1;
  localparam int DO_HOLD = 2;
  localparam int DO_WAIT_IDLE = 3;
  localparam int DO_LOAD_TABLE = 4;
  localparam int DO_WRITE_SETTINGS = 5;
  localparam int DO_CHECK_REGISTER = 6;
  localparam int DO_CHECK_SETTINGS = 7;
  localparam int DO_CHECK_RESET_VALUES = 8;
  localparam int DO_CHECK_TABLE = 9;

  int agent_op = 0;
  longint agent_number = 0;
  longint agent_edge = 0;
  logic [15:0] agent_address = '0;
  logic [63:0] agent_mask = '0;
  logic [63:0] agent_value = '0;
  string agent_label = "";
  int agent_calls = 0;
  int agent_served = 0;

  task automatic agent(int op, longint number, longint start_edge, logic [15:0] address, logic [63:0] mask, logic [63:0] value, string label);
    agent_op = op;
    agent_number = number;
    agent_edge = start_edge;
    agent_address = address;
    agent_mask = mask;
    agent_value = value;
    agent_label = label;
    agent_calls++;
    wait (agent_served == agent_calls);
  endtask

  initial begin
    forever begin
      wait (agent_calls != agent_served);
      case (agent_op)
        DO_QUEUE_WINDOW: queue_window_now(int'(agent_number), agent_edge);
        DO_CONFIGURE: configure_now();
        DO_HOLD: hold_engine_now();
        DO_WAIT_IDLE: wait_idle_now();
        DO_LOAD_TABLE: load_table_now();
        DO_WRITE_SETTINGS: write_settings_now(agent_number != 0);
        DO_CHECK_REGISTER: check_register_now(agent_address, agent_mask, agent_value, agent_label);
        DO_CHECK_SETTINGS: check_settings_now(agent_label);
        DO_CHECK_RESET_VALUES: check_reset_values_now(agent_label);
        DO_CHECK_TABLE: check_table_now(int'(agent_number), agent_label);
        default: fail("unknown helper");
      endcase
      agent_served = agent_calls;
    end
  end

  task automatic queue_window(int w, longint start_edge = 0);
    agent(DO_QUEUE_WINDOW, w, start_edge, '0, '0, '0, "");
  endtask

  task automatic configure();
    agent(DO_CONFIGURE, 0, 0, '0, '0, '0, "");
  endtask

  task automatic hold_engine();
    agent(DO_HOLD, 0, 0, '0, '0, '0, "");
  endtask

  task automatic wait_idle();
    agent(DO_WAIT_IDLE, 0, 0, '0, '0, '0, "");
  endtask

  task automatic load_table();
    agent(DO_LOAD_TABLE, 0, 0, '0, '0, '0, "");
  endtask

  task automatic write_settings(bit junk);
    agent(DO_WRITE_SETTINGS, junk, 0, '0, '0, '0, "");
  endtask

  task automatic check_register(logic [15:0] address, logic [63:0] mask, logic [63:0] expected, string what);
    agent(DO_CHECK_REGISTER, 0, 0, address, mask, expected, what);
  endtask

  task automatic check_settings(string what);
    agent(DO_CHECK_SETTINGS, 0, 0, '0, '0, '0, what);
  endtask

  task automatic check_reset_values(string what);
    agent(DO_CHECK_RESET_VALUES, 0, 0, '0, '0, '0, what);
  endtask

  task automatic check_table(int step, string what);
    agent(DO_CHECK_TABLE, step, 0, '0, '0, '0, what);
  endtask

  // a wait on the design that gives up, and fails, after a time
  task automatic wait_cycles_for(string what, longint limit, ref logic condition);
    longint start = cycle;
    while (!condition) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("waited %0d cycles for %s", limit, what));
        return;
      end
    end
  endtask

  task automatic wait_results();
    bit ok;
    u_sink.wait_drained(fit_limit, ok);
  endtask

  task automatic wait_accepted();
    bit ok;
    u_source.wait_drained(3 * fit_limit, ok);
    if (!ok) begin
      fail($sformatf("%0d window beats not taken", u_source.pending()));
    end
  endtask

  bit case_ok = 1'b0;

  task automatic open_case(string name);
    string root;
    if ($value$plusargs("cases=%s", root)) begin
      u_case.root = root;
    end
    u_case.open_case(name, case_ok);
  endtask

  task automatic load_group(int k);
    u_case.load_group(k, case_ok);
    update_fit_limit();
  endtask

  // register access over the ring

  task automatic ring_idle(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic ring_write(logic [15:0] address, logic [63:0] data);
    u_ring.call(1'b1, address, data, 1'b1, RETURNS);
  endtask

  task automatic ring_read(logic [15:0] address, output logic [63:0] data);
    u_ring.call(1'b0, address, 64'h0, 1'b1, RETURNS);
    data = u_ring.call_result;
  endtask

  // one attempt, no retry
  task automatic ring_try(bit write, logic [15:0] address, logic [63:0] data, int kind, output int state, output bit ack, output logic [63:0] read_data);
    u_ring.call(write, address, data, 1'b0, kind);
    state = u_ring.call_state;
    ack = u_ring.call_ack;
    read_data = u_ring.call_result;
  endtask

  // frames sent back to back, then the refused ones retried one at a time
  task automatic ring_write_burst(logic [15:0] addresses [$], logic [63:0] values [$]);
    int tickets [$];
    foreach (addresses[i]) begin
      tickets.push_back(u_ring.post_frame(u_ring.make_frame(8'h00, 1'b1, addresses[i], values[i]), RETURNS));
    end
    foreach (tickets[i]) begin
      u_ring.await(tickets[i]);
      if (!u_ring.ticket_ack[tickets[i]]) begin
        u_ring.refusals++;
        ring_write(addresses[i], values[i]);
      end
      u_ring.forget(tickets[i]);
    end
  endtask

  task automatic ring_read_burst(logic [15:0] addresses [$], output logic [63:0] values [$]);
    int tickets [$];
    logic [63:0] value;
    values.delete();
    foreach (addresses[i]) begin
      tickets.push_back(u_ring.post_frame(u_ring.make_frame(8'h00, 1'b0, addresses[i], 64'h0123_4567_89AB_CDEF), RETURNS));
    end
    foreach (tickets[i]) begin
      u_ring.await(tickets[i]);
      if (u_ring.ticket_ack[tickets[i]]) begin
        values.push_back(u_ring.ticket_frame[tickets[i]][95:32]);
      end else begin
        u_ring.refusals++;
        ring_read(addresses[i], value);
        values.push_back(value);
      end
      u_ring.forget(tickets[i]);
    end
  endtask

  // count windows spread evenly over the group, or all of them with +windows=0
  function automatic void pick_windows(int count, ref int picks [$]);
    int n = u_case.windows();
    void'($value$plusargs("windows=%d", count));
    if (count <= 0 || count > n) begin
      count = n;
    end
    picks.delete();
    for (int i = 0; i < count; i++) begin
      picks.push_back(i * n / count);
    end
  endfunction

  // every group of a case: hold, configure, stream, check
  int quiet_checks = 0;

  task automatic run_case(string name);
    open_case(name);
    for (int k = 0; case_ok && k < u_case.groups; k++) begin
      load_group(k);
      if (!case_ok) begin
        return;
      end
      configure();
      for (int w = 0; w < u_case.windows(); w++) begin
        queue_window(w);

        // windows after a failed fit wait until the macros have been seen disabled with the block empty
        if (u_case.result_status(w) == 8'h02) begin
          wait_results();
          check_quiet($sformatf("after the failed fit of %s g%0d w%0d tag %h", name, k, w, u_case.window_tag(w)));
        end
      end
      wait_results();
    end
  endtask

  // ring traffic that the node passes on, and runs it must swallow

  task automatic ring_traffic_mix();
    logic [7:0] bytes [$];
    int tickets [$];
    logic [7:0] counts [$];
    logic [63:0] data;
    logic [7:0] command;

    counts = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'hFF, 8'hFE, 8'h80, 8'hC3};
    foreach (counts[i]) begin
      data = {32'(i * 32'h9E37_79B9), 32'hC001_0000 | 32'(i)};
      command = (i % 2 == 1) ? 8'h81 : 8'h00;
      tickets.push_back(u_ring.post_frame({data, 16'(16'h1000 + i), command, counts[i]}, RETURNS));
    end

    // runs that are no frames: too short, too long, and two frames without a gap
    for (int length = 1; length <= 25; length += (length < 14 ? 1 : 10)) begin
      if (length == 12) begin
        continue;
      end
      bytes.delete();
      for (int i = 0; i < length; i++) begin
        bytes.push_back(i % 12 == 0 ? 8'h00 : (i % 12 == 1 ? 8'h01 : 8'(8'h31 + i)));
      end
      if (length > 3) begin
        bytes[2] = GAIN[7:0];
        bytes[3] = GAIN[15:8];
      end
      tickets.push_back(u_ring.post_run(bytes, ABSENT));
    end
    foreach (tickets[i]) begin
      u_ring.await(tickets[i]);
      if (i < counts.size() && u_ring.ticket_state[tickets[i]] != CAME_BACK) begin
        fail($sformatf("passing frame %0d was lost", i));
      end
      u_ring.forget(tickets[i]);
    end
  endtask

  // runs

  // each calib pair differs only in the iteration limit at m emitters, which is 3 higher in its second group
  localparam int CALIB_GROUPS = 6;

  function automatic int calib_pair(int m);
    return m == 1 ? 0 : (m == 2 ? 4 : 2);
  endfunction

  function automatic string emitter_name(int m);
    return m == 1 ? "one_emitter" : (m == 2 ? "two_emitters" : "three_emitters");
  endfunction

  task automatic run_workload();
    longint latency [CALIB_GROUPS];
    longint extra;
    int first;
    longint sum_cycles = 0;
    longint sum_windows = 0;
    longint count_cycles [4] = '{0, 0, 0, 0};
    longint count_intervals [4] = '{0, 0, 0, 0};
    longint mix [4] = '{0, 0, 0, 0};
    int m;
    realtime start_time = 0;
    bit ok;

    reset_all();

    // iteration cycles from single-window groups
    open_case("calib");
    if (case_ok) begin
      if (u_case.groups != CALIB_GROUPS) begin
        fail($sformatf("calib has %0d groups, the measurement needs %0d", u_case.groups, CALIB_GROUPS));
      end
      for (int k = 0; k < CALIB_GROUPS && k < u_case.groups; k++) begin
        load_group(k);
        if (!case_ok) begin
          break;
        end
        if (u_case.windows() != 1) begin
          fail($sformatf("calib group %0d has %0d windows, expected 1", k, u_case.windows()));
        end
        configure();
        u_sink.clear_history();
        u_source.clear_history();
        queue_window(0);
        wait_results();
        if (u_sink.first_beat_edges.size() == 1 && u_source.last_beat_edges.size() == 1) begin
          latency[k] = u_sink.first_beat_edges[0] - u_source.last_beat_edges[0];
          $display("calib group %0d: %0d cycles from the last window beat to the first result beat", k, latency[k]);
        end else begin
          fail($sformatf("calib group %0d: latency not measured", k));
          latency[k] = 0;
        end
      end
      if (total_errors() == 0) begin
        for (int count = 1; count <= 3; count++) begin
          first = calib_pair(count);
          extra = latency[first + 1] - latency[first];
          if (extra <= 0) begin
            fail($sformatf("calib groups %0d and %0d: the latency does not grow with the iteration limit", first,
                           first + 1));
          end else begin
            if (extra % 3 != 0) begin
              note($sformatf("calib groups %0d and %0d differ by %0d cycles, not a multiple of three iterations",
                             first, first + 1, extra));
            end
            $display("FIGURE iteration_cycles_%s %0d", emitter_name(count), extra / 3);
          end
        end
      end
    end

    // the workload sustained, windows back to back
    open_case("workload");
    if (case_ok) begin
      for (int k = 0; k < u_case.groups; k++) begin
        load_group(k);
        if (!case_ok) begin
          break;
        end
        configure();
        u_sink.clear_history();
        if (k == 0) begin
          start_time = $realtime;
        end
        for (int w = 0; w < u_case.windows(); w++) begin
          queue_window(w);
        end
        wait_results();
        if (u_sink.first_beat_edges.size() >= 2) begin
          sum_cycles += u_sink.first_beat_edges[u_sink.first_beat_edges.size() - 1] - u_sink.first_beat_edges[0];
          sum_windows += u_sink.first_beat_edges.size() - 1;
        end

        // each interval is charged to the result that ends it
        foreach (u_sink.first_beat_emitters[i]) begin
          m = u_sink.first_beat_emitters[i];
          mix[m]++;
          if (i > 0) begin
            count_cycles[m] += u_sink.first_beat_edges[i] - u_sink.first_beat_edges[i - 1];
            count_intervals[m]++;
          end
        end
      end
      if (sum_windows == 0) begin
        fail("the workload gives no window rate (it needs a group of two windows or more)");
      end else begin
        $display("FIGURE workload_start_ns %0d", longint'(start_time));
        $display("FIGURE workload_end_ns %0d", longint'(u_sink.last_beat_time));
        $display("FIGURE window_cycles %0d", (sum_cycles + sum_windows / 2) / sum_windows);
      end

      $display("workload mix: %0d results with no emitter, %0d with one, %0d with two, %0d with three", mix[0],
               mix[1], mix[2], mix[3]);
      $display("workload intervals by the later result: %0d with no emitter, %0d with one, %0d with two, %0d with three",
               count_intervals[0], count_intervals[1], count_intervals[2], count_intervals[3]);
      for (int count = 1; count <= 3; count++) begin
        if (count_intervals[count] == 0) begin
          fail($sformatf("no workload result with %0d emitters follows another, so window_cycles_%s is not measured",
                         count, emitter_name(count)));
        end else begin
          $display("FIGURE window_cycles_%s %0d", emitter_name(count),
                   (count_cycles[count] + count_intervals[count] / 2) / count_intervals[count]);
        end
      end
    end
    finish_run();
  endtask

  // paths and enabled-cycle counts of the SRAM models
  function automatic void macro_enables(output string paths [$], output longint unsigned counts [$]);
    paths = {fakeram_256x64_activity::paths, fakeram7_128x64_activity::paths, fakeregfile_32x46_activity::paths};
    counts = {fakeram_256x64_activity::enabled_cycles, fakeram7_128x64_activity::enabled_cycles,
              fakeregfile_32x46_activity::enabled_cycles};
  endfunction

  function automatic void check_disabled(string macros [$], longint unsigned counts_before [$],
                                         longint unsigned counts_after [$], string what);
    if (macros.size() != MACROS || counts_after.size() != MACROS) begin
      fail($sformatf("%0d SRAM models give their paths and %0d their counts, %0d expected", macros.size(),
                     counts_after.size(), MACROS));
    end
    foreach (counts_after[m]) begin
      if (counts_after[m] != counts_before[m]) begin
        fail($sformatf("%s enabled in %0d cycles %s", macros[m], counts_after[m] - counts_before[m], what));
      end
    end
  endfunction

  // with no window in the block and no register access, every SRAM macro stays disabled
  localparam int QUIET_CYCLES = 4000;

  task automatic check_quiet(string what);
    string macros [$];
    longint unsigned enabled_before [$];
    longint unsigned enabled_after [$];

    if (u_sink.outstanding() != 0 || u_source.pending() != 0 || u_ring.in_flight() != 0) begin
      fail($sformatf("%s: %0d results, %0d window beats and %0d ring frames still pending", what,
                     u_sink.outstanding(), u_source.pending(), u_ring.in_flight()));
      return;
    end
    macro_enables(macros, enabled_before);
    repeat (QUIET_CYCLES) @(posedge clk);
    macro_enables(macros, enabled_after);
    check_disabled(macros, enabled_before, enabled_after, what);
    quiet_checks++;
  endtask

  task automatic run_idle();
    logic [63:0] status;
    realtime start_time;
    longint beats_before;
    string macros [$];
    longint unsigned enabled_before [$];
    longint unsigned enabled_after [$];

    reset_all();
    open_case("workload");
    if (case_ok) begin
      load_group(0);
    end
    if (!case_ok) begin
      finish_run();
      return;
    end
    write_settings(1'b0);
    release_engine();
    beats_before = u_sink.beats;
    macro_enables(macros, enabled_before);
    start_time = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(start_time));
    #(20000.0);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (u_sink.beats != beats_before || u_sink.beats != 1) begin
      fail($sformatf("%0d result beats while idle, only the reset notice was expected", u_sink.beats - 1));
    end
    macro_enables(macros, enabled_after);
    check_disabled(macros, enabled_before, enabled_after, "while idle");
    ring_read(STATUS, status);
    if (status != 64'd0) begin
      fail($sformatf("STATUS reads %h while running with no windows", status));
    end
    finish_run();
  endtask

  // the picked windows are measured back to back, then sent again at a quarter of
  // that rate; the first is sent twice in the measurement so that every picked
  // window's fit lies between two result starts
  task automatic run_quarter();
    int picks [$];
    longint spacing = 0;
    longint next_edge;
    longint start_edge;

    reset_all();
    open_case("quarter");
    if (case_ok) begin
      load_group(0);
    end
    if (!case_ok) begin
      finish_run();
      return;
    end
    if (u_case.groups != 1) begin
      fail($sformatf("quarter has %0d groups, the run uses one", u_case.groups));
    end
    configure();
    pick_windows(2, picks);

    u_sink.clear_history();
    foreach (picks[i]) begin
      queue_window(picks[i]);
    end
    queue_window(picks[0]);
    wait_results();
    if (u_sink.first_beat_edges.size() != picks.size() + 1) begin
      finish_run();
      return;
    end
    spacing = 4 * (u_sink.first_beat_edges[picks.size()] - u_sink.first_beat_edges[0]) / picks.size();
    void'($value$plusargs("spacing=%d", spacing));
    $display("FIGURE quarter_spacing_cycles %0d", spacing);

    start_edge = cycle + 2;
    next_edge = start_edge;
    foreach (picks[i]) begin
      queue_window(picks[i], next_edge);
      next_edge += spacing;
    end
    while (cycle < start_edge) begin
      @(posedge clk);
    end
    $display("FIGURE quarter_start_ns %0d", longint'($realtime));
    wait_results();
    while (cycle < next_edge) begin
      @(posedge clk);
    end
    $display("FIGURE quarter_end_ns %0d", longint'($realtime));
    finish_run();
  endtask

  // a core reset cuts a window on the way in, then a result on the way out
  task automatic run_core_reset();
    logic [64:0] beats [$];
    logic [64:0] cut_error [$];
    logic [63:0] value;
    int result;
    bit ack;
    int n;

    reset_all();
    open_case("workload");
    if (case_ok) begin
      load_group(0);
    end
    if (!case_ok) begin
      finish_run();
      return;
    end
    n = u_case.windows();
    configure();
    queue_window(0);
    wait_results();

    // mid-window: the header and nine pixel beats are in when the reset comes
    u_case.window(1 % n, beats);
    for (int i = 0; i < 10; i++) begin
      u_source.push(beats[i]);
    end
    wait_accepted();
    repeat (5) @(posedge clk);
    u_sink.hold_low = 1'b1;
    core_reset_assert();
    u_sink.drop_expected();
    repeat (16) @(posedge clk);
    for (int i = 10; i < beats.size(); i++) begin
      u_source.push(beats[i]);
    end
    cut_error = '{{1'b0, 64'h0000_0009_0000_0000}, {1'b1, 64'h0}};
    u_sink.expect_result(cut_error, "remainder of the window cut by a core reset");
    core_reset_release_on_ring();

    // the notice waits, unchanged, until the result port takes it
    fork
      begin
        repeat (40) @(posedge clk);
        u_sink.hold_low = 1'b0;
      end
    join_none
    ring_try(1'b0, CONTROL, 64'h0, RETURNS, result, ack, value);
    if (result != CAME_BACK || !ack || value != 64'd1) begin
      fail($sformatf("CONTROL read in the first ring cycle after a core reset: taken %0d, value %h", ack, value));
    end
    wait_notice();
    wait_accepted();
    check_reset_values("after a core reset in mid-window");
    check_register(STATUS, 64'h1, 64'h1, "idle under the hold set by a core reset");
    write_settings(1'b0);
    release_engine();
    wait_results();
    queue_window(2 % n);
    wait_results();

    // mid-result: the first beat is out, the next is stalled, another window waits in a bank
    u_sink.stall_after = 1;
    queue_window(3 % n);
    queue_window(4 % n);
    wait_accepted();
    stall_reached = 1'b0;
    fork
      begin
        while (u_sink.stall_after != 0 || !m_axis_tvalid) begin
          @(posedge clk);
        end
        stall_reached = 1'b1;
      end
    join_none
    wait_cycles_for("a result to stall on its second beat", fit_limit, stall_reached);
    repeat (8) @(posedge clk);
    core_reset_assert();
    u_sink.drop_expected();
    queue_window(5 % n);
    repeat (16) @(posedge clk);
    core_reset_release_on_ring();
    u_sink.stall_after = -1;
    ring_try(1'b0, LIMITS, 64'h0, RETURNS, result, ack, value);
    if (result != CAME_BACK || !ack || value != LIMITS_RESET) begin
      fail($sformatf("LIMITS read in the first ring cycle after a core reset: taken %0d, value %h", ack, value));
    end
    wait_notice();
    if (u_sink.cut_results != 1) begin
      fail("the stalled result was not cut by the core reset");
    end
    wait_accepted();
    check_reset_values("after a core reset in mid-result");
    check_register(STATUS, 64'h3, 64'h3, "a window held under the hold set by a core reset");
    check_table(51, "after two core resets");
    write_settings(1'b0);
    release_engine();
    wait_results();
    queue_window(6 % n);
    wait_results();
    finish_run();
  endtask

  function automatic longint unsigned solver_macro_cycles();
    longint unsigned total = 0;
    foreach (fakeram7_128x64_activity::enabled_cycles[i]) begin
      total += fakeram7_128x64_activity::enabled_cycles[i];
    end
    return total;
  endfunction

  // a core reset in the solver phase of a three-emitter fit, placed from the calib latencies: groups 2 and
  // 3 fit one window with one and with four three-emitter iterations, so group 3 starts the solve of its
  // second one about when group 2 sends its result, and a solve lasts over a quarter of an iteration
  task automatic run_solver_reset();
    longint latency [2];
    longint iteration;
    longint due;
    longint unsigned solver_before;
    logic [64:0] beats [$];
    logic [63:0] value;
    int result;
    bit ack;

    reset_all();
    open_case("calib");
    if (case_ok && u_case.groups != CALIB_GROUPS) begin
      fail($sformatf("calib has %0d groups, the run needs %0d", u_case.groups, CALIB_GROUPS));
      case_ok = 1'b0;
    end
    for (int k = 2; case_ok && k < 4; k++) begin
      load_group(k);
      if (!case_ok) begin
        break;
      end
      configure();
      u_sink.clear_history();
      u_source.clear_history();
      queue_window(0);
      wait_results();
      if (u_sink.first_beat_edges.size() != 1 || u_source.last_beat_edges.size() != 1) begin
        fail($sformatf("calib group %0d: latency not measured", k));
        case_ok = 1'b0;
      end else begin
        latency[k - 2] = u_sink.first_beat_edges[0] - u_source.last_beat_edges[0];
      end
    end
    if (!case_ok) begin
      finish_run();
      return;
    end
    iteration = (latency[1] - latency[0]) / 3;
    $display("solver_reset: latencies %0d and %0d cycles, %0d cycles a three-emitter iteration", latency[0], latency[1],
             iteration);

    // the window twice, the second waiting in the other bank, and neither gets a result
    u_case.window(0, beats);
    u_source.clear_history();
    for (int copy = 0; copy < 2; copy++) begin
      foreach (beats[i]) begin
        u_source.push(beats[i]);
      end
    end
    wait_accepted();
    u_sink.clear_history();
    due = u_source.last_beat_edges[0] + latency[0] + iteration / 8;
    while (u_source.edge_count < due - 64) begin
      @(posedge clk);
    end
    // the solver's macro is in use just before the reset
    solver_before = solver_macro_cycles();
    while (u_source.edge_count < due) begin
      @(posedge clk);
    end
    if (solver_macro_cycles() == solver_before) begin
      fail("the solver's macro was not enabled in the 64 cycles before the reset");
    end
    if (u_sink.first_beat_edges.size() != 0) begin
      fail("the fit had ended before the reset");
    end
    u_sink.hold_low = 1'b1;
    core_reset_assert();
    repeat (16) @(posedge clk);

    // a whole window, result ready and a GAIN write, each from the first cycle after the reset
    queue_window(0);
    core_reset_release_on_ring();
    u_sink.hold_low = 1'b0;
    ring_try(1'b1, GAIN, u_case.settings[3], RETURNS, result, ack, value);
    if (result != CAME_BACK || !ack) begin
      fail("GAIN write in the first ring cycle after a core reset was not taken");
    end
    wait_notice();
    wait_accepted();
    check_register(CONTROL, 64'hFFFF_FFFF_FFFF_FFFF, 64'd1, "after a core reset in the solver phase");
    check_register(LIMITS, 64'hFFFF_FFFF_FFFF_FFFF, LIMITS_RESET, "after a core reset in the solver phase");
    check_register(TOLERANCE, 64'hFFFF_FFFF_FFFF_FFFF, TOLERANCE_RESET, "after a core reset in the solver phase");
    check_register(FLOOR, 64'hFFFF_FFFF_FFFF_FFFF, FLOOR_RESET, "after a core reset in the solver phase");
    check_register(GAIN, 64'hFFFF_FFFF_FFFF_FFFF, u_case.settings[3], "GAIN written in the first ring cycle after the reset");
    check_register(STATUS, 64'h3, 64'h3, "a window held under the hold set by the reset");
    check_table(37, "after a core reset in the solver phase");
    write_settings(1'b0);
    release_engine();
    wait_results();
    finish_run();
  endtask

  // a ring reset while the core goes on fitting
  task automatic run_ring_reset();
    logic [7:0] bytes [$];
    logic [95:0] frame;
    int ticket;
    int tickets [$];
    int early;
    int n;
    int word;
    int performed = 0;
    int kept = 0;
    string outcomes = "";
    bit streams_due;
    logic [63:0] previous;
    logic [63:0] written;
    logic [63:0] found;

    reset_all();
    open_case("workload");
    if (case_ok) begin
      load_group(0);
    end
    if (!case_ok) begin
      finish_run();
      return;
    end
    configure();
    for (int w = 0; w < u_case.windows() && w < 3; w++) begin
      queue_window(w);
    end

    // a read cut mid-frame, its bytes running on into a whole frame without a gap, which
    // starts two or three edges after the reset ends, where the node leaves its reset
    for (int wake = 2; wake <= 3; wake++) begin
      frame = u_ring.make_frame(8'h00, 1'b0, LIMITS, 64'h0);
      bytes.delete();
      for (int i = 0; i < 8 + wake; i++) begin
        bytes.push_back(frame[8 * (i % 12) +: 8]);
      end
      frame = u_ring.make_frame(8'h00, 1'b1, GAIN, 64'h0000_0000_4080_0000);
      for (int i = 0; i < 12; i++) begin
        bytes.push_back(frame[8 * i +: 8]);
      end
      ticket = u_ring.post_run(bytes, ABSENT, 1'b1);
      while (!ring_in_valid) begin
        @(posedge ring_clk);
      end
      repeat (3) @(posedge ring_clk);
      ring_reset_assert();
      repeat (2) @(posedge ring_clk);
      ring_reset_release();
      u_ring.await(ticket);
      u_ring.forget(ticket);
      ring_idle(20);
    end
    check_settings("after ring resets in mid-frame");

    // frames inside the node when the reset comes, and one started right after it ends
    tickets.push_back(u_ring.post_frame(u_ring.make_frame(8'h03, 1'b1, GAIN, 64'h1234), RETURNS));
    tickets.push_back(u_ring.post_frame(u_ring.make_frame(8'h00, 1'b0, FLOOR, 64'h0), RETURNS));
    wait_cycles_for("the passing frame on ring_out", 1000, ring_out_valid);
    @(posedge ring_clk);
    repeat (5) @(posedge ring_clk);
    ring_reset_assert();
    repeat (4) @(posedge ring_clk);
    ring_reset_release();
    tickets.push_back(u_ring.post_frame(u_ring.make_frame(8'h00, 1'b0, GAIN, 64'h0), RETURNS, 1'b1));
    foreach (tickets[i]) begin
      u_ring.await(tickets[i]);
      if (u_ring.ticket_state[tickets[i]] == CAME_BACK) begin
        fail($sformatf("frame %0d came back across a ring reset", i));
      end
      u_ring.forget(tickets[i]);
    end
    check_settings("after a ring reset with frames inside the node");

    ring_traffic_mix();
    wait_results();
    check_settings("after the windows");

    // table writes in the crossing when a ring reset comes, with a result stalled on its second beat and a
    // window held in a bank under hold
    n = u_case.windows();
    u_sink.stall_after = 1;
    queue_window(3 % n);
    stall_reached = 1'b0;
    fork
      begin
        while (u_sink.stall_after != 0 || !m_axis_tvalid) begin
          @(posedge clk);
        end
        stall_reached = 1'b1;
      end
    join_none
    wait_cycles_for("a result to stall on its second beat", fit_limit, stall_reached);
    hold_engine();
    queue_window(4 % n);
    wait_accepted();

    // the reset reaches the node from before the request is made until after the core has performed it,
    // so the write is lost at first, then performed without an acknowledge
    streams_due = 1'b1;
    for (int delay = -3; delay <= 5; delay++) begin
      word = 64 + 7 * (delay + 3);
      previous = loaded_table[word];
      written = ~previous ^ {8{8'(delay)}};
      ticket = u_ring.post_frame(u_ring.make_frame(8'h00, 1'b1, TABLE + 16'(word), written), RETURNS);
      while (!ring_in_valid) begin
        @(posedge ring_clk);
      end
      repeat (11 + delay) @(posedge ring_clk);
      ring_reset_assert();
      repeat (2) @(posedge ring_clk);
      ring_reset_release();
      early = u_ring.post_frame(u_ring.make_frame(8'h00, 1'b0, LIMITS, 64'h0), RETURNS, 1'b1);

      // ready and a whole window from the first core cycle after the first of these resets
      if (streams_due) begin
        u_sink.stall_after = -1;
        queue_window(5 % n);
        streams_due = 1'b0;
      end
      u_ring.await(ticket);
      u_ring.await(early);
      if (u_ring.ticket_state[ticket] == CAME_BACK) begin
        fail($sformatf("table write came back across a ring reset %0d edges after its last byte", delay + 1));
      end
      if (u_ring.ticket_state[early] == CAME_BACK) begin
        fail("a frame started in the first ring cycle after a ring reset came back");
      end
      u_ring.forget(ticket);
      u_ring.forget(early);

      ring_read(TABLE + 16'(word), found);
      if (found == written) begin
        performed++;
        outcomes = {outcomes, $sformatf(" %0d:performed", delay + 1)};
      end else if (found == previous) begin
        kept++;
        outcomes = {outcomes, $sformatf(" %0d:lost", delay + 1)};
      end else begin
        fail($sformatf("table word %0d holds %h after a write cut by a ring reset, expected %h or %h", word, found,
                       previous, written));
      end
      ring_write(TABLE + 16'(word), written);
      check_register(TABLE + 16'(word), 64'hFFFF_FFFF_FFFF_FFFF, written, "a table write repeated after a ring reset");
      ring_write(TABLE + 16'(word), previous);
    end
    $display("ring_reset: table writes by edges from the last byte to the reset:%s", outcomes);
    if (performed == 0 || kept == 0) begin
      fail("the ring resets never met a table write in the crossing");
    end
    check_table(9, "after table writes cut by ring resets");
    check_settings("after table writes cut by ring resets");
    check_register(STATUS, 64'h3, 64'h3, "windows held through the ring resets");
    release_engine();
    wait_results();
    finish_run();
  endtask

  // configuration changes while windows stream
  task automatic run_config();
    int result;
    bit ack;
    logic [63:0] value;
    logic [63:0] held_word;
    logic [63:0] status;
    bit table_ack;
    logic [15:0] unmapped [$];
    int live_switches = 0;
    int live_during_fit = 0;
    int table_changes = 0;
    int busy_refusals = 0;
    int previous_windows;
    longint results_before;

    reset_all();

    // addresses outside the map are refused, STATUS takes writes and ignores them
    unmapped = '{16'h0006, 16'h0010, 16'h0100, 16'h0FFF, 16'h1100, 16'h8000, 16'hFFFF};
    foreach (unmapped[i]) begin
      ring_try(1'b1, unmapped[i], 64'h0BAD_0BAD_0BAD_0BAD, RETURNS, result, ack, value);
      if (ack) begin
        fail($sformatf("write to unmapped address %h was taken", unmapped[i]));
      end
      ring_try(1'b0, unmapped[i], 64'h0BAD_0BAD_0BAD_0BAD, RETURNS, result, ack, value);
      if (ack) begin
        fail($sformatf("read of unmapped address %h was taken", unmapped[i]));
      end
    end
    ring_try(1'b1, STATUS, 64'hFFFF_FFFF_FFFF_FFFE, RETURNS, result, ack, value);
    if (!ack) begin
      fail("write to STATUS was refused");
    end
    check_register(STATUS, 64'hFFFF_FFFF_FFFF_FFFF, 64'h1, "STATUS after a write to it");
    check_reset_values("after reset");

    open_case("config");
    if (!case_ok) begin
      finish_run();
      return;
    end
    if (u_case.groups < 2) begin
      fail("config needs two groups or more");
    end

    for (int k = 0; k < u_case.groups; k++) begin
      load_group(k);
      if (!case_ok) begin
        break;
      end

      if (k == 0) begin
        hold_engine();
        load_table();
        check_table(5, "after the first load");
        write_settings(1'b1);
        check_settings("with set bits in unused fields");
        ring_write(CONTROL, 64'hFFFF_FFFF_FFFF_FFFE);
        check_register(CONTROL, 64'hFFFF_FFFF_FFFF_FFFF, 64'h0, "CONTROL with set bits in unused fields");
        for (int w = 0; w < u_case.windows(); w++) begin
          queue_window(w);
        end

        // table access while fits run is refused, and so is a read
        wait_cycles_for("the first window to be taken", 3 * fit_limit, u_source.window_taken);
        ring_try(1'b1, TABLE, ~loaded_table[0], RETURNS, result, ack, value);
        if (ack) begin
          fail("table write taken while the hold bit was clear");
          loaded_table[0] = ~loaded_table[0];
        end else begin
          busy_refusals++;
        end
        ring_try(1'b0, TABLE + 16'd7, 64'h0, RETURNS, result, ack, value);
        if (ack) begin
          fail("table read taken while the hold bit was clear");
        end
        check_register(STATUS, 64'h1, 64'h0, "STATUS with the hold bit clear");
        ring_traffic_mix();

      end else if (!table_differs()) begin
        // same table: new settings land while the previous group's last window is fitted
        live_switches++;
        wait_accepted();
        previous_windows = u_sink.results + u_sink.outstanding();
        begin
          bit ok;
          u_sink.wait_results(previous_windows - 1, fit_limit, ok);
        end
        write_settings(1'b0);
        if (u_sink.results < previous_windows && u_sink.packet.size() == 0) begin
          live_during_fit++;
        end
        for (int w = 0; w < u_case.windows(); w++) begin
          queue_window(w);
        end

      end else begin
        // new table: hold and the new settings land while the last window of the previous group is fitted
        table_changes++;
        wait_accepted();
        previous_windows = u_sink.results + u_sink.outstanding();
        begin
          bit ok;
          u_sink.wait_results(previous_windows - 1, fit_limit, ok);
        end
        ring_write(CONTROL, 64'd1);
        ring_try(1'b0, STATUS, 64'h0, RETURNS, result, ack, status);
        held_word = u_case.table_words[0] ^ 64'h0000_0001_0000_0001;
        ring_try(1'b1, TABLE, held_word, RETURNS, result, table_ack, value);
        write_settings(1'b1);
        if (u_sink.results < previous_windows && u_sink.packet.size() == 0) begin
          live_during_fit++;
          if (status[0] || !ack) begin
            fail($sformatf("STATUS reads %h (taken %0d) while the last fit runs under hold", status, ack));
          end
          if (table_ack) begin
            fail("table write taken under hold while a fit runs");
          end else begin
            busy_refusals++;
          end
        end else begin
          note("the last fit ended before the writes could be placed in it");
        end
        wait_results();
        wait_idle();

        // the refused write left the table alone, and is taken under hold
        if (!table_ack) begin
          ring_try(1'b0, TABLE, 64'h0, RETURNS, result, ack, value);
          if (ack && value != loaded_table[0]) begin
            fail($sformatf("a refused table write changed word 0 to %h", value));
          end
          ring_write(TABLE, held_word);
        end
        check_register(TABLE, 64'hFFFF_FFFF_FFFF_FFFF, held_word, "the table write retried under hold");
        loaded_table[0] = held_word;

        // windows wait in the banks while the table is loaded
        results_before = u_sink.beats;
        for (int w = 0; w < u_case.windows() && w < 2; w++) begin
          queue_window(w);
        end
        wait_accepted();
        check_register(STATUS, 64'h3, 64'h3, "windows queued under hold");
        load_table();
        check_table(17, $sformatf("after loading group %0d", k));
        check_settings($sformatf("group %0d", k));
        if (u_sink.beats != results_before) begin
          fail("a fit ran while the hold bit was set");
        end
        release_engine();
        for (int w = 2; w < u_case.windows(); w++) begin
          queue_window(w);
        end
      end
    end
    wait_results();
    check_settings("at the end");
    check_register(STATUS, 64'h3, 64'h0, "STATUS at the end");

    // no fit runs and no window waits, but the hold bit is clear, so the table stays closed
    ring_try(1'b1, TABLE + 16'd3, ~loaded_table[3], RETURNS, result, ack, value);
    if (result != CAME_BACK || ack) begin
      fail("table write taken with the hold bit clear and no fit running");
    end
    ring_try(1'b0, TABLE + 16'd3, 64'h0, RETURNS, result, ack, value);
    if (result != CAME_BACK || ack) begin
      fail("table read taken with the hold bit clear and no fit running");
    end
    hold_engine();
    check_register(TABLE + 16'd3, 64'hFFFF_FFFF_FFFF_FFFF, loaded_table[3], "after a table write refused with the hold bit clear");

    if (live_during_fit == 0) begin
      fail("no setting change landed during a fit");
    end
    if (table_changes == 0) begin
      fail("the config case never changes the table");
    end
    $display("config: %0d live setting changes (%0d during a fit), %0d table changes, %0d refusals while busy, %0d refusals retried",
             live_switches, live_during_fit, table_changes, busy_refusals, u_ring.refusals);
    finish_run();
  endtask

  // every fit of the pivot case fails at its first pivot. The case goes first, so the run ends on a kept
  // fit and numeric group 0 finds its table loaded.
  task automatic run_numeric();
    reset_all();
    run_case("pivot");
    if (case_ok && quiet_checks != u_case.windows()) begin
      fail($sformatf("%0d of the %0d pivot windows were followed by a quiet stretch", quiet_checks, u_case.windows()));
    end
    run_case("numeric");
    if (case_ok) begin
      check_quiet("after the last numeric result");
    end
    $display("numeric: %0d quiet stretches of %0d cycles", quiet_checks, QUIET_CYCLES);
    finish_run();
  endtask

  task automatic run_malformed();
    logic [7:0] bytes [$];
    int ticket;

    reset_all();

    // runs that are no frames never act, even when they look like a write
    for (int length = 11; length <= 13; length += 2) begin
      bytes = '{8'h00, 8'h01, GAIN[7:0], GAIN[15:8], 8'h00, 8'h00, 8'h00, 8'h40};
      while (bytes.size() < length) begin
        bytes.push_back(8'h00);
      end
      ticket = u_ring.post_run(bytes, ABSENT);
      u_ring.await(ticket);
      u_ring.forget(ticket);
    end
    check_register(GAIN, 64'hFFFF_FFFF_FFFF_FFFF, GAIN_RESET, "after malformed writes");
    ring_traffic_mix();
    run_case("malformed");
    finish_run();
  endtask

  task automatic run_backpressure();
    int picks [$];
    longint stalled = 0;
    longint start;
    bit ok;

    reset_all();
    void'($value$plusargs("seed=%d", seed));
    u_sink.seed(seed);
    open_case("workload");
    if (!case_ok) begin
      finish_run();
      return;
    end
    for (int k = 0; k < u_case.groups; k++) begin
      load_group(k);
      if (!case_ok) begin
        break;
      end
      configure();
      pick_windows(7, picks);
      foreach (picks[i]) begin
        queue_window(picks[i]);
      end
      if (k == 0) begin
        // the output held off until the input has been held off too
        u_sink.hold_low = 1'b1;
        start = cycle;
        while (stalled < 1000) begin
          @(posedge clk);
          stalled = (s_axis_tvalid && !s_axis_tready) ? stalled + 1 : 0;
          if (u_source.pending() == 0 || cycle - start > 4 * fit_limit) begin
            fail("the input never held off while the output was stalled");
            break;
          end
        end
        u_sink.hold_low = 1'b0;
        u_sink.mode = 1;
      end
      wait_results();
    end
    $display("backpressure: %0d long stalls", u_sink.long_stalls);
    finish_run();
  endtask

  // a LIMITS write swept over the start of a fit of the calib window, whose groups 0 and 1 differ only in
  // LIMITS, so every result is that of group 0 or, under the tag of group 0, that of group 1
  logic [64:0] race_window [$];
  logic [64:0] race_old [$];
  logic [64:0] race_new [$];
  logic [63:0] race_limits [2];
  int race_offsets [$];
  int race_choices [$];

  // the window's last beat comes offset core cycles after the frame's first byte
  task automatic race_step(int offset);
    int result;
    bit ack;
    logic [63:0] value;
    longint first;
    bit ok;

    fork
      ring_try(1'b1, LIMITS, race_limits[1], RETURNS, result, ack, value);
      begin
        @(negedge clk);
        while (!ring_in_valid) begin
          @(negedge clk);
        end
        first = u_source.edge_count;
        u_sink.expect_either(race_old, race_new, $sformatf("window ending %0d cycles after a LIMITS frame", offset));
        foreach (race_window[i]) begin
          u_source.push(race_window[i], i == 0 ? first + offset - (race_window.size() - 1) : 0);
        end
      end
    join
    if (result != CAME_BACK || !ack) begin
      fail($sformatf("offset %0d: LIMITS write not taken", offset));
    end
    u_sink.wait_drained(fit_limit, ok);
    if (u_sink.choices.size() == 0) begin
      return;
    end
    race_offsets.push_back(offset);
    race_choices.push_back(u_sink.choices.pop_front());
    ring_write(LIMITS, race_limits[0]);
  endtask

  task automatic run_write_race();
    int last_old = -1;
    int first_new = -1;

    reset_all();
    open_case("calib");
    if (case_ok) begin
      load_group(1);
    end
    if (case_ok) begin
      race_limits[1] = u_case.settings[0];
      u_case.result(0, race_new);
      load_group(0);
    end
    if (!case_ok) begin
      finish_run();
      return;
    end
    race_limits[0] = u_case.settings[0];
    u_case.result(0, race_old);
    u_case.window(0, race_window);
    race_new[0][31:0] = race_old[0][31:0];
    configure();

    // coarse steps, then fine ones up to the first new result
    for (int offset = 96; offset <= 240; offset += 16) begin
      race_step(offset);
    end
    foreach (race_offsets[i]) begin
      if (race_choices[i] == 0) begin
        last_old = race_offsets[i];
      end else if (first_new < 0) begin
        first_new = race_offsets[i];
      end
    end
    if (last_old < 0 || first_new < 0) begin
      fail($sformatf("the sweep never crossed the write (last old result at %0d, first new at %0d)", last_old, first_new));
    end else begin
      for (int offset = first_new - 14; offset < first_new; offset += 2) begin
        race_step(offset);
      end
    end

    // a fit that copied the settings before the write gives the old result and one after it the new
    // result, give or take the cycle or two that the crossing adds
    last_old = -1;
    first_new = 1000000;
    foreach (race_offsets[i]) begin
      if (race_choices[i] == 0 && race_offsets[i] > last_old) begin
        last_old = race_offsets[i];
      end
      if (race_choices[i] == 1 && race_offsets[i] < first_new) begin
        first_new = race_offsets[i];
      end
    end
    $display("write_race: %0d steps, old limits up to %0d cycles, new limits from %0d cycles", race_offsets.size(),
             last_old, first_new);
    if (last_old > first_new + 3) begin
      fail($sformatf("old limits at %0d cycles after new ones at %0d", last_old, first_new));
    end
    finish_run();
  endtask

  // resets swept over the life of a register request
  logic [63:0] old_value;
  logic [63:0] new_value;
  logic [63:0] known [3];
  bit known_valid [3] = '{1'b0, 1'b0, 1'b0};
  int crossing_steps = 0;
  int outcome_counts [string];

  function automatic void count_outcome(string key);
    if (outcome_counts.exists(key)) begin
      outcome_counts[key]++;
    end else begin
      outcome_counts[key] = 1;
    end
  endfunction

  task automatic crossing_step(bit core, int operation, int offset);
    logic [15:0] address = operation == 2 ? TABLE + 16'd9 : LIMITS;
    bit write = operation != 1;
    logic [63:0] reset_value = operation == 2 ? 64'h0 : LIMITS_RESET;
    int result;
    bit ack;
    logic [63:0] data;
    logic [63:0] after;
    realtime reset_time;
    realtime frame_end;
    string key;

    logic [63:0] first = operation == 2 ? 64'h0123_4567_89AB_CDEF : 64'h0000_0000_0205_0304;
    logic [63:0] second = operation == 2 ? 64'hFEDC_BA98_7654_3210 : 64'h0000_0000_0107_0809;

    // the register's content is known from the step before, except where a core reset cleared it
    if (!known_valid[operation] || (operation == 1 && known[operation] != first)) begin
      ring_write(address, first);
      known[operation] = first;
      known_valid[operation] = 1'b1;
    end
    old_value = known[operation];
    new_value = old_value == first ? second : first;

    fork
      ring_try(write, address, write ? new_value : 64'h0, core ? RETURNS : MAY_BE_LOST, result, ack, data);
      begin
        while (!ring_in_valid) begin
          @(posedge ring_clk);
        end
        frame_end = $realtime + 11.0 * RING_PERIOD;
        if (core) begin
          // short resets pass unseen by the ring side, long ones are seen there too
          repeat (offset) @(posedge clk);
          core_reset_assert();
          reset_time = $realtime;
          repeat (crossing_steps % 2 == 0 ? 6 : 40) @(posedge clk);
          core_reset_release();
        end else begin
          repeat (offset) @(posedge ring_clk);
          ring_reset_assert();
          reset_time = $realtime;
          repeat (2) @(posedge ring_clk);
          ring_reset_release();
        end
      end
    join
    if (core) begin
      wait_notice();
    end
    crossing_steps++;
    ring_idle(4);
    ring_read(address, after);

    key = $sformatf("%s %s %s", core ? "core" : "ring", operation == 0 ? "LIMITS write" : (operation == 1 ? "LIMITS read" : "TABLE write"),
                    result != CAME_BACK ? "lost" : (ack ? "taken" : "refused"));
    count_outcome(key);

    if (core && result != CAME_BACK) begin
      fail($sformatf("offset %0d: frame lost without a ring reset", offset));
    end
    if (write) begin
      if (after != new_value && after != old_value && after != reset_value) begin
        fail($sformatf("%s, offset %0d: register holds %h", key, offset, after));
      end
      if (core) begin
        // a core reset clears the settings, and the table keeps its words
        if (operation == 0 && after == old_value) begin
          fail($sformatf("%s, offset %0d: LIMITS kept its value over a core reset", key, offset));
        end
        if (operation == 2 && after == reset_value) begin
          fail($sformatf("%s, offset %0d: table word cleared by a core reset", key, offset));
        end
        if (ack && after != new_value && !(operation == 0 && reset_time > frame_end)) begin
          fail($sformatf("%s, offset %0d: acknowledged write not in the register (%h)", key, offset, after));
        end
      end else begin
        if (after == reset_value && reset_value != old_value) begin
          fail($sformatf("%s, offset %0d: LIMITS reset by a ring reset", key, offset));
        end
        if (result == CAME_BACK && ack && after != new_value) begin
          fail($sformatf("%s, offset %0d: acknowledged write not in the register (%h)", key, offset, after));
        end
        if (result == CAME_BACK && !ack && after != old_value) begin
          fail($sformatf("%s, offset %0d: refused write performed (%h)", key, offset, after));
        end
      end
      if (after != new_value) begin
        ring_write(address, new_value);
        check_register(address, 64'hFFFF_FFFF_FFFF_FFFF, new_value, "write retried after a reset");
      end
    end else begin
      if (core) begin
        if (ack && data != old_value && data != reset_value) begin
          fail($sformatf("%s, offset %0d: read returned %h", key, offset, data));
        end
        if (ack && data == old_value && reset_time < frame_end) begin
          fail($sformatf("%s, offset %0d: read answered with the value from before a reset that came first", key, offset));
        end
        if (after != reset_value) begin
          fail($sformatf("%s, offset %0d: LIMITS reads %h after a core reset", key, offset, after));
        end
      end else begin
        if (ack && data != old_value) begin
          fail($sformatf("%s, offset %0d: read returned %h", key, offset, data));
        end
        if (after != old_value) begin
          fail($sformatf("%s, offset %0d: LIMITS changed to %h by a read", key, offset, after));
        end
      end
    end
    known[operation] = write ? new_value : (core ? reset_value : old_value);
  endtask

  task automatic run_crossing();
    reset_all();
    for (int operation = 0; operation < 3; operation++) begin
      // core cycles from the frame's first byte, densest where the request crosses
      for (int offset = 0; offset <= 330; offset += offset < 92 ? 23 : (offset < 172 ? 4 : 53)) begin
        crossing_step(1'b1, operation, offset);
      end
      for (int offset = 0; offset <= 40; offset += 4) begin
        crossing_step(1'b0, operation, offset);
      end
    end
    check_register(CONTROL, 64'hFFFF_FFFF_FFFF_FFFF, 64'd1, "hold after the core resets");
    foreach (outcome_counts[key]) begin
      $display("crossing: %s %0d", key, outcome_counts[key]);
    end

    // the stream recovers: no window has been framed correctly since the core resets,
    // so a short window is answered with status 9
    release_engine();
    for (int i = 0; i < 5; i++) begin
      u_source.push({i == 4, 64'h0000_0000_C055_0000 | 64'(i)});
    end
    u_sink.expect_result('{{1'b0, 64'h0000_0009_0000_0000}, {1'b1, 64'h0}}, "short window after the sweeps");
    wait_results();
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "quarter": run_quarter();
      "core_reset": run_core_reset();
      "solver_reset": run_solver_reset();
      "ring_reset": run_ring_reset();
      "config": run_config();
      "malformed": run_malformed();
      "backpressure": run_backpressure();
      "numeric": run_numeric();
      "crossing": run_crossing();
      "write_race": run_write_race();
      default: begin
        $display("BENCH FAIL: unknown +test=%s", test);
        $finish;
      end
    endcase
  end

endmodule
