`timescale 1ns / 1ps

module ring_node_tb;

  localparam int MAX_CYCLES = 200000;

  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        rq_valid;
  logic        rq_write;
  logic [15:0] rq_addr;
  logic [63:0] rq_wdata;
  logic        rq_busy = 1'b0;
  logic        rs_valid = 1'b0;
  logic        rs_ok = 1'b0;
  logic [63:0] rs_rdata = 64'd0;

  ring_node dut (.*);

  always #5 ring_clk = ~ring_clk;

  logic [76:0] stimulus [MAX_CYCLES];
  logic [91:0] expected [MAX_CYCLES];
  logic [31:0] meta [1];

  int errors = 0;
  int frames_out = 0;
  int requests = 0;

  task automatic fail(input int cycle, input string text);
    errors++;
    $display("MISMATCH at cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("FAIL");
      $finish;
    end
  endtask

  initial begin
    int cycles;
    logic [91:0] e;
    $readmemh("meta.hex", meta);
    cycles = int'(meta[0]);
    for (int c = 0; c < cycles; c++)
      {stimulus[c], expected[c]} = '0;
    read_trace(cycles);
    for (int c = 0; c < cycles; c++) begin
      @(posedge ring_clk);
      #1 {ring_rst_n, ring_in_valid, ring_in_data, rq_busy, rs_valid, rs_ok, rs_rdata} = stimulus[c];
      @(negedge ring_clk);
      e = expected[c];
      if (e[91]) begin
        if (ring_out_valid !== e[90] || (e[90] && ring_out_data !== e[89:82]))
          fail(c, $sformatf("out %0d:%02x, expected %0d:%02x", ring_out_valid, ring_out_data, e[90], e[89:82]));
        if (rq_valid !== e[81] || (e[81] && {rq_write, rq_addr, rq_wdata} !== e[80:0]))
          fail(c, $sformatf("request %0d %0d %04x %016x, expected %0d %0d %04x %016x", rq_valid, rq_write,
                            rq_addr, rq_wdata, e[81], e[80], e[79:64], e[63:0]));
        if (e[90] && !expected[c - 1][90])
          frames_out++;
        if (e[81])
          requests++;
      end
    end
    $display("ring_node: %0d cycles, %0d frames out, %0d requests, %0d mismatches", cycles, frames_out, requests,
             errors);
    if (errors == 0 && frames_out > 0 && requests > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  task automatic read_trace(input int cycles);
    int file;
    int c = 0;
    file = $fopen("trace.hex", "r");
    if (file == 0) begin
      $display("FAIL: no trace");
      $finish;
    end
    while (c < cycles && $fscanf(file, "%h %h\n", stimulus[c], expected[c]) == 2)
      c++;
    $fclose(file);
    if (c != cycles) begin
      $display("FAIL: trace has %0d of %0d cycles", c, cycles);
      $finish;
    end
  endtask

endmodule
