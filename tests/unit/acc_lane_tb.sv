`timescale 1ns / 1ps

module acc_lane_tb #(
  parameter int LANES = 4
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic             test_mode = 1'b0;
  logic             vec_valid = 1'b0;
  logic [4:0]       vec_slot = '0;
  logic             vec_first = 1'b0;
  logic [3:0]       vec_n = '0;
  logic [9:0][31:0] vec_j = '0;
  logic [9:0][31:0] vec_w = '0;
  logic [31:0]      vec_r = '0;
  logic [31:0]      vec_term = '0;

  logic [LANES-1:0]       busy;
  logic [LANES-1:0]       rd_en = '0;
  logic [LANES-1:0][4:0]  rd_addr = '0;
  logic [LANES-1:0][31:0] rd_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    acc_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .test_mode   (test_mode),
      .vec_valid   (vec_valid),
      .vec_slot    (vec_slot),
      .vec_first   (vec_first),
      .vec_n       (vec_n),
      .vec_j       (vec_j),
      .vec_w       (vec_w),
      .vec_r       (vec_r),
      .vec_term    (vec_term),
      .vec_soon    (1'b1),
      .busy        (busy[lane]),
      .solve_start (1'b0),
      .rd_active   (1'b1),
      .rd_en       (rd_en[lane]),
      .rd_addr     (rd_addr[lane]),
      .rd_data     (rd_data[lane])
    );
  end

  // a register file of its own, for the read-beside-write rule
  logic        rf_re = 1'b0;
  logic [4:0]  rf_raddr = '0;
  logic [45:0] rf_rdata;
  logic        rf_we = 1'b0;
  logic [4:0]  rf_waddr = '0;
  logic [45:0] rf_wdata = '0;

  rf_32x46 u_rf_alone (
    .clk       (clk),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .re        (rf_re),
    .raddr     (rf_raddr),
    .rdata     (rf_rdata),
    .we        (rf_we),
    .waddr     (rf_waddr),
    .wdata     (rf_wdata)
  );

  task automatic check_rf(string what, logic [45:0] expected);
    if (rf_rdata !== expected) begin
      $display("ERROR register file %s: got %012h expected %012h", what, rf_rdata, expected);
      mismatches++;
    end
  endtask

  task automatic rf_rules();
    // write, then read beside a second write of the same word
    @(negedge clk);
    rf_we = 1'b1;
    rf_waddr = 5'd9;
    rf_wdata = 46'h1234_5678_9ABC;
    @(negedge clk);
    rf_wdata = 46'h0FED_CBA9_8765;
    rf_re = 1'b1;
    rf_raddr = 5'd9;
    @(negedge clk);
    rf_we = 1'b0;
    rf_re = 1'b0;
    check_rf("read beside a write", 46'h1234_5678_9ABC);
    @(negedge clk);
    check_rf("held without a read", 46'h1234_5678_9ABC);
    rf_re = 1'b1;
    @(negedge clk);
    rf_re = 1'b0;
    check_rf("read after the write", 46'h0FED_CBA9_8765);

    // test_mode holds both enables low
    test_mode = 1'b1;
    rf_we = 1'b1;
    rf_wdata = 46'h2AAA_5555_AAAA;
    rf_re = 1'b1;
    @(negedge clk);
    rf_we = 1'b0;
    rf_re = 1'b0;
    test_mode = 1'b0;
    check_rf("read in test_mode", 46'h0FED_CBA9_8765);
    rf_re = 1'b1;
    @(negedge clk);
    rf_re = 1'b0;
    check_rf("write in test_mode", 46'h0FED_CBA9_8765);
  endtask

  logic [31:0] words [81][22];
  logic [31:0] expected [66];

  int checked_sums = 0;
  int mismatches = 0;
  int worst_drain = 0;

  function automatic int period_of(int n);
    int entries;
    int slots;
    entries = (n + 1) * (n + 2) / 2;
    slots = (entries + LANES - 1) / LANES;
    return (slots > 4) ? slots : 4;
  endfunction

  task automatic run_pass(int n);
    int slots;
    slots = period_of(n);
    for (int pixel = 0; pixel < 81; pixel++) begin
      for (int slot = 0; slot < slots; slot++) begin
        @(negedge clk);
        vec_valid = 1'b1;
        vec_slot = 5'(slot);
        vec_first = (pixel == 0);
        vec_n = 4'(n);
        for (int p = 0; p < 10; p++) begin
          vec_j[p] = words[pixel][p];
          vec_w[p] = words[pixel][10 + p];
        end
        vec_r = words[pixel][20];
        vec_term = words[pixel][21];
        if (pixel > 0 && busy != '1) begin
          $display("ERROR busy low in the middle of a pass (n %0d, pixel %0d, busy %b)", n, pixel, busy);
          mismatches++;
        end
      end
    end
    @(negedge clk);
    vec_valid = 1'b0;
    vec_slot = $urandom;
    vec_first = $urandom;
    vec_j = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    vec_w = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    vec_r = $urandom;
    vec_term = $urandom;
  endtask

  task automatic read_out(int n);
    int entries;
    int drain;
    entries = (n + 1) * (n + 2) / 2;

    // the cycle after the last slot
    drain = 0;
    if (busy != '1) begin
      $display("ERROR busy low right after the last slot (n %0d, busy %b)", n, busy);
      mismatches++;
    end
    while (busy != '0) begin
      @(negedge clk);
      drain++;
      if (drain > 20) begin
        $display("ERROR busy stuck high (n %0d)", n);
        mismatches++;
        break;
      end
    end
    if (drain > worst_drain)
      worst_drain = drain;
    test_mode = 1'b0;

    for (int addr = 0; addr * LANES < entries; addr++) begin
      rd_en = '1;
      for (int lane = 0; lane < LANES; lane++)
        rd_addr[lane] = 5'(addr);
      @(negedge clk);
      rd_en = '0;
      rd_addr = {LANES{5'($urandom)}};
      @(negedge clk);
      for (int hold = 0; hold < 2; hold++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int entry;
          entry = addr * LANES + lane;
          if (entry < entries) begin
            if (hold == 0)
              checked_sums++;
            if (rd_data[lane] !== expected[entry]) begin
              $display("MISMATCH n %0d entry %0d (lane %0d, address %0d, hold %0d): got %08h expected %08h",
                       n, entry, lane, addr, hold, rd_data[lane], expected[entry]);
              mismatches++;
            end
          end
        end
        if (busy != '0) begin
          $display("ERROR busy during read-out");
          mismatches++;
        end
        if (hold == 0)
          @(negedge clk);
      end
    end
  endtask

  initial begin
    string path;
    int file;
    int count;
    int n;
    int checked;
    int entries;
    int code;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("ERROR no +vectors");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    code = $fscanf(file, "%d", count);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    rf_rules();
    repeat (2) @(negedge clk);

    for (int index = 0; index < count; index++) begin
      code = $fscanf(file, "%d %d", n, checked);
      if (code != 2) begin
        $display("ERROR short vector file at pass %0d", index);
        mismatches++;
        break;
      end
      entries = (n + 1) * (n + 2) / 2;
      for (int pixel = 0; pixel < 81; pixel++)
        for (int word = 0; word < 22; word++)
          code = $fscanf(file, "%h", words[pixel][word]);
      for (int entry = 0; entry < entries; entry++)
        code = $fscanf(file, "%h", expected[entry]);
      // with test_mode high the register files take no writes, so the last pass's sums stay
      test_mode = (checked == 2);
      run_pass(n);
      if (checked != 0)
        read_out(n);
      else
        repeat ($urandom_range(0, 2)) @(negedge clk);
    end

    $display("FIGURE acc_lane_drain_cycles %0d", worst_drain);
    $display("SUMMARY acc_lane LANES %0d vectors %0d mismatches %0d", LANES, checked_sums, mismatches);
    $finish;
  end

endmodule
