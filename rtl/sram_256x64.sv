module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic chip_enable;
  logic write_enable;

  assign chip_enable = ce & ~test_mode;
  assign write_enable = we & ~test_mode;

  // macro clock, open only with a read or a write
  logic macro_clk;

  cg_cell u_cg_macro (
    .clk     (clk),
    .en      (chip_enable),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write_enable),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

endmodule
