`timescale 1ns / 1ps

module cfg_regs_tb;

  localparam int REG_WRITE = 0;
  localparam int REG_READ = 1;
  localparam int TABLE_WRITE = 2;
  localparam int TABLE_READ = 3;
  localparam int STRAY_WRITE = 4;
  localparam int STRAY_READ = 5;
  localparam int RESET_ONLY = 6;
  localparam int CORE_RESET = 1;
  localparam int RING_RESET = 2;
  // the ring node asks three cycles after a frame's end and waits until twelve cycles after it
  localparam int ANSWER_CYCLES = 9;

  logic            clk = 1'b0;
  logic            ring_clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            ring_rst_n = 1'b0;
  logic            scan_en = 1'b0;
  logic            rq_valid = 1'b0;
  logic            rq_write = 1'b0;
  logic [15:0]     rq_addr = '0;
  logic [63:0]     rq_wdata = '0;
  logic            rq_busy;
  logic            rs_valid;
  logic            rs_ok;
  logic [63:0]     rs_rdata;
  logic            engine_idle = 1'b0;
  logic            win_held = 1'b0;
  logic            tbl_en;
  logic            tbl_we;
  logic [7:0]      tbl_addr;
  logic [63:0]     tbl_wdata;
  logic [63:0]     tbl_rdata = '0;
  logic            cfg_hold;
  logic [2:0][7:0] cfg_limit;
  logic [1:0]      cfg_max_em;
  logic [31:0]     cfg_tol;
  logic [31:0]     cfg_threshold;
  logic [31:0]     cfg_floor;
  logic [31:0]     cfg_bg_min;
  logic [31:0]     cfg_gain;

  cfg_regs dut (.*);

  always #0.556 clk = ~clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  int errors = 0;
  int answers = 0;
  int refusals = 0;
  int timeouts = 0;
  int turned_away = 0;
  int clean_checked = 0;
  int coverage [2][2][6];

  task automatic fail(input string text);
    errors++;
    $display("MISMATCH at %0t: %s", $time, text);
    if (errors >= 20) begin
      $display("FAIL");
      $finish;
    end
  endtask

  // engine and table stand-ins
  bit          fit_running = 1'b1;
  logic [63:0] table_mem [256];
  logic [63:0] table_stage;
  logic        table_read = 1'b0;

  always @(posedge clk) begin
    engine_idle <= cfg_hold && !fit_running;
    if (tbl_en && tbl_we)
      table_mem[tbl_addr] <= tbl_wdata;
    table_read <= tbl_en && !tbl_we;
    table_stage <= table_mem[tbl_addr];
    tbl_rdata <= table_read ? table_stage : {$urandom, $urandom};
  end

  // register views
  logic [63:0] default_words [6];

  function automatic logic [63:0] reg_value(input int address);
    case (address)
      0: return {63'd0, cfg_hold};
      1: return {62'd0, win_held, engine_idle};
      2: return {38'd0, cfg_max_em, cfg_limit};
      3: return {cfg_threshold, cfg_tol};
      4: return {cfg_bg_min, cfg_floor};
      5: return {32'd0, cfg_gain};
      default: return 64'd0;
    endcase
  endfunction

  function automatic logic [319:0] settings();
    return {reg_value(0), reg_value(2), reg_value(3), reg_value(4), reg_value(5)};
  endfunction

  function automatic logic [319:0] with_write(input logic [319:0] view, input logic [15:0] address,
                                              input logic [63:0] data);
    logic [63:0] word [6];
    {word[0], word[2], word[3], word[4], word[5]} = view;
    case (address)
      16'd0: word[0] = {63'd0, data[0]};
      16'd2: word[2] = {38'd0, data[25:0]};
      16'd3: word[3] = data;
      16'd4: word[4] = data;
      16'd5: word[5] = {32'd0, data[31:0]};
      default: ;
    endcase
    return {word[0], word[2], word[3], word[4], word[5]};
  endfunction

  // the request the core may act on is always the last one the ring side took
  logic [15:0] taken_addr = '0;
  logic [63:0] taken_data = '0;
  logic        taken_write = 1'b0;

  always @(negedge ring_clk) begin
    if (dut.take) begin
      taken_addr = rq_addr;
      taken_data = rq_wdata;
      taken_write = rq_write;
    end
  end

  // every change of a setting is the defaults after a reset or exactly the taken write
  int          since_reset = 0;
  logic [319:0] last_view;
  bit          table_free_before = 1'b0;
  bit          view_valid = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      since_reset = 0;
    else if (since_reset < 1000)
      since_reset++;
  end

  always @(negedge clk) begin
    logic [319:0] view;
    logic [319:0] defaults;
    view = settings();
    defaults = {default_words[0], default_words[2], default_words[3], default_words[4], default_words[5]};
    if (view_valid && view !== last_view) begin
      if (!(since_reset <= 1 && view === defaults)
          && !(taken_write && view === with_write(last_view, taken_addr, taken_data)))
        fail($sformatf("settings changed to an unexpected value (last taken %04x %016x write %0d)", taken_addr,
                       taken_data, taken_write));
    end
    if (since_reset >= 2 || view === defaults)
      view_valid = 1'b1;
    last_view = view;

    if (tbl_en) begin
      if ({8'h10, tbl_addr} !== taken_addr || tbl_we !== taken_write || (tbl_we && tbl_wdata !== taken_data))
        fail($sformatf("table access %0d %02x %016x, last taken %04x %016x write %0d", tbl_we, tbl_addr,
                       tbl_wdata, taken_addr, taken_data, taken_write));
      if (!table_free_before)
        fail("table access while the engine was not idle");
    end
    table_free_before = engine_idle && cfg_hold;

    if (since_reset == 0 && dut.ack_q)
      fail("acknowledge high in core reset");
  end

  // values a register had while a read was outstanding
  bit          collecting = 1'b0;
  int          collect_address = 0;
  logic [63:0] seen_values [$];

  always @(negedge clk) begin
    if (collecting) begin
      logic [63:0] value;
      value = reg_value(collect_address);
      if (seen_values.size() == 0 || seen_values[$] !== value)
        seen_values.push_back(value);
    end
  end

  function automatic bit was_seen(input logic [63:0] value);
    foreach (seen_values[k])
      if (seen_values[k] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  // handshake phase at the moment a reset is asserted
  int current_kind = REG_READ;

  function automatic int phase();
    if (dut.req_q && !dut.ack_q && (dut.state_q == 3'd0 || dut.state_q == 3'd1))
      return 1;
    if (dut.state_q == 3'd2 || dut.state_q == 3'd3)
      return 2;
    if (dut.req_q && dut.ack_q)
      return 3;
    if (!dut.req_q && dut.ack_q)
      return 4;
    if (dut.req_seen || dut.ack_seen)
      return 5;
    return 0;
  endfunction

  function automatic int reading(input int kind);
    return (kind == REG_READ || kind == TABLE_READ || kind == STRAY_READ) ? 1 : 0;
  endfunction

  int ring_quiet = 0;
  int ring_resets = 0;

  task automatic core_reset(input int length);
    @(posedge clk);
    #0.1 rst_n = 1'b0;
    coverage[0][reading(current_kind)][phase()]++;
    repeat (length) @(posedge clk);
    #0.1 rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int length);
    @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b0;
    coverage[1][reading(current_kind)][phase()]++;
    ring_resets++;
    repeat ((length + 1) / 2) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
    ring_quiet = 14;
  endtask

  task automatic resets(input int which, input int offset_ps, input int ring_offset_ps, input int length);
    fork
      if (which & CORE_RESET) begin
        #(real'(offset_ps) / 1000.0);
        core_reset(length);
      end
      if (which & RING_RESET) begin
        #(real'(ring_offset_ps) / 1000.0);
        ring_reset(length);
      end
    join
  endtask

  // ring node stand-in
  task automatic step(input int kind, input logic [15:0] address, input logic [63:0] data, input int which,
                      input int offset_ps, input int ring_offset_ps, input int length, input bit running, input bit held, input bit clean,
                      input bit expect_ok, input logic [63:0] expect_rdata, input bit pushy);
    int waited = 0;
    int ring_before;
    bit taken;
    bit got = 1'b0;
    logic got_ok;
    logic [63:0] got_rdata;

    @(posedge clk);
    #0.1 fit_running = running;
    win_held = held;
    if (kind == RESET_ONLY) begin
      resets(which, offset_ps, ring_offset_ps, length);
      repeat (40) @(posedge ring_clk);
      return;
    end
    if (!pushy)
      repeat (4) @(posedge clk);

    // a pushy request ignores busy, which the ring node never does, to see it refused at once
    while (((rq_busy || ring_quiet > 0) && !pushy || !ring_rst_n) && waited < 400) begin
      @(negedge ring_clk);
      waited++;
      if (ring_quiet > 0)
        ring_quiet--;
    end
    if (waited >= 400)
      fail("the handshake did not recover");

    current_kind = kind;
    ring_before = ring_resets;
    @(posedge ring_clk);
    #0.1 rq_valid = 1'b1;
    rq_write = kind == REG_WRITE || kind == TABLE_WRITE || kind == STRAY_WRITE;
    rq_addr = address;
    rq_wdata = data;
    if (which != 0)
      fork
        resets(which, offset_ps, ring_offset_ps, length);
      join_none
    seen_values.delete();
    collect_address = address;
    collecting = kind == REG_READ;
    @(negedge ring_clk);
    taken = dut.take;
    @(posedge ring_clk);
    #0.1 rq_valid = 1'b0;
    rq_wdata = {$urandom, $urandom};
    rq_addr = 16'($urandom);

    for (int c = 0; c < ANSWER_CYCLES && !got; c++) begin
      @(negedge ring_clk);
      if (rs_valid) begin
        got = 1'b1;
        got_ok = rs_ok;
        got_rdata = rs_rdata;
      end
    end
    collecting = 1'b0;
    if (ring_resets != ring_before)
      return;

    if (!taken) begin
      turned_away++;
      if (!got || got_ok)
        fail("a request met while busy was not refused at once");
      return;
    end
    if (!got) begin
      timeouts++;
      if (clean)
        fail($sformatf("no answer to %0d at %04x", kind, address));
      return;
    end
    answers++;
    if (!got_ok)
      refusals++;

    if (clean) begin
      clean_checked++;
      if (got_ok !== expect_ok || (got_ok && reading(kind) && got_rdata !== expect_rdata))
        fail($sformatf("step %0d at %04x answered %0d %016x, expected %0d %016x", kind, address, got_ok,
                       got_rdata, expect_ok, expect_rdata));
    end else if (got_ok) begin
      case (kind)
        STRAY_WRITE, STRAY_READ:
          fail($sformatf("unmapped address %04x taken", address));
        REG_READ:
          if (!was_seen(got_rdata))
            fail($sformatf("read of %04x gave %016x, which it never held", address, got_rdata));
        TABLE_READ:
          if (got_rdata !== table_mem[address[7:0]])
            fail($sformatf("table read %02x gave %016x, table holds %016x", address[7:0], got_rdata,
                           table_mem[address[7:0]]));
        TABLE_WRITE:
          if (table_mem[address[7:0]] !== data)
            fail($sformatf("table write %02x acknowledged but not done", address[7:0]));
        default: ;
      endcase
    end
  endtask

  initial begin
    int file;
    int count;
    int kind, address, which, offset_ps, ring_offset_ps, length, running, held, clean, expect_ok, pushy;
    logic [63:0] data;
    logic [63:0] expect_rdata;
    logic [31:0] meta [2];
    $readmemh("meta.hex", meta);
    $readmemh("defaults.hex", default_words);
    void'($urandom(meta[1]));
    foreach (table_mem[k])
      table_mem[k] = {$urandom, $urandom};
    file = $fopen("steps.txt", "r");
    if (file == 0) begin
      $display("FAIL: no steps");
      $finish;
    end
    repeat (5) @(posedge ring_clk);
    #0.1 rst_n = 1'b1;
    ring_rst_n = 1'b1;
    count = 0;
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", kind, address, data, which, offset_ps,
                   ring_offset_ps, length, running, held, clean, expect_ok, expect_rdata, pushy) == 13) begin
      step(kind, 16'(address), data, which, offset_ps, ring_offset_ps, length, running[0], held[0], clean[0],
           expect_ok[0], expect_rdata, pushy[0]);
      count++;
    end
    $fclose(file);
    if (count != int'(meta[0]))
      fail($sformatf("read %0d of %0d steps", count, meta[0]));

    $display("phase    1     2     3     4     5  (requested, performing, acknowledged, copied, tail)");
    for (int r = 0; r < 2; r++)
      for (int op = 0; op < 2; op++) begin
        $display("%s reset, %s: %5d %5d %5d %5d %5d", r == 0 ? "core" : "ring", op == 0 ? "write" : "read ",
                 coverage[r][op][1], coverage[r][op][2], coverage[r][op][3], coverage[r][op][4],
                 coverage[r][op][5]);
        for (int p = 1; p < 6; p++)
          if (coverage[r][op][p] == 0)
            fail("a handshake phase was never hit by a reset");
      end
    $display("cfg_regs: %0d steps, %0d answers, %0d refused, %0d timed out, %0d turned away, %0d clean checks, %0d mismatches",
             count, answers, refusals, timeouts, turned_away, clean_checked, errors);
    if (errors == 0 && clean_checked > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
