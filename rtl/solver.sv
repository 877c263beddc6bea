module solver #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  input  logic                   solve_soon,
  input  logic                   start,
  input  logic                   ll_only,
  input  logic [1:0]             m,
  input  logic [9:0][31:0]       par_in,
  input  logic [31:0]            cfg_floor,
  input  logic [31:0]            cfg_bg_min,
  input  logic [31:0]            cfg_tol,

  output logic                   busy,
  output logic                   finishing,
  output logic                   done,
  output logic [9:0][31:0]       par_out,
  output logic [31:0]            ll,
  output logic                   fail,
  output logic                   dropped,
  output logic                   converged,

  output logic                   lane_rd_active,
  output logic [LANES-1:0]       lane_rd_en,
  output logic [LANES-1:0][4:0]  lane_rd_addr,
  input  logic [LANES-1:0][31:0] lane_rd_data
);

  import fp_pkg::*;

  localparam int LANE_BITS = $clog2(LANES);

  localparam logic [2:0] KIND_SCALE = 3'd0;
  localparam logic [2:0] KIND_NEXT = 3'd1;
  localparam logic [2:0] KIND_TRAIL = 3'd2;
  localparam logic [2:0] KIND_STEP = 3'd3;
  localparam logic [2:0] KIND_BACK = 3'd4;

  localparam logic [1:0] SOURCE_SRAM = 2'd0;
  localparam logic [1:0] SOURCE_PENDING = 2'd1;
  localparam logic [1:0] SOURCE_PARAM = 2'd2;

  localparam logic [31:0] FP_EIGHT = 32'h4100_0000;

  function automatic logic [31:0] pick(input logic [9:0][31:0] words, input logic [3:0] index);
    logic [31:0] word;
    word = 32'd0;
    for (int w = 0; w < 10; w++) begin
      if (index == 4'(w))
        word = words[w];
    end
    return word;
  endfunction

  // run control
  logic       running;
  logic       ll_mode;
  logic [3:0] n;
  logic [3:0] n_start;
  logic [3:0] n_now;
  logic       ll_now;
  logic       fail_q;
  logic       flush;
  logic       finish;
  logic       readout_done;
  logic       corner_loaded;
  logic       done_event;
  logic [5:1] slot_q;
  logic [2:1] arith_q;
  logic       divider_busy;
  logic       readout_busy;

  // solver clock, open from the cycle before start until the pipelines, the lane read-out and the divider
  // are empty. The read-out can outlive a fit that fails at its first pivot.
  logic unit_clk;

  unit_gate u_cg_unit (
    .clk     (clk),
    .rst_n   (rst_n),
    .wake    (solve_soon || start || running || slot_q != '0 || arith_q != '0 || divider_busy || readout_busy),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  assign n_start = 4'd1 + 4'(m) + 4'(m) + 4'(m);
  assign n_now = start ? n_start : n;
  assign ll_now = start ? ll_only : ll_mode;
  assign flush = start || fail_q;
  assign finish = running && (((ll_mode || fail_q) && corner_loaded) || done_event);
  assign finishing = finish;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      running <= start || (running && !finish);
      done <= finish;
    end
  end

  logic start_clk;

  cg_cell u_cg_start (.clk(unit_clk), .en(start), .test_en(scan_en), .gclk(start_clk));

  // settings are held from start to done
  logic [31:0] floor_q;
  logic [31:0] bg_min_q;
  logic [31:0] tol_q;

  always_ff @(posedge start_clk) begin
    n <= n_start;
    ll_mode <= ll_only;
    floor_q <= cfg_floor;
    bg_min_q <= cfg_bg_min;
    tol_q <= cfg_tol;
  end

  assign busy = running;

  // sums out of the lanes
  logic          pre_valid;
  logic [3:0]    pre_col;
  logic [2:0]    pre_pair;
  logic          pre_even_ok;
  logic          pre_odd_ok;
  logic [LANE_BITS-1:0] data_lane_even;
  logic [LANE_BITS-1:0] data_lane_odd;

  solver_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk            (unit_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .ll_only        (ll_now),
    .n              (n_now),
    .active         (lane_rd_active),
    .lane_rd_en     (lane_rd_en),
    .lane_rd_addr   (lane_rd_addr),
    .pre_valid      (pre_valid),
    .pre_col        (pre_col),
    .pre_pair       (pre_pair),
    .pre_even_ok    (pre_even_ok),
    .pre_odd_ok     (pre_odd_ok),
    .data_lane_even (data_lane_even),
    .data_lane_odd  (data_lane_odd),
    .finished       (readout_done),
    .busy           (readout_busy)
  );

  logic [31:0] lane_even;
  logic [31:0] lane_odd;
  logic [31:0] lane_corner;

  always_comb begin
    lane_even = 32'd0;
    lane_odd = 32'd0;
    for (int l = 0; l < LANES; l++) begin
      if (data_lane_even == LANE_BITS'(l))
        lane_even = lane_rd_data[l];
      if (data_lane_odd == LANE_BITS'(l))
        lane_odd = lane_rd_data[l];
    end
  end

  // row n is the even half of its word when n is even
  assign lane_corner = n[0] ? lane_odd : lane_even;

  // destinations of a read-out word
  logic [3:0] pre_even_row;
  logic [3:0] pre_odd_row;
  logic       pre_holds_n;
  logic       pre_holds_sram;
  logic       pre_inner;

  assign pre_even_row = {pre_pair, 1'b0};
  assign pre_odd_row = {pre_pair, 1'b1};
  assign pre_holds_n = (pre_even_ok && pre_even_row == n) || (pre_odd_ok && pre_odd_row == n);
  assign pre_holds_sram = (pre_even_ok && pre_even_row < n) || (pre_odd_ok && pre_odd_row < n);
  assign pre_inner = (pre_col != 4'd0) && (pre_col < n);

  // sequencer
  logic       r_ready;
  logic       r_take;
  logic       op_slot;
  logic       op_valid;
  logic [2:0] op_kind;
  logic [3:0] op_row;
  logic [3:0] op_col;
  logic       op_half;
  logic       op_bottom;
  logic       op_word_write;
  logic       op_pivot;
  logic       op_closing;
  logic [32:0] op_a_select;
  logic [22:0] op_b_select;
  logic       read_req;
  logic [6:0] read_addr;

  solver_sequencer u_sequencer (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .ll_only       (ll_only),
    .abort         (fail_q),
    .n             (n),
    .readout_done  (readout_done),
    .r_ready       (r_ready),
    .r_take        (r_take),
    .op_slot       (op_slot),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_row        (op_row),
    .op_col        (op_col),
    .op_half       (op_half),
    .op_bottom     (op_bottom),
    .op_word_write (op_word_write),
    .op_pivot      (op_pivot),
    .op_closing    (op_closing),
    .op_a_select   (op_a_select),
    .op_b_select   (op_b_select),
    .read_req      (read_req),
    .read_addr     (read_addr)
  );

  // operation pipeline: multiply in stage 0, add in stage 3, result in stage 6
  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [3:0] row;
    logic [3:0] col;
    logic       half;
    logic       bottom;
    logic       word_write;
    logic       pivot;
    logic       closing;
  } stage_t;

  stage_t     stage [7];
  logic [5:0] slot;

  assign stage[0] = '{valid: op_valid, kind: op_kind, row: op_row, col: op_col, half: op_half, bottom: op_bottom,
                      word_write: op_word_write, pivot: op_pivot, closing: op_closing};
  assign slot = {slot_q, op_slot};

  always_ff @(posedge unit_clk) begin
    if (!rst_n || flush)
      slot_q <= '0;
    else
      slot_q <= slot[4:0];
  end

  for (genvar s = 1; s < 7; s++) begin : gen_stage
    logic   stage_clk;
    stage_t stage_q;

    cg_cell u_cg_stage (.clk(unit_clk), .en(slot[s-1]), .test_en(scan_en), .gclk(stage_clk));

    always_ff @(posedge stage_clk) begin
      stage_q <= stage[s-1];
    end

    assign stage[s] = stage_q;
  end

  logic live_2;
  logic live_5;

  assign live_2 = slot[2] && stage[2].valid;
  assign live_5 = slot[5] && stage[5].valid;

  // working values
  logic [9:0][31:0] column_l;
  logic [9:0][31:0] column_next;
  logic [9:0][31:0] pending;
  logic [9:0][31:0] inverse;
  logic [9:0][31:0] param;
  logic [31:0]      pivot_value;
  logic [31:0]      corner;
  logic [31:0]      delta;
  logic [63:0]      read_word;
  logic [31:0]      write_low;
  logic [31:0]      write_high;

  logic [31:0] product;
  logic [31:0] sum;
  logic [31:0] root;
  logic [31:0] clamped;
  logic [31:0] position_low;

  // write enables, one cycle ahead of the data
  logic [9:0] column_l_en;
  logic [9:0] column_next_en;
  logic [9:0] pending_en;
  logic [9:0] pending_from_mul;
  logic [9:0] inverse_en;
  logic [9:0] param_en;
  logic       pivot_en;
  logic       corner_en;
  logic       delta_en;
  logic       write_low_en;
  logic       write_high_en;
  logic       write_from_l;
  logic       from_lane;
  logic       drop_check;
  logic       conv_check;
  logic       clamp_position;

  logic write_req;

  always_ff @(posedge unit_clk) begin
    if (!rst_n || flush) begin
      column_l_en <= '0;
      column_next_en <= '0;
      pending_en <= '0;
      pending_from_mul <= '0;
      pivot_en <= 1'b0;
      delta_en <= 1'b0;
      param_en <= '0;
      write_low_en <= 1'b0;
      write_high_en <= 1'b0;
      write_req <= 1'b0;
      drop_check <= 1'b0;
      conv_check <= 1'b0;
      clamp_position <= 1'b0;
      done_event <= 1'b0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        column_l_en[i] <= live_2 && stage[2].kind == KIND_SCALE && stage[2].row == 4'(i + 1);
        column_next_en[i] <= (live_5 && stage[5].kind == KIND_NEXT && stage[5].row == 4'(i + 1))
                             || (pre_valid && pre_col == 4'd0
                                 && ((pre_even_ok && pre_even_row == 4'(i + 1))
                                     || (pre_odd_ok && pre_odd_row == 4'(i + 1))));
        pending_en[i] <= (live_2 && stage[2].kind == KIND_SCALE && stage[2].bottom && stage[2].col == 4'(i))
                         || (live_5 && stage[5].kind == KIND_TRAIL && stage[5].bottom && stage[5].col == 4'(i))
                         || (live_5 && stage[5].kind == KIND_BACK && stage[5].row == 4'(i))
                         || (pre_valid && pre_inner && pre_holds_n && pre_col == 4'(i));
        pending_from_mul[i] <= live_2 && stage[2].kind == KIND_SCALE && stage[2].bottom && stage[2].col == 4'(i);
        param_en[i] <= live_5 && stage[5].kind == KIND_STEP && stage[5].row == 4'(i);
      end
      pivot_en <= (live_5 && stage[5].kind == KIND_NEXT && stage[5].pivot)
                  || (pre_valid && pre_col == 4'd0 && pre_pair == 3'd0 && pre_even_ok);
      delta_en <= live_2 && stage[2].kind == KIND_STEP;
      conv_check <= live_2 && stage[2].kind == KIND_STEP && stage[2].row != 4'd0 && stage[2].row != 4'd3
                    && stage[2].row != 4'd6 && stage[2].row != 4'd9;
      drop_check <= live_5 && stage[5].kind == KIND_STEP
                    && (stage[5].row == 4'd3 || stage[5].row == 4'd6 || stage[5].row == 4'd9);
      clamp_position <= live_5 && stage[5].kind == KIND_STEP && stage[5].row != 4'd0 && stage[5].row != 4'd3
                        && stage[5].row != 4'd6 && stage[5].row != 4'd9;
      done_event <= live_5 && stage[5].kind == KIND_STEP && stage[5].closing;
      write_low_en <= (live_5 && stage[5].kind == KIND_TRAIL && !stage[5].half && !stage[5].bottom)
                      || (slot[5] && stage[5].kind == KIND_SCALE && stage[5].half && stage[5].word_write)
                      || (pre_valid && pre_inner && pre_holds_sram);
      write_high_en <= (live_5 && stage[5].kind == KIND_TRAIL && stage[5].half && !stage[5].bottom)
                       || (slot[5] && stage[5].kind == KIND_SCALE && stage[5].half && stage[5].word_write)
                       || (pre_valid && pre_inner && pre_holds_sram);
      write_req <= (slot[5] && (stage[5].kind == KIND_TRAIL || stage[5].kind == KIND_SCALE) && stage[5].half
                    && stage[5].word_write)
                   || (pre_valid && pre_inner && pre_holds_sram);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      corner_en <= 1'b0;
      from_lane <= 1'b0;
      corner_loaded <= 1'b0;
    end else begin
      corner_en <= pre_valid && pre_col == n;
      from_lane <= pre_valid;
      corner_loaded <= !start && (corner_loaded || corner_en);
    end
  end

  // selects that travel with the enables
  logic       enable_clk_2;
  logic       enable_clk_5;
  logic       enable_clk_pre;
  logic       select_2;
  logic       select_5;

  assign select_2 = slot[2];
  assign select_5 = slot[5];

  cg_cell u_cg_select_2 (.clk(unit_clk), .en(select_2), .test_en(scan_en), .gclk(enable_clk_2));
  cg_cell u_cg_select_5 (.clk(unit_clk), .en(select_5), .test_en(scan_en), .gclk(enable_clk_5));
  cg_cell u_cg_select_pre (.clk(unit_clk), .en(pre_valid), .test_en(scan_en), .gclk(enable_clk_pre));

  logic [1:0] add_source;
  logic       add_high;
  logic [3:0] add_index;
  logic       add_negate;
  logic       add_valid;

  always_ff @(posedge unit_clk) begin
    if (!rst_n || flush)
      add_valid <= 1'b0;
    else
      add_valid <= live_2 && stage[2].kind != KIND_SCALE;
  end

  always_ff @(posedge enable_clk_2) begin
    add_negate <= stage[2].kind != KIND_STEP;
    add_high <= stage[2].row[0];
    case (stage[2].kind)
      KIND_NEXT, KIND_TRAIL: begin
        add_source <= stage[2].bottom ? SOURCE_PENDING : SOURCE_SRAM;
        add_index <= stage[2].col;
      end
      KIND_STEP: begin
        add_source <= SOURCE_PARAM;
        add_index <= stage[2].row;
      end
      default: begin
        add_source <= SOURCE_PENDING;
        add_index <= stage[2].row;
      end
    endcase
  end

  always_ff @(posedge enable_clk_5) begin
    write_from_l <= stage[5].kind == KIND_SCALE;
  end

  logic [6:0] readout_addr;

  always_ff @(posedge enable_clk_pre) begin
    readout_addr <= {pre_col, pre_pair};
  end

  // units
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] add_a;
  logic [31:0] add_b;

  always_comb begin
    mul_a = 32'd0;
    mul_b = {32{op_b_select[0]}} & root;
    for (int i = 0; i < 10; i++) begin
      mul_a = mul_a | ({32{op_a_select[i]}} & column_next[i]) | ({32{op_a_select[10 + i]}} & column_l[i])
              | ({32{op_a_select[20 + i]}} & pending[i]);
      mul_b = mul_b | ({32{op_b_select[1 + i]}} & column_l[i]) | ({32{op_b_select[11 + i]}} & inverse[i]);
    end
    mul_a = mul_a | ({32{op_a_select[30]}} & sum) | ({32{op_a_select[31]}} & read_word[31:0])
            | ({32{op_a_select[32]}} & read_word[63:32]);
    mul_b = mul_b | ({32{op_b_select[21]}} & product) | ({32{op_b_select[22]}} & delta);
  end

  always_comb begin
    case (add_source)
      SOURCE_SRAM: add_a = add_high ? read_word[63:32] : read_word[31:0];
      SOURCE_PENDING: add_a = pick(pending, add_index);
      default: add_a = pick(param, add_index);
    endcase
    add_b = add_negate ? f_neg(product) : product;
  end

  fp_mul u_mul (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (op_valid),
    .a         (mul_a),
    .b         (mul_b),
    .out_valid (),
    .y         (product)
  );

  // the multiplier and the adder drain for two cycles after a failed pivot flushes the stages
  always_ff @(posedge unit_clk) begin
    if (!rst_n)
      arith_q <= '0;
    else
      arith_q <= {arith_q[1], op_valid | add_valid};
  end

  fp_add u_add (
    .clk       (unit_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (add_valid),
    .a         (add_a),
    .b         (add_b),
    .out_valid (),
    .y         (sum)
  );

  // pivot square root, then the reciprocal of the root
  typedef enum logic [1:0] {
    ROOT_IDLE,
    ROOT_SQRT,
    ROOT_DIV
  } root_phase_t;

  root_phase_t root_phase;
  logic        root_start;
  logic        root_sqrt;
  logic        root_done;
  logic        root_arrive;
  logic        inverse_avail;
  logic [3:0]  inverse_count;
  logic [31:0] pivot_in;
  logic        pivot_ok;

  assign pivot_in = from_lane ? lane_even : sum;
  assign pivot_ok = f_gt(pivot_in, FP_ZERO);
  assign root_arrive = root_done && root_phase == ROOT_DIV;
  assign r_ready = inverse_avail || root_arrive;

  always_ff @(posedge unit_clk) begin
    if (!rst_n || start) begin
      root_phase <= ROOT_IDLE;
      root_start <= 1'b0;
      root_sqrt <= 1'b0;
      inverse_avail <= 1'b0;
      inverse_count <= 4'd0;
      inverse_en <= '0;
      fail_q <= 1'b0;
    end else begin
      root_start <= 1'b0;
      root_sqrt <= 1'b0;
      inverse_en <= '0;
      if (pivot_en && running && !fail_q) begin
        if (pivot_ok) begin
          root_start <= 1'b1;
          root_sqrt <= 1'b1;
          root_phase <= ROOT_SQRT;
        end else begin
          fail_q <= 1'b1;
        end
      end else if (root_done && root_phase == ROOT_SQRT) begin
        root_start <= 1'b1;
        root_phase <= ROOT_DIV;
      end else if (root_arrive) begin
        root_phase <= ROOT_IDLE;
        inverse_count <= inverse_count + 4'd1;
        for (int i = 0; i < 10; i++)
          inverse_en[i] <= (inverse_count == 4'(i));
      end
      inverse_avail <= (inverse_avail || root_arrive) && !r_take;
    end
  end

  fp_divsqrt u_divsqrt (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (root_start),
    .op_sqrt (root_sqrt),
    .a       (root_sqrt ? pivot_value : FP_ONE),
    .b       (root),
    .busy    (divider_busy),
    .done    (root_done),
    .y       (root)
  );

  // fit state, two entries a word
  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_rdata;
  logic        read_back;
  logic        sram_req;

  assign sram_req = read_req || write_req;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      read_back <= 1'b0;
    end else begin
      sram_ce <= sram_req;
      sram_we <= write_req;
      read_back <= sram_ce && !sram_we;
    end
  end

  logic addr_clk;

  cg_cell u_cg_addr (.clk(unit_clk), .en(sram_req), .test_en(scan_en), .gclk(addr_clk));

  always_ff @(posedge addr_clk) begin
    if (read_req)
      sram_addr <= read_addr;
    else if (from_lane)
      sram_addr <= readout_addr;
    else
      sram_addr <= {stage[6].col, stage[6].row[3:1]};
  end

  sram_128x64 u_state (
    .clk       (unit_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     ({write_high, write_low}),
    .rdata     (sram_rdata)
  );

  logic read_clk;

  cg_cell u_cg_read (.clk(unit_clk), .en(read_back), .test_en(scan_en), .gclk(read_clk));

  always_ff @(posedge read_clk) begin
    read_word <= sram_rdata;
  end

  logic write_low_clk;
  logic write_high_clk;

  cg_cell u_cg_write_low (.clk(unit_clk), .en(write_low_en), .test_en(scan_en), .gclk(write_low_clk));
  cg_cell u_cg_write_high (.clk(unit_clk), .en(write_high_en), .test_en(scan_en), .gclk(write_high_clk));

  always_ff @(posedge write_low_clk) begin
    if (from_lane)
      write_low <= lane_even;
    else if (write_from_l)
      write_low <= pick(column_l, stage[6].row - 4'd2);
    else
      write_low <= sum;
  end

  always_ff @(posedge write_high_clk) begin
    if (from_lane)
      write_high <= lane_odd;
    else if (write_from_l)
      write_high <= pick(column_l, stage[6].row - 4'd1);
    else
      write_high <= sum;
  end

  // working columns, pending row and reciprocals, one gate an entry
  for (genvar i = 0; i < 10; i++) begin : gen_entry
    logic column_l_clk;
    logic column_next_clk;
    logic pending_clk;
    logic inverse_clk;
    logic param_clk;
    logic param_load;

    assign param_load = start || param_en[i];

    cg_cell u_cg_column_l (.clk(unit_clk), .en(column_l_en[i]), .test_en(scan_en), .gclk(column_l_clk));
    cg_cell u_cg_column_next (.clk(unit_clk), .en(column_next_en[i]), .test_en(scan_en), .gclk(column_next_clk));
    cg_cell u_cg_pending (.clk(unit_clk), .en(pending_en[i]), .test_en(scan_en), .gclk(pending_clk));
    cg_cell u_cg_inverse (.clk(unit_clk), .en(inverse_en[i]), .test_en(scan_en), .gclk(inverse_clk));
    cg_cell u_cg_param (.clk(unit_clk), .en(param_load), .test_en(scan_en), .gclk(param_clk));

    logic [31:0] column_l_q;
    logic [31:0] column_next_q;
    logic [31:0] pending_q;
    logic [31:0] inverse_q;
    logic [31:0] param_q;

    always_ff @(posedge column_l_clk) begin
      column_l_q <= product;
    end

    // row i + 1 of the read-out sits in the half given by its parity
    always_ff @(posedge column_next_clk) begin
      if (from_lane)
        column_next_q <= (i % 2 == 0) ? lane_odd : lane_even;
      else
        column_next_q <= sum;
    end

    always_ff @(posedge pending_clk) begin
      if (from_lane)
        pending_q <= lane_corner;
      else if (pending_from_mul[i])
        pending_q <= product;
      else
        pending_q <= sum;
    end

    always_ff @(posedge inverse_clk) begin
      inverse_q <= root;
    end

    always_ff @(posedge param_clk) begin
      if (start)
        param_q <= par_in[i];
      else
        param_q <= clamped;
    end

    assign column_l[i] = column_l_q;
    assign column_next[i] = column_next_q;
    assign pending[i] = pending_q;
    assign inverse[i] = inverse_q;
    assign param[i] = param_q;
  end

  // pivot and corner
  logic pivot_clk;
  logic corner_clk;
  logic delta_clk;

  cg_cell u_cg_pivot (.clk(unit_clk), .en(pivot_en), .test_en(scan_en), .gclk(pivot_clk));
  cg_cell u_cg_corner (.clk(unit_clk), .en(corner_en), .test_en(scan_en), .gclk(corner_clk));
  cg_cell u_cg_delta (.clk(unit_clk), .en(delta_en), .test_en(scan_en), .gclk(delta_clk));

  always_ff @(posedge pivot_clk) begin
    pivot_value <= pivot_in;
  end

  always_ff @(posedge corner_clk) begin
    corner <= lane_corner;
  end

  always_ff @(posedge delta_clk) begin
    delta <= product;
  end

  // update, clamps and checks
  assign position_low = f_gt(sum, FP_ZERO) ? sum : FP_ZERO;

  always_comb begin
    if (param_en[0])
      clamped = f_gt(sum, bg_min_q) ? sum : bg_min_q;
    else if (clamp_position)
      clamped = f_lt(position_low, FP_EIGHT) ? position_low : FP_EIGHT;
    else
      clamped = sum;
  end

  logic dropped_q;
  logic converged_q;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
      converged_q <= 1'b0;
    end else if (start) begin
      dropped_q <= 1'b0;
      converged_q <= !ll_only;
    end else begin
      if (drop_check && !f_ge(sum, floor_q))
        dropped_q <= 1'b1;
      if (conv_check && !f_le(f_abs(product), tol_q))
        converged_q <= 1'b0;
    end
  end

  assign par_out = param;
  assign ll = corner;
  assign fail = fail_q;
  assign dropped = dropped_q;
  assign converged = converged_q && !fail_q;

endmodule
