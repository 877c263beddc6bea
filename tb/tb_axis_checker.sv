`timescale 1ns / 1ps

module tb_axis_checker #(
  parameter string NAME = "axis",
  parameter bit DUT_SENDS = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] tdata,
  input logic        tvalid,
  input logic        tlast,
  input logic        tready
);

  // the reset synchronizer lets the port act for a few edges after rst_n changes
  localparam int ENTRY_GRACE = 3;
  localparam int EXIT_QUIET = 3;

  int errors = 0;
  longint edge_count = 0;
  bit armed = 1'b0;
  bit in_reset = 1'b0;
  longint reset_edge = 0;
  longint release_edge = -100;
  bit stalled = 1'b0;
  logic [64:0] stalled_beat = '0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0t: %s", NAME, $realtime, message);
  endfunction

  always @(posedge clk) begin
    bit quiet;

    edge_count++;

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edge = edge_count;
      end
      if (edge_count >= reset_edge + ENTRY_GRACE) begin
        armed = 1'b1;
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_count;
    end

    // the side driven by the design stays low in reset
    quiet = (in_reset && edge_count >= reset_edge + ENTRY_GRACE) || (!in_reset && edge_count < release_edge + EXIT_QUIET);
    if (armed && quiet) begin
      if (DUT_SENDS && tvalid) begin
        fail("tvalid high while the core is in reset");
      end
      if (!DUT_SENDS && tready) begin
        fail("tready high while the core is in reset");
      end
    end

    // a stalled beat must stay offered unchanged
    if (armed && stalled && !in_reset) begin
      if (!tvalid) begin
        fail($sformatf("tvalid dropped before the beat %h was taken", stalled_beat));
      end else if ({tlast, tdata} != stalled_beat) begin
        fail($sformatf("beat changed from %h to %h while stalled", stalled_beat, {tlast, tdata}));
      end
    end

    stalled = tvalid && !tready && !in_reset;
    stalled_beat = {tlast, tdata};
  end

endmodule
