module psf_factor (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  factor_en,
  input  logic                  start,
  output logic                  busy_next,
  input  logic [1:0]            emitters,
  input  logic [9:0][31:0]      par,

  output logic                  table_ce,
  output logic [7:0]            table_addr,
  input  logic [63:0]           value_word,
  input  logic [63:0]           slope_word,

  output logic [2:0][8:0][31:0] gx,
  output logic [2:0][8:0][31:0] hx,
  output logic [2:0][8:0][31:0] cx,
  output logic [2:0][8:0][31:0] gy,
  output logic [2:0][8:0][31:0] cy
);

  import fp_pkg::*;

  // parameters padded to 16 words, so that an emitter index of 3 reads zero
  logic [15:0][31:0] par_word;

  assign par_word = {192'd0, par};

  // factor order: line 0 is row 0, lines 1 to 9 are columns 0 to 8, lines 10 to 17 rows 1 to 8,
  // one factor per emitter in each line; row 0 goes first so that the pixel pass can start
  // while the other lines are still being computed
  function automatic logic is_column(input logic [4:0] line);
    return line >= 5'd1 && line <= 5'd9;
  endfunction

  function automatic logic [3:0] position(input logic [4:0] line);
    if (line == 5'd0)
      return 4'd0;
    else if (line <= 5'd9)
      return 4'(line - 5'd1);
    else
      return 4'(line - 5'd9);
  endfunction

  function automatic logic [4:0] column_line(input int column);
    return 5'(column + 1);
  endfunction

  function automatic logic [4:0] row_line(input int row);
    return row == 0 ? 5'd0 : 5'(row + 9);
  endfunction

  // index is {line, emitter}
  function automatic logic [6:0] next_factor(input logic [6:0] index, input logic [1:0] count);
    if (index[1:0] == count - 2'd1)
      return {index[6:2] + 5'd1, 2'd0};
    return {index[6:2], index[1:0] + 2'd1};
  endfunction

  // table node of u, saturating at 127 for u of 128 and above, inf and nan
  function automatic logic [6:0] node_index(input logic [30:0] u);
    logic [23:0] significand;
    significand = {1'b1, u[22:0]};
    if (u[30:23] < 8'd127)
      return 7'd0;
    if (u[30:23] >= 8'd134)
      return 7'd127;
    return 7'(significand >> (8'd150 - u[30:23]));
  endfunction

  // factor clock, for every flop and fine gate below
  logic control_gclk;

  cg_cell u_cg_control (
    .clk     (clk),
    .en      (factor_en),
    .test_en (scan_en),
    .gclk    (control_gclk)
  );

  // schedule, bit c is high in cycle c of a factor; a factor starts every second cycle
  logic [23:0] stage;
  logic [5:0]  pending;
  logic        issue;
  logic [5:0]  factor_count;

  assign issue = !stage[0] && pending != 6'd0;

  always_comb begin
    case (emitters)
      2'd2:    factor_count = 6'd36;
      2'd3:    factor_count = 6'd54;
      default: factor_count = 6'd18;
    endcase
  end

  always_ff @(posedge control_gclk) begin
    if (!rst_n) begin
      stage <= '0;
      pending <= '0;
    end else if (start) begin
      stage <= 24'd1;
      pending <= factor_count - 6'd1;
    end else begin
      stage <= {stage[22:0], issue};
      if (issue)
        pending <= pending - 6'd1;
    end
  end

  assign busy_next = start || stage[22:0] != '0 || issue;

  // factor indices at issue, g, hx and cx/cy
  logic [6:0] issue_index;
  logic [6:0] g_index;
  logic [6:0] h_index;
  logic [6:0] c_index;

  always_ff @(posedge control_gclk) begin
    if (!rst_n || start) begin
      issue_index <= '0;
      g_index <= '0;
      h_index <= '0;
      c_index <= '0;
    end else begin
      if (stage[1])
        issue_index <= next_factor(issue_index, emitters);
      if (stage[18])
        g_index <= next_factor(g_index, emitters);
      if (stage[22])
        h_index <= next_factor(h_index, emitters);
      if (stage[23])
        c_index <= next_factor(c_index, emitters);
    end
  end

  // unit enables and valids
  logic first_add_load;
  logic first_add_valid;
  logic first_mul_load;
  logic first_mul_valid;
  logic second_add_load;
  logic second_add_valid;
  logic second_mul_b_load;
  logic second_mul_valid;
  logic address_load;
  logic [13:0] t_positive;

  always_ff @(posedge control_gclk) begin
    if (!rst_n || start) begin
      first_add_load <= 1'b0;
      first_add_valid <= 1'b0;
      first_mul_load <= 1'b0;
      first_mul_valid <= 1'b0;
      second_add_load <= 1'b0;
      second_add_valid <= 1'b0;
      second_mul_b_load <= 1'b0;
      second_mul_valid <= 1'b0;
      address_load <= 1'b0;
      table_ce <= 1'b0;
    end else begin
      first_add_load <= stage[0] || stage[5];
      first_add_valid <= first_add_load;
      first_mul_load <= stage[9] || stage[10];
      first_mul_valid <= first_mul_load;
      second_add_load <= stage[13] || stage[14];
      second_add_valid <= second_add_load;
      second_mul_b_load <= stage[17] || stage[18];
      second_mul_valid <= (stage[18] && is_column(g_index[6:2])) || stage[19];
      address_load <= stage[5] || stage[6];
      table_ce <= stage[6] || stage[7];
    end
  end

  // t = sub(i2f(i), x) in cycle 2, f = sub(u, i2f(q)) in cycle 7
  logic [31:0] coordinate;
  logic [31:0] u;
  logic [6:0]  q;
  logic [31:0] u_held;
  logic [6:0]  q_held;
  logic [63:0] first_add_operands;
  logic [31:0] first_add_y;

  assign coordinate = is_column(issue_index[6:2]) ? par_word[1 + 3 * issue_index[1:0]] : par_word[2 + 3 * issue_index[1:0]];

  psf_gated_reg #(
    .WIDTH (64)
  ) u_first_add_operands (
    .clk     (control_gclk),
    .scan_en (scan_en),
    .en      (first_add_load),
    .d       (stage[1] ? {u2f_exact(24'(position(issue_index[6:2]))), f_neg(coordinate)}
                       : {u_held, f_neg(u2f_exact(24'(q_held)))}),
    .q       (first_add_operands)
  );

  fp_add u_first_add (
    .clk       (control_gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (first_add_valid),
    .a         (first_add_operands[63:32]),
    .b         (first_add_operands[31:0]),
    .out_valid (),
    .y         (first_add_y)
  );

  // u = mul(abs(t), 16.0) is exact, so it is a shift of the exponent
  assign u = f_scale2(f_abs(first_add_y), 4);
  assign q = node_index(u[30:0]);

  psf_gated_reg #(
    .WIDTH (39)
  ) u_node (
    .clk     (control_gclk),
    .scan_en (scan_en),
    .en      (stage[5]),
    .d       ({u, q}),
    .q       ({u_held, q_held})
  );

  // sign of the derivative, used in cycle 19
  always_ff @(posedge control_gclk) begin
    t_positive <= {t_positive[12:0], f_gt(first_add_y, FP_ZERO)};
  end

  // table words 2q and 2q+1, read in cycles 7 and 8
  psf_gated_reg #(
    .WIDTH (8)
  ) u_address (
    .clk     (control_gclk),
    .scan_en (scan_en),
    .en      (address_load),
    .d       ({q_held, stage[7]}),
    .q       (table_addr)
  );

  // f times the two slopes in cycles 11 and 12
  logic [31:0] f_held;
  logic [31:0] g_node_1;
  logic [31:0] g_node_2;
  logic [31:0] d_node_1;
  logic [31:0] d_node_2;
  logic [63:0] first_mul_operands;
  logic [31:0] first_mul_y;

  psf_gated_reg #(
    .WIDTH (64)
  ) u_f_held (
    .clk     (control_gclk),
    .scan_en (scan_en),
    .en      (stage[10]),
    .d       ({first_add_y, value_word[31:0]}),
    .q       ({f_held, g_node_1})
  );

  psf_gated_reg #(
    .WIDTH (32)
  ) u_d_node_1 (
    .clk     (control_gclk),
    .scan_en (scan_en),
    .en      (stage[11]),
    .d       (slope_word[31:0]),
    .q       (d_node_1)
  );

  psf_gated_reg #(
    .WIDTH (32)
  ) u_g_node_2 (
    .clk     (control_gclk),
    .scan_en (scan_en),
    .en      (stage[12]),
    .d       (g_node_1),
    .q       (g_node_2)
  );

  psf_gated_reg #(
    .WIDTH (32)
  ) u_d_node_2 (
    .clk     (control_gclk),
    .scan_en (scan_en),
    .en      (stage[13]),
    .d       (d_node_1),
    .q       (d_node_2)
  );

  psf_gated_reg #(
    .WIDTH (64)
  ) u_first_mul_operands (
    .clk     (control_gclk),
    .scan_en (scan_en),
    .en      (first_mul_load),
    .d       (stage[10] ? {first_add_y, value_word[63:32]} : {f_held, slope_word[63:32]}),
    .q       (first_mul_operands)
  );

  fp_mul u_first_mul (
    .clk       (control_gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (first_mul_valid),
    .a         (first_mul_operands[63:32]),
    .b         (first_mul_operands[31:0]),
    .out_valid (),
    .y         (first_mul_y)
  );

  // g and h in cycles 15 and 16
  logic [63:0] second_add_operands;
  logic [31:0] second_add_y;

  psf_gated_reg #(
    .WIDTH (64)
  ) u_second_add_operands (
    .clk     (control_gclk),
    .scan_en (scan_en),
    .en      (second_add_load),
    .d       (stage[14] ? {g_node_2, first_mul_y} : {d_node_2, first_mul_y}),
    .q       (second_add_operands)
  );

  fp_add u_second_add (
    .clk       (control_gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (second_add_valid),
    .a         (second_add_operands[63:32]),
    .b         (second_add_operands[31:0]),
    .out_valid (),
    .y         (second_add_y)
  );

  // I x g in cycle 19 (columns only) and I x gd in cycle 20
  logic [31:0] intensity;
  logic [31:0] second_mul_a;
  logic [31:0] second_mul_b;
  logic [31:0] second_mul_y;

  assign intensity = par_word[3 + 3 * g_index[1:0]];

  psf_gated_reg #(
    .WIDTH (32)
  ) u_second_mul_a (
    .clk     (control_gclk),
    .scan_en (scan_en),
    .en      (stage[18]),
    .d       (intensity),
    .q       (second_mul_a)
  );

  psf_gated_reg #(
    .WIDTH (32)
  ) u_second_mul_b (
    .clk     (control_gclk),
    .scan_en (scan_en),
    .en      (second_mul_b_load),
    .d       (stage[18] || !t_positive[13] ? second_add_y : f_neg(second_add_y)),
    .q       (second_mul_b)
  );

  fp_mul u_second_mul (
    .clk       (control_gclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (second_mul_valid),
    .a         (second_mul_a),
    .b         (second_mul_b),
    .out_valid (),
    .y         (second_mul_y)
  );

  // factor store, one clock gate a word: g in cycle 18, hx in 22, cx and cy in 23
  logic [2:0][8:0] load_gx;
  logic [2:0][8:0] load_hx;
  logic [2:0][8:0] load_cx;
  logic [2:0][8:0] load_gy;
  logic [2:0][8:0] load_cy;

  always_ff @(posedge control_gclk) begin
    for (int emitter = 0; emitter < 3; emitter++) begin
      for (int index = 0; index < 9; index++) begin
        if (!rst_n || start) begin
          load_gx[emitter][index] <= 1'b0;
          load_hx[emitter][index] <= 1'b0;
          load_cx[emitter][index] <= 1'b0;
          load_gy[emitter][index] <= 1'b0;
          load_cy[emitter][index] <= 1'b0;
        end else begin
          load_gx[emitter][index] <= stage[17] && g_index == {column_line(index), 2'(emitter)};
          load_gy[emitter][index] <= stage[17] && g_index == {row_line(index), 2'(emitter)};
          load_hx[emitter][index] <= stage[21] && h_index == {column_line(index), 2'(emitter)};
          load_cx[emitter][index] <= stage[22] && c_index == {column_line(index), 2'(emitter)};
          load_cy[emitter][index] <= stage[22] && c_index == {row_line(index), 2'(emitter)};
        end
      end
    end
  end

  for (genvar emitter = 0; emitter < 3; emitter++) begin : gen_emitter
    for (genvar index = 0; index < 9; index++) begin : gen_index
      psf_gated_reg u_gx (
        .clk     (control_gclk),
        .scan_en (scan_en),
        .en      (load_gx[emitter][index]),
        .d       (second_add_y),
        .q       (gx[emitter][index])
      );

      psf_gated_reg u_hx (
        .clk     (control_gclk),
        .scan_en (scan_en),
        .en      (load_hx[emitter][index]),
        .d       (second_mul_y),
        .q       (hx[emitter][index])
      );

      psf_gated_reg u_cx (
        .clk     (control_gclk),
        .scan_en (scan_en),
        .en      (load_cx[emitter][index]),
        .d       (second_mul_y),
        .q       (cx[emitter][index])
      );

      psf_gated_reg u_gy (
        .clk     (control_gclk),
        .scan_en (scan_en),
        .en      (load_gy[emitter][index]),
        .d       (second_add_y),
        .q       (gy[emitter][index])
      );

      psf_gated_reg u_cy (
        .clk     (control_gclk),
        .scan_en (scan_en),
        .en      (load_cy[emitter][index]),
        .d       (second_mul_y),
        .q       (cy[emitter][index])
      );
    end
  end

endmodule
