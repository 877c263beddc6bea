package fp_pkg;

  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;
  localparam logic [31:0] FP_INF = 32'h7F80_0000;

  function automatic logic f_is_nan(input logic [31:0] a);
    return (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  endfunction

  function automatic logic [31:0] f_abs(input logic [31:0] a);
    return {1'b0, a[30:0]};
  endfunction

  function automatic logic [31:0] f_neg(input logic [31:0] a);
    return {~a[31], a[30:0]};
  endfunction

  // subnormals and zeros order as +0
  function automatic logic [31:0] f_order_key(input logic [31:0] a);
    logic zero;
    zero = (a[30:23] == 8'd0);
    if (zero)
      return 32'h8000_0000;
    else if (a[31])
      return ~a;
    else
      return {1'b1, a[30:0]};
  endfunction

  function automatic logic f_gt(input logic [31:0] a, input logic [31:0] b);
    if (f_is_nan(a) || f_is_nan(b))
      return 1'b0;
    return f_order_key(a) > f_order_key(b);
  endfunction

  function automatic logic f_ge(input logic [31:0] a, input logic [31:0] b);
    if (f_is_nan(a) || f_is_nan(b))
      return 1'b0;
    return f_order_key(a) >= f_order_key(b);
  endfunction

  function automatic logic f_lt(input logic [31:0] a, input logic [31:0] b);
    return f_gt(b, a);
  endfunction

  function automatic logic f_le(input logic [31:0] a, input logic [31:0] b);
    return f_ge(b, a);
  endfunction

  function automatic logic [31:0] u2f_exact(input logic [23:0] u);
    logic [4:0] top;
    logic [23:0] shifted;
    top = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (u[bit_index])
        top = 5'(bit_index);
    end
    shifted = u << (5'd23 - top);
    if (u == 24'd0)
      return FP_ZERO;
    return {1'b0, 8'(8'd127 + 8'(top)), shifted[22:0]};
  endfunction

  // exact for |k| <= 16, flushes below 2^-126 and saturates to infinity
  function automatic logic [31:0] f_scale2(input logic [31:0] a, input int k);
    logic signed [9:0] exponent;
    exponent = signed'({2'b00, a[30:23]}) + 10'(k);
    if (f_is_nan(a))
      return FP_QNAN;
    if (a[30:23] == 8'hFF)
      return a;
    if (a[30:23] == 8'd0 || exponent < 10'sd1)
      return {a[31], 31'd0};
    if (exponent > 10'sd254)
      return {a[31], FP_INF[30:0]};
    return {a[31], exponent[7:0], a[22:0]};
  endfunction

endpackage
