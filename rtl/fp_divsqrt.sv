module fp_divsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        op_sqrt,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        done,
  output logic [31:0] y
);

  localparam int STEPS_PER_CYCLE = 2;
  localparam logic [3:0] LAST_COUNT = 4'd11;

  // control
  logic accept;
  logic prepare;
  logic running;
  logic finish;
  logic [3:0] count;

  assign accept = start && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      prepare <= 1'b0;
      running <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= accept || (busy && !finish);
      prepare <= accept;
      running <= accept || (running && !(!prepare && count == LAST_COUNT));
      finish <= running && !prepare && count == LAST_COUNT;
      done <= finish;
    end
  end

  logic gclk_operands;
  logic gclk_iterate;
  logic gclk_result;

  cg_cell u_cg_operands (.clk(clk), .en(start), .test_en(scan_en), .gclk(gclk_operands));
  cg_cell u_cg_iterate (.clk(clk), .en(running), .test_en(scan_en), .gclk(gclk_iterate));
  cg_cell u_cg_result (.clk(clk), .en(finish), .test_en(scan_en), .gclk(gclk_result));

  // a start while busy reloads these registers, which is harmless because only the cycle after an
  // accepted start reads them
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic sqrt_q;

  always_ff @(posedge gclk_operands) begin
    a_q <= start ? a : 32'd0;
    b_q <= start ? b : 32'd0;
    sqrt_q <= start ? op_sqrt : 1'b0;
  end

  // prepare: classify, first digit and exponent
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_zero = (a_q[30:23] == 8'd0);
  assign b_zero = (b_q[30:23] == 8'd0);
  assign a_inf = (a_q[30:23] == 8'hFF) && (a_q[22:0] == 23'd0);
  assign b_inf = (b_q[30:23] == 8'hFF) && (b_q[22:0] == 23'd0);
  assign a_nan = (a_q[30:23] == 8'hFF) && (a_q[22:0] != 23'd0);
  assign b_nan = (b_q[30:23] == 8'hFF) && (b_q[22:0] != 23'd0);
  assign a_significand = {1'b1, a_q[22:0]};
  assign b_significand = {1'b1, b_q[22:0]};

  logic dividend_low;
  logic [24:0] dividend;
  logic signed [29:0] first_remainder;
  logic signed [9:0] first_exponent;
  logic [23:0] radicand;
  logic special_nan;
  logic special_inf;
  logic special_zero;
  logic result_sign;

  // the dividend is doubled when its significand is the smaller, and the radicand when its
  // exponent is odd, which puts the quotient and the root in [1, 2)
  always_comb begin
    dividend_low = (a_significand < b_significand);
    dividend = dividend_low ? {a_significand, 1'b0} : {1'b0, a_significand};
    if (sqrt_q) begin
      if (a_q[23]) begin
        first_remainder = 30'sd0;
        radicand = {a_q[22:0], 1'b0};
      end else begin
        first_remainder = signed'(30'(a_q[22]) + 30'd1);
        radicand = {a_q[21:0], 2'b00};
      end
      first_exponent = signed'(10'((10'(a_q[30:23]) + 10'd126 + 10'(a_q[23])) >> 1));
      special_nan = a_nan || (a_q[31] && !a_zero);
      special_inf = a_inf && !a_q[31];
      special_zero = a_zero;
      result_sign = a_q[31] && a_zero;
    end else begin
      first_remainder = signed'(30'(dividend) - 30'(b_significand));
      radicand = 24'd0;
      first_exponent = signed'({2'b00, a_q[30:23]}) - signed'({2'b00, b_q[30:23]}) + 10'sd127
                       - signed'(10'(dividend_low));
      special_nan = a_nan || b_nan || (a_inf && b_inf) || (a_zero && b_zero);
      special_inf = a_inf || b_zero;
      special_zero = a_zero || b_inf;
      result_sign = a_q[31] ^ b_q[31];
    end
  end

  // iteration: two non-restoring binary steps a cycle form one radix-4 digit
  logic signed [29:0] remainder;
  logic [24:0] root;
  logic [23:0] radicand_bits;
  logic [23:0] divisor;
  logic sqrt_op;
  logic signed [9:0] exponent;
  logic nan_q;
  logic inf_q;
  logic zero_q;
  logic sign_q;

  function automatic logic [54:0] recurrence_step(input logic signed [29:0] partial, input logic [24:0] digits,
                                                  input logic [1:0] next_bits, input logic [23:0] divide_by,
                                                  input logic square_root);
    logic signed [29:0] shifted;
    logic signed [29:0] subtrahend;
    logic signed [29:0] result;
    if (square_root) begin
      shifted = {partial[27:0], next_bits};
      subtrahend = signed'({3'b000, digits, partial[29] ? 2'b11 : 2'b01});
    end else begin
      shifted = {partial[28:0], 1'b0};
      subtrahend = signed'({6'd0, divide_by});
    end
    result = partial[29] ? shifted + subtrahend : shifted - subtrahend;
    return {result, digits[23:0], !result[29]};
  endfunction

  logic [54:0] first_step;
  logic [54:0] second_step;

  assign first_step = recurrence_step(remainder, root, radicand_bits[23:22], divisor, sqrt_op);
  assign second_step = recurrence_step(first_step[54:25], first_step[24:0], radicand_bits[21:20], divisor,
                                       sqrt_op);

  always_ff @(posedge gclk_iterate) begin
    if (prepare) begin
      remainder <= first_remainder;
      root <= 25'd1;
      radicand_bits <= radicand;
      divisor <= b_significand;
      sqrt_op <= sqrt_q;
      exponent <= first_exponent;
      nan_q <= special_nan;
      inf_q <= special_inf && !special_nan;
      zero_q <= special_zero;
      sign_q <= result_sign;
      count <= 4'd0;
    end else begin
      remainder <= second_step[54:25];
      root <= second_step[24:0];
      radicand_bits <= radicand_bits << (2 * STEPS_PER_CYCLE);
      count <= count + 4'd1;
    end
  end

  // round: the true remainder gives the sticky bit
  logic signed [29:0] correction;
  logic signed [29:0] final_remainder;
  logic sticky;
  logic [24:0] rounded;
  logic signed [9:0] final_exponent;
  logic [31:0] result;

  assign correction = sqrt_op ? signed'({4'd0, root, 1'b1}) : signed'({6'd0, divisor});
  assign final_remainder = remainder[29] ? remainder + correction : remainder;
  assign sticky = (final_remainder != 30'sd0);
  assign rounded = {1'b0, root[24:1]} + 25'(root[0] && (sticky || root[1]));
  assign final_exponent = rounded[24] ? exponent + 10'sd1 : exponent;

  always_comb begin
    if (nan_q)
      result = fp_pkg::FP_QNAN;
    else if (inf_q)
      result = {sign_q, fp_pkg::FP_INF[30:0]};
    else if (zero_q)
      result = {sign_q, 31'd0};
    else if (final_exponent > 10'sd254)
      result = {sign_q, fp_pkg::FP_INF[30:0]};
    else if (final_exponent < 10'sd1)
      result = {sign_q, 31'd0};
    else if (rounded[24])
      result = {sign_q, final_exponent[7:0], rounded[23:1]};
    else
      result = {sign_q, final_exponent[7:0], rounded[22:0]};
  end

  always_ff @(posedge gclk_result) begin
    y <= result;
  end

endmodule
