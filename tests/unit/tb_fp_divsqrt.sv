module tb_fp_divsqrt;

  localparam int LATENCY = 15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic op_sqrt = 1'b0;
  logic [31:0] a = 32'd0;
  logic [31:0] b = 32'd0;
  logic busy;
  logic done;
  logic [31:0] y;

  always #5 clk = ~clk;

  fp_divsqrt dut (.clk, .rst_n, .scan_en(1'b0), .start, .op_sqrt, .a, .b, .busy, .done, .y);

  int vectors = 0;
  int mismatches = 0;
  int ignored_starts = 0;

  task automatic fail(input string message);
    mismatches++;
    if (mismatches <= 10)
      $display("MISMATCH %s", message);
  endtask

  initial begin
    string path;
    int file;
    int fields;
    int gap;
    int cycles;
    logic op;
    logic [31:0] next_a;
    logic [31:0] next_b;
    logic [31:0] expected;
    logic [31:0] held;
    int unsigned seed;

    seed = 7;
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    held = y;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %d\n", op, next_a, next_b, expected, gap);
      if (fields != 5) begin
        if (!$feof(file))
          $fatal(1, "unreadable vector line after %0d vectors", vectors);
        break;
      end
      vectors++;

      // idle cycles hold the previous result
      for (int cycle = 0; cycle < gap; cycle++) begin
        start = 1'b0;
        a = $urandom(seed);
        b = $urandom;
        @(posedge clk);
        #1;
        if (done || busy || y !== held)
          fail($sformatf("idle cycle: done %b busy %b y %08h held %08h", done, busy, y, held));
      end

      start = 1'b1;
      op_sqrt = op;
      a = next_a;
      b = next_b;
      @(posedge clk);
      #1;
      cycles = 1;

      // further starts while busy must be ignored
      while (!done && cycles <= LATENCY + 1) begin
        if (!busy)
          fail($sformatf("busy low in cycle %0d", cycles));
        start = ($urandom % 3) == 0;
        if (start)
          ignored_starts++;
        op_sqrt = 1'($urandom);
        a = $urandom;
        b = $urandom;
        @(posedge clk);
        #1;
        cycles++;
      end
      start = 1'b0;

      if (cycles != LATENCY)
        fail($sformatf("done after %0d cycles, op %0d a=%08h b=%08h", cycles, op, next_a, next_b));
      if (busy)
        fail("busy with done");
      if (y !== expected)
        fail($sformatf("op %0d a=%08h b=%08h y=%08h expected %08h", op, next_a, next_b, y, expected));
      held = y;

      // done lasts one cycle
      if (gap > 0) begin
        @(posedge clk);
        #1;
        if (done)
          fail("done longer than one cycle");
        if (y !== held)
          fail("result not held");
        gap--;
      end
    end

    $display("SUMMARY fp_divsqrt vectors %0d ignored_starts %0d mismatches %0d", vectors, ignored_starts,
             mismatches);
    if (mismatches != 0 || vectors == 0)
      $fatal(1, "FAIL");
    $finish;
  end

endmodule
