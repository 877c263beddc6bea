`timescale 1ns / 1ps

module res_out_tb;

  localparam int MAX_RECORDS = 10000;
  localparam int MAX_BEATS = 90000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             result_soon = 1'b1;
  logic             res_valid = 1'b0;
  logic             res_ready;
  logic [31:0]      res_tag = '0;
  logic [7:0]       res_status = '0;
  logic [1:0]       res_count = '0;
  logic [7:0]       res_iter = '0;
  logic [31:0]      res_bg = '0;
  logic [31:0]      res_ll = '0;
  logic [2:0][31:0] res_x = '0;
  logic [2:0][31:0] res_y = '0;
  logic [2:0][31:0] res_i = '0;
  logic [63:0]      m_axis_tdata;
  logic             m_axis_tvalid;
  logic             m_axis_tlast;
  logic             m_axis_tready = 1'b0;

  res_out dut (.*);

  always #5 clk = ~clk;

  logic [401:0] records [MAX_RECORDS];
  logic [64:0]  beats [MAX_BEATS];
  logic [31:0]  first [MAX_RECORDS];
  logic [31:0]  resets [16];
  logic [31:0]  meta [4];

  int errors = 0;
  int cycles = 0;
  int offered = 0;
  int received = 0;
  int notices = 0;
  int resets_done = 0;
  int stalls = 0;
  int record_count;
  int beat_count;
  int reset_count;

  task automatic fail(input string text);
    errors++;
    $display("MISMATCH at cycle %0d: %s", cycles, text);
    if (errors >= 20) begin
      $display("FAIL");
      $finish;
    end
  endtask

  // scoreboard, sampled in the middle of each cycle
  int          expect_q [$];
  bit          want_notice = 1'b1;
  bit          was_reset = 1'b1;
  bit          last_valid = 1'b0;
  bit          last_ready = 1'b0;
  logic [64:0] last_beat;

  always @(negedge clk) begin
    cycles++;
    if (was_reset && (m_axis_tvalid || res_ready))
      fail("tvalid or res_ready high after a reset edge");
    if (last_valid && !last_ready && !was_reset
        && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== last_beat))
      fail("output changed while stalled");
    if (res_valid && res_ready) begin
      for (int b = int'(first[offered]); b < int'(first[offered + 1]); b++)
        expect_q.push_back(b);
    end
    if (m_axis_tvalid && !m_axis_tready)
      stalls++;
    if (m_axis_tvalid && m_axis_tready) begin
      if (want_notice) begin
        if (m_axis_tdata !== {64{1'b1}} || m_axis_tlast !== 1'b1)
          fail($sformatf("first beat after reset %0d:%016x is not the notice", m_axis_tlast, m_axis_tdata));
        want_notice = 1'b0;
        notices++;
      end else if (expect_q.size() == 0) begin
        fail($sformatf("unexpected beat %0d:%016x", m_axis_tlast, m_axis_tdata));
      end else begin
        int b;
        b = expect_q.pop_front();
        if ({m_axis_tlast, m_axis_tdata} !== beats[b])
          fail($sformatf("beat %0d is %0d:%016x, expected %0d:%016x", b, m_axis_tlast, m_axis_tdata,
                         beats[b][64], beats[b][63:0]));
        received++;
      end
    end
    if (!rst_n) begin
      expect_q.delete();
      want_notice = 1'b1;
    end
    last_valid = m_axis_tvalid;
    last_ready = m_axis_tready;
    last_beat = {m_axis_tlast, m_axis_tdata};
    was_reset = !rst_n;
  end

  // sink with changing back-pressure
  initial begin
    int busy = 30;
    forever begin
      @(posedge clk);
      #1 m_axis_tready = $urandom_range(0, 99) >= busy;
      if ($urandom_range(0, 199) == 0)
        busy = $urandom_range(0, 95);
    end
  end

  // resets after a given number of result beats
  initial begin
    forever begin
      @(posedge clk);
      if (resets_done < reset_count && received >= int'(resets[resets_done])) begin
        #1 rst_n = 1'b0;
        repeat ($urandom_range(1, 3)) @(posedge clk);
        #1 rst_n = 1'b1;
        resets_done++;
      end
    end
  end

  initial begin
    logic [401:0] r;
    $readmemh("records.hex", records);
    $readmemh("beats.hex", beats);
    $readmemh("first.hex", first);
    $readmemh("resets.hex", resets);
    $readmemh("meta.hex", meta);
    record_count = int'(meta[0]);
    beat_count = int'(meta[1]);
    reset_count = int'(meta[2]);
    first[record_count] = meta[1];
    void'($urandom(meta[3]));
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // fitter stand-in, offering every record once
    while (offered < record_count) begin
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 12) : 0) @(posedge clk);
      #1 r = records[offered];
      {res_i, res_y, res_x, res_ll, res_bg, res_iter, res_count, res_status, res_tag} = r;
      res_valid = 1'b1;
      do
        @(negedge clk);
      while (!res_ready);
      @(posedge clk);
      #1 res_valid = 1'b0;
      {res_i, res_y, res_x, res_ll, res_bg} = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                               $urandom, $urandom, $urandom, $urandom, $urandom};
      offered++;
    end
    repeat (100) @(posedge clk);
    if (expect_q.size() != 0 || want_notice)
      fail($sformatf("%0d beats never came", expect_q.size()));
    if (notices != resets_done + 1 || resets_done != reset_count || stalls == 0)
      fail($sformatf("%0d notices for %0d resets, %0d stalled beats", notices, resets_done, stalls));
    $display("res_out: %0d records, %0d result beats, %0d notices, %0d stalled cycles, %0d mismatches",
             offered, received, notices, stalls, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
