module psf_gated_reg #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  cg_cell u_cg (
    .clk     (clk),
    .en      (en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    q <= d;
  end

endmodule
