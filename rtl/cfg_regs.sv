module cfg_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            scan_en,

  input  logic            rq_valid,
  input  logic            rq_write,
  input  logic [15:0]     rq_addr,
  input  logic [63:0]     rq_wdata,
  output logic            rq_busy,
  output logic            rs_valid,
  output logic            rs_ok,
  output logic [63:0]     rs_rdata,

  input  logic            engine_idle,
  input  logic            win_held,
  output logic            tbl_en,
  output logic            tbl_we,
  output logic [7:0]      tbl_addr,
  output logic [63:0]     tbl_wdata,
  input  logic [63:0]     tbl_rdata,

  output logic            cfg_hold,
  output logic [2:0][7:0] cfg_limit,
  output logic [1:0]      cfg_max_em,
  output logic [31:0]     cfg_tol,
  output logic [31:0]     cfg_threshold,
  output logic [31:0]     cfg_floor,
  output logic [31:0]     cfg_bg_min,
  output logic [31:0]     cfg_gain
);

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] LIMITS = 16'h0002;
  localparam logic [15:0] TOLERANCE = 16'h0003;
  localparam logic [15:0] FLOOR = 16'h0004;
  localparam logic [15:0] GAIN = 16'h0005;
  localparam logic [7:0]  TABLE_PAGE = 8'h10;

  localparam logic [7:0]  LIMIT_RESET = 8'd10;
  localparam logic [1:0]  MAX_EM_RESET = 2'd3;
  localparam logic [31:0] TOL_RESET = 32'h3C23D70A;
  localparam logic [31:0] THRESHOLD_RESET = 32'h41A00000;
  localparam logic [31:0] FLOOR_RESET = 32'h41200000;
  localparam logic [31:0] BG_MIN_RESET = 32'h3E800000;
  localparam logic [31:0] GAIN_RESET = 32'h3F800000;

  // after a core reset a request that is still high may already have been answered, with the ring
  // side about to copy the read data. The core therefore waits this many cycles before it performs
  // such a request, so that the read data cannot change under the copy.
  localparam logic [4:0]  SETTLE = 5'd31;

  logic req_q;
  logic ack_q;
  logic req_seen;
  logic ack_seen;

  sync_handshake u_sync_req (
    .clk (clk),
    .d   (req_q),
    .q   (req_seen)
  );

  sync_handshake u_sync_ack (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_seen)
  );

  // ring side
  logic        held_clk;
  logic        copy_clk;
  logic [15:0] held_addr_q;
  logic [63:0] held_wdata_q;
  logic        held_write_q;
  logic        ring_busy_q;
  logic        rs_valid_q;
  logic        rs_ok_q;
  logic [63:0] rs_rdata_q;
  logic        take;
  logic        turn_away;
  logic        answered;
  logic        core_ok_q;
  logic [63:0] core_rdata_q;
  logic        req_n;

  assign take = rq_valid & ~req_q & ~ack_seen;
  assign turn_away = rq_valid & ~take;
  assign answered = req_q & ack_seen;
  assign req_n = take | (req_q & ~ack_seen);

  cg_cell u_cg_held (
    .clk     (ring_clk),
    .en      (rq_valid),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (take) begin
      held_addr_q <= rq_addr;
      held_wdata_q <= rq_wdata;
      held_write_q <= rq_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req_q <= 1'b0;
      ring_busy_q <= 1'b0;
      rs_valid_q <= 1'b0;
    end else begin
      req_q <= req_n;
      ring_busy_q <= req_n | ack_seen;
      rs_valid_q <= answered | turn_away;
    end
  end

  // a request met while busy is refused at once, also when an older answer arrives in the same cycle
  always_ff @(posedge ring_clk) begin
    if (turn_away)
      rs_ok_q <= 1'b0;
    else if (answered)
      rs_ok_q <= core_ok_q;
  end

  cg_cell u_cg_copy (
    .clk     (ring_clk),
    .en      (ack_seen),
    .test_en (scan_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (answered)
      rs_rdata_q <= core_rdata_q;
  end

  assign rq_busy = ring_busy_q;
  assign rs_valid = rs_valid_q;
  assign rs_ok = rs_ok_q;
  assign rs_rdata = rs_rdata_q;

  // core side
  typedef enum logic [2:0] {
    IDLE,
    SETTLING,
    EXEC,
    TABLE,
    DONE
  } state_t;

  state_t      state_q;
  state_t      state_n;
  logic        settled_q;
  logic [4:0]  settle_q;
  logic [1:0]  wait_q;
  logic        tbl_en_q;
  logic        tbl_we_q;
  logic        set_en_q;
  logic        restore_q;
  logic        answer_en_q;
  logic        request_clk;
  logic        answer_clk;
  logic        settings_clk;
  logic [15:0] addr_q;
  logic [63:0] wdata_q;
  logic        write_q;
  logic        table_access;
  logic        table_free;
  logic        mapped;
  logic [63:0] read_value;

  assign table_access = addr_q[15:8] == TABLE_PAGE;
  assign table_free = engine_idle & cfg_hold;
  assign mapped = table_access | (addr_q <= GAIN);

  always_comb begin
    state_n = state_q;
    case (state_q)
      IDLE:
        if (req_seen)
          state_n = settled_q ? EXEC : SETTLING;
      SETTLING:
        if (!req_seen)
          state_n = IDLE;
        else if (settled_q)
          state_n = EXEC;
      EXEC:
        if (table_access && table_free && !write_q)
          state_n = TABLE;
        else
          state_n = DONE;
      TABLE:
        if (wait_q == 2'd2)
          state_n = DONE;
      DONE:
        if (!req_seen)
          state_n = IDLE;
      default:
        state_n = IDLE;
    endcase
  end

  // These act in the first cycle the request is seen, so they stay on the free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      settled_q <= 1'b0;
      settle_q <= 5'd0;
      set_en_q <= 1'b1;
      restore_q <= 1'b1;
      answer_en_q <= 1'b0;
    end else begin
      state_q <= state_n;
      if (!req_seen || settle_q == SETTLE)
        settled_q <= 1'b1;
      if (req_seen && !settled_q)
        settle_q <= settle_q + 5'd1;
      set_en_q <= state_n == EXEC;
      restore_q <= 1'b0;
      answer_en_q <= (state_n == EXEC) || (state_n == TABLE);
    end
  end

  // handshake clock, open from the cycle after the request is seen until the state is idle again
  logic unit_clk;

  unit_gate u_cg_unit (
    .clk     (clk),
    .rst_n   (rst_n),
    .wake    (req_seen || state_q != IDLE),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      wait_q <= 2'd0;
      tbl_en_q <= 1'b0;
      tbl_we_q <= 1'b0;
    end else begin
      ack_q <= state_n == DONE;
      wait_q <= (state_q == TABLE) ? wait_q + 2'd1 : 2'd0;
      tbl_en_q <= (state_q == EXEC) && table_access && table_free;
      tbl_we_q <= write_q;
    end
  end

  assign tbl_en = tbl_en_q;
  assign tbl_we = tbl_we_q;
  assign tbl_addr = addr_q[7:0];
  assign tbl_wdata = wdata_q;

  // copy of the held request, in the first cycle the request is seen
  cg_cell u_cg_request (
    .clk     (clk),
    .en      (req_seen),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (state_q == IDLE) begin
      addr_q <= held_addr_q;
      wdata_q <= held_wdata_q;
      write_q <= held_write_q;
    end
  end

  // answer
  always_comb begin
    case (addr_q)
      CONTROL:
        read_value = {63'd0, cfg_hold};
      STATUS:
        read_value = {62'd0, win_held, engine_idle};
      LIMITS:
        read_value = {38'd0, cfg_max_em, cfg_limit[2], cfg_limit[1], cfg_limit[0]};
      TOLERANCE:
        read_value = {cfg_threshold, cfg_tol};
      FLOOR:
        read_value = {cfg_bg_min, cfg_floor};
      GAIN:
        read_value = {32'd0, cfg_gain};
      default:
        read_value = 64'd0;
    endcase
  end

  cg_cell u_cg_answer (
    .clk     (unit_clk),
    .en      (answer_en_q),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (state_q == EXEC) begin
      core_ok_q <= mapped & (~table_access | table_free);
      if (!write_q && !table_access)
        core_rdata_q <= read_value;
    end else if (state_q == TABLE && wait_q == 2'd2) begin
      core_rdata_q <= tbl_rdata;
    end
  end

  // settings
  // the defaults are loaded one cycle after the reset edge, from restore_q, because the gate's enable
  // flop only opens at that edge and a reset may last one cycle.
  cg_cell u_cg_settings (
    .clk     (unit_clk),
    .en      (set_en_q),
    .test_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (restore_q) begin
      cfg_hold <= 1'b1;
      cfg_limit <= {3{LIMIT_RESET}};
      cfg_max_em <= MAX_EM_RESET;
      cfg_tol <= TOL_RESET;
      cfg_threshold <= THRESHOLD_RESET;
      cfg_floor <= FLOOR_RESET;
      cfg_bg_min <= BG_MIN_RESET;
      cfg_gain <= GAIN_RESET;
    end else if (state_q == EXEC && write_q) begin
      case (addr_q)
        CONTROL:
          cfg_hold <= wdata_q[0];
        LIMITS: begin
          cfg_limit <= wdata_q[23:0];
          cfg_max_em <= wdata_q[25:24];
        end
        TOLERANCE: begin
          cfg_tol <= wdata_q[31:0];
          cfg_threshold <= wdata_q[63:32];
        end
        FLOOR: begin
          cfg_floor <= wdata_q[31:0];
          cfg_bg_min <= wdata_q[63:32];
        end
        GAIN:
          cfg_gain <= wdata_q[31:0];
        default: ;
      endcase
    end
  end

endmodule
