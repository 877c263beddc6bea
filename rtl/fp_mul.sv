module fp_mul #(
  // off only where the operands come from registers that load only for this unit
  parameter bit ISOLATE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] y
);

  // operand isolation, kept ahead of the logic because synthesis otherwise folds it into the
  // first registers as a synchronous clear
  (* keep *) logic [31:0] a_iso;
  (* keep *) logic [31:0] b_iso;

  assign a_iso = in_valid || !ISOLATE ? a : 32'd0;
  assign b_iso = in_valid || !ISOLATE ? b : 32'd0;

  // valid chain
  logic valid_1;
  logic valid_2;
  logic valid_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  assign out_valid = valid_3;

  logic gclk_1;
  logic gclk_2;
  logic gclk_3;

  cg_cell u_cg_1 (.clk(clk), .en(in_valid), .test_en(scan_en), .gclk(gclk_1));
  cg_cell u_cg_2 (.clk(clk), .en(valid_1), .test_en(scan_en), .gclk(gclk_2));
  cg_cell u_cg_3 (.clk(clk), .en(valid_2), .test_en(scan_en), .gclk(gclk_3));

  // stage 1: classify and multiply
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = (a_iso[30:23] == 8'd0);
  assign b_zero = (b_iso[30:23] == 8'd0);
  assign a_inf = (a_iso[30:23] == 8'hFF) && (a_iso[22:0] == 23'd0);
  assign b_inf = (b_iso[30:23] == 8'hFF) && (b_iso[22:0] == 23'd0);
  assign a_nan = (a_iso[30:23] == 8'hFF) && (a_iso[22:0] != 23'd0);
  assign b_nan = (b_iso[30:23] == 8'hFF) && (b_iso[22:0] != 23'd0);

  logic [35:0] low_product_1;
  logic [35:0] high_product_1;
  logic signed [9:0] exponent_1;
  logic sign_1;
  logic nan_1;
  logic inf_1;
  logic zero_1;

  // split on the multiplier's halves to keep the input stage short
  always_ff @(posedge gclk_1) begin
    low_product_1 <= {1'b1, a_iso[22:0]} * b_iso[11:0];
    high_product_1 <= {1'b1, a_iso[22:0]} * {1'b1, b_iso[22:12]};
    exponent_1 <= signed'({2'b00, a_iso[30:23]}) + signed'({2'b00, b_iso[30:23]}) - 10'sd127;
    sign_1 <= a_iso[31] ^ b_iso[31];
    nan_1 <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    inf_1 <= a_inf || b_inf;
    zero_1 <= a_zero || b_zero;
  end

  // stage 2: sum, normalize and round
  logic [47:0] product_2;
  logic [23:0] significand_2;
  logic guard_2;
  logic sticky_2;
  logic signed [9:0] exponent_2;

  assign product_2 = {12'd0, low_product_1} + {high_product_1, 12'd0};

  always_comb begin
    if (product_2[47]) begin
      significand_2 = product_2[47:24];
      guard_2 = product_2[23];
      sticky_2 = |product_2[22:0];
      exponent_2 = exponent_1 + 10'sd1;
    end else begin
      significand_2 = product_2[46:23];
      guard_2 = product_2[22];
      sticky_2 = |product_2[21:0];
      exponent_2 = exponent_1;
    end
  end

  logic [24:0] rounded_2;
  logic signed [9:0] exponent_2_q;
  logic sign_2;
  logic nan_2;
  logic inf_2;
  logic zero_2;

  always_ff @(posedge gclk_2) begin
    rounded_2 <= {1'b0, significand_2} + 25'(guard_2 && (sticky_2 || significand_2[0]));
    exponent_2_q <= exponent_2;
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
  end

  // stage 3: range and special cases
  logic signed [9:0] exponent_3;
  logic [22:0] fraction_3;
  logic [31:0] result_3;

  assign exponent_3 = rounded_2[24] ? exponent_2_q + 10'sd1 : exponent_2_q;
  assign fraction_3 = rounded_2[24] ? rounded_2[23:1] : rounded_2[22:0];

  always_comb begin
    if (nan_2)
      result_3 = fp_pkg::FP_QNAN;
    else if (inf_2 || exponent_3 > 10'sd254)
      result_3 = {sign_2, fp_pkg::FP_INF[30:0]};
    else if (zero_2 || exponent_3 < 10'sd1)
      result_3 = {sign_2, 31'd0};
    else
      result_3 = {sign_2, exponent_3[7:0], fraction_3};
  end

  always_ff @(posedge gclk_3) begin
    y <= result_3;
  end

endmodule
