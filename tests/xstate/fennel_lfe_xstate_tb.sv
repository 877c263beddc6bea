`timescale 1ns / 1ps

module fennel_lfe_xstate_tb;

  localparam real PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] LIMITS = 16'h0002;
  localparam logic [15:0] TOLERANCE = 16'h0003;
  localparam logic [15:0] FLOOR = 16'h0004;
  localparam logic [15:0] GAIN = 16'h0005;
  localparam logic [15:0] TABLE = 16'h1000;
  localparam int BEATS = 22;
  localparam int WINDOWS = 4;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_ERRORS = 20;

  // one iteration for each model and at most two emitters keep the fits short
  localparam logic [63:0] SHORT_LIMITS = 64'h0000_0000_0201_0101;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [7:0] ring_in_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in;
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

  // case data
  logic [63:0] table_words [0:255];
  logic [63:0] settings [0:3];
  logic [67:0] window_beats [0:MAX_BEATS - 1];
  string cases = "tests/cases/workload/g0";

  initial begin
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "_table.hex"}, table_words);
    $readmemh({cases, "_cfg.hex"}, settings);
    $readmemh({cases, "_win.hex"}, window_beats);
    if ($isunknown(table_words[255]) || $isunknown(settings[3]) || $isunknown(window_beats[WINDOWS * BEATS - 1])) begin
      $error("xstate: %s does not hold a table, the settings and %0d windows", cases, WINDOWS);
      $finish;
    end
  end

  // clocks
  initial begin
    forever begin
      #(PERIOD / 2.0) clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("xstate: %s at %0t", message, $realtime);
  endfunction

  // control outputs are known in every cycle once each domain's first reset has ended
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready is unknown");
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid is unknown");
      if ($isunknown(m_axis_tlast)) fail("m_axis_tlast is unknown");
      if (errors >= MAX_ERRORS) conclude();
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (errors >= MAX_ERRORS) conclude();
    end
  end

  // window stream, with unknown data wherever the interface ignores it
  int beats_sent = 0;

  task automatic send_window(int window);
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [67:0] word;
      word = window_beats[window * BEATS + beat];
      if (beat > 0 && ($urandom % 4) == 0) begin
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = word[63:0];
      s_axis_tlast = word[64];
      if (beat == 0) begin
        s_axis_tdata[63:32] = 'x;
      end
      if (beat == BEATS - 1) begin
        s_axis_tdata[63:16] = 'x;
      end
      do begin
        @(posedge clk);
      end while (s_axis_tready !== 1'b1);
      beats_sent++;
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tdata = 'x;
      s_axis_tlast = 1'bx;
    end
  endtask

  // result stream, with some back-pressure
  int packets = 0;
  int notices = 0;

  always @(negedge clk) begin
    m_axis_tready = ($urandom % 8) != 0;
  end

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1) begin
      packets++;
      if (m_axis_tdata === '1) begin
        notices++;
      end
    end
  end

  task automatic wait_packets(int count, int timeout_cycles, string what);
    int waited = 0;
    while (packets < count && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (packets < count) begin
      fail($sformatf("%s: %0d packets after %0d cycles, %0d expected", what, packets, waited, count));
    end
  endtask

  // ring frames of twelve bytes and an idle cycle
  logic [95:0] returned [$];

  task automatic send_frame(bit write, logic [15:0] address, logic [63:0] data);
    logic [95:0] frame;
    frame = {data, address, write ? 8'h01 : 8'h00, 8'h00};
    for (int index = 0; index < 12; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index * 8 +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  logic [95:0] arriving = '0;
  int arriving_bytes = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (arriving_bytes < 12) begin
        arriving[arriving_bytes * 8 +: 8] = ring_out_data;
      end
      arriving_bytes++;
    end else if (ring_out_valid === 1'b0 && arriving_bytes > 0) begin
      if (arriving_bytes == 12) begin
        returned.push_back(arriving);
      end else begin
        fail($sformatf("ring returned a run of %0d bytes", arriving_bytes));
      end
      arriving_bytes = 0;
    end
  end

  // The frames go out one after another, and the refused ones again, until every one is taken.
  task automatic ring_writes(logic [15:0] addresses [$], logic [63:0] values [$], string what);
    int rounds = 0;
    while (addresses.size() > 0 && rounds < 6) begin
      int sent = addresses.size();
      int waited = 0;
      logic [15:0] refused_addresses [$];
      logic [63:0] refused_values [$];
      returned.delete();
      foreach (addresses[index]) begin
        send_frame(1'b1, addresses[index], values[index]);
      end
      while (returned.size() < sent && waited < 200) begin
        @(posedge ring_clk);
        waited++;
      end
      if (returned.size() != sent) begin
        fail($sformatf("%s: %0d of %0d frames came back", what, returned.size(), sent));
        return;
      end
      foreach (returned[index]) begin
        if (returned[index][7:0] != 8'hFF || returned[index][31:16] != addresses[index]) begin
          fail($sformatf("%s: frame %0d came back as %h", what, index, returned[index]));
          return;
        end
        if (!returned[index][15]) begin
          refused_addresses.push_back(addresses[index]);
          refused_values.push_back(values[index]);
        end
      end
      addresses = refused_addresses;
      values = refused_values;
      rounds++;
    end
    if (addresses.size() > 0) begin
      fail($sformatf("%s: %0d frames still refused", what, addresses.size()));
    end
  endtask

  task automatic ring_write(logic [15:0] address, logic [63:0] value, string what);
    logic [15:0] addresses [$];
    logic [63:0] values [$];
    addresses.push_back(address);
    values.push_back(value);
    ring_writes(addresses, values, what);
  endtask

  task automatic ring_read(logic [15:0] address, string what);
    returned.delete();
    send_frame(1'b0, address, 'x);
    repeat (60) @(posedge ring_clk);
    if (returned.size() != 1) begin
      fail($sformatf("%s: %0d frames came back", what, returned.size()));
    end
  endtask

  task automatic start_fits();
    ring_write(LIMITS, SHORT_LIMITS, "limits");
    ring_write(TOLERANCE, settings[1], "tolerance");
    ring_write(FLOOR, settings[2], "floor");
    ring_write(GAIN, settings[3], "gain");
    ring_write(CONTROL, 64'h0, "hold release");
  endtask

  // sequence
  initial begin
    logic [15:0] addresses [$];
    logic [63:0] values [$];

    s_axis_tdata = 'x;
    s_axis_tlast = 1'bx;
    ring_in_data = 'x;
    scan_in = 'x;

    // both resets, released one after the other
    repeat (20) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_checked = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
    wait_packets(1, 200, "reset notice");

    // the ring node drops frames until its synchronized reset has ended
    repeat (4) @(posedge ring_clk);

    // table and settings, then two windows
    for (int word = 0; word < 256; word++) begin
      addresses.push_back(TABLE + 16'(word));
      values.push_back(table_words[word]);
    end
    ring_writes(addresses, values, "table");
    start_fits();
    send_window(0);
    send_window(1);
    wait_packets(3, 200000, "first two results");

    // a core reset alone, in the middle of a fit
    send_window(2);
    repeat (400) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_packets(4, 200, "reset notice after the core reset");
    start_fits();
    send_window(3);
    wait_packets(5, 200000, "result after the core reset");

    // a ring reset alone, then a read
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_read(STATUS, "status after the ring reset");

    if (notices != 2) begin
      fail($sformatf("%0d reset notices, 2 expected", notices));
    end
    if (beats_sent != WINDOWS * BEATS) begin
      fail($sformatf("%0d window beats taken, %0d expected", beats_sent, WINDOWS * BEATS));
    end
    conclude();
  end

  initial begin
    #(5_000_000.0);
    fail("watchdog expired");
    conclude();
  end

  function automatic void conclude();
    $display("xstate: %0d packets, %0d window beats, %0d errors", packets, beats_sent, errors);
    if (errors == 0) begin
      $display("XSTATE PASS");
    end else begin
      $display("XSTATE FAIL");
    end
    $finish;
  endfunction

endmodule
