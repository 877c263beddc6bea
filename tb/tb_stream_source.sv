`timescale 1ns / 1ps

module tb_stream_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  logic [64:0] beats [$];
  longint not_before [$];

  longint edge_count = 0;
  logic window_taken = 1'b0;
  longint last_beat_edges [$];

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  // queue a beat, offered no earlier than edge start
  function automatic void push(logic [64:0] beat, longint start = 0);
    beats.push_back(beat);
    not_before.push_back(start);
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

  function automatic void clear_history();
    last_beat_edges.delete();
  endfunction

  task automatic wait_drained(longint timeout_edges, output bit ok);
    longint start = edge_count;
    ok = 1'b1;
    while (beats.size() > 0) begin
      @(posedge clk);
      if (edge_count - start > timeout_edges) begin
        ok = 1'b0;
        return;
      end
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    if (tvalid && tready && rst_n) begin
      if (tlast) begin
        last_beat_edges.push_back(edge_count);
        window_taken = 1'b1;
      end
      void'(beats.pop_front());
      void'(not_before.pop_front());
    end
  end

  // drive between edges, and never while the core is held in reset
  always @(negedge clk) begin
    if (!rst_n) begin
      tvalid = 1'b0;
    end else if (beats.size() > 0 && not_before[0] <= edge_count + 1) begin
      tvalid = 1'b1;
      tdata = beats[0][63:0];
      tlast = beats[0][64];
    end else begin
      tvalid = 1'b0;
    end
  end

endmodule
