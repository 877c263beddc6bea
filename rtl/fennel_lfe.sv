module fennel_lfe #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // reset synchronizers
  logic core_rst_n;
  logic ring_sync_rst_n;

  sync_2ff u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  sync_2ff u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_sync_rst_n)
  );

  // window buffer to evaluator and sequencer
  logic        win_ready;
  logic        win_error;
  logic        win_tag_valid;
  logic [31:0] win_tag;
  logic [22:0] win_pixsum;
  logic [20:0] win_border;
  logic [6:0]  win_peak;
  logic        win_release;
  logic        win_held;
  logic        pix_rd_soon;
  logic        pix_rd_en;
  logic [6:0]  pix_rd_idx;
  logic [31:0] pix_rd_data;

  // pass control
  logic             pass_soon;
  logic             pass_start;
  logic [1:0]       pass_m;
  logic [9:0][31:0] par;
  logic             pass_done;
  logic             pass_fault;
  logic [31:0]      res_max;
  logic [6:0]       res_max_idx;

  // pixel vector
  logic             vec_soon;
  logic             vec_valid;
  logic [4:0]       vec_slot;
  logic             vec_first;
  logic [3:0]       vec_n;
  logic [9:0][31:0] vec_j;
  logic [9:0][31:0] vec_w;
  logic [31:0]      vec_r;
  logic [31:0]      vec_term;

  // table port
  logic        tbl_en;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic [63:0] tbl_rdata;

  // lanes and solver
  logic [LANES-1:0]       lane_busy;
  logic                   lanes_busy;
  logic                   lane_rd_active;
  logic [LANES-1:0]       lane_rd_en;
  logic [LANES-1:0][4:0]  lane_rd_addr;
  logic [LANES-1:0][31:0] lane_rd_data;

  logic             solve_soon;
  logic             solve_start;
  logic             solve_ll_only;
  logic [31:0]      solve_floor;
  logic [31:0]      solve_bg_min;
  logic [31:0]      solve_tol;
  logic             solve_busy;
  logic             solve_finish;
  logic             solve_done;
  logic [9:0][31:0] solve_par;
  logic [31:0]      solve_ll;
  logic             solve_fail;
  logic             solve_dropped;
  logic             solve_converged;

  // settings
  logic            cfg_hold;
  logic [2:0][7:0] cfg_limit;
  logic [1:0]      cfg_max_em;
  logic [31:0]     cfg_tol;
  logic [31:0]     cfg_threshold;
  logic [31:0]     cfg_floor;
  logic [31:0]     cfg_bg_min;
  logic [31:0]     cfg_gain;
  logic            engine_idle;

  // result record
  logic            result_soon;
  logic            res_valid;
  logic            res_ready;
  logic [31:0]     res_tag;
  logic [7:0]      res_status;
  logic [1:0]      res_count;
  logic [7:0]      res_iter;
  logic [31:0]     res_bg;
  logic [31:0]     res_ll;
  logic [2:0][31:0] res_x;
  logic [2:0][31:0] res_y;
  logic [2:0][31:0] res_i;

  // ring requests
  logic        rq_valid;
  logic        rq_write;
  logic [15:0] rq_addr;
  logic [63:0] rq_wdata;
  logic        rq_busy;
  logic        rs_valid;
  logic        rs_ok;
  logic [63:0] rs_rdata;

  win_buf u_win_buf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .win_ready     (win_ready),
    .win_error     (win_error),
    .win_tag_valid (win_tag_valid),
    .win_tag       (win_tag),
    .win_pixsum    (win_pixsum),
    .win_border    (win_border),
    .win_peak      (win_peak),
    .win_release   (win_release),
    .win_held      (win_held),
    .pix_rd_soon   (pix_rd_soon),
    .pix_rd_en     (pix_rd_en),
    .pix_rd_idx    (pix_rd_idx),
    .pix_rd_data   (pix_rd_data)
  );

  psf_eval #(
    .LANES (LANES)
  ) u_psf_eval (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .pass_soon   (pass_soon),
    .pass_start  (pass_start),
    .pass_m      (pass_m),
    .par         (par),
    .pass_done   (pass_done),
    .pass_fault  (pass_fault),
    .res_max     (res_max),
    .res_max_idx (res_max_idx),
    .pix_rd_soon (pix_rd_soon),
    .pix_rd_en   (pix_rd_en),
    .pix_rd_idx  (pix_rd_idx),
    .pix_rd_data (pix_rd_data),
    .vec_soon    (vec_soon),
    .vec_valid   (vec_valid),
    .vec_slot    (vec_slot),
    .vec_first   (vec_first),
    .vec_n       (vec_n),
    .vec_j       (vec_j),
    .vec_w       (vec_w),
    .vec_r       (vec_r),
    .vec_term    (vec_term),
    .engine_idle (engine_idle),
    .tbl_en      (tbl_en),
    .tbl_we      (tbl_we),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_rdata   (tbl_rdata)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    acc_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .vec_valid   (vec_valid),
      .vec_slot    (vec_slot),
      .vec_first   (vec_first),
      .vec_n       (vec_n),
      .vec_j       (vec_j),
      .vec_w       (vec_w),
      .vec_r       (vec_r),
      .vec_term    (vec_term),
      .vec_soon    (vec_soon),
      .busy        (lane_busy[lane]),
      .solve_start (solve_start),
      .rd_active   (lane_rd_active),
      .rd_en       (lane_rd_en[lane]),
      .rd_addr     (lane_rd_addr[lane]),
      .rd_data     (lane_rd_data[lane])
    );
  end

  assign lanes_busy = |lane_busy;

  solver #(
    .LANES (LANES)
  ) u_solver (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .solve_soon     (solve_soon),
    .start          (solve_start),
    .ll_only        (solve_ll_only),
    .m              (pass_m),
    .par_in         (par),
    .cfg_floor      (solve_floor),
    .cfg_bg_min     (solve_bg_min),
    .cfg_tol        (solve_tol),
    .busy           (solve_busy),
    .finishing      (solve_finish),
    .done           (solve_done),
    .par_out        (solve_par),
    .ll             (solve_ll),
    .fail           (solve_fail),
    .dropped        (solve_dropped),
    .converged      (solve_converged),
    .lane_rd_active (lane_rd_active),
    .lane_rd_en     (lane_rd_en),
    .lane_rd_addr   (lane_rd_addr),
    .lane_rd_data   (lane_rd_data)
  );

  fit_seq u_fit_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .win_ready     (win_ready),
    .win_error     (win_error),
    .win_tag_valid (win_tag_valid),
    .win_tag       (win_tag),
    .win_pixsum    (win_pixsum),
    .win_border    (win_border),
    .win_peak      (win_peak),
    .win_held      (win_held),
    .win_release   (win_release),
    .cfg_hold      (cfg_hold),
    .cfg_limit     (cfg_limit),
    .cfg_max_em    (cfg_max_em),
    .cfg_tol       (cfg_tol),
    .cfg_threshold (cfg_threshold),
    .cfg_floor     (cfg_floor),
    .cfg_bg_min    (cfg_bg_min),
    .cfg_gain      (cfg_gain),
    .engine_idle   (engine_idle),
    .pass_soon     (pass_soon),
    .pass_start    (pass_start),
    .pass_m        (pass_m),
    .par           (par),
    .pass_done     (pass_done),
    .pass_fault    (pass_fault),
    .res_max       (res_max),
    .res_max_idx   (res_max_idx),
    .lanes_busy    (lanes_busy),
    .solve_soon    (solve_soon),
    .solve_start   (solve_start),
    .solve_ll_only (solve_ll_only),
    .solve_floor   (solve_floor),
    .solve_bg_min  (solve_bg_min),
    .solve_tol     (solve_tol),
    .solve_finish  (solve_finish),
    .solve_done    (solve_done),
    .par_out       (solve_par),
    .ll            (solve_ll),
    .fail          (solve_fail),
    .dropped       (solve_dropped),
    .converged     (solve_converged),
    .result_soon   (result_soon),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_tag       (res_tag),
    .res_status    (res_status),
    .res_count     (res_count),
    .res_iter      (res_iter),
    .res_bg        (res_bg),
    .res_ll        (res_ll),
    .res_x         (res_x),
    .res_y         (res_y),
    .res_i         (res_i)
  );

  res_out u_res_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .result_soon   (result_soon),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_tag       (res_tag),
    .res_status    (res_status),
    .res_count     (res_count),
    .res_iter      (res_iter),
    .res_bg        (res_bg),
    .res_ll        (res_ll),
    .res_x         (res_x),
    .res_y         (res_y),
    .res_i         (res_i),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .rq_valid       (rq_valid),
    .rq_write       (rq_write),
    .rq_addr        (rq_addr),
    .rq_wdata       (rq_wdata),
    .rq_busy        (rq_busy),
    .rs_valid       (rs_valid),
    .rs_ok          (rs_ok),
    .rs_rdata       (rs_rdata)
  );

  cfg_regs u_cfg_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_sync_rst_n),
    .scan_en       (scan_en),
    .rq_valid      (rq_valid),
    .rq_write      (rq_write),
    .rq_addr       (rq_addr),
    .rq_wdata      (rq_wdata),
    .rq_busy       (rq_busy),
    .rs_valid      (rs_valid),
    .rs_ok         (rs_ok),
    .rs_rdata      (rs_rdata),
    .cfg_hold      (cfg_hold),
    .cfg_limit     (cfg_limit),
    .cfg_max_em    (cfg_max_em),
    .cfg_tol       (cfg_tol),
    .cfg_threshold (cfg_threshold),
    .cfg_floor     (cfg_floor),
    .cfg_bg_min    (cfg_bg_min),
    .cfg_gain      (cfg_gain),
    .engine_idle   (engine_idle),
    .win_held      (win_held),
    .tbl_en        (tbl_en),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_rdata     (tbl_rdata)
  );

  // scan chains are stitched in the layout; the ports stand here
  assign scan_out = 8'h00;

endmodule
