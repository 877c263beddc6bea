module fit_seq (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             win_ready,
  input  logic             win_error,
  input  logic             win_tag_valid,
  input  logic [31:0]      win_tag,
  input  logic [22:0]      win_pixsum,
  input  logic [20:0]      win_border,
  input  logic [6:0]       win_peak,
  input  logic             win_held,
  output logic             win_release,

  input  logic             cfg_hold,
  input  logic [2:0][7:0]  cfg_limit,
  input  logic [1:0]       cfg_max_em,
  input  logic [31:0]      cfg_tol,
  input  logic [31:0]      cfg_threshold,
  input  logic [31:0]      cfg_floor,
  input  logic [31:0]      cfg_bg_min,
  input  logic [31:0]      cfg_gain,
  output logic             engine_idle,

  output logic             pass_soon,
  output logic             pass_start,
  output logic [1:0]       pass_m,
  output logic [9:0][31:0] par,
  input  logic             pass_done,
  input  logic             pass_fault,
  input  logic [31:0]      res_max,
  input  logic [6:0]       res_max_idx,
  input  logic             lanes_busy,

  output logic             solve_soon,
  output logic             solve_start,
  output logic             solve_ll_only,
  output logic [31:0]      solve_floor,
  output logic [31:0]      solve_bg_min,
  output logic [31:0]      solve_tol,
  input  logic             solve_finish,
  input  logic             solve_done,
  input  logic [9:0][31:0] par_out,
  input  logic [31:0]      ll,
  input  logic             fail,
  input  logic             dropped,
  input  logic             converged,

  output logic             result_soon,
  output logic             res_valid,
  input  logic             res_ready,
  output logic [31:0]      res_tag,
  output logic [7:0]       res_status,
  output logic [1:0]       res_count,
  output logic [7:0]       res_iter,
  output logic [31:0]      res_bg,
  output logic [31:0]      res_ll,
  output logic [2:0][31:0] res_x,
  output logic [2:0][31:0] res_y,
  output logic [2:0][31:0] res_i
);

  import fp_pkg::*;

  localparam logic [31:0] EIGHTY_ONE = 32'h42A2_0000;
  localparam logic [31:0] TWO = 32'h4000_0000;
  localparam logic [31:0] EDGE_HIGH = 32'h4100_0000;

  // states, one flop each
  localparam int S_IDLE = 0;
  localparam int S_LOAD = 1;
  localparam int S_BOUND = 2;
  localparam int S_SCALE = 3;
  localparam int S_SUBTRACT = 4;
  localparam int S_CLAMP = 5;
  localparam int S_PASS = 6;
  localparam int S_SOLVE = 7;
  localparam int S_TAKE = 8;
  localparam int S_FINAL = 9;
  localparam int S_MEASURE = 10;
  localparam int S_DIFFERENCE = 11;
  localparam int S_RATIO = 12;
  localparam int S_JUDGE = 13;
  localparam int S_KEEP = 14;
  localparam int S_TRIAL = 15;
  localparam int S_PLACE = 16;
  localparam int S_FINISH = 17;
  localparam int S_OFFER = 18;
  localparam int S_SETTLE = 19;
  localparam int S_RETURN = 20;
  localparam int STATES = 21;

  localparam logic [3:0] CODE_FITTED = 4'd0;
  localparam logic [3:0] CODE_DROPPED = 4'd1;
  localparam logic [3:0] CODE_FAILED = 4'd2;
  localparam logic [3:0] CODE_LENGTH = 4'd8;
  localparam logic [3:0] CODE_LENGTH_RESET = 4'd9;

  function automatic logic [STATES-1:0] one(int index);
    logic [STATES-1:0] bits;
    bits = '0;
    bits[index] = 1'b1;
    return bits;
  endfunction

  // column and row of a raster index, as binary32
  function automatic logic [1:0][31:0] grid_position(input logic [6:0] index);
    logic [1:0][31:0] position;
    position = '0;
    for (int k = 0; k < 81; k++) begin
      if (index == 7'(k)) begin
        position[0] = u2f_exact(24'(k % 9));
        position[1] = u2f_exact(24'(k / 9));
      end
    end
    return position;
  endfunction

  // a position that the clamp holds at the window's edge, +0 or 8.0
  function automatic logic on_edge(input logic [31:0] value);
    return value == FP_ZERO || value == EDGE_HIGH;
  endfunction

  function automatic logic [31:0] raise(input logic [31:0] value, input logic [31:0] limit);
    return f_ge(value, limit) ? value : limit;
  endfunction

  logic [STATES-1:0] state;
  logic [STATES-1:0] next;

  // window settings
  logic [2:0][7:0] limit_q;
  logic [1:0]      max_em_q;
  logic [31:0]     threshold_q;
  logic [31:0]     floor_q;
  logic [31:0]     bg_min_q;
  logic [31:0]     tol_q;
  logic [31:0]     gain_q;
  logic [31:0]     tag_q;

  // fit state
  logic [9:0][31:0] cur_par;
  logic [9:0][31:0] kept_par;
  logic [31:0]      kept_ll;
  logic             kept_converged;
  logic [1:0]       kept_m;
  logic [1:0]       m_q;
  logic [7:0]       updates_q;
  logic [7:0]       total_q;
  logic             converged_q;
  logic [3:0]       code_q;
  logic             trial_dropped_q;
  logic             trial_failed_q;
  logic [7:0]       status_q;

  // last pass
  logic        pass_seen;
  logic        fault_q;
  logic [31:0] res_max_q;
  logic [6:0]  res_max_idx_q;

  // arithmetic
  logic        mul_go;
  logic        add_go;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        mul_out_valid;
  logic        add_out_valid;
  logic [31:0] mul_y;
  logic [31:0] add_y;
  logic [31:0] calc_q;

  // starting values
  logic [31:0] border_value;
  logic [31:0] start_bg;
  logic [31:0] pixel_total;
  logic [1:0][31:0] peak_position;
  logic [1:0][31:0] residual_position;

  assign border_value = f_scale2(u2f_exact({3'd0, win_border}), -9);
  assign start_bg = f_gt(cur_par[0], bg_min_q) ? cur_par[0] : bg_min_q;
  assign pixel_total = f_scale2(u2f_exact({1'b0, win_pixsum}), -4);
  assign peak_position = grid_position(win_peak);
  assign residual_position = grid_position(res_max_idx_q);

  // iteration and trial decisions
  logic       pass_over;
  logic       last_update;
  logic       accept;
  logic       room;
  logic [7:0] limit_now;

  always_comb begin
    case (m_q)
      2'd2: limit_now = limit_q[1];
      2'd3: limit_now = limit_q[2];
      default: limit_now = limit_q[0];
    endcase
  end

  assign pass_over = pass_seen & ~lanes_busy;
  assign last_update = ({1'b0, updates_q} + 9'd1) >= {1'b0, limit_now};
  assign room = m_q < max_em_q;

  always_comb begin
    next = state;
    if (state[S_IDLE] && win_ready && !cfg_hold)
      next = one(S_LOAD);
    if (state[S_LOAD])
      next = win_error ? one(S_FINISH) : one(S_BOUND);
    if (state[S_BOUND])
      next = one(S_SCALE);
    if (state[S_SCALE] && mul_out_valid)
      next = one(S_SUBTRACT);
    if (state[S_SUBTRACT] && add_out_valid)
      next = one(S_CLAMP);
    if (state[S_CLAMP])
      next = one(S_PASS);
    if (state[S_PASS] && pass_over)
      next = fault_q ? one(S_FINISH) : one(S_SOLVE);
    if (state[S_SOLVE] && solve_done)
      next = fail ? one(S_FINISH) : one(S_TAKE);
    if (state[S_TAKE]) begin
      if (dropped)
        next = one(S_FINISH);
      else if (converged || last_update)
        next = one(S_FINAL);
      else
        next = one(S_PASS);
    end
    if (state[S_FINAL] && pass_over)
      next = fault_q ? one(S_FINISH) : one(S_MEASURE);
    if (state[S_MEASURE] && solve_done)
      next = (m_q == 2'd1) ? one(S_KEEP) : one(S_DIFFERENCE);
    if (state[S_DIFFERENCE] && add_out_valid)
      next = one(S_RATIO);
    if (state[S_RATIO] && mul_out_valid)
      next = one(S_JUDGE);
    if (state[S_JUDGE])
      next = accept ? one(S_KEEP) : one(S_FINISH);
    if (state[S_KEEP])
      next = room ? one(S_TRIAL) : one(S_FINISH);
    if (state[S_TRIAL] && mul_out_valid)
      next = one(S_PLACE);
    if (state[S_PLACE])
      next = one(S_PASS);
    if (state[S_FINISH])
      next = one(S_OFFER);
    // win_ready is looked at again two cycles after the release, one more than the buffer needs
    if (state[S_OFFER] && res_ready)
      next = one(S_SETTLE);
    if (state[S_SETTLE])
      next = one(S_RETURN);
    if (state[S_RETURN])
      next = one(S_IDLE);
  end

  logic pass_begin;
  logic solve_begin;
  logic pass_seen_next;
  logic wake;

  assign pass_begin = (next[S_PASS] & ~state[S_PASS]) | (next[S_FINAL] & ~state[S_FINAL]);
  assign solve_begin = (next[S_SOLVE] & ~state[S_SOLVE]) | (next[S_MEASURE] & ~state[S_MEASURE]);
  assign pass_seen_next = ~pass_begin & (pass_done | pass_seen);
  assign wake = ~next[S_IDLE] | win_held;

  // sequencer clock, open while a fit runs or a window is held
  logic unit_clk;

  unit_gate u_cg_unit (
    .clk     (clk),
    .rst_n   (rst_n),
    .wake    (wake),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // the idle flag follows the hold bit also while the sequencer's clock is stopped
  always_ff @(posedge clk) begin
    if (!rst_n)
      engine_idle <= 1'b0;
    else
      engine_idle <= cfg_hold & (next[S_IDLE] | next[S_SETTLE] | next[S_RETURN]);
  end

  // step clock, for the registers that change only on a step of the fit
  logic step_on;
  logic step_clk;

  // The gate is shut while a pass or a solve runs. It opens once pass_done has been seen and stays open until
  // the lanes are idle. The solver gives no notice of done, so its finish, a cycle earlier, opens the gate.
  always_ff @(posedge clk) begin
    if (!rst_n)
      step_on <= 1'b1;
    else
      step_on <= wake & (pass_begin | solve_begin | (pass_seen_next & (next[S_PASS] | next[S_FINAL]))
                         | solve_finish | ~(next[S_PASS] | next[S_FINAL] | next[S_SOLVE] | next[S_MEASURE]));
  end

  cg_cell u_cg_step (.clk(unit_clk), .en(step_on), .test_en(scan_en), .gclk(step_clk));

  // a fit that ends early, seen in the cycle it ends
  logic ends_failed;
  logic ends_dropped;

  assign ends_failed = ((state[S_PASS] | state[S_FINAL]) & pass_over & fault_q) |
                       (state[S_SOLVE] & solve_done & fail);
  assign ends_dropped = state[S_TAKE] & dropped;

  // pass_done can come in any cycle of a pass
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      pass_seen <= 1'b0;
      solve_soon <= 1'b0;
    end else begin
      pass_seen <= pass_seen_next;
      solve_soon <= pass_seen_next & (next[S_PASS] | next[S_FINAL]);
    end
  end

  // control
  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      state <= one(S_IDLE);
      pass_start <= 1'b0;
      solve_start <= 1'b0;
      solve_ll_only <= 1'b0;
      mul_go <= 1'b0;
      add_go <= 1'b0;
      res_valid <= 1'b0;
      win_release <= 1'b0;
      pass_soon <= 1'b0;
    end else begin
      state <= next;
      pass_start <= pass_begin;
      solve_start <= solve_begin;
      solve_ll_only <= next[S_MEASURE];
      mul_go <= (next[S_SCALE] & ~state[S_SCALE]) | (next[S_RATIO] & ~state[S_RATIO]) |
                (next[S_TRIAL] & ~state[S_TRIAL]);
      add_go <= (next[S_SUBTRACT] & ~state[S_SUBTRACT]) | (next[S_DIFFERENCE] & ~state[S_DIFFERENCE]);
      res_valid <= next[S_OFFER];
      win_release <= next[S_SETTLE] & ~state[S_SETTLE];
      pass_soon <= next[S_CLAMP] | next[S_TAKE] | next[S_PLACE];
    end
  end

  // counters and outcome
  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      m_q <= 2'd1;
      updates_q <= 8'd0;
      total_q <= 8'd0;
      converged_q <= 1'b0;
      code_q <= CODE_FITTED;
      trial_dropped_q <= 1'b0;
      trial_failed_q <= 1'b0;
    end else begin
      if (state[S_LOAD]) begin
        m_q <= 2'd1;
        updates_q <= 8'd0;
        total_q <= 8'd0;
        trial_dropped_q <= 1'b0;
        trial_failed_q <= 1'b0;
        if (!win_error)
          code_q <= CODE_FITTED;
        else if (win_tag_valid)
          code_q <= CODE_LENGTH;
        else
          code_q <= CODE_LENGTH_RESET;
      end
      if (state[S_TAKE]) begin
        updates_q <= updates_q + 8'd1;
        if (total_q != 8'hFF)
          total_q <= total_q + 8'd1;
        converged_q <= converged;
      end
      if (state[S_PLACE]) begin
        m_q <= m_q + 2'd1;
        updates_q <= 8'd0;
      end
      if ((ends_failed || ends_dropped) && m_q == 2'd1)
        code_q <= ends_dropped ? CODE_DROPPED : CODE_FAILED;
      if (ends_dropped && m_q != 2'd1)
        trial_dropped_q <= 1'b1;
      if (ends_failed && m_q != 2'd1)
        trial_failed_q <= 1'b1;
    end
  end

  // clock gates
  logic settings_load;
  logic par_load;
  logic kept_load;
  logic status_load;
  logic settings_clk;
  logic par_clk;
  logic kept_clk;
  logic status_clk;
  logic residual_clk;
  logic calc_clk;

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      settings_load <= 1'b0;
      par_load <= 1'b0;
      kept_load <= 1'b0;
      status_load <= 1'b0;
    end else begin
      settings_load <= next[S_LOAD];
      par_load <= next[S_LOAD] | next[S_BOUND] | next[S_CLAMP] | next[S_TAKE] | next[S_KEEP] | next[S_PLACE];
      kept_load <= next[S_LOAD] | next[S_BOUND] | next[S_KEEP];
      status_load <= next[S_FINISH];
    end
  end

  cg_cell u_cg_settings (.clk(step_clk), .en(settings_load), .test_en(scan_en), .gclk(settings_clk));
  cg_cell u_cg_par (.clk(step_clk), .en(par_load), .test_en(scan_en), .gclk(par_clk));
  cg_cell u_cg_kept (.clk(step_clk), .en(kept_load), .test_en(scan_en), .gclk(kept_clk));
  cg_cell u_cg_status (.clk(step_clk), .en(status_load), .test_en(scan_en), .gclk(status_clk));
  cg_cell u_cg_residual (.clk(unit_clk), .en(pass_done), .test_en(scan_en), .gclk(residual_clk));
  cg_cell u_cg_calc (.clk(step_clk), .en(mul_out_valid | add_out_valid), .test_en(scan_en), .gclk(calc_clk));

  // settings copied at the start of a window
  always_ff @(posedge settings_clk) begin
    for (int size = 0; size < 3; size++)
      limit_q[size] <= (cfg_limit[size] == 8'd0) ? 8'd1 : cfg_limit[size];
    max_em_q <= (cfg_max_em == 2'd0) ? 2'd1 : cfg_max_em;
    threshold_q <= cfg_threshold;
    floor_q <= cfg_floor;
    bg_min_q <= cfg_bg_min;
    tol_q <= cfg_tol;
    gain_q <= cfg_gain;
    tag_q <= (win_error && !win_tag_valid) ? 32'd0 : win_tag;
  end

  // parameters of the fit in progress
  always_ff @(posedge par_clk) begin
    if (state[S_LOAD]) begin
      cur_par[0] <= border_value;
      cur_par[1] <= peak_position[0];
      cur_par[2] <= peak_position[1];
      cur_par[3] <= pixel_total;
    end
    // the background is bounded a cycle after the conversion, to keep the window sums off the compare
    if (state[S_BOUND])
      cur_par[0] <= start_bg;
    if (state[S_CLAMP])
      cur_par[3] <= raise(calc_q, floor_q);
    if (state[S_TAKE])
      cur_par <= par_out;
    if (state[S_KEEP] && room) begin
      cur_par[3 * m_q + 1] <= residual_position[0];
      cur_par[3 * m_q + 2] <= residual_position[1];
    end
    if (state[S_PLACE] && m_q != 2'd3)
      cur_par[3 * m_q + 3] <= raise(calc_q, floor_q);
  end

  // kept model, which is also the record
  always_ff @(posedge kept_clk) begin
    if (state[S_LOAD]) begin
      kept_par[0] <= 32'd0;
      kept_ll <= 32'd0;
      kept_converged <= 1'b1;
      kept_m <= 2'd0;
    end
    if (state[S_BOUND])
      kept_par[0] <= start_bg;
    if (state[S_KEEP]) begin
      kept_par <= cur_par;
      kept_ll <= ll;
      kept_converged <= converged_q;
      kept_m <= m_q;
    end
  end

  // edge flag over the kept emitters
  logic on_window_edge;

  always_comb begin
    on_window_edge = 1'b0;
    for (int e = 0; e < 3; e++) begin
      if (e < kept_m && (on_edge(kept_par[1 + 3 * e]) || on_edge(kept_par[2 + 3 * e])))
        on_window_edge = 1'b1;
    end
  end

  always_ff @(posedge status_clk) begin
    status_q <= {(code_q == CODE_FITTED) & on_window_edge, (code_q == CODE_FITTED) & ~kept_converged, trial_failed_q, trial_dropped_q, code_q};
  end

  // last pass
  always_ff @(posedge residual_clk) begin
    fault_q <= pass_fault;
    res_max_q <= res_max;
    res_max_idx_q <= res_max_idx;
  end

  // one multiplier and one adder for the starting values and the likelihood test
  always_comb begin
    mul_a = TWO;
    mul_b = calc_q;
    if (state[S_SCALE]) begin
      mul_a = EIGHTY_ONE;
      mul_b = cur_par[0];
    end
    if (state[S_TRIAL]) begin
      mul_a = res_max_q;
      mul_b = gain_q;
    end
    add_a = ll;
    add_b = f_neg(kept_ll);
    if (state[S_SUBTRACT]) begin
      add_a = cur_par[3];
      add_b = f_neg(calc_q);
    end
  end

  fp_mul u_mul (
    .clk       (step_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (mul_go),
    .a         (mul_a),
    .b         (mul_b),
    .out_valid (mul_out_valid),
    .y         (mul_y)
  );

  fp_add u_add (
    .clk       (step_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (add_go),
    .a         (add_a),
    .b         (add_b),
    .out_valid (add_out_valid),
    .y         (add_y)
  );

  always_ff @(posedge calc_clk) begin
    calc_q <= mul_out_valid ? mul_y : add_y;
    accept <= f_ge(mul_y, threshold_q);
  end

  // outputs
  assign result_soon = state[S_FINISH];
  assign pass_m = m_q;
  assign par = cur_par;
  assign solve_floor = floor_q;
  assign solve_bg_min = bg_min_q;
  assign solve_tol = tol_q;

  assign res_tag = tag_q;
  assign res_status = status_q;
  assign res_count = kept_m;
  assign res_iter = total_q;
  assign res_bg = kept_par[0];
  assign res_ll = kept_ll;

  for (genvar e = 0; e < 3; e++) begin : gen_record
    assign res_x[e] = kept_par[1 + 3 * e];
    assign res_y[e] = kept_par[2 + 3 * e];
    assign res_i[e] = kept_par[3 + 3 * e];
  end

endmodule
