module tb_fp_binary;

  // 0 selects fp_add, 1 selects fp_mul
  parameter int UNIT = 0;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] a = 32'd0;
  logic [31:0] b = 32'd0;
  logic out_valid;
  logic [31:0] y;

  always #5 clk = ~clk;

  if (UNIT == 0) begin : g_add
    fp_add dut (.clk, .rst_n, .scan_en(1'b0), .in_valid, .a, .b, .out_valid, .y);
  end else begin : g_mul
    fp_mul dut (.clk, .rst_n, .scan_en(1'b0), .in_valid, .a, .b, .out_valid, .y);
  end

  logic history_valid [LATENCY];
  logic [31:0] history_expected [LATENCY];
  logic [31:0] history_a [LATENCY];
  logic [31:0] history_b [LATENCY];

  int vectors = 0;
  int checked = 0;
  int mismatches = 0;

  task automatic check_output();
    if (out_valid !== history_valid[LATENCY - 1]) begin
      mismatches++;
      if (mismatches <= 10)
        $display("MISMATCH out_valid %b expected %b", out_valid, history_valid[LATENCY - 1]);
    end else if (out_valid) begin
      checked++;
      if (y !== history_expected[LATENCY - 1]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("MISMATCH a=%08h b=%08h y=%08h expected %08h", history_a[LATENCY - 1],
                   history_b[LATENCY - 1], y, history_expected[LATENCY - 1]);
      end
    end
  endtask

  task automatic step(input logic valid, input logic [31:0] next_a, input logic [31:0] next_b,
                      input logic [31:0] expected);
    in_valid = valid;
    a = next_a;
    b = next_b;
    @(posedge clk);
    #1;
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      history_valid[stage] = history_valid[stage - 1];
      history_expected[stage] = history_expected[stage - 1];
      history_a[stage] = history_a[stage - 1];
      history_b[stage] = history_b[stage - 1];
    end
    history_valid[0] = valid;
    history_expected[0] = expected;
    history_a[0] = next_a;
    history_b[0] = next_b;
    check_output();
  endtask

  initial begin
    string path;
    int file;
    int fields;
    logic valid;
    logic [31:0] next_a;
    logic [31:0] next_b;
    logic [31:0] expected;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    for (int stage = 0; stage < LATENCY; stage++)
      history_valid[stage] = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h\n", valid, next_a, next_b, expected);
      if (fields != 4) begin
        if (!$feof(file))
          $fatal(1, "unreadable vector line after %0d vectors", vectors);
        break;
      end
      if (valid)
        vectors++;
      step(valid, next_a, next_b, expected);
    end
    repeat (LATENCY + 2)
      step(1'b0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd0);

    $display("SUMMARY %s vectors %0d checked %0d mismatches %0d", UNIT == 0 ? "fp_add" : "fp_mul",
             vectors, checked, mismatches);
    if (mismatches != 0 || checked != vectors || vectors == 0)
      $fatal(1, "FAIL");
    $finish;
  end

endmodule
