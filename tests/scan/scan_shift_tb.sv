`timescale 1ns / 1ps

module scan_shift_tb;

  // both clocks at the shift period of constraints/shift.sdc, rising together
  localparam real PERIOD = 10.0;
  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS - 1:0] scan_in = '0;
  logic [CHAINS - 1:0] scan_out;

  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic s_axis_tready;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  fennel_lfe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (8'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  // stimulus
  // Each chain has an xorshift state of its own, so a chain that is fed from another's input cannot match.
  logic [31:0] state [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // shift
  // Line t of the dump holds the scan_in bits driven at falling edge t and the scan_out bits sampled just
  // before the next rising edge, so a chain of n flops shows input bit t on line t + n.
  int cycles = 0;
  int seed = 1;
  string dump = "";
  int file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump) || cycles <= 0) begin
      $error("scan: give +cycles=N and +dump=FILE");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (seed + 1) + 32'h6a09_e667 * (chain + 1);
      if (state[chain] == 0) state[chain] = 32'h1;
      repeat (16) void'(next_bit(chain));
    end
    file = $fopen(dump, "w");
    if (file == 0) begin
      $error("scan: cannot write %s", dump);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
      end
      #(PERIOD / 2.0 - 0.5);
      $fwrite(file, "%b %b\n", scan_in, scan_out);
    end
    $fclose(file);
    $display("SCAN DUMP %0d cycles, seed %0d", cycles, seed);
    $finish;
  end

endmodule
