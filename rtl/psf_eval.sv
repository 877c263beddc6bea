module psf_eval #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             pass_soon,
  input  logic             pass_start,
  input  logic [1:0]       pass_m,
  input  logic [9:0][31:0] par,
  output logic             pass_done,
  output logic             pass_fault,
  output logic [31:0]      res_max,
  output logic [6:0]       res_max_idx,

  output logic             pix_rd_soon,
  output logic             pix_rd_en,
  output logic [6:0]       pix_rd_idx,
  input  logic [31:0]      pix_rd_data,

  output logic             vec_soon,
  output logic             vec_valid,
  output logic [4:0]       vec_slot,
  output logic             vec_first,
  output logic [3:0]       vec_n,
  output logic [9:0][31:0] vec_j,
  output logic [9:0][31:0] vec_w,
  output logic [31:0]      vec_r,
  output logic [31:0]      vec_term,

  input  logic             engine_idle,
  input  logic             tbl_en,
  input  logic             tbl_we,
  input  logic [7:0]       tbl_addr,
  input  logic [63:0]      tbl_wdata,
  output logic [63:0]      tbl_rdata
);

  // pass control; the control clock runs from pass_start to the cycle after pass_done, and
  // during reset so that the gated control flops see it
  logic       start;
  logic       control_en;
  logic       running;
  logic [1:0] emitters;
  logic       control_gclk;

  // evaluator clock, open for a pass and while the engine is held, when the table may be accessed
  logic unit_clk;

  unit_gate u_cg_unit (
    .clk     (clk),
    .rst_n   (rst_n),
    .wake    (pass_soon || pass_start || start || running || engine_idle || tbl_en),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      control_en <= 1'b1;
    end else begin
      start <= pass_start;
      control_en <= pass_start || start || running;
    end
  end

  cg_cell u_cg_control (
    .clk     (unit_clk),
    .en      (control_en),
    .test_en (scan_en),
    .gclk    (control_gclk)
  );

  // factor clock, open from start to the last stage of the last factor. Its enable is on the free clock, as
  // unit_on is, so that a core reset of two cycles reaches the factor flops.
  logic factor_en;
  logic factor_busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      factor_en <= 1'b1;
    else
      factor_en <= pass_start || factor_busy_next;
  end

  always_ff @(posedge control_gclk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (pass_done)
      running <= 1'b0;
  end

  psf_gated_reg #(
    .WIDTH (2)
  ) u_emitters (
    .clk     (unit_clk),
    .scan_en (scan_en),
    .en      (pass_start),
    .d       (pass_m == 2'd0 ? 2'd1 : pass_m),
    .q       (emitters)
  );

  // gaussian table; cfg_regs drives it only while no pass runs
  logic        table_ce;
  logic [7:0]  table_addr;
  logic [63:0] table_rdata;
  logic        value_capture;
  logic        slope_capture;
  logic [63:0] value_word;
  logic [63:0] slope_word;

  sram_256x64 u_table (
    .clk       (unit_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (table_ce || tbl_en),
    .we        (tbl_en && tbl_we && !table_ce),
    .addr      (table_ce ? table_addr : tbl_addr),
    .wdata     (tbl_wdata),
    .rdata     (table_rdata)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      value_capture <= 1'b0;
      slope_capture <= 1'b0;
    end else begin
      value_capture <= (table_ce && !table_addr[0]) || (tbl_en && !tbl_we);
      slope_capture <= table_ce && table_addr[0];
    end
  end

  psf_gated_reg #(
    .WIDTH (64)
  ) u_value_word (
    .clk     (unit_clk),
    .scan_en (scan_en),
    .en      (value_capture),
    .d       (table_rdata),
    .q       (value_word)
  );

  psf_gated_reg #(
    .WIDTH (64)
  ) u_slope_word (
    .clk     (unit_clk),
    .scan_en (scan_en),
    .en      (slope_capture),
    .d       (table_rdata),
    .q       (slope_word)
  );

  assign tbl_rdata = value_word;
  assign pix_rd_soon = control_en;

  // factors
  logic [2:0][8:0][31:0] gx;
  logic [2:0][8:0][31:0] hx;
  logic [2:0][8:0][31:0] cx;
  logic [2:0][8:0][31:0] gy;
  logic [2:0][8:0][31:0] cy;

  psf_factor u_factor (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .factor_en  (factor_en),
    .start      (start),
    .busy_next  (factor_busy_next),
    .emitters   (emitters),
    .par        (par),
    .table_ce   (table_ce),
    .table_addr (table_addr),
    .value_word (value_word),
    .slope_word (slope_word),
    .gx         (gx),
    .hx         (hx),
    .cx         (cx),
    .gy         (gy),
    .cy         (cy)
  );

  // pixel vectors
  logic        rcp_valid;
  logic [31:0] rcp_mu;
  logic        rcp_out_valid;
  logic [31:0] rcp_w;
  logic [31:0] rcp_lnmu;
  logic        rcp_fault;

  rcp_log u_rcp_log (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rcp_valid),
    .mu        (rcp_mu),
    .out_valid (rcp_out_valid),
    .w         (rcp_w),
    .lnmu      (rcp_lnmu),
    .fault     (rcp_fault)
  );

  psf_pixel #(
    .LANES (LANES)
  ) u_pixel (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .control_en    (control_en),
    .start         (start),
    .emitters      (emitters),
    .background    (par[0]),
    .gx            (gx),
    .hx            (hx),
    .cx            (cx),
    .gy            (gy),
    .cy            (cy),
    .pix_rd_en     (pix_rd_en),
    .pix_rd_idx    (pix_rd_idx),
    .pix_rd_data   (pix_rd_data),
    .rcp_valid     (rcp_valid),
    .rcp_mu        (rcp_mu),
    .rcp_out_valid (rcp_out_valid),
    .rcp_w         (rcp_w),
    .rcp_lnmu      (rcp_lnmu),
    .rcp_fault     (rcp_fault),
    .vec_soon      (vec_soon),
    .vec_valid     (vec_valid),
    .vec_slot      (vec_slot),
    .vec_first     (vec_first),
    .vec_n         (vec_n),
    .vec_j         (vec_j),
    .vec_w         (vec_w),
    .vec_r         (vec_r),
    .vec_term      (vec_term),
    .pass_done     (pass_done),
    .pass_fault    (pass_fault),
    .res_max       (res_max),
    .res_max_idx   (res_max_idx)
  );

endmodule
