module unit_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic wake,
  input  logic test_en,
  output logic gclk
);

  // The enable is a flop with nothing between it and the gate, and reset opens the gate, so a unit sees
  // every cycle of a core reset after the first.
  logic unit_on;

  always_ff @(posedge clk) begin
    if (!rst_n)
      unit_on <= 1'b1;
    else
      unit_on <= wake;
  end

  cg_cell u_cg (
    .clk     (clk),
    .en      (unit_on),
    .test_en (test_en),
    .gclk    (gclk)
  );

endmodule
