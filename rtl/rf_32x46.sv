module rf_32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        re,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        we,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  logic read_enable;
  logic write_enable;

  assign read_enable = re & ~test_mode;
  assign write_enable = we & ~test_mode;

  // One gate drives both port clocks, because the layout hangs every clock pin of a macro on one net.
  logic macro_clk;

  cg_cell u_cg_macro (
    .clk     (clk),
    .en      (read_enable | write_enable),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (read_enable),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (write_enable),
    .wmask_in  ({46{1'b1}}),
    .rclk      (macro_clk),
    .wclk      (macro_clk)
  );

endmodule
