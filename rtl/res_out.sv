module res_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             result_soon,
  input  logic             res_valid,
  output logic             res_ready,
  input  logic [31:0]      res_tag,
  input  logic [7:0]       res_status,
  input  logic [1:0]       res_count,
  input  logic [7:0]       res_iter,
  input  logic [31:0]      res_bg,
  input  logic [31:0]      res_ll,
  input  logic [2:0][31:0] res_x,
  input  logic [2:0][31:0] res_y,
  input  logic [2:0][31:0] res_i,

  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready
);

  // result clock, open from the cycle before a record is offered until the last beat has left
  logic unit_clk;
  logic notice_q;
  logic have_q;
  logic out_valid_q;
  logic skid_valid_q;

  unit_gate u_cg_unit (
    .clk     (clk),
    .rst_n   (rst_n),
    .wake    (result_soon | res_valid | notice_q | have_q | out_valid_q | skid_valid_q),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // record
  logic             record_clk;
  logic             ready_q;
  logic [31:0]      tag_q;
  logic [7:0]       status_q;
  logic [1:0]       count_q;
  logic [7:0]       iter_q;
  logic [31:0]      bg_q;
  logic [31:0]      ll_q;
  logic [2:0][31:0] x_q;
  logic [2:0][31:0] y_q;
  logic [2:0][31:0] i_q;
  logic             load;

  assign load = res_valid & ready_q;
  assign res_ready = ready_q;

  cg_cell u_cg_record (
    .clk     (unit_clk),
    .en      (res_valid),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (load) begin
      tag_q <= res_tag;
      status_q <= res_status;
      count_q <= res_count;
      iter_q <= res_iter;
      bg_q <= res_bg;
      ll_q <= res_ll;
      x_q <= res_x;
      y_q <= res_y;
      i_q <= res_i;
    end
  end

  // beat source
  logic [2:0]  beat_q;
  logic        source_valid;
  logic        source_last;
  logic [63:0] source_data;
  logic        move;
  logic [1:0]  emitter;
  logic [3:0][31:0] x_word;
  logic [3:0][31:0] y_word;
  logic [3:0][31:0] i_word;

  assign source_valid = notice_q | have_q;
  assign source_last = notice_q | (beat_q == {count_q, 1'b1});
  assign emitter = beat_q[2:1] - 2'd1;
  assign x_word = {32'd0, x_q};
  assign y_word = {32'd0, y_q};
  assign i_word = {32'd0, i_q};

  always_comb begin
    if (notice_q)
      source_data = {64{1'b1}};
    else if (beat_q == 3'd0)
      source_data = {8'd0, iter_q, 6'd0, count_q, status_q, tag_q};
    else if (beat_q == 3'd1)
      source_data = {ll_q, bg_q};
    else if (!beat_q[0])
      source_data = {y_word[emitter], x_word[emitter]};
    else
      source_data = {32'd0, i_word[emitter]};
  end

  // skid buffer
  logic        out_last_q;
  logic [63:0] out_data_q;
  logic        skid_last_q;
  logic [63:0] skid_data_q;
  logic        feed_q;
  logic        out_clk;
  logic        skid_clk;
  logic        out_free;
  logic        have_n;
  logic        notice_n;
  logic        out_valid_n;
  logic        skid_valid_n;

  assign move = source_valid & ~skid_valid_q;
  assign out_free = ~out_valid_q | m_axis_tready;

  always_comb begin
    notice_n = notice_q & ~move;
    have_n = have_q;
    if (move && !notice_q && source_last)
      have_n = 1'b0;
    if (load)
      have_n = 1'b1;
    if (out_free) begin
      out_valid_n = skid_valid_q | move;
      skid_valid_n = 1'b0;
    end else begin
      out_valid_n = 1'b1;
      skid_valid_n = skid_valid_q | move;
    end
  end

  // A reset of one cycle can come while the result clock is stopped, so the notice and the output
  // register's gate enable run on the free clock and see every reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_q <= 1'b1;
      feed_q <= 1'b1;
    end else begin
      notice_q <= notice_n;
      feed_q <= notice_n | have_n | skid_valid_n;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      have_q <= 1'b0;
      beat_q <= 3'd0;
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= ~have_n;
      have_q <= have_n;
      if (load)
        beat_q <= 3'd0;
      else if (move && !notice_q)
        beat_q <= beat_q + 3'd1;
      out_valid_q <= out_valid_n;
      skid_valid_q <= skid_valid_n;
    end
  end

  // the output and skid registers load only from the source or the skid, so one flop that tracks both
  // enables their clocks. An empty skid register follows the source, so the port's ready selects only
  // the output register's load.
  cg_cell u_cg_out (
    .clk     (unit_clk),
    .en      (feed_q),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  cg_cell u_cg_skid (
    .clk     (unit_clk),
    .en      (feed_q),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_free) begin
      out_data_q <= skid_valid_q ? skid_data_q : source_data;
      out_last_q <= skid_valid_q ? skid_last_q : source_last;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= source_data;
      skid_last_q <= source_last;
    end
  end

  assign m_axis_tdata = out_data_q;
  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tlast = out_last_q;

endmodule
