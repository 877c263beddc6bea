module sync_handshake (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The kit's flops have only an inverted output. The first stage holds the complement of d, so it
  // takes the sending flop's output with no gate between them, and the second stage turns it back.
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= ~d;
    q <= ~stage1;
  end

endmodule
