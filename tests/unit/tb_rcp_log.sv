module tb_rcp_log;

  localparam int LATENCY = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] mu = 32'd0;
  logic out_valid;
  logic [31:0] w;
  logic [31:0] lnmu;
  logic fault;

  always #5 clk = ~clk;

  rcp_log dut (.clk, .rst_n, .scan_en(1'b0), .in_valid, .mu, .out_valid, .w, .lnmu, .fault);

  logic [16:0] rcp_table [128];
  logic [29:0] ln_table [64];
  logic [29:0] inverse_table [64];

  logic history_valid [LATENCY];
  logic [31:0] history_mu [LATENCY];
  logic [31:0] history_w [LATENCY];
  logic [31:0] history_ln [LATENCY];
  logic history_fault [LATENCY];

  int vectors = 0;
  int checked = 0;
  int table_checks = 0;
  int mismatches = 0;

  task automatic fail(input string message);
    mismatches++;
    if (mismatches <= 10)
      $display("MISMATCH %s", message);
  endtask

  // the first stage registers hold the table entries of the previous input
  task automatic check_tables();
    logic [31:0] value;
    longint entry;
    value = history_mu[0];
    if (!history_valid[0])
      return;
    table_checks++;
    if (dut.seed_1 !== rcp_table[value[22:16]])
      fail($sformatf("y0 table entry %0d: rtl %0d model %0d", value[22:16], dut.seed_1, rcp_table[value[22:16]]));
    if (dut.inverse_1 !== inverse_table[value[22:17]])
      fail($sformatf("inverse table entry %0d", value[22:17]));
    entry = longint'(dut.base_1) - (longint'(value[30:23]) - 127) * 744261118;
    if (entry != longint'(ln_table[value[22:17]]))
      fail($sformatf("ln table entry %0d: rtl %0d model %0d", value[22:17], entry, ln_table[value[22:17]]));
  endtask

  task automatic check_output();
    int last;
    last = LATENCY - 1;
    if (out_valid !== history_valid[last]) begin
      fail($sformatf("out_valid %b expected %b", out_valid, history_valid[last]));
    end else if (out_valid) begin
      checked++;
      if (w !== history_w[last] || lnmu !== history_ln[last] || fault !== history_fault[last])
        fail($sformatf("mu=%08h w=%08h ln=%08h fault=%b expected %08h %08h %b", history_mu[last], w, lnmu, fault,
                       history_w[last], history_ln[last], history_fault[last]));
    end
  endtask

  task automatic step(input logic valid, input logic [31:0] next_mu, input logic [31:0] next_w,
                      input logic [31:0] next_ln, input logic next_fault);
    in_valid = valid;
    mu = next_mu;
    @(posedge clk);
    #1;
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      history_valid[stage] = history_valid[stage - 1];
      history_mu[stage] = history_mu[stage - 1];
      history_w[stage] = history_w[stage - 1];
      history_ln[stage] = history_ln[stage - 1];
      history_fault[stage] = history_fault[stage - 1];
    end
    history_valid[0] = valid;
    history_mu[0] = next_mu;
    history_w[0] = next_w;
    history_ln[0] = next_ln;
    history_fault[0] = next_fault;
    check_tables();
    check_output();
  endtask

  initial begin
    string path;
    string table_path;
    int file;
    int fields;
    logic valid;
    logic [31:0] next_mu;
    logic [31:0] next_w;
    logic [31:0] next_ln;
    logic next_fault;
    int tables;
    int index;
    logic [31:0] value;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= given");
    if (!$value$plusargs("tables=%s", table_path))
      $fatal(1, "no +tables= given");

    tables = $fopen(table_path, "r");
    if (tables == 0)
      $fatal(1, "cannot open %s", table_path);
    for (int entry = 0; entry < 128 + 64 + 64; entry++) begin
      fields = $fscanf(tables, "%d %h\n", index, value);
      if (fields != 2)
        $fatal(1, "unreadable table line %0d", entry);
      if (entry < 128)
        rcp_table[index] = value[16:0];
      else if (entry < 192)
        ln_table[index] = value[29:0];
      else
        inverse_table[index] = value[29:0];
    end
    $fclose(tables);

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    for (int stage = 0; stage < LATENCY; stage++)
      history_valid[stage] = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", valid, next_mu, next_w, next_ln, next_fault);
      if (fields != 5) begin
        if (!$feof(file))
          $fatal(1, "unreadable vector line after %0d vectors", vectors);
        break;
      end
      if (valid)
        vectors++;
      step(valid, next_mu, next_w, next_ln, next_fault);
    end
    repeat (LATENCY + 2)
      step(1'b0, 32'hFFFF_FFFF, 32'd0, 32'd0, 1'b0);

    $display("SUMMARY rcp_log vectors %0d checked %0d table_checks %0d mismatches %0d", vectors, checked,
             table_checks, mismatches);
    if (mismatches != 0 || checked != vectors || vectors == 0 || table_checks != vectors)
      $fatal(1, "FAIL");
    $finish;
  end

endmodule
