module psf_pixel #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  control_en,
  input  logic                  start,
  input  logic [1:0]            emitters,
  input  logic [31:0]           background,

  input  logic [2:0][8:0][31:0] gx,
  input  logic [2:0][8:0][31:0] hx,
  input  logic [2:0][8:0][31:0] cx,
  input  logic [2:0][8:0][31:0] gy,
  input  logic [2:0][8:0][31:0] cy,

  output logic                  pix_rd_en,
  output logic [6:0]            pix_rd_idx,
  input  logic [31:0]           pix_rd_data,

  output logic                  rcp_valid,
  output logic [31:0]           rcp_mu,
  input  logic                  rcp_out_valid,
  input  logic [31:0]           rcp_w,
  input  logic [31:0]           rcp_lnmu,
  input  logic                  rcp_fault,

  output logic                  vec_soon,
  output logic                  vec_valid,
  output logic [4:0]            vec_slot,
  output logic                  vec_first,
  output logic [3:0]            vec_n,
  output logic [9:0][31:0]      vec_j,
  output logic [9:0][31:0]      vec_w,
  output logic [31:0]           vec_r,
  output logic [31:0]           vec_term,

  output logic                  pass_done,
  output logic                  pass_fault,
  output logic [31:0]           res_max,
  output logic [6:0]            res_max_idx
);

  import fp_pkg::*;

  // P for a pass with count emitters
  function automatic int slots(input int count);
    int parameters;
    int entries;
    int cycles;
    parameters = 1 + 3 * count;
    entries = (parameters + 1) * (parameters + 2) / 2;
    cycles = (entries + LANES - 1) / LANES;
    return cycles < 4 ? 4 : cycles;
  endfunction

  // wait before d x l, so that it never meets an s product on the shared multiplier
  function automatic int skew(input int count);
    int chosen;
    logic clash;
    chosen = -1;
    for (int trial = 0; trial < 8; trial++) begin
      clash = 1'b0;
      for (int emitter = 0; emitter < count; emitter++) begin
        if ((4 * count + 14 + trial - 4 * emitter) % slots(count) == 0)
          clash = 1'b1;
      end
      if (!clash && chosen < 0)
        chosen = trial;
    end
    return chosen;
  endfunction

  // wait before the weight products, so that a pixel fills its vector within P cycles
  function automatic int lead(input int count);
    int cycles;
    cycles = 5 + skew(count) - 3 * count;
    return cycles < 0 ? 0 : cycles;
  endfunction

  // cycle, counted from a pixel's first stage, at which the weight and logarithm arrive
  function automatic int arrival(input int count);
    return 4 * count + 14;
  endfunction

  function automatic int transfer(input int count);
    int weights_done;
    int term_done;
    weights_done = arrival(count) + 4 + lead(count) + 3 * count;
    term_done = arrival(count) + 9 + skew(count);
    return (weights_done > term_done ? weights_done : term_done) + 1;
  endfunction

  localparam int SLOTS [1:3] = '{slots(1), slots(2), slots(3)};
  localparam int SKEW [1:3] = '{skew(1), skew(2), skew(3)};
  localparam int LEAD [1:3] = '{lead(1), lead(2), lead(3)};
  localparam int ARRIVAL [1:3] = '{arrival(1), arrival(2), arrival(3)};
  localparam int TRANSFER [1:3] = '{transfer(1), transfer(2), transfer(3)};
  localparam int STAGES = TRANSFER[3] > TRANSFER[2] ? (TRANSFER[3] > TRANSFER[1] ? TRANSFER[3] : TRANSFER[1])
                                                    : (TRANSFER[2] > TRANSFER[1] ? TRANSFER[2] : TRANSFER[1]);

  // factor word of one emitter at one position, both one-hot
  function automatic logic [31:0] pick(input logic [2:0][8:0][31:0] factor, input logic [2:0] emitter,
                                       input logic [8:0] index);
    logic [31:0] value;
    value = 32'd0;
    for (int e = 0; e < 3; e++) begin
      for (int k = 0; k < 9; k++) begin
        value = value | (factor[e][k] & {32{emitter[e] && index[k]}});
      end
    end
    return value;
  endfunction

  // control clock
  logic control_gclk;

  cg_cell u_cg_control (
    .clk     (clk),
    .en      (control_en),
    .test_en (scan_en),
    .gclk    (control_gclk)
  );

  logic [3:1] count_is;

  assign count_is[1] = emitters == 2'd1;
  assign count_is[2] = emitters == 2'd2;
  assign count_is[3] = emitters == 2'd3;

  // pixel issue, one every P cycles; pixel 0 loads its first s operands 2m + 25 cycles after
  // pass_start, the cycle after hx of column 0 and emitter 0 is stored
  logic [4:0]        wait_count;
  logic [6:0]        to_issue;
  logic              issue;
  logic [STAGES-1:0] stage;
  logic [4:0]        first_wait;
  logic [4:0]        slots_less_one;

  assign issue = to_issue != 7'd0 && wait_count == 5'd0;

  always_comb begin
    first_wait = 5'(2 * 1 + 21);
    slots_less_one = 5'(SLOTS[1] - 1);
    if (count_is[2]) begin
      first_wait = 5'(2 * 2 + 21);
      slots_less_one = 5'(SLOTS[2] - 1);
    end
    if (count_is[3]) begin
      first_wait = 5'(2 * 3 + 21);
      slots_less_one = 5'(SLOTS[3] - 1);
    end
  end

  always_ff @(posedge control_gclk) begin
    if (!rst_n) begin
      wait_count <= '0;
      to_issue <= '0;
      stage <= '0;
    end else if (start) begin
      wait_count <= first_wait;
      to_issue <= 7'd81;
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], issue};
      if (issue) begin
        wait_count <= slots_less_one;
        to_issue <= to_issue - 7'd1;
      end else if (wait_count != 5'd0) begin
        wait_count <= wait_count - 5'd1;
      end
    end
  end

  // events, each a flop high in its own cycle of a pixel, counted from stage[0]; with A = 4m + 14
  // (w and ln mu arrive), d the skew and l the lead:
  //   4e + 1      s operands          A + d - 2   pixel read        A + l - 4 + 3e  J operands
  //   4e + 5      mu operands         A + d + 1   d x l operands    A + l + 1 + p   W operands
  //   4m + 5      mu done             A + d + 3   r operands        A + l + 5 + p   J, W filled
  //   4m + 6      rcp_log issue       A + d + 5   term operands     transfer        vector loads
  logic       next_dl;
  logic       next_read;
  logic       next_d;
  logic       next_r;
  logic       next_term;
  logic       next_r_out;
  logic       next_term_out;
  logic       next_mu_out;
  logic       next_w_a;
  logic       next_transfer;
  logic [2:0] next_j;
  logic [8:0] next_w;
  logic [8:0] next_w_out;

  always_comb begin
    next_dl = 1'b0;
    next_read = 1'b0;
    next_d = 1'b0;
    next_r = 1'b0;
    next_term = 1'b0;
    next_r_out = 1'b0;
    next_term_out = 1'b0;
    next_mu_out = 1'b0;
    next_w_a = 1'b0;
    next_transfer = 1'b0;
    next_j = '0;
    next_w = '0;
    next_w_out = '0;
    for (int count = 1; count <= 3; count++) begin
      if (count_is[count]) begin
        next_mu_out = stage[4 * count + 4];
        next_read = stage[ARRIVAL[count] + SKEW[count] - 3];
        next_d = stage[ARRIVAL[count] + SKEW[count] - 1];
        next_dl = stage[ARRIVAL[count] + SKEW[count]];
        next_r = stage[ARRIVAL[count] + SKEW[count] + 2];
        next_term = stage[ARRIVAL[count] + SKEW[count] + 4];
        next_r_out = stage[ARRIVAL[count] + SKEW[count] + 6];
        next_term_out = stage[ARRIVAL[count] + SKEW[count] + 8];
        next_w_a = stage[ARRIVAL[count] + LEAD[count]];
        next_transfer = stage[TRANSFER[count] - 1];
        for (int e = 0; e < count; e++)
          next_j[e] = stage[ARRIVAL[count] - 5 + LEAD[count] + 3 * e];
        for (int p = 0; p < 3 * count; p++) begin
          next_w[p] = stage[ARRIVAL[count] + LEAD[count] + p];
          next_w_out[p] = stage[ARRIVAL[count] + LEAD[count] + 4 + p];
        end
      end
    end
  end

  logic [2:0] s_select;
  logic       dl_select;
  logic       s_mul_load;
  logic       s_mul_valid;
  logic       mu_first;
  logic       mu_add_load;
  logic       mu_add_valid;
  logic       mu_out;
  logic       d_load;
  logic       r_select;
  logic       term_select;
  logic       rt_add_load;
  logic       rt_add_valid;
  logic       r_out;
  logic       term_out;
  logic       j_mul_load;
  logic [2:0] j_mul_valid;
  logic       w_a_load;
  logic [2:0] w_select;
  logic       w_b_load;
  logic       w_mul_valid;
  logic [2:1] w_side_load;
  logic [8:0] w_out;
  logic       vector_load;

  always_ff @(posedge control_gclk) begin
    if (!rst_n || start) begin
      s_select <= '0;
      dl_select <= 1'b0;
      s_mul_load <= 1'b0;
      s_mul_valid <= 1'b0;
      mu_first <= 1'b0;
      mu_add_load <= 1'b0;
      mu_add_valid <= 1'b0;
      mu_out <= 1'b0;
      rcp_valid <= 1'b0;
      pix_rd_en <= 1'b0;
      d_load <= 1'b0;
      r_select <= 1'b0;
      term_select <= 1'b0;
      rt_add_load <= 1'b0;
      rt_add_valid <= 1'b0;
      r_out <= 1'b0;
      term_out <= 1'b0;
      j_mul_load <= 1'b0;
      j_mul_valid <= '0;
      w_a_load <= 1'b0;
      w_select <= '0;
      w_b_load <= 1'b0;
      w_mul_valid <= 1'b0;
      w_side_load <= '0;
      w_out <= '0;
      vector_load <= 1'b0;
    end else begin
      s_select <= {stage[8] && count_is[3], stage[4] && !count_is[1], stage[0]};
      dl_select <= next_dl;
      s_mul_load <= stage[0] || (stage[4] && !count_is[1]) || (stage[8] && count_is[3]) || next_dl;
      s_mul_valid <= s_mul_load;
      mu_first <= stage[4];
      mu_add_load <= stage[4] || (stage[8] && !count_is[1]) || (stage[12] && count_is[3]);
      mu_add_valid <= mu_add_load;
      mu_out <= next_mu_out;
      rcp_valid <= mu_out;
      pix_rd_en <= next_read;
      d_load <= next_d;
      r_select <= next_r;
      term_select <= next_term;
      rt_add_load <= next_r || next_term;
      rt_add_valid <= rt_add_load;
      r_out <= next_r_out;
      term_out <= next_term_out;
      j_mul_load <= |next_j;
      j_mul_valid <= {3{j_mul_load}};
      w_a_load <= next_w_a;
      w_select <= {next_w[8] || next_w[5] || next_w[2], next_w[7] || next_w[4] || next_w[1],
                   next_w[6] || next_w[3] || next_w[0]};
      w_b_load <= |next_w;
      w_mul_valid <= w_b_load;
      w_side_load <= {w_side_load[1], w_mul_valid};
      w_out <= next_w_out;
      vector_load <= next_transfer;
    end
  end

  // pixel coordinates of the early and the late products
  logic [2:0] j_select;
  logic [8:0] early_column;
  logic [8:0] early_row;
  logic [8:0] late_column;
  logic [8:0] late_row;
  logic       early_last;
  logic       late_last;

  assign early_last = (s_select[0] && count_is[1]) || (s_select[1] && count_is[2]) || s_select[2];
  assign late_last = (j_select[0] && count_is[1]) || (j_select[1] && count_is[2]) || j_select[2];

  always_ff @(posedge control_gclk) begin
    if (!rst_n || start) begin
      j_select <= '0;
      early_column <= 9'd1;
      early_row <= 9'd1;
      late_column <= 9'd1;
      late_row <= 9'd1;
      pix_rd_idx <= '0;
    end else begin
      j_select <= next_j;
      if (early_last) begin
        early_column <= {early_column[7:0], early_column[8]};
        if (early_column[8])
          early_row <= {early_row[7:0], early_row[8]};
      end
      if (late_last) begin
        late_column <= {late_column[7:0], late_column[8]};
        if (late_column[8])
          late_row <= {late_row[7:0], late_row[8]};
      end
      if (pix_rd_en)
        pix_rd_idx <= pix_rd_idx + 7'd1;
    end
  end

  // s = mul(hx, gy) for each emitter, then d x l on the same multiplier
  logic [31:0] d_value;
  logic [31:0] ln_value;
  logic [31:0] weight;
  logic [63:0] s_mul_operands;
  logic [31:0] s_mul_y;

  psf_gated_reg #(
    .WIDTH (64)
  ) u_s_mul_operands (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (s_mul_load),
    .d       ({pick(hx, s_select, early_column) | (d_value & {32{dl_select}}),
               pick(gy, s_select, early_row) | (ln_value & {32{dl_select}})}),
    .q       (s_mul_operands)
  );

  // The fp units here take their operands from registers that load only for them and hold between
  // loads, so their isolation is off. Forcing zeros would only add toggles.
  fp_mul #(
    .ISOLATE (1'b0)
  ) u_s_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (s_mul_valid),
    .a         (s_mul_operands[63:32]),
    .b         (s_mul_operands[31:0]),
    .out_valid (),
    .y         (s_mul_y)
  );

  // mu chain in emitter order, starting from b
  logic [63:0] mu_add_operands;
  logic [31:0] mu_add_y;

  psf_gated_reg #(
    .WIDTH (64)
  ) u_mu_add_operands (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (mu_add_load),
    .d       ({mu_first ? background : mu_add_y, s_mul_y}),
    .q       (mu_add_operands)
  );

  fp_add #(
    .ISOLATE (1'b0)
  ) u_mu_add (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (mu_add_valid),
    .a         (mu_add_operands[63:32]),
    .b         (mu_add_operands[31:0]),
    .out_valid (),
    .y         (mu_add_y)
  );

  psf_gated_reg #(
    .WIDTH (32)
  ) u_rcp_mu (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (mu_out),
    .d       (mu_add_y),
    .q       (rcp_mu)
  );

  // mu waits here for r and term; a pixel holds its entry for at most 16 cycles and P is at least 4
  logic [1:0]       mu_write;
  logic [1:0]       mu_read;
  logic [3:0]       mu_load;
  logic [3:0][31:0] mu_queue;

  always_ff @(posedge control_gclk) begin
    if (!rst_n || start) begin
      mu_write <= '0;
      mu_read <= '0;
      mu_load <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++)
        mu_load[entry] <= next_mu_out && mu_write == 2'(entry);
      if (mu_out)
        mu_write <= mu_write + 2'd1;
      if (term_select)
        mu_read <= mu_read + 2'd1;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : gen_mu_queue
    psf_gated_reg u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (mu_load[entry]),
      .d       (mu_add_y),
      .q       (mu_queue[entry])
    );
  end

  // weight and logarithm
  logic fault_seen;

  psf_gated_reg #(
    .WIDTH (64)
  ) u_rcp_result (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rcp_out_valid),
    .d       ({rcp_w, rcp_lnmu}),
    .q       ({weight, ln_value})
  );

  always_ff @(posedge control_gclk) begin
    if (!rst_n || start)
      fault_seen <= 1'b0;
    else if (rcp_out_valid && rcp_fault)
      fault_seen <= 1'b1;
  end

  assign pass_fault = fault_seen;

  // pixel data
  psf_gated_reg #(
    .WIDTH (32)
  ) u_d_value (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (d_load),
    .d       (pix_rd_data),
    .q       (d_value)
  );

  // r = sub(d, mu), then term = sub(d x l, mu)
  logic [63:0] rt_add_operands;
  logic [31:0] rt_add_y;

  psf_gated_reg #(
    .WIDTH (64)
  ) u_rt_add_operands (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (rt_add_load),
    .d       ({r_select ? d_value : s_mul_y, f_neg(mu_queue[mu_read])}),
    .q       (rt_add_operands)
  );

  fp_add #(
    .ISOLATE (1'b0)
  ) u_rt_add (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (rt_add_valid),
    .a         (rt_add_operands[63:32]),
    .b         (rt_add_operands[31:0]),
    .out_valid (),
    .y         (rt_add_y)
  );

  // largest residual, the first on a tie
  logic [6:0] residual_count;
  logic       residual_better;

  assign residual_better = residual_count == 7'd0 || f_gt(rt_add_y, res_max);

  always_ff @(posedge control_gclk) begin
    if (!rst_n || start)
      residual_count <= '0;
    else if (r_out)
      residual_count <= residual_count + 7'd1;
  end

  psf_gated_reg #(
    .WIDTH (39)
  ) u_res_max (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (r_out),
    .d       (residual_better ? {residual_count, rt_add_y} : {res_max_idx, res_max}),
    .q       ({res_max_idx, res_max})
  );

  // jacobian products for one emitter every third cycle; each multiplier has its own valid flop
  // because the valid fans out to the operand isolation of all 64 inputs
  logic [31:0]      cx_late;
  logic [31:0]      gx_late;
  logic [31:0]      gy_late;
  logic [31:0]      cy_late;
  logic [63:0]      dx_operands;
  logic [63:0]      dy_operands;
  logic [63:0]      a_operands;
  logic             j_mul_out_valid;
  logic [31:0]      dx_value;
  logic [31:0]      dy_value;
  logic [31:0]      a_value;
  logic [2:0][31:0] j_held;

  assign cx_late = pick(cx, j_select, late_column);
  assign gx_late = pick(gx, j_select, late_column);
  assign gy_late = pick(gy, j_select, late_row);
  assign cy_late = pick(cy, j_select, late_row);

  psf_gated_reg #(
    .WIDTH (192)
  ) u_j_mul_operands (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (j_mul_load),
    .d       ({cx_late, gy_late, gx_late, cy_late, gx_late, gy_late}),
    .q       ({dx_operands, dy_operands, a_operands})
  );

  fp_mul #(
    .ISOLATE (1'b0)
  ) u_dx_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (j_mul_valid[0]),
    .a         (dx_operands[63:32]),
    .b         (dx_operands[31:0]),
    .out_valid (j_mul_out_valid),
    .y         (dx_value)
  );

  fp_mul #(
    .ISOLATE (1'b0)
  ) u_dy_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (j_mul_valid[1]),
    .a         (dy_operands[63:32]),
    .b         (dy_operands[31:0]),
    .out_valid (),
    .y         (dy_value)
  );

  fp_mul #(
    .ISOLATE (1'b0)
  ) u_a_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (j_mul_valid[2]),
    .a         (a_operands[63:32]),
    .b         (a_operands[31:0]),
    .out_valid (),
    .y         (a_value)
  );

  psf_gated_reg #(
    .WIDTH (96)
  ) u_j_held (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (j_mul_out_valid),
    .d       ({a_value, dy_value, dx_value}),
    .q       (j_held)
  );

  // weight products W[p] = mul(w, J[p]), one a cycle, with J carried alongside
  logic [31:0] w_mul_a;
  logic [31:0] w_mul_b;
  logic [31:0] w_mul_y;
  logic [31:0] j_side_1;
  logic [31:0] j_side_2;
  logic [31:0] j_side_3;

  psf_gated_reg #(
    .WIDTH (32)
  ) u_w_mul_a (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (w_a_load),
    .d       (weight),
    .q       (w_mul_a)
  );

  psf_gated_reg #(
    .WIDTH (32)
  ) u_w_mul_b (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (w_b_load),
    .d       ((j_held[0] & {32{w_select[0]}}) | (j_held[1] & {32{w_select[1]}}) | (j_held[2] & {32{w_select[2]}})),
    .q       (w_mul_b)
  );

  fp_mul #(
    .ISOLATE (1'b0)
  ) u_w_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (w_mul_valid),
    .a         (w_mul_a),
    .b         (w_mul_b),
    .out_valid (),
    .y         (w_mul_y)
  );

  psf_gated_reg u_j_side_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (w_mul_valid),
    .d       (w_mul_b),
    .q       (j_side_1)
  );

  psf_gated_reg u_j_side_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (w_side_load[1]),
    .d       (j_side_1),
    .q       (j_side_2)
  );

  psf_gated_reg u_j_side_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (w_side_load[2]),
    .d       (j_side_2),
    .q       (j_side_3)
  );

  // vector being filled
  logic [8:0][31:0] fill_j;
  logic [8:0][31:0] fill_w;
  logic [31:0]      fill_w0;
  logic [31:0]      fill_r;
  logic [31:0]      fill_term;

  for (genvar p = 0; p < 9; p++) begin : gen_fill
    psf_gated_reg #(
      .WIDTH (64)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (w_out[p]),
      .d       ({j_side_3, w_mul_y}),
      .q       ({fill_j[p], fill_w[p]})
    );
  end

  psf_gated_reg u_fill_w0 (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (w_out[0]),
    .d       (w_mul_a),
    .q       (fill_w0)
  );

  psf_gated_reg u_fill_r (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (r_out),
    .d       (rt_add_y),
    .q       (fill_r)
  );

  psf_gated_reg u_fill_term (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (term_out),
    .d       (rt_add_y),
    .q       (fill_term)
  );

  assign vec_soon = vector_load;

  // presented vector; entries past n are forced to zero
  logic [8:0]       used;
  logic [8:0][31:0] masked_j;
  logic [8:0][31:0] masked_w;

  always_comb begin
    for (int p = 0; p < 9; p++) begin
      used[p] = p < 3 || (p < 6 && !count_is[1]) || count_is[3];
      masked_j[p] = fill_j[p] & {32{used[p]}};
      masked_w[p] = fill_w[p] & {32{used[p]}};
    end
  end

  psf_gated_reg #(
    .WIDTH (704)
  ) u_vector (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (vector_load),
    .d       ({masked_j, FP_ONE, masked_w, fill_w0, fill_r, fill_term}),
    .q       ({vec_j, vec_w, vec_r, vec_term})
  );

  // slots and end of pass
  logic [6:0] presented;

  always_ff @(posedge control_gclk) begin
    if (!rst_n || start) begin
      vec_valid <= 1'b0;
      vec_slot <= '0;
      vec_first <= 1'b0;
      pass_done <= 1'b0;
      presented <= '0;
    end else begin
      pass_done <= 1'b0;
      if (vector_load) begin
        vec_valid <= 1'b1;
        vec_slot <= '0;
        vec_first <= presented == 7'd0;
        presented <= presented + 7'd1;
      end else if (vec_valid) begin
        vec_slot <= vec_slot + 5'd1;
        if (vec_slot == slots_less_one) begin
          vec_valid <= 1'b0;
          vec_first <= 1'b0;
          pass_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge control_gclk) begin
    if (!rst_n)
      vec_n <= '0;
    else if (start)
      vec_n <= 4'(1 + 3 * emitters);
  end

endmodule
