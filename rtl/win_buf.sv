module win_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic        win_ready,
  output logic        win_error,
  output logic        win_tag_valid,
  output logic [31:0] win_tag,
  output logic [22:0] win_pixsum,
  output logic [20:0] win_border,
  output logic [6:0]  win_peak,
  input  logic        win_release,
  output logic        win_held,

  input  logic        pix_rd_soon,
  input  logic        pix_rd_en,
  input  logic [6:0]  pix_rd_idx,
  output logic [31:0] pix_rd_data
);

  localparam logic [4:0] LAST_BEAT = 5'd21;
  localparam logic [4:0] PAST_END = 5'd22;

  function automatic logic [127:0] border_map();
    logic [127:0] map;
    for (int k = 0; k < 128; k++)
      map[k] = (k < 81) && ((k < 9) || (k >= 72) || (k % 9 == 0) || (k % 9 == 8));
    return map;
  endfunction

  localparam logic [127:0] BORDER = border_map();

  function automatic logic [31:0] pixel_float(input logic [15:0] raw);
    logic [3:0]  lead;
    logic [14:0] norm;
    logic [31:0] value;
    lead = 4'd0;
    for (int b = 0; b < 16; b++)
      if (raw[b])
        lead = 4'(b);
    norm = 15'(raw << (4'd15 - lead));
    value = {1'b0, 8'd123 + {4'd0, lead}, norm, 8'd0};
    if (raw == 16'd0)
      value = 32'd0;
    return value;
  endfunction

  // pin stage
  logic       ready_q;
  logic       open_q;
  logic [1:0] claimed_q;
  logic       held_q;
  logic       take;
  logic       header_take;
  logic       release_take;
  logic       open_n;
  logic [1:0] claimed_n;
  logic       win_ready_q;

  assign take = s_axis_tvalid & ready_q;
  assign header_take = take & ~open_q;
  assign release_take = win_release & win_ready_q;

  // the window boundary must be known in the cycle a beat moves, or a header could be taken with both
  // banks claimed, so tlast and tvalid reach the ready and framing flops as well as the capture flops.
  always_comb begin
    open_n = open_q;
    if (take)
      open_n = ~s_axis_tlast;
    claimed_n = claimed_q + {1'b0, header_take} - {1'b0, release_take};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      open_q <= 1'b0;
      claimed_q <= 2'd0;
      held_q <= 1'b0;
    end else begin
      ready_q <= open_n | (claimed_n != 2'd2);
      open_q <= open_n;
      claimed_q <= claimed_n;
      held_q <= claimed_n != 2'd0;
    end
  end

  assign s_axis_tready = ready_q;
  assign win_held = held_q;

  // captured beat
  logic        capture_clk;
  logic        beat_valid_q;
  logic        beat_last_q;
  logic [63:0] beat_data_q;

  cg_cell u_cg_capture (
    .clk     (clk),
    .en      (ready_q),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_last_q <= s_axis_tlast;
    beat_data_q <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= take;
  end

  // framing
  // the beat's lane masks are decoded from the next beat number, so the sums start from flops.
  logic [4:0] beat_q;
  logic [4:0] beat_n;
  logic       fill_q;
  logic       header_beat;
  logic       pixel_beat;
  logic       last_beat;
  logic [4:0] word;
  logic [3:0] border_on;
  logic [4:0] border_word;

  always_comb begin
    beat_n = beat_q;
    if (beat_valid_q) begin
      if (beat_last_q)
        beat_n = 5'd0;
      else if (beat_q != PAST_END)
        beat_n = beat_q + 5'd1;
    end
  end

  assign border_word = beat_n - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 5'd0;
      fill_q <= 1'b0;
      header_beat <= 1'b1;
      pixel_beat <= 1'b0;
      last_beat <= 1'b0;
      word <= 5'd31;
      border_on <= 4'd0;
    end else begin
      beat_q <= beat_n;
      if (beat_valid_q && beat_last_q)
        fill_q <= ~fill_q;
      header_beat <= beat_n == 5'd0;
      pixel_beat <= (beat_n != 5'd0) && (beat_n <= LAST_BEAT);
      last_beat <= beat_n == LAST_BEAT;
      word <= beat_n - 5'd1;
      border_on <= BORDER[{border_word, 2'b00} +: 4];
    end
  end

  // bank write
  logic        work_clk;
  logic [1:0]  write_q;
  logic [4:0]  write_word_q;
  logic [63:0] write_data_q;

  cg_cell u_cg_work (
    .clk     (clk),
    .en      (beat_valid_q),
    .test_en (scan_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_q <= 2'b00;
    else
      write_q <= {2{beat_valid_q & pixel_beat}} & {fill_q, ~fill_q};
  end

  always_ff @(posedge work_clk) begin
    write_word_q <= word;
    write_data_q <= beat_data_q;
  end

  // window sums
  logic [3:0]       lane_on;
  logic [3:0][15:0] pixel;
  logic [17:0]      beat_sum;
  logic [17:0]      beat_border;
  logic             pick_low;
  logic             pick_high;
  logic             pick_upper;
  logic [15:0]      low_value;
  logic [15:0]      high_value;
  logic [15:0]      beat_peak_value;
  logic [1:0]       beat_peak_lane;

  // the adders and comparators see zeros unless a beat is in the capture register
  assign lane_on = {{3{beat_valid_q & ~last_beat}}, beat_valid_q};

  always_comb begin
    for (int l = 0; l < 4; l++)
      pixel[l] = beat_data_q[16 * l +: 16] & {16{lane_on[l]}};
    beat_sum = 18'(pixel[0]) + 18'(pixel[1]) + 18'(pixel[2]) + 18'(pixel[3]);
    beat_border = 18'(pixel[0] & {16{border_on[0]}}) + 18'(pixel[1] & {16{border_on[1]}})
                + 18'(pixel[2] & {16{border_on[2]}}) + 18'(pixel[3] & {16{border_on[3]}});
  end

  // brightest pixel, the lower lane on a tie
  assign pick_low = pixel[1] > pixel[0];
  assign pick_high = pixel[3] > pixel[2];
  assign low_value = pick_low ? pixel[1] : pixel[0];
  assign high_value = pick_high ? pixel[3] : pixel[2];
  assign pick_upper = high_value > low_value;
  assign beat_peak_value = pick_upper ? high_value : low_value;
  assign beat_peak_lane = pick_upper ? {1'b1, pick_high} : {1'b0, pick_low};

  logic [31:0] sum_tag_q;
  logic [22:0] sum_pixels_q;
  logic [20:0] sum_border_q;
  logic [15:0] peak_value_q;
  logic [6:0]  peak_index_q;
  logic        end_error_q;

  always_ff @(posedge work_clk) begin
    end_error_q <= ~last_beat;
    if (header_beat) begin
      sum_tag_q <= beat_data_q[31:0];
      sum_pixels_q <= 23'd0;
      sum_border_q <= 21'd0;
      peak_value_q <= 16'd0;
      peak_index_q <= 7'd0;
    end else if (pixel_beat) begin
      sum_pixels_q <= sum_pixels_q + 23'(beat_sum);
      sum_border_q <= sum_border_q + 21'(beat_border);
      if (beat_peak_value > peak_value_q) begin
        peak_value_q <= beat_peak_value;
        peak_index_q <= {word, beat_peak_lane};
      end
    end
  end

  // completed windows
  logic [1:0] done_q;
  logic       framed_q;
  logic       tag_kept;

  assign tag_kept = ~end_error_q | framed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 2'b00;
      framed_q <= 1'b0;
    end else begin
      done_q <= {2{beat_valid_q & beat_last_q}} & {fill_q, ~fill_q};
      if ((|done_q) && !end_error_q)
        framed_q <= 1'b1;
    end
  end

  logic [1:0][31:0] slot_tag;
  logic [1:0][22:0] slot_pixels;
  logic [1:0][20:0] slot_border;
  logic [1:0][6:0]  slot_peak;
  logic [1:0]       slot_error;
  logic [1:0]       slot_tag_valid;

  for (genvar k = 0; k < 2; k++) begin : gen_slot
    logic        slot_clk;
    logic [31:0] tag_q;
    logic [22:0] pixels_q;
    logic [20:0] border_q;
    logic [6:0]  peak_q;
    logic        error_q;
    logic        tag_valid_q;

    cg_cell u_cg_slot (
      .clk     (clk),
      .en      (done_q[k]),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag_q <= tag_kept ? sum_tag_q : 32'd0;
      pixels_q <= sum_pixels_q;
      border_q <= sum_border_q;
      peak_q <= peak_index_q;
      error_q <= end_error_q;
      tag_valid_q <= tag_kept;
    end

    assign slot_tag[k] = tag_q;
    assign slot_pixels[k] = pixels_q;
    assign slot_border[k] = border_q;
    assign slot_peak[k] = peak_q;
    assign slot_error[k] = error_q;
    assign slot_tag_valid[k] = tag_valid_q;
  end

  // fit pointer
  logic [1:0] full_q;
  logic       fit_q;
  logic [1:0] read_here_q;
  logic       win_error_q;
  logic       win_tag_valid_q;
  logic [1:0] full_n;
  logic [1:0] error_n;
  logic [1:0] tag_valid_n;
  logic       fit_n;

  always_comb begin
    fit_n = fit_q ^ release_take;
    for (int k = 0; k < 2; k++) begin
      full_n[k] = (full_q[k] & ~(release_take & (fit_q == 1'(k)))) | done_q[k];
      error_n[k] = done_q[k] ? end_error_q : slot_error[k];
      tag_valid_n[k] = done_q[k] ? tag_kept : slot_tag_valid[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= 2'b00;
      fit_q <= 1'b0;
      read_here_q <= 2'b00;
      win_ready_q <= 1'b0;
      win_error_q <= 1'b0;
      win_tag_valid_q <= 1'b0;
    end else begin
      full_q <= full_n;
      fit_q <= fit_n;
      read_here_q <= full_n & {fit_n, ~fit_n};
      win_ready_q <= full_n[fit_n];
      win_error_q <= error_n[fit_n];
      win_tag_valid_q <= tag_valid_n[fit_n];
    end
  end

  assign win_ready = win_ready_q;
  assign win_error = win_error_q;
  assign win_tag_valid = win_tag_valid_q;
  assign win_tag = slot_tag[fit_q];
  assign win_pixsum = slot_pixels[fit_q];
  assign win_border = slot_border[fit_q];
  assign win_peak = slot_peak[fit_q];

  // banks
  // a full bank only serves the fit pointer's reads and an open one only takes writes. The read address
  // goes to the macro from the reader's flops, because the pixel is due two cycles after the request.
  logic [1:0]       bank_ce;
  logic [1:0][7:0]  bank_addr;
  logic [1:0][63:0] bank_rdata;

  for (genvar k = 0; k < 2; k++) begin : gen_bank
    assign bank_ce[k] = write_q[k] | (pix_rd_en & read_here_q[k]);
    assign bank_addr[k] = {3'd0, read_here_q[k] ? pix_rd_idx[6:2] : write_word_q};
  end

  sram_256x64 u_bank0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (bank_ce[0]),
    .we        (write_q[0]),
    .addr      (bank_addr[0]),
    .wdata     (write_data_q),
    .rdata     (bank_rdata[0])
  );

  sram_256x64 u_bank1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .ce        (bank_ce[1]),
    .we        (write_q[1]),
    .addr      (bank_addr[1]),
    .wdata     (write_data_q),
    .rdata     (bank_rdata[1])
  );

  // pixel read
  logic [1:0]       read_pend_q;
  logic [1:0]       read_lane_q;
  logic [1:0]       out_lane_q;
  logic             read_bank_q;
  logic             out_bank_q;
  logic [1:0][63:0] read_word;
  logic [63:0]      out_word;

  // read side clock, open while the evaluator runs a pass and for the answer of its last read
  logic read_side_clk;

  unit_gate u_cg_read_side (
    .clk     (clk),
    .rst_n   (rst_n),
    .wake    (pix_rd_soon | pix_rd_en),
    .test_en (scan_en),
    .gclk    (read_side_clk)
  );

  always_ff @(posedge read_side_clk) begin
    if (!rst_n)
      read_pend_q <= 2'b00;
    else
      read_pend_q <= {2{pix_rd_en}} & read_here_q;
  end

  logic read_any_q;
  logic request_clk;
  logic answer_clk;

  always_ff @(posedge read_side_clk) begin
    if (!rst_n)
      read_any_q <= 1'b0;
    else
      read_any_q <= pix_rd_en;
  end

  cg_cell u_cg_request (
    .clk     (read_side_clk),
    .en      (pix_rd_en),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  cg_cell u_cg_answer (
    .clk     (read_side_clk),
    .en      (read_any_q),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge request_clk) begin
    read_lane_q <= pix_rd_idx[1:0];
    read_bank_q <= fit_q;
  end

  always_ff @(posedge answer_clk) begin
    out_lane_q <= read_lane_q;
    out_bank_q <= read_bank_q;
  end

  for (genvar k = 0; k < 2; k++) begin : gen_word
    logic        word_clk;
    logic [63:0] word_q;

    cg_cell u_cg_word (
      .clk     (read_side_clk),
      .en      (read_pend_q[k]),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk)
      word_q <= bank_rdata[k];

    assign read_word[k] = word_q;
  end

  assign out_word = read_word[out_bank_q];
  assign pix_rd_data = pixel_float(out_word[16 * out_lane_q +: 16]);

endmodule
