module fp_add #(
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

  // stage 1: classify, order by magnitude and align
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  assign a_zero = (a_iso[30:23] == 8'd0);
  assign b_zero = (b_iso[30:23] == 8'd0);
  assign a_inf = (a_iso[30:23] == 8'hFF) && (a_iso[22:0] == 23'd0);
  assign b_inf = (b_iso[30:23] == 8'hFF) && (b_iso[22:0] == 23'd0);
  assign a_nan = (a_iso[30:23] == 8'hFF) && (a_iso[22:0] != 23'd0);
  assign b_nan = (b_iso[30:23] == 8'hFF) && (b_iso[22:0] != 23'd0);
  assign a_magnitude = a_zero ? 31'd0 : a_iso[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b_iso[30:0];

  logic a_major;
  logic [30:0] major;
  logic [30:0] minor;
  logic major_sign;
  logic minor_sign;

  assign a_major = (a_magnitude >= b_magnitude);
  assign major = a_major ? a_magnitude : b_magnitude;
  assign minor = a_major ? b_magnitude : a_magnitude;
  assign major_sign = a_major ? a_iso[31] : b_iso[31];
  assign minor_sign = a_major ? b_iso[31] : a_iso[31];

  logic [7:0] difference;
  logic [4:0] shift;
  logic [52:0] shifted;
  logic [26:0] aligned;

  // a shift of 28 already moves every bit of the smaller operand into the sticky bit
  assign difference = major[30:23] - minor[30:23];
  assign shift = (difference > 8'd28) ? 5'd28 : difference[4:0];
  assign shifted = {minor[30:23] != 8'd0, minor[22:0], 29'd0} >> shift;
  assign aligned = {shifted[52:27], |shifted[26:0]};

  logic [26:0] major_1;
  logic [26:0] minor_1;
  logic [7:0] exponent_1;
  logic sign_1;
  logic subtract_1;
  logic nan_1;
  logic inf_1;
  logic inf_sign_1;
  logic negative_zeros_1;

  always_ff @(posedge gclk_1) begin
    major_1 <= {major[30:23] != 8'd0, major[22:0], 3'd0};
    minor_1 <= aligned;
    exponent_1 <= major[30:23];
    sign_1 <= major_sign;
    subtract_1 <= major_sign ^ minor_sign;
    nan_1 <= a_nan || b_nan || (a_inf && b_inf && (a_iso[31] != b_iso[31]));
    inf_1 <= a_inf || b_inf;
    inf_sign_1 <= a_inf ? a_iso[31] : b_iso[31];
    negative_zeros_1 <= a_zero && b_zero && a_iso[31] && b_iso[31];
  end

  // stage 2: add and normalize
  logic [27:0] sum;
  logic [4:0] leading_zeros;
  logic [26:0] normalized;
  logic signed [9:0] exponent_2;

  assign sum = subtract_1 ? {1'b0, major_1} - {1'b0, minor_1} : {1'b0, major_1} + {1'b0, minor_1};

  always_comb begin
    leading_zeros = 5'd27;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (sum[bit_index])
        leading_zeros = 5'(26 - bit_index);
    end
  end

  always_comb begin
    if (sum[27]) begin
      normalized = {sum[27:2], sum[1] | sum[0]};
      exponent_2 = signed'({2'b00, exponent_1}) + 10'sd1;
    end else begin
      normalized = sum[26:0] << leading_zeros;
      exponent_2 = signed'({2'b00, exponent_1}) - signed'({5'd0, leading_zeros});
    end
  end

  logic [26:0] normalized_2;
  logic signed [9:0] exponent_2_q;
  logic sign_2;
  logic exact_zero_2;
  logic nan_2;
  logic inf_2;
  logic inf_sign_2;
  logic negative_zeros_2;

  always_ff @(posedge gclk_2) begin
    normalized_2 <= normalized;
    exponent_2_q <= exponent_2;
    sign_2 <= sign_1;
    exact_zero_2 <= (sum == 28'd0);
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    inf_sign_2 <= inf_sign_1;
    negative_zeros_2 <= negative_zeros_1;
  end

  // stage 3: round, range and special cases
  logic round_up;
  logic [24:0] rounded;
  logic signed [9:0] exponent_3;
  logic [22:0] fraction_3;
  logic [31:0] result_3;

  assign round_up = normalized_2[2] && (normalized_2[1] || normalized_2[0] || normalized_2[3]);
  assign rounded = {1'b0, normalized_2[26:3]} + 25'(round_up);
  assign exponent_3 = rounded[24] ? exponent_2_q + 10'sd1 : exponent_2_q;
  assign fraction_3 = rounded[24] ? rounded[23:1] : rounded[22:0];

  always_comb begin
    if (nan_2)
      result_3 = fp_pkg::FP_QNAN;
    else if (inf_2)
      result_3 = {inf_sign_2, fp_pkg::FP_INF[30:0]};
    else if (exact_zero_2)
      result_3 = {negative_zeros_2, 31'd0};
    else if (exponent_3 > 10'sd254)
      result_3 = {sign_2, fp_pkg::FP_INF[30:0]};
    else if (exponent_3 < 10'sd1)
      result_3 = {sign_2, 31'd0};
    else
      result_3 = {sign_2, exponent_3[7:0], fraction_3};
  end

  always_ff @(posedge gclk_3) begin
    y <= result_3;
  end

endmodule
