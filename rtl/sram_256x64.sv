module sram_256x64 (
  input  logic        clk,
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

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write_enable),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
