`timescale 1ns / 1ps

module win_buf_tb;

  localparam int MAX_BEATS = 40000;
  localparam int MAX_RESULTS = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic        win_ready;
  logic        win_error;
  logic        win_tag_valid;
  logic [31:0] win_tag;
  logic [22:0] win_pixsum;
  logic [20:0] win_border;
  logic [6:0]  win_peak;
  logic        win_release = 1'b0;
  logic        win_held;
  logic        pix_rd_soon = 1'b1;
  logic        pix_rd_en = 1'b0;
  logic [6:0]  pix_rd_idx = 7'd0;
  logic [31:0] pix_rd_data;

  win_buf dut (.*);

  always #5 clk = ~clk;

  logic [64:0] beats [MAX_BEATS];
  logic [84:0] results [MAX_RESULTS];
  logic [31:0] pixels [MAX_RESULTS * 81];
  logic [31:0] resets [16];
  logic [31:0] meta [4];

  int errors = 0;
  int checked = 0;
  int pixel_checks = 0;
  int cycles = 0;
  int header_stalls = 0;
  bit sender_done = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("MISMATCH at cycle %0d: %s", cycles, text);
    if (errors >= 20) begin
      $display("FAIL");
      $finish;
    end
  endtask

  // reference of the port protocol, updated at every edge
  int held = 0;
  bit open = 1'b0;
  bit reset_seen = 1'b1;

  always @(posedge clk) begin
    cycles++;
    if (!rst_n) begin
      held = 0;
      open = 1'b0;
      reset_seen = 1'b1;
    end else begin
      reset_seen = 1'b0;
      if (s_axis_tvalid && s_axis_tready) begin
        if (!open) begin
          if (held >= 2)
            fail("header taken with both banks claimed");
          held++;
        end
        open = !s_axis_tlast;
      end
      if (win_release && win_ready)
        held--;
    end
  end

  always @(negedge clk) begin
    if (reset_seen) begin
      if (s_axis_tready || win_ready || win_held)
        fail("ready or held during reset");
    end else begin
      if (s_axis_tready !== (open || held < 2))
        fail($sformatf("tready %0d with open %0d held %0d", s_axis_tready, open, held));
      if (win_held !== (held != 0))
        fail($sformatf("win_held %0d with held %0d", win_held, held));
      if (!s_axis_tready && s_axis_tvalid)
        header_stalls++;
    end
  end

  // pixel reads come back two cycles later
  logic [31:0] pix_expect [3];
  bit          pix_pending [3];

  always @(posedge clk) begin
    pix_expect[2] <= pix_expect[1];
    pix_pending[2] <= pix_pending[1];
    pix_expect[1] <= pixels[checked * 81 + int'(pix_rd_idx)];
    pix_pending[1] <= pix_rd_en;
  end

  always @(negedge clk) begin
    if (pix_pending[2]) begin
      pixel_checks++;
      if (pix_rd_data !== pix_expect[2])
        fail($sformatf("window %0d pixel read %08x expected %08x", checked, pix_rd_data, pix_expect[2]));
    end
  end

  initial begin
    $readmemh("beats.hex", beats);
    $readmemh("results.hex", results);
    $readmemh("pixels.hex", pixels);
    $readmemh("meta.hex", meta);
    if (meta[2] != 0)
      $readmemh("resets.hex", resets);
    void'($urandom(meta[3]));
    fork
      sender();
      fitter();
    join_none
  end

  task automatic sender();
    int reset_index = 0;
    int beat_count = int'(meta[0]);
    int reset_count = int'(meta[2]);
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int i = 0; i < beat_count; i++) begin
      if (reset_index < reset_count && i == int'(resets[2 * reset_index])) begin
        wait (checked == int'(resets[2 * reset_index + 1]));
        @(posedge clk);
        #1 rst_n = 1'b0;
        repeat ($urandom_range(1, 4)) begin
          @(posedge clk);
          #1 s_axis_tvalid = 1'b1;
          s_axis_tdata = beats[i][63:0];
          s_axis_tlast = beats[i][64];
        end
        s_axis_tvalid = 1'b0;
        rst_n = 1'b1;
        reset_index++;
      end
      while ($urandom_range(0, 99) < 25) begin
        @(posedge clk);
        #1;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats[i][63:0];
      s_axis_tlast = beats[i][64];
      do
        @(posedge clk);
      while (!s_axis_tready);
      #1 s_axis_tvalid = 1'b0;
      s_axis_tdata = {$urandom, $urandom};
      s_axis_tlast = $urandom_range(0, 1) == 1;
    end
    sender_done = 1'b1;
  endtask

  // fitter stand-in
  task automatic fitter();
    logic [84:0] r;
    int order [81];
    int result_count = int'(meta[1]);
    while (checked < result_count) begin
      @(negedge clk);
      if (win_ready && rst_n) begin
        r = results[checked];
        if (win_error !== r[84] || win_tag_valid !== r[83] || win_tag !== r[82:51])
          fail($sformatf("window %0d error %0d tag_valid %0d tag %08x, expected %0d %0d %08x", checked,
                         win_error, win_tag_valid, win_tag, r[84], r[83], r[82:51]));
        if (!r[84] && (win_pixsum !== r[50:28] || win_border !== r[27:7] || win_peak !== r[6:0]))
          fail($sformatf("window %0d sums %0d %0d peak %0d, expected %0d %0d %0d", checked, win_pixsum,
                         win_border, win_peak, r[50:28], r[27:7], r[6:0]));
        if (!r[84]) begin
          for (int k = 0; k < 81; k++)
            order[k] = k;
          order.shuffle();
          foreach (order[k]) begin
            @(posedge clk);
            #1 pix_rd_en = 1'b1;
            pix_rd_idx = 7'(order[k]);
            if ($urandom_range(0, 3) == 0) begin
              @(posedge clk);
              #1 pix_rd_en = 1'b0;
            end
          end
          @(posedge clk);
          #1 pix_rd_en = 1'b0;
          repeat (3) @(posedge clk);
        end
        repeat ($urandom_range(0, 60)) @(posedge clk);
        #1 win_release = 1'b1;
        @(posedge clk);
        #1 win_release = 1'b0;
        checked++;
      end
    end
    wait (sender_done);
    repeat (10) @(posedge clk);
    if (win_ready || win_held)
      fail("a window is left after the last result");
    if (pixel_checks == 0 || header_stalls == 0)
      fail("no pixel was read or the input never stalled");
    $display("win_buf: %0d windows, %0d pixel reads, %0d stalled cycles, %0d cycles, %0d mismatches",
             checked, pixel_checks, header_stalls, cycles, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  endtask

  initial begin
    #4ms;
    $display("FAIL: time-out after %0d windows", checked);
    $finish;
  end

endmodule
